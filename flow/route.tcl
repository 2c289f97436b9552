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
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Setup repair buffers long nets for their delay alone and can leave a slew above the limit once the wires
# are extracted, so slew and load are repaired once more, with a margin for extraction.
set route_slew_margin 10
repair_design -slew_margin $route_slew_margin
detailed_placement
check_placement

# The repair resizes and adds cells all over the core. An incremental update keeps the old routes of the
# changed nets and moves only the nets around the congestion, which left more overflow than a new route of
# the repaired netlist. The nets are therefore routed again from the start.
global_route -congestion_report_file $build/congestion.rpt -verbose

report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $build/route_drc.rpt -verbose 1

report_wire_length -net * -summary
write_db      $build/route.odb
write_verilog $build/route.v
