# ----------------------------------------------------------------------------
# integration_trial.tcl : the block as a macro in a small chip
# ----------------------------------------------------------------------------
# One corner a session (TRIAL_CORNER slow or fast), from the hand-off abstract and timing model alone.
# Each signal port of the block gets a register outside it, and the port slacks are taken both
# against those registers and at the block's budgets. Results go to TRIAL_DIR/chip_CORNER.tsv and
# the worst paths to TRIAL_DIR/chip_CORNER.rpt, times in ps.

set top    $::env(DESIGN_TOP)
set views  $::env(VIEW_DIR)
set out    $::env(TRIAL_DIR)
set corner $::env(TRIAL_CORNER)
file mkdir $out

# ============================================================================
# Budgets of the integration notes
# ============================================================================
set clk_period        952.0
set ring_period       4000.0
set setup_uncertainty 0.03
set hold_uncertainty  8.0
set periods           [dict create clk $clk_period ring_clk $ring_period]

# port pattern, clock, share of the period outside the block; the first match binds
set budgets {
  {det_ready         clk      0.50}
  {det_*             clk      0.40}
  {res_ready         clk      0.55}
  {res_*             clk      0.55}
  {ring_*            ring_clk 0.50}
  {scan_in?16?       ring_clk 0.40}
  {scan_out?16?      ring_clk 0.50}
  {scan_in*          clk      0.40}
  {scan_out*         clk      0.50}
  {rst_n             clk      0.40}
  {scan_en           clk      0.40}
}

proc budget_of {port} {
  foreach entry $::budgets {
    if {[string match [lindex $entry 0] $port]} { return [lrange $entry 1 2] }
  }
  error "integration trial: no budget for $port"
}

# ============================================================================
# Libraries and abstracts
# ============================================================================
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $views/$top.lef
foreach lib $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) { read_liberty $lib }
read_liberty $views/${top}_$corner.lib

# ============================================================================
# Chip netlist: the block and one register on each signal port
# ============================================================================
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "integration trial: no macro $top in $views/$top.lef" }
set register DFFHQNx1_ASAP7_75t_L
set inputs  {}
set outputs {}
set buses   {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {$name in {clk ring_clk}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  }
  if {[$mterm getIoType] eq "INPUT"} { lappend inputs $name } else { lappend outputs $name }
}
proc wire_of {name} { string map {[ _ ] {}} $name }
proc clock_of {name} { lindex [budget_of $name] 0 }

set verilog $out/chip_$corner.v
set ports [list clk ring_clk]
foreach name $inputs  { lappend ports d_[wire_of $name] }
foreach name $outputs { lappend ports q_[wire_of $name] }
set handle [open $verilog w]
puts $handle "module chip_trial ([join $ports {, }]);"
puts $handle "  input clk, ring_clk;"
foreach name $inputs {
  set wire [wire_of $name]
  puts $handle "  input d_$wire;"
  puts $handle "  wire w_$wire;"
  puts $handle "  $register launch_$wire (.CLK([clock_of $name]), .D(d_$wire), .QN(w_$wire));"
}
foreach name $outputs {
  set wire [wire_of $name]
  puts $handle "  output q_$wire;"
  puts $handle "  wire w_$wire;"
  puts $handle "  $register capture_$wire (.CLK([clock_of $name]), .D(w_$wire), .QN(q_$wire));"
}
# each clock pin of the block is driven by a buffer of its own, as a leaf of a chip tree would be
foreach clock {clk ring_clk} {
  puts $handle "  wire block_$clock;"
  puts $handle "  BUFx12f_ASAP7_75t_L buffer_$clock (.A($clock), .Y(block_$clock));"
}
set connections [list ".clk(block_clk)" ".ring_clk(block_ring_clk)"]
foreach name [concat $inputs $outputs] {
  if {![regexp {^(\w+)\[\d+\]$} $name]} { lappend connections ".$name\(w_[wire_of $name])" }
}
dict for {bus bits} $buses {
  set wires [lmap bit [lsort -integer -decreasing $bits] { set wire "w_${bus}_$bit" }]
  lappend connections ".$bus\({[join $wires {, }]})"
}
puts $handle "  $top u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $verilog
link_design chip_trial

# ============================================================================
# Floorplan and placement
# ============================================================================
# The die leaves 60 um beside the block on every side; the block stands on the row and track steps
# of its own flow.
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set margin 60.0
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width    [expr {$block_width + 2 * $margin}]
set die_height   [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set macro [$block findInst u_block]
set x [expr {round(floor($margin / 0.432) * 0.432 * $dbu)}]
set y [expr {round(floor($margin / 2.160) * 2.160 * $dbu)}]
$macro setOrigin $x $y
$macro setPlacementStatus FIRM
puts [format "integration trial: die %.1f x %.1f um, block at %.3f %.3f" $die_width $die_height \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

# Each register and clock buffer stands 3 um outside its port's pin, as a chip would place it, and is
# then legalized.
set offset [expr {3 * $dbu}]
foreach name [concat $inputs $outputs clk ring_clk] {
  set box  [[$master findMTerm $name] getBBox]
  set side [expr {$name in $inputs ? "launch" : ($name in $outputs ? "capture" : "buffer")}]
  set cell [$block findInst ${side}_[wire_of $name]]
  if {[$box xMin] == 0} {
    $cell setLocation [expr {$x - $offset}] [expr {$y + [$box yMin]}]
  } elseif {[$box xMax] == [$master getWidth]} {
    $cell setLocation [expr {$x + [$master getWidth] + $offset}] [expr {$y + [$box yMin]}]
  } else {
    $cell setLocation [expr {$x + [$box xMin]}] [expr {$y - $offset}]
  }
  $cell setPlacementStatus PLACED
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
check_placement

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Chip constraints
# ============================================================================
create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {$setup_uncertainty * $clk_period}]  [get_clocks clk]
set_clock_uncertainty -setup [expr {$setup_uncertainty * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold  $hold_uncertainty                          [get_clocks {clk ring_clk}]
# the clocks stay ideal, with about the leaf slew of the block's own tree
set_clock_transition 25.0 [all_clocks]
# the two clocks are asynchronous at the chip too; the block's own crossings are inside its model
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]

# ============================================================================
# Port slacks
# ============================================================================
# With ideal clocks the timer places the block's clock pin ahead by the model's clock-tree delay, so
# that time zero is the clock edge at the block's registers, from which the budgets count. For an
# input, the required time at the pin less the budget's arrival is the slack at the budget; for an
# output, the budget's required time less the arrival at the pin. Hold counts from time zero, as the
# budgets' -min of 0 does.
# Each search frees the paths of the one before, so a path's figures are read at once.
proc path_figures {side pin args} {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$end eq ""} { return {} }
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [list [get_property $end slack] [get_property $point arrival]]
    }
  }
  error "integration trial: no point at $pin"
}

set table [open $out/chip_$corner.tsv w]
puts $table "# chip trial at the $corner corner: port, direction, clock, chip setup and hold slack,\
budget setup and hold slack"
set unconstrained {}
foreach name [concat $inputs $outputs] {
  lassign [budget_of $name] clock share
  set period  [dict get $periods $clock]
  set pin     u_block/$name
  set direction [expr {$name in $inputs ? "input" : "output"}]
  set through [expr {$direction eq "input" ? "-to" : "-through"}]
  set late  [path_figures max $pin $through [get_pins $pin]]
  set early [path_figures min $pin $through [get_pins $pin]]
  if {![llength $late] || ![llength $early]} { lappend unconstrained $name; continue }
  lassign $late  late_slack late_arrival
  lassign $early early_slack early_arrival
  if {$direction eq "input"} {
    set budget_setup [expr {$late_arrival + $late_slack - $share * $period}]
    set budget_hold  [expr {-($early_arrival - $early_slack)}]
  } else {
    set budget_setup [expr {(1.0 - $share - $setup_uncertainty) * $period - $late_arrival}]
    set budget_hold  [expr {$early_arrival - $hold_uncertainty}]
  }
  puts $table [join [list $name $direction $clock [format %.1f $late_slack] [format %.1f $early_slack] \
                      [format %.1f $budget_setup] [format %.1f $budget_hold]] \t]
}
foreach name $unconstrained { puts $table [join [list $name none] \t] }
close $table

# worst chip paths into and out of the block
set report $out/chip_$corner.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_block]] -group_path_count 3 \
  -format full_clock_expanded > $report
report_checks -path_delay min -through [get_pins -of_objects [get_cells u_block]] -group_path_count 3 \
  -format full_clock_expanded >> $report
puts "integration trial: $out/chip_$corner.tsv, [llength $unconstrained] ports without a timed path"
