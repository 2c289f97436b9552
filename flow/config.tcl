# ----------------------------------------------------------------------------
# config.tcl : layout settings by stage
# ----------------------------------------------------------------------------

set design_top  $::env(DESIGN_TOP)
set build       $::env(FLOW_BUILD)
set netlist     $::env(SYNTH_DIR)/$design_top.v
set func_sdc    $::env(FUNC_SDC)

# ============================================================================
# Libraries and corners
# ============================================================================
# The register files have a typical view only, which serves both corners.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

# Behind the clock tree the clocks are propagated and the port budgets count from the registers' mean
# clock arrival, so the constraints are read with the tree marked as built.
proc read_stage {stage} {
  read_corner_libraries
  read_db $::build/$stage.odb
  set ::scan_enable_free 1
  set ::clock_tree_built [expr {$stage in {cts route eco vt_swap finish}}]
  read_sdc $::func_sdc
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_dont_use $::dont_use_cells
}

# RVT cells are read only for the port driver of the constraints.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}

# ============================================================================
# Floorplan
# ============================================================================
set core_utilization   0.63
# The outline is that of the RTL freeze, whose synthesized cells (15,151 um2 on their abstracts) and banks
# fill the core at core_utilization; it is the die-area goal. Later netlists keep the outline, since their
# area moves by a few tenths of a percent from build to build, and the floorplan check holds their cells
# and banks within one point of core_utilization.
set freeze_cell_area   15151.0
set die_aspect         1.6
set core_margin        2.16
set row_height         0.270
set site_width         0.054
set site_name          asap7sc7p5t

# Macro origins snap to steps that keep pins on the M4 and M5 tracks and the rows.
set macro_step_x       0.432
set macro_step_y       2.160

# instance names of the banks; the number in the name gives the order along the edge
set matrix_bank_master    fakeregfile_32x46
set matrix_bank_pattern   {*g_matrix*}
set vector_bank_master    fakeregfile_32x46
set vector_bank_pattern   {*g_vector*}
set snapshot_bank_master  fakeregfile_128x64
set snapshot_bank_pattern {*u_input_queue*}
# first read data pin of a bank
set bank_read_pin      {rdata_out[0]}

# bank rows: four mirrored pairs, pin edges facing a channel that opens into the lane area
set bank_channel       6.48
set bank_row_inset     24.0
set macro_halo         1.08
set snapshot_gap       2.16

# pins by edge; the ring ports stand east of the clock pin, near the ring slice
set west_pins          {det_valid det_ready det_first det_tag*}
set west_bus           {det_data*}
set east_pins          {res_valid res_ready res_data*}
set south_pins         {rst_n scan_en scan_in* scan_out*}
set ring_pins          {ring_*}
set clock_pin_window   4.0
set pin_layer_horizontal M4
set pin_layer_vertical   M5

set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25

# routing layers; every third M7 track stays free for buses of the chip
set signal_layers      M2-M7
set clock_layers       M4-M7
set reserved_layer     M7
set reserved_period    3

# ============================================================================
# Power grid
# ============================================================================
set rail_width         0.018
set core_ring          1
set ring_m5_width      0.504
set ring_m6_width      0.544
set ring_spacing       0.096
set ring_offset        0.300
# The M5 and M6 pitches are planned values, which the grid rounds to whole gcells of the global router.
set m5_width           0.120
set m5_spacing         0.072
set m5_pitch           2.700
set m5_offset          0.300
set m6_width           0.288
set m6_pitch           5.400
set m8_width           1.600
set m9_width           1.600
set m9_spacing         2.000
set m9_pitch           10.800
set m9_offset          2.000
set m7_via_step        2

# ============================================================================
# Scan
# ============================================================================
set scan_chains_compute 16

# The chains on clk share the compute flip-flops evenly; the limit on a chain is that share rounded up
# to the next 50, as the plan sets it after the first synthesis.
proc scan_chain_limit {compute_flops} {
  set share [expr {int(ceil($compute_flops / double($::scan_chains_compute)))}]
  expr {int(ceil($share / 50.0)) * 50}
}
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set ring_clock_port     ring_clk
set ring_chain          16
set synchronizer_first_stage {*.meta}

# ============================================================================
# Slice placement
# ============================================================================
set lane_pattern       {g_lane[%d].u_lane.}
# register groups of a lane's columns, from the center of the core outward: the lane operand, the
# broadcast operand and the three accumulators
set lane_registers     {operand_q multiplier_q accumulator_q[0] accumulator_q[1] accumulator_q[2]}
set slice_column_gap   2.16
set slice_track_share  0.5

# ============================================================================
# Placement
# ============================================================================
set place_density      0.68
set port_buffer        BUFx2_ASAP7_75t_L
# output registers of the schedule table, and the free sites on each side of its cells
set schedule_table_pattern {u_engine.u_sequencer.u_main_rom.word*/D}
set schedule_table_padding 2

# ============================================================================
# Clock tree
# ============================================================================
set cts_buffers        {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_root_buffer    BUFx16f_ASAP7_75t_L
set bank_clock_levels  2
# Setup repair aims 20 ps past the clock, which the step from the router's estimate to extraction takes.
set setup_margin       20
# The repair on extracted routes aims 5 ps past the clock, for the step from the tree's views to sign-off.
set eco_setup_margin   5
set hold_margin        15
set port_hold_margin   20
# Useful skew on the routed block (flow/eco.tcl): a register is clocked one buffer earlier where that gains
# at least early_clock_gain ps on the worse of its two sides and leaves early_clock_hold_guard ps of hold at
# its outputs, in up to early_clock_rounds rounds and by up to early_clock_steps buffers a register. At
# most early_clock_limit registers are hung on one net ahead of its leaf buffers, so that the net's own
# delay to those buffers stays as built. The ECO's hold repair then restores eco_hold_margin.
set early_clock_limit      12
set early_clock_gain       3
set early_clock_rounds     6
set early_clock_steps      2
set early_clock_hold_guard 0
set eco_hold_margin        5
# The threshold swaps (flow/threshold.tcl) leave cells with under vt_swap_hold_guard ps of hold slack
# alone and keep the SLVT share a point under the cell check's limit of 28%. The last swap, on the wires
# of the ECO (flow/vt_swap.tcl), aims vt_swap_aim ps past the clock at the slow corner and fails if the
# worst hold ends under vt_swap_hold_floor ps.
set vt_swap_aim         8
set vt_swap_hold_guard  10
set vt_swap_hold_floor  2
set vt_swap_slvt_share  0.27

# ============================================================================
# Routing and finish
# ============================================================================
# Share of each layer's tracks that global routing leaves to pin access and detailed routing. The router
# rounds a gcell edge down to whole tracks, so a 15% cut left 7 of the 8.9 M6 tracks of an edge (22%)
# against 10 of 11.9 on M4 and M5. M6 carries no pin access and its straps are blockages already, so it
# is cut by 10%, which leaves 8.
set layer_adjustments  {M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.10 M7 0.15}

set fill_cells {}
foreach flavor {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
