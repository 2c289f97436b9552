# ----------------------------------------------------------------------------
# riftia_doa.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------
include = "signoff/riftia_doa.limits.toml"
design  = "design.json"
patience = 2

# ============================================================================
# Built files (Makefile: BUILD = build/riftia_doa)
# ============================================================================
[files]
synth = "build/riftia_doa/synth/riftia_doa.v"
def   = "build/riftia_doa/final.def"
gds   = "build/riftia_doa/final.gds"

# ============================================================================
# Register files: the kit's LEF and typical Liberty, our own models
# ============================================================================
# Only a typical view exists, so timing holds them with the 10% derate of the constraints.
[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into 17 chains after placement; the scan ports stand in the RTL with outputs tied low"

# ============================================================================
# Merged registers
# ============================================================================
# Synthesis merges registers whose next states are equal, so some registers of the RTL have no partner of
# their own name in the netlist. These are the vectors that hold them, as the RTL check of sign-off run S5
# listed them (391 registers).
[[retimed]]
registers = [
  "u_engine.angle_index*",
  "u_engine.command_imm*",
  "u_engine.command_word*",
  "u_engine.covariance_mac_valid*",
  "u_engine.cycle_held*",
  "u_engine.g_lane*.u_lane.acc_index_q*",
  "u_engine.g_lane*.u_lane.close_q*",
  "u_engine.g_lane*.u_lane.dump_acc_q*",
  "u_engine.g_lane*.u_lane.norm_acc_q*",
  "u_engine.g_lane*.u_lane.norm_pair_q*",
  "u_engine.g_lane*.u_lane.norm_select_q*",
  "u_engine.g_lane*.u_lane.pair*",
  "u_engine.g_lane*.u_lane.product_valid_q*",
  "u_engine.g_lane*.u_lane.to_vector_q*",
  "u_engine.g_lane*.u_lane.vector_index_q*",
  "u_engine.g_lane*.u_lane.x_part*",
  "u_engine.rotation_exponent_index*",
  "u_engine.u_column_bound.entry_key_q*",
  "u_engine.u_lane_control.early_q*",
  "u_engine.u_lane_control.held_q*",
  "u_engine.u_lane_control.normalise_stage_q*",
  "u_engine.u_lane_control.return_own_q*",
  "u_engine.u_lane_control.scalar_port_q*",
  "u_engine.u_lane_control.scalar_slot_q*",
  "u_engine.u_lane_control.store_count_q*",
  "u_engine.u_lane_control.vr_port_q*",
  "u_engine.u_lane_control.write_own_q*",
  "u_engine.u_rotation_unit.pipe_imm_q*",
  "u_engine.u_rotation_unit.pipe_word_q*",
  "u_engine.u_rotation_unit.u_givens.convert_field*",
  "u_engine.u_rotation_unit.u_givens.convert_word_q*",
  "u_engine.u_rotation_unit.u_givens.largest_q*",
  "u_engine.u_rotation_unit.u_givens.product_low_q*",
  "u_engine.u_rotation_unit.u_givens.test_lower_q*",
  "u_engine.u_rotation_unit.u_rsqrt.linear_q*",
  "u_engine.u_rotation_unit.u_rsqrt.offset_q*",
  "u_engine.u_rotation_unit.u_scalar_pipe.aligned_imaginary_a_q*",
  "u_engine.u_rotation_unit.u_scalar_pipe.aligned_imaginary_b_q*",
  "u_engine.u_rotation_unit.u_scalar_pipe.aligned_real_a_q*",
  "u_engine.u_rotation_unit.u_scalar_pipe.aligned_real_b_q*",
  "u_engine.u_rotation_unit.u_scalar_pipe.carried_exponent_q*",
  "u_engine.u_rotation_unit.u_scalar_pipe.normalised_destination_q*",
  "u_engine.u_rotation_unit.u_scalar_pipe.root_power_q*",
  "u_engine.u_rotation_unit.u_scalar_pipe.sum_real_q*",
  "u_engine.u_sequencer.exponent_schedule_q*",
  "u_loader.g_port*.subarray_q*",
]
reason = "synthesis merges registers of equal next state into one, so these registers of the RTL have no partner of their own name"

# ============================================================================
# Clock domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing.request_q", "u_event_crossing.request_q",
          "u_config_crossing.acknowledge_q", "u_event_crossing.acknowledge_q"]
reason = "four-phase request and acknowledge of the two handshakes, each through a riftia_sync2 pair"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing.held_threshold", "u_config_crossing.held_source_limit",
          "u_config_crossing.held_sweep_limit", "u_event_crossing.held"]
reason = "held stable at the source across the handshake and taken on the synchronized request or acknowledge"
