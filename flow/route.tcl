# ----------------------------------------------------------------------------
# route.tcl : global route, repair on routes, detailed route
# ----------------------------------------------------------------------------

source flow/config.tcl
read_stage cts

# ============================================================================
# Global route
# ============================================================================
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Setup repair buffers long nets for their delay alone and can leave a slew above the limit once the wires
# are extracted, so slew and load are repaired once more, with a margin for extraction.
set route_slew_margin 10
repair_design -slew_margin $route_slew_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $build/route_drc.rpt -verbose 1

report_wire_length -net * -summary
write_db      $build/route.odb
write_verilog $build/route.v
