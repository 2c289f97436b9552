# ----------------------------------------------------------------------------
# cts.tcl : clock tree, bank clocks on the register tree, repair
# ----------------------------------------------------------------------------

source flow/config.tcl
read_stage scan_stitch

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Root at the core center
# ============================================================================
# The clock enters at the south edge; its tree starts from a buffer at the center of the core, so that
# every lane and bank row is about as far from the root.
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set clock_net [[$block findBTerm clk] getNet]
insert_buffer -net [$clock_net getName] -buffer_cell $cts_root_buffer -location [list $center_x $center_y] \
  -buffer_name clk_root -net_name clk_root

# ============================================================================
# Bank clocks off the tree
# ============================================================================
# The tree builder would put the banks on a tree of their own, clocked well before the registers, so
# their clock pins are taken off now and hung on the register tree once it stands. Every bank runs on clk.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend banks $inst
  foreach pin {rclk wclk} { [$inst findITerm $pin] disconnect }
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$::env(CTS_TOOL_OPTIONS)

# ============================================================================
# Bank clocks on the register tree
# ============================================================================
# Each bank gets a buffer beside its pins, fed from a net some levels above the nearest leaf of the
# register tree that lies on no gated branch, so that the bank is clocked about when its registers are.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set has_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set has_flop 1; break }
  }
  if {!$has_flop || ![ungated $net]} continue
  set parent $net
  for {set level 0} {$level < $bank_clock_levels && $parent ne "NULL"} {incr level} {
    set input [[[$parent getFirstOutput] getInst] findITerm A]
    set parent [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  if {$parent ne "NULL" && [$parent getFirstOutput] ne "NULL"} {
    set box [[$driver getInst] getBBox]
    lappend leaves [list [$box xMin] [$box yMin] $parent]
  }
}
if {![llength $leaves]} { error "cts: no ungated leaf net of the register tree" }

set bank_buffer [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set gap [expr {round($macro_halo * $dbu)}]
set hung 0
foreach inst $banks {
  set pin_box  [[$inst findITerm rclk] getBBox]
  set bank_box [$inst getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$px - [$bank_box xMin] > [$bank_box xMax] - $px} {
    set bx [expr {[$bank_box xMax] + $gap}]
  } else {
    set bx [expr {[$bank_box xMin] - $gap - [$bank_buffer getWidth]}]
  }
  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf lx ly net
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < $best_distance} { set best_distance $distance; set best $net }
  }
  set name "[string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock"
  set buffer [odb::dbInst_create $block $bank_buffer $name]
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block ${name}_net]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $bank_net
  [$inst findITerm rclk] connect $bank_net
  [$inst findITerm wclk] connect $bank_net
  incr hung
}
global_connect
puts "cts: $hung bank clocks hung on the register tree"

# ============================================================================
# Repair behind the tree
# ============================================================================
# Port budgets count from the registers' mean clock arrival, so the constraints are read again once the
# tree stands.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_skew > $build/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min

write_db $build/cts.odb
