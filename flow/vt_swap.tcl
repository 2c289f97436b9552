# ----------------------------------------------------------------------------
# vt_swap.tcl : threshold swap on the extracted routes
# ----------------------------------------------------------------------------
# The last setup misses of the routed block are closed by giving cells on the failing paths their SLVT
# flavor (flow/threshold.tcl), on the wires of the ECO stage extracted again. The stage fails if the worst
# hold then lies under vt_swap_hold_floor.

source flow/config.tcl
# the swap is judged with the port budgets as written, as the route check judges them
unset port_hold_margin
read_stage eco

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/vt_swap_start.spef
read_spef  $build/vt_swap_start.spef

source flow/threshold.tcl
set swapped [swap_thresholds $vt_swap_aim "vt swap"]

lassign [cell_counts] cells slvt
set setup [worst max]
set hold  [worst min]
puts [format "vt swap: %d cells swapped, %d SLVT of %d cells (%.1f%%), setup %.2f ps, hold %.2f ps" \
        [llength $swapped] $slvt $cells [expr {100.0 * $slvt / $cells}] $setup $hold]
set list [open $build/vt_swap_cells.txt w]
foreach name $swapped { puts $list $name }
close $list
if {$hold < $vt_swap_hold_floor} {
  error [format "vt swap: hold %.2f ps under the floor of %.2f ps" $hold $vt_swap_hold_floor]
}

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build/vt_swap_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/vt_swap_hold.rpt
write_db      $build/vt_swap.odb
write_verilog $build/vt_swap.v
