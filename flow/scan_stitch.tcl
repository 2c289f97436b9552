# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, then legal placement
# ----------------------------------------------------------------------------

source flow/config.tcl
read_stage place

set block [ord::get_db_block]

# ============================================================================
# Scan flip-flops by clock domain
# ============================================================================
proc scan_flops {clock_name} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}
set compute_flops [scan_flops clk]
set ring_flops    [scan_flops $ring_clock_port]
set total [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
if {[llength $compute_flops] + [llength $ring_flops] != $total} {
  error "scan_stitch: [llength $compute_flops] compute and [llength $ring_flops] ring flip-flops of $total"
}
set chain_limit [scan_chain_limit [llength $compute_flops]]
puts "scan_stitch: [llength $compute_flops] compute flip-flops, at most $chain_limit a chain"


# ============================================================================
# Order by location
# ============================================================================
# Compute flip-flops are cut into vertical strips of equal count, one chain each, and each strip is walked
# up and down in bands. The ring chain is walked the same way.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc walk {flops bands} {
  set points [lmap inst $flops { concat [center $inst] [list $inst] }]
  set points [lsort -integer -index 1 $points]
  set per_band [expr {max(1, int(ceil([llength $points] / double($bands))))}]
  set order {}
  for {set band 0} {$band * $per_band < [llength $points]} {incr band} {
    set slice [lsort -integer -index 0 [lrange $points [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]
    if {$band % 2} { set slice [lreverse $slice] }
    foreach point $slice { lappend order [lindex $point 2] }
  }
  return $order
}

# A synchronizer's first stage is followed in its chain by its own second stage, so that it feeds only
# that flip-flop and never ends a chain. The second stage is the flip-flop whose D the first stage drives,
# through the few gates of the synchronous reset; a first stage that reaches more than one is refused.
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set reader [$iterm getInst]
        set master [[$reader getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} { dict set found $reader 1 }
          continue
        }
        if {[[$reader getMaster] isBlock]} continue
        foreach output [$reader getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
        }
      }
    }
    set nets $next_nets
  }
  return [expr {[dict size $found] == 1 ? [lindex [dict keys $found] 0] : ""}]
}

# second stages leave the placement order and come back right behind their first stages
set second_of {}
foreach inst [concat $compute_flops $ring_flops] {
  set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
  if {![string match $synchronizer_first_stage $name]} continue
  set second [second_stage $inst]
  if {$second eq ""} { error "scan_stitch: $name has no single second stage" }
  dict set second_of $inst $second
}
set seconds [dict values $second_of]
set compute_flops [lmap inst $compute_flops { if {$inst in $seconds} continue; set inst }]
set ring_flops    [lmap inst $ring_flops { if {$inst in $seconds} continue; set inst }]

proc keep_synchronizers {order} {
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $::second_of $inst]} { lappend result [dict get $::second_of $inst] }
  }
  return $result
}

set points [lsort -integer -index 0 [lmap inst $compute_flops { concat [center $inst] [list $inst] }]]
set per_chain [expr {int(ceil([llength $points] / double($scan_chains_compute)))}]
if {$per_chain > $chain_limit} { error "scan_stitch: $per_chain flip-flops a chain, over $chain_limit" }
set chains {}
for {set chain 0} {$chain < $scan_chains_compute} {incr chain} {
  set strip [lmap point [lrange $points [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $point 2 }]
  dict set chains $chain [walk $strip 8]
}
dict set chains $ring_chain [walk $ring_flops 4]

# ============================================================================
# Stitch
# ============================================================================
# A scan port meets its chain through a buffer of its own, placed at the pin.
proc port_buffer {name} {
  set bterm [$::block findBTerm $name]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] "[plain $name]_buffer"]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc plain {name} { string map {[ _ ] {}} $name }

# an input keeps the buffer that port buffering may have put on it
proc scan_input_net {name} {
  set bterm [$::block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $::block $name]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
  }
  set buffer [port_buffer $name]
  set net [odb::dbNet_create $::block "[plain $name]_chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

proc tie_off_output {name} {
  # the source ties scan outputs low; the tie cells go once the port has a chain
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]] || [string match BUF* [[$inst getMaster] getName]]} {
      if {[llength [$net getITerms]] <= 2} { odb::dbInst_destroy $inst }
    }
  }
  $bterm disconnect
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

proc scan_output {name net} {
  tie_off_output $name
  set buffer [port_buffer $name]
  set port_net [odb::dbNet_create $::block "[plain $name]_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  [$::block findBTerm $name] connect $port_net
}

set record [open $build/scan_chains.txt w]
dict for {chain flops} $chains {
  set flops [keep_synchronizers $flops]
  set previous [scan_input_net "$scan_in_port\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  scan_output "$scan_out_port\[$chain\]" $previous
  puts $record "chain $chain [llength $flops] [join [lmap inst $flops { string map {\\ {}} [$inst getName] }] { }]"
  puts "scan_stitch: chain $chain has [llength $flops] flip-flops"
}
close $record

# ============================================================================
# Legal placement
# ============================================================================
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

write_db  $build/scan_stitch.odb
write_def $build/scan_stitch.def
