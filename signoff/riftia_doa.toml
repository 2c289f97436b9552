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
