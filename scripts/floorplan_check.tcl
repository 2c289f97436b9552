# ----------------------------------------------------------------------------
# floorplan_check.tcl : floorplan, routing layer and scan chain rules
# ----------------------------------------------------------------------------
# Run by make run-checks on the database of CHECK_STAGE (default finish)

source flow/config.tcl
# the checks read the port budgets as written
unset port_hold_margin
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "finish"}]
read_stage $stage

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc pass {text} { puts "pass $text" }
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc plain_name {inst} { regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} }

# ============================================================================
# Outline and utilization
# ============================================================================
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $die_aspect) > 0.01 * $die_aspect} {
  fail "outline is [format %.3f $aspect]:1, planned $die_aspect:1"
} else {
  pass "outline [format %.2f $die_width] x [format %.2f $die_height] um, [format %.3f $aspect]:1"
}

set figures [open $build/floorplan_figures.txt]
set planned [dict create {*}[read $figures]]
close $figures
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set start_utilization [expr {([dict get $planned cell_area] + [dict get $planned macro_area]) / $core_area}]
if {abs($start_utilization - $core_utilization) > 0.01} {
  fail "synthesized cells and banks fill [format %.1f [expr {100 * $start_utilization}]]% of the core, planned [expr {100 * $core_utilization}]%"
} else {
  pass "synthesized cells and banks fill [format %.1f [expr {100 * $start_utilization}]]% of the core"
}

# ============================================================================
# Banks: places, orientation and halos
# ============================================================================
proc banks {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $found]
}

# A bank's pins are on its west edge as drawn, so MY turns them east.
proc pin_side {inst} {
  expr {[$inst getOrient] in {MY R180} ? "east" : "west"}
}

foreach {label master pattern edge} [list \
    matrix $matrix_bank_master $matrix_bank_pattern north \
    eigenvector $vector_bank_master $vector_bank_pattern south] {
  set row [banks $master $pattern]
  if {[llength $row] != 8} { fail "[llength $row] $label banks, planned 8"; continue }
  set bad {}
  foreach inst $row {
    set box [$inst getBBox]
    if {$edge eq "north" && [$core yMax] - [$box yMax] > round($macro_step_y * $dbu)} { lappend bad "[plain_name $inst] off the north edge" }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} { lappend bad "[plain_name $inst] off the south edge" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[plain_name $inst] not fixed" }
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set left  [lindex $row [expr {2 * $pair}]]
    set right [lindex $row [expr {2 * $pair + 1}]]
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
      lappend bad "pair $pair pins face [pin_side $left] and [pin_side $right]"
    }
    set channel [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    if {$channel < round($bank_channel * $dbu) - 1} { lappend bad "pair $pair channel [um $channel] um" }
  }
  if {[llength $bad]} { fail "$label row: [join $bad {, }]" } else { pass "$label row: four mirrored pairs on the $edge edge" }
}

set bad {}
set snapshot [banks $snapshot_bank_master $snapshot_bank_pattern]
if {[llength $snapshot] != 2} { lappend bad "[llength $snapshot] banks" }
foreach inst $snapshot {
  if {[[$inst getBBox] xMin] != [$core xMin]} { lappend bad "[plain_name $inst] off the west edge" }
  if {[pin_side $inst] ne "east"} { lappend bad "[plain_name $inst] pins face [pin_side $inst]" }
}
if {[llength $bad]} { fail "snapshot banks: [join $bad {, }]" } else { pass "snapshot banks on the west edge, pins east" }

# no standard cell but taps inside a bank's halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      # a cell beside the pin edge within the channel is a bank clock or pin buffer
      if {[$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} continue
      lappend intruders "[plain_name $inst] at [plain_name $macro]"
    }
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] cells in bank halos, such as [lrange $intruders 0 2]"
} else {
  pass "bank halos of $macro_halo um hold no logic"
}

# ============================================================================
# Pins
# ============================================================================
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$::block getDieArea]
  set distances [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
                      [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { lappend misplaced "$name unplaced"; continue }
  set side [pin_edge $bterm]
  set want south
  if {[string match det_* $name]} { set want west }
  if {[string match res_* $name]} { set want east }
  if {$side ne $want} { lappend misplaced "$name on $side" }
}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
if {abs($clock_x - $die_width / 2.0) > $clock_pin_window} { lappend misplaced "clk at x [format %.2f $clock_x] um" }
if {[llength $misplaced]} { fail "pins: [join [lrange $misplaced 0 9] {, }]" } else { pass "pins on their edges, clk at the south center" }

# ============================================================================
# Routing layers and M7 reservation
# ============================================================================
# Signal wires stay on M1 to M7, supply wires on M1 to M9 with nothing but via pads on M7, and every third
# M7 track is blocked from edge to edge and free of all shapes.
set m7 [$tech findLayer $reserved_layer]
set m7_grid [$block findTrackGrid $m7]
set half [expr {[$m7 getWidth] / 2}]
set reserved {}
set index 0
foreach x [$m7_grid getGridX] {
  if {$index % $reserved_period == 0} { lappend reserved $x }
  incr index
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set open_tracks [llength [lmap x $reserved { if {[dict exists $blocked $x]} continue; set x }]]
if {$open_tracks} {
  fail "$open_tracks of [llength $reserved] reserved M7 tracks are not blocked"
} else {
  pass "[llength $reserved] of $index M7 tracks reserved and blocked"
}

proc on_reserved {x1 x2} {
  # reserved track centers lie on a regular grid: find the nearest at or below x2
  upvar #0 reserved tracks half half
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set k [expr {int(floor(($x2 + $half - $first) / double($step)))}]
  foreach j [list $k [expr {$k - 1}]] {
    set center [expr {$first + $j * $step}]
    if {$center - $half < $x2 && $center + $half > $x1} { return 1 }
  }
  return 0
}

set top_signal [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set m7_level [$m7 getRoutingLevel]
set high_signal {}
set on_tracks {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set m7_straps {}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$special} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shape_iterator begin $wire
      while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {[$m7 getName] in $layers && [on_reserved [$shape xMin] [$shape xMax]]} { lappend on_tracks "[$net getName] via" }
          continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_signal} { lappend high_signal [$net getName] }
        if {$layer eq $m7 && [on_reserved [$shape xMin] [$shape xMax]]} { lappend on_tracks [$net getName] }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] eq $m7 && [on_reserved [$via_box xMin] [$via_box xMax]]} { lappend on_tracks "[$net getName] via" }
        }
      } elseif {[$box getTechLayer] eq $m7} {
        # only pads of via stacks: one track wide and shorter than 0.2 um
        if {[$box getDX] > [$m7 getWidth] || [$box getDY] > round(0.2 * $dbu)} { lappend m7_straps [$net getName] }
        if {[on_reserved [$box xMin] [$box xMax]]} { lappend on_tracks "[$net getName] pad" }
      }
    }
  }
}
if {[llength $high_signal]} { fail "signal wires above [lindex [split $signal_layers -] end]: [lrange [lsort -unique $high_signal] 0 4]" } else { pass "signal wires on $signal_layers" }
if {[llength $m7_straps]} { fail "supply wires on M7: [lsort -unique $m7_straps]" } else { pass "M7 holds only via pads of the grid" }
if {[llength $on_tracks]} {
  fail "[llength $on_tracks] M7 shapes on reserved tracks, such as [lrange [lsort -unique $on_tracks] 0 4]"
} else {
  pass "no M7 shape on a reserved track"
}

set supply_pins {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { lappend supply_pins "$net_name has no pin"; continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} { lappend supply_pins "$net_name pin on [[$box getTechLayer] getName]" }
    }
  }
}
if {[llength $supply_pins]} { fail "supply pins: [lsort -unique $supply_pins]" } else { pass "supply pins on M9" }

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is traced from its scan input through SI and QN to its scan output.
set register_clock {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend register_clock [get_full_name $cell] [get_name $clock]
  }
}
proc clock_of {inst} {
  set name [get_full_name [get_cells [$inst getName]]]
  expr {[dict exists $::register_clock $name] ? [dict get $::register_clock $name] : {}}
}

# Buffers and inverters that repair put on a chain are followed.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { lappend found [list flop $inst]; continue }
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# flip-flops whose D a first stage reaches through the gates of the synchronous reset
proc data_readers {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set reader [$iterm getInst]
        if {[string match SDFH* [[$reader getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} { dict set found $reader 1 }
          continue
        }
        foreach output [$reader getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
        }
      }
    }
    set nets $next_nets
  }
  return [dict keys $found]
}

proc trace_chain {index} {
  set net [[$::block findBTerm "$::scan_in_port\[$index\]"] getNet]
  set out_name "$::scan_out_port\[$index\]"
  set chain {}
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} { return [list $chain broken] }
    set loads [chain_loads $net]
    if {[lsearch -exact $loads [list port $out_name]] >= 0 && [llength $chain]} { return [list $chain closed] }
    set flops [lsearch -all -inline -index 0 $loads flop]
    if {[llength $flops] != 1} { return [list $chain "broken ([llength $flops] scan inputs follow)"] }
    set next [lindex $flops 0 1]
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $chain loop]
}

set stitched [expr {$stage ni {floorplan scan_swap pdn slice_place place}}]
if {$stitched} {
  set lengths {}
  set problems {}
  set covered 0
  for {set index 0} {$index <= $ring_chain} {incr index} {
    lassign [trace_chain $index] chain state
    if {$state ne "closed"} { lappend problems "chain $index $state after [llength $chain]"; continue }
    set domains [lsort -unique [concat {*}[lmap inst $chain { clock_of $inst }]]]
    set want [expr {$index == $ring_chain ? $ring_clock_port : "clk"}]
    if {$domains ne [list $want]} { lappend problems "chain $index on clocks {$domains}" }
    if {[string match $synchronizer_first_stage [plain_name [lindex $chain end]]]} {
      lappend problems "chain $index ends on synchronizer stage [plain_name [lindex $chain end]]"
    }
    foreach inst [lrange $chain 0 end-1] following [lrange $chain 1 end] {
      if {![string match $synchronizer_first_stage [plain_name $inst]]} continue
      if {[data_readers $inst] ne [list $following]} {
        lappend problems "chain $index: [plain_name $inst] is not followed by its second stage"
      }
    }
    if {$index != $ring_chain} { lappend lengths [llength $chain] }
    incr covered [llength $chain]
  }
  set scan_flops [llength [lmap inst [$block getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]]
  if {$covered != $scan_flops} { lappend problems "chains hold $covered of $scan_flops scan flip-flops" }
  if {[llength $lengths] == $scan_chains_compute} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set limit    [scan_chain_limit [tcl::mathop::+ {*}$lengths]]
    if {$longest > $limit} { lappend problems "longest chain $longest, limit $limit" }
    if {$longest > 1.10 * $shortest} { lappend problems "chains from $shortest to $longest, over 10% apart" }
  }
  if {[llength $problems]} {
    fail "scan: [join [lrange $problems 0 5] {; }]"
  } else {
    pass "scan: [llength $lengths] compute chains of $shortest to $longest (limit $limit) and one ring chain, $covered flip-flops"
  }
} else {
  puts "note scan chains are stitched after placement and not checked at stage $stage"
}

# ============================================================================
# Verdict
# ============================================================================
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL ([llength $failures])"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
