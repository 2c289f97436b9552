# ----------------------------------------------------------------------------
# eco.tcl : setup repair on the extracted routes
# ----------------------------------------------------------------------------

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
# Repair
# ============================================================================
# The cells as they stand, so that the nets of every cell that is added, resized or moved can be routed
# again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
source $::env(ECO_SETTINGS)
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
check_placement

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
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
