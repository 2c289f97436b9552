# ----------------------------------------------------------------------------
# views.tcl : abstract, timing model and parasitics of one corner
# ----------------------------------------------------------------------------

source flow/config.tcl
# the views carry the port budgets as written
unset port_hold_margin

# One corner a session, so that each model keeps its own clock-to-output.
set corner $::env(VIEW_CORNER)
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
set views $build/views
file mkdir $views

# ============================================================================
# Parasitics and timing model
# ============================================================================
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design_top}_$corner.spef
read_spef $views/${design_top}_$corner.spef
write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib

# ============================================================================
# Abstract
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
  # the functional constraints as resolved here, port budgets against this layout's reference registers
  write_sdc $views/${design_top}_func.sdc
  file copy -force $::env(SHIFT_SDC) $views/${design_top}_shift.sdc
}
