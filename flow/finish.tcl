# ----------------------------------------------------------------------------
# finish.tcl : fill, extraction report, DEF, netlist and GDS
# ----------------------------------------------------------------------------

source flow/config.tcl
# nothing is repaired here, so the reports read the port budgets as written
unset port_hold_margin
read_stage vt_swap

# ============================================================================
# Fill
# ============================================================================
filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Timing on extracted wires
# ============================================================================
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 10 > $build/final_hold.rpt

# ============================================================================
# Views
# ============================================================================
write_db      $build/finish.odb
write_def     $build/final.def
# The hand-off netlist leaves out cells without logic: fill, decap and taps.
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build/final.v

# The GDS is merged from the DEF and the cells' layouts by the layout viewer.
set ::env(MERGE_DEF) $build/final.def
set ::env(MERGE_GDS) $build/final.gds
exec {*}$::env(GDS_MERGE_COMMAND) flow/merge_gds.py >@ stdout 2>@ stderr
