# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------
# VIEW is a corner (slow, typical, fast), which writes that corner's timing model and parasitics, the
# typical one also the abstract, netlist and GDS; or a mode (func, shift), which writes that mode's
# constraints for integration. VIEW_DIR is the folder of the views.

source flow/config.tcl
# the views carry the port budgets as written
unset port_hold_margin

set view  $::env(VIEW)
set views $::env(VIEW_DIR)
file mkdir $views

if {$view in {slow typical fast}} {

# ============================================================================
# Timing model and parasitics of one corner
# ============================================================================
# One corner a session, so that each model keeps its own clock-to-output. The constraints are read
# without the port driver, which would otherwise be counted into every arc of the model.
set corner $view
set corner_libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach lib $::env($corner_libs) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $build/finish.odb
set writing_views 1
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design_top}_$corner.spef
read_spef $views/${design_top}_$corner.spef

set model $views/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner $model

# The chip needs the outline as the cell's area and the supply of every signal pin. The register files
# have a typical view only, which the header states.
set die      [$block getDieArea]
set dbu      [$block getDbUnitsPerMicron]
set outline  [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set estimate "Paths through the register files rest on their typical-only Liberty view,\
held with a 10% derate at every corner: figures that depend on them are estimates."
set header   "Timing model of $design_top at the $corner corner, written from the routed database.\
Port arcs count from the clock pins, with the clock tree inside the block. $estimate"

set handle [open $model]
set text [read $handle]
close $handle
set found [regsub {comment : "";} $text "comment : \"$header\";" text]
incr found [regsub {(\n  cell \([^\n]*\n    area : )[0-9.]+;} $text "\\1$outline;" text]
set supplied [regsub -all {(\n(\s+)direction : [a-z]+;)} $text \
                "\\1\n\\2related_power_pin : \"VDD\";\n\\2related_ground_pin : \"VSS\";" text]
set text [string map [list "library (" "/* $estimate */\nlibrary ("] $text]
if {$found != 2 || $supplied == 0 || ![string match {*pg_pin("VDD")*pg_pin("VSS")*} $text]} {
  error "views: the timing model of $corner lacks its comment, area, supply pins or pin directions"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
puts "views: $model, area $outline um2, $supplied pins with supplies"

# ============================================================================
# Abstract, netlist and layout
# ============================================================================
# The reserved M7 tracks are blockages inside the block only; the abstract leaves them open to the chip.
if {$corner eq "typical"} {
  set m7 [$tech findLayer $reserved_layer]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} { odb::dbObstruction_destroy $obstruction }
  }
  write_abstract_lef -bloat_factor 0 $views/$design_top.lef
  write_verilog $views/$design_top.v
  file copy -force $build/final.gds $views/$design_top.gds
  file mtime $views/$design_top.gds [clock seconds]
}

} else {

# ============================================================================
# Constraints of one mode for integration
# ============================================================================
# The mode's own constraints are read as sign-off reads them, at the slow and fast corners with this
# layout's parasitics, and then replayed in a second interpreter that writes each constraint with its
# values resolved. The port budgets count from a register near the mean clock arrival at both corners,
# which the file names as -reference_pin, so that it needs no script of the build machine.
set mode $view
set mode_sdc [dict get [list func $func_sdc shift $::env(SHIFT_SDC)] $mode]
read_corner_libraries
read_db $build/finish.odb
read_spef -corner slow $views/${design_top}_slow.spef
read_spef -corner fast $views/${design_top}_fast.spef
set clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

set replay [interp create]
$replay eval { set ::written {} }

# object queries are written as they stand, on one line
$replay eval {
  proc query {name args} { return "\[[string trim [regsub -all {\s+} "$name [list {*}$args]" " "]]\]" }
}
foreach query {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks} {
  interp alias $replay $query $replay query $query
}

# constraints are kept with their values; anything else fails, so that no line is dropped unseen
set constraint_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_case_analysis set_driving_cell set_load set_timing_derate set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_input_transition}
foreach command $constraint_commands {
  $replay eval [list proc $command {args} "lappend ::written \[list $command {*}\$args\]"]
}
$replay eval {
  catch {rename unknown {}}
  proc unknown {args} { error "no hand-off form for: $args" }
  proc source {file} {}
}

# A timer that holds a clock gate's test enable at 1 (scan_en in shift mode) may pass no clock edge
# through the gate, and budgets counted from a register behind it would then start nowhere. The
# reference register is therefore the ungated one nearest the mean arrival of all registers, at
# every loaded corner, from the arrivals that the constraints' own procedures find.
proc behind_clock_gate {pin} {
  set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return 1 }
    set net NULL
    foreach term [$cell getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
  }
  return 0
}

proc reference_register {clock} {
  if {[info commands ::clock_arrival::sinks] eq ""} { error "views: the constraints sourced no clock arrival procedures" }
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} { error "views: no register arrivals of $clock" }
  set means [dict map {corner pins} $found { ::clock_arrival::mean $pins }]
  set best ""
  foreach pin [dict keys [lindex [dict values $found] 0]] {
    if {[behind_clock_gate $pin]} continue
    set offset 0.0
    dict for {corner pins} $found {
      if {![dict exists $pins $pin]} { set offset Inf; break }
      set offset [expr {max($offset, abs([dict get $pins $pin] - [dict get $means $corner]))}]
    }
    if {$best eq "" || $offset < [lindex $best 0]} { set best [list $offset [get_full_name $pin]] }
  }
  if {$best eq ""} { error "views: no ungated register on $clock" }
  puts [format "views: %s reference %s, %.1f ps from the mean" $clock [lindex $best 1] [lindex $best 0]]
  list -clock $clock -reference_pin "\[get_pins {[lindex $best 1]}\]"
}
interp alias $replay at_mean_arrival {} reference_register

proc sdc_word {word} {
  if {[string index $word 0] eq "\["} { return $word }
  if {[string is double -strict $word]} {
    return [string trimright [string trimright [format %.4f $word] 0] .]
  }
  if {[regexp {^[-\w.*]+$} $word]} { return $word }
  return "{$word}"
}

# Sentences about the flow and its views are left out of the comments.
set flow_words {Layout layout port_hold_margin {timing views}}
proc integration_comment {lines} {
  set text [string trim [join [lmap line $lines { regsub {^#\s?} $line {} }] " "]]
  set kept {}
  foreach sentence [regexp -all -inline {(?:[^.]|\.(?!\s|$))+\.?} $text] {
    set sentence [string trim $sentence]
    if {$sentence eq ""} continue
    set flow 0
    foreach word $::flow_words { if {[string first $word $sentence] >= 0} { set flow 1 } }
    if {!$flow} { lappend kept $sentence }
  }
  set out {}
  set line "#"
  foreach word [split [join $kept " "]] {
    if {[string length "$line $word"] > 110} { lappend out $line; set line "#" }
    append line " " $word
  }
  if {$line ne "#"} { lappend out $line }
  return $out
}

set sdc_name [file tail $mode_sdc]
set out [list \
  "# [string repeat - 76]" \
  "# ${design_top}_$mode.sdc : $mode mode constraints for integration" \
  "# [string repeat - 76]" \
  "# Generated by flow/views.tcl from constraints/$sdc_name on the routed database, with every value" \
  "# resolved. Times in ps and capacitances in fF. Port budgets count from the register named in" \
  "# -reference_pin, the register outside every clock gate whose clock arrival is nearest the mean of" \
  "# the block's registers at the slow and fast corners." \
  ""]

# Each command of the source runs in the replay interpreter; the comments above a command that
# writes constraints are kept, and a comment after a constraint stays beside it.
set handle [open $mode_sdc]
set lines [split [read $handle] \n]
close $handle
set comments {}
set chunk {}
set propagated 0
set banner 0
set started 0
foreach line $lines {
  # the source's own banner and preamble give way to the header above
  if {!$started && ![string match {# ===*} $line]} continue
  set started 1
  if {$chunk eq "" && [regexp {^\s*#} $line]} {
    if {[string match {# ===*} $line]} {
      set banner [expr {!$banner}]
      lappend comments [list banner $line]
    } elseif {$banner} {
      lappend comments [list banner $line]
    } else {
      lappend comments [list text $line]
    }
    continue
  }
  if {$chunk eq "" && [string trim $line] eq ""} {
    if {[lindex $comments end 0] ne "blank"} { lappend comments [list blank ""] }
    continue
  }
  append chunk $line \n
  if {![info complete $chunk]} continue

  $replay eval { set ::written {} }
  $replay eval $chunk
  set written [$replay eval { set ::written }]
  set notes {}
  foreach chunk_line [split $chunk \n] {
    if {[regexp {^\s*(\w+)\s.*;\s*#\s*(.*)$} $chunk_line -> command note]} { lappend notes $command $note }
  }
  if {[llength $written]} {
    if {!$propagated && [lindex $written 0 0] ni {create_clock set_clock_uncertainty}} {
      if {[lindex $out end] ne ""} { lappend out "" }
      lappend out "# the clock trees are built inside the block" "set_propagated_clock \[all_clocks\]"
      set propagated 1
    }
    set block_lines {}
    foreach entry $comments {
      lassign $entry kind text
      switch $kind {
        banner { if {[llength $block_lines]} { lappend out {*}[integration_comment $block_lines]; set block_lines {} }
                 lappend out $text }
        text   { lappend block_lines $text }
        blank  { if {[llength $block_lines]} { lappend out {*}[integration_comment $block_lines]; set block_lines {} }
                 if {[lindex $out end] ne "" && ![string match {# ===*} [lindex $out end]]} { lappend out "" } }
      }
    }
    if {[llength $block_lines]} { lappend out {*}[integration_comment $block_lines] }
    foreach constraint $written {
      set text [join [lmap word $constraint { sdc_word $word }]]
      set index [lsearch -exact $notes [lindex $constraint 0]]
      if {$index >= 0 && $index % 2 == 0} {
        append text " ;# [lindex $notes [expr {$index + 1}]]"
        set notes [lreplace $notes $index [expr {$index + 1}]]
      }
      lappend out $text
    }
    set comments {}
  }
  set chunk {}
}
if {$chunk ne ""} { error "views: $mode_sdc ends inside a command" }
interp delete $replay

set handle [open $views/${design_top}_$mode.sdc w]
puts $handle [string trimright [join $out \n]]
close $handle
puts "views: $views/${design_top}_$mode.sdc from $mode_sdc"

}
