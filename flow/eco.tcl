# ----------------------------------------------------------------------------
# eco.tcl : setup repair on the extracted routes
# ----------------------------------------------------------------------------
# On the routed block with its wires extracted: threshold swap on the failing paths, useful skew on the
# registers that start them, setup and hold repair, then the changed nets are routed again.

source flow/config.tcl
read_stage route

set block [ord::get_db_block]

# ============================================================================
# Timing on extracted wires
# ============================================================================
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco_start.spef
read_spef $build/eco_start.spef
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Threshold swap
# ============================================================================
# Cells on the paths under the repair's aim take their SLVT flavor first, which needs no routing.
source flow/threshold.tcl
swap_thresholds $eco_setup_margin "eco threshold swap"

# ============================================================================
# Repair
# ============================================================================
# The cells as they stand, so that the nets of every cell that is added, resized or moved can be routed
# again. A cell that only changes its threshold flavor keeps its footprint and its wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} name
  list $name [$inst getLocation]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

global_route -start_incremental

# ============================================================================
# Useful skew
# ============================================================================
# A register that starts a path under the repair's aim and has room on its own inputs is taken off its
# leaf net and hung on the net that drives its leaf buffer, which clocks it one buffer earlier. It moves
# only where the worse of its inputs and outputs gains at least early_clock_gain at the slow corner once
# the buffer's delay moves from one side to the other, and its outputs keep early_clock_hold_guard of hold
# with the buffer's delay at the fast corner taken off; at most early_clock_limit registers join one net.
# The hold repair below then restores eco_hold_margin on the paths that the moves shortened.
# Both nets lose their wires and are routed again below with the nets of the repair, inside the
# incremental global route.
proc pin_slack {inst direction kind} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==$direction"] {
    if {[get_name $pin] eq "CLK"} continue
    set slack [expr {min($slack, [get_property $pin slack_$kind])}]
  }
  return $slack
}

set joined [dict create]
set moved_registers {}
# Each round times the moves of the one before, so that a register that starts the worst paths once its
# neighbour has moved is seen, and a register that has moved may move one buffer further up; none moves
# more than early_clock_steps buffers.
for {set round 1} {$round <= $early_clock_rounds} {incr round} {
  set moved 0
  set starts {}
  foreach pe [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $eco_setup_margin] {
    set start [get_full_name [get_property [get_property $pe startpoint] instance]]
    if {$start ni $starts} { lappend starts $start }
  }
  foreach name $starts {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[llength [lsearch -all -exact $moved_registers $name]] >= $early_clock_steps} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set leaf_net [$clock_pin getNet]
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
    set parent_net ""
    foreach iterm [$leaf_buffer getITerms] {
      if {[$iterm isInputSignal]} { set parent_net [$iterm getNet] }
    }
    set leaf_input [get_pins [$leaf_buffer getName]/A]
    set clock_input [get_pins $name/CLK]
    set step [expr {[get_property $clock_input arrival_max_rise] \
                    - [get_property $leaf_input arrival_max_rise]}]
    set fast_step [expr {[get_property $clock_input arrival_min_rise] \
                         - [get_property $leaf_input arrival_min_rise]}]
    set setup_out [pin_slack $inst output max]
    set setup_in  [pin_slack $inst input max]
    set hold_out  [pin_slack $inst output min]
    set after [expr {min($setup_in - $step, $setup_out + $step)}]
    if {$after - $setup_out < $early_clock_gain || $hold_out - $fast_step < $early_clock_hold_guard} {
      puts [format "eco: %s stays (outputs %.1f ps, inputs %.1f ps, hold %.1f ps, buffer %.1f / %.1f ps)" \
              $name $setup_out $setup_in $hold_out $step $fast_step]
      continue
    }
    set parent_name [$parent_net getName]
    if {[dict exists $joined $parent_name] && [dict get $joined $parent_name] >= $early_clock_limit} {
      puts "eco: $name stays ($parent_name has $early_clock_limit registers joined)"
      continue
    }
    dict incr joined $parent_name
    $clock_pin disconnect
    $clock_pin connect $parent_net
    foreach net [list $leaf_net $parent_net] {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    incr moved
    lappend moved_registers $name
    puts [format "eco: %s clocked %.1f ps earlier from %s (outputs %.1f ps, inputs %.1f ps, hold %.1f ps)" \
            $name $step $parent_name $setup_out $setup_in $hold_out]
  }
  puts "eco: round $round, $moved registers clocked one buffer earlier"
  if {!$moved} break
}

source $::env(ECO_SETTINGS)
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [footprint $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "eco: $changed cells added, resized or moved"

global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

report_wire_length -net * -summary
write_db      $build/eco.odb
write_verilog $build/eco.v
