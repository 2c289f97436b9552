# ----------------------------------------------------------------------------
# synth.tcl : synthesis of the block at the slow corner
# ----------------------------------------------------------------------------
# Run by tools.mk as: gatesyn tools/synth.tcl, with the settings in the environment.

set top         $::env(DESIGN_TOP)
set out_dir     $::env(SYNTH_DIR)
set threads     $::env(SYNTH_THREADS)

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================
# Logic cells come in LVT and SLVT. The RVT buffer library is read only for the port driver that the
# constraints name, and every RVT cell is barred.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef -library $lef
}

# Fractional-drive cells, scan flip-flops, clock gates, latches and flip-flops with no scan twin stay out
# of synthesis. Flip-flops then map to DFFHQN, which the layout swaps for SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}

# ============================================================================
# Design
# ============================================================================
# Registers keep the polarity of the source, so that the equivalence checks pair them. Constant
# registers and registers equal to others may go or be joined, which saved 1.7% of the area of
# revision 2; the equivalence of the netlist with the RTL is proved in every build.
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# ============================================================================
# Synthesis
# ============================================================================
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
# High effort builds at medium as well and keeps the better; on revision 2 it took 2.8% of the area.
synthesize -effort high -goal balanced -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
