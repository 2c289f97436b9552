# ----------------------------------------------------------------------------
# tools.mk : tool command lines and library lists
# ----------------------------------------------------------------------------

# ============================================================================
# Kit
# ============================================================================
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS   := $(LEF_DIR)/fakeregfile_32x46.lef \
                $(LEF_DIR)/fakeregfile_128x64.lef
MACRO_LIBS   := $(LIB_DIR)/fakeregfile_32x46.lib \
                $(LIB_DIR)/fakeregfile_128x64.lib
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP    := $(PLATFORM_DIR)/KLayout/asap7.lyt

# corner libraries: LVT and SLVT logic, and the RVT buffers for the port driver
cell_libs = $(foreach vt,LVT SLVT,\
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
SLOW_LIBS    := $(call cell_libs,SS)
TYPICAL_LIBS := $(call cell_libs,TT)
FAST_LIBS    := $(call cell_libs,FF)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS CELL_GDS LAYER_MAP SLOW_LIBS TYPICAL_LIBS FAST_LIBS

# ============================================================================
# Commands
# ============================================================================
SYNTHESIS    := gatesyn
LAYOUT       := laypnr
SIMULATOR    := poppy
EQUIVALENCE  := eqcheck
LAYOUT_VIEW  := openroad
GDS_MERGE    := klayout

# synthesis: tools/synth.tcl reads its settings from the environment
run_synthesis = @echo "synthesis, log $(1)"; SYNTH_LIBS="$(SLOW_LIBS)" $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1

# The tree builder spends skew on timing unless its own option bounds it.
export CTS_TOOL_OPTIONS := -max_skew 30

# one layout stage: flow/STAGE.tcl, log in LOG, with optional environment settings
run_layout = @echo "layout stage $(1), log $(2)"; $(3) $(LAYOUT) -threads $(FLOW_THREADS) -no_splash -exit -log $(2) flow/$(1).tcl > /dev/null 2>&1 \
             || { tail -30 $(2); exit 1; }

# settings of the router's own for the repair on extracted routes, read by flow/eco.tcl
export ECO_SETTINGS := tools/eco_settings.tcl

# a project script that reads a database in the layout tool
run_layout_script = $(LAYOUT) -threads $(FLOW_THREADS) -no_splash -exit $(1)

# layout picture: the layout tool draws none, so the open viewer reads the DEF
run_picture = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEW) -no_splash -exit $(1)

# GDS merge of the layout DEF with the cell views, run from flow/finish.tcl
export GDS_MERGE_COMMAND := $(GDS_MERGE) -zz -r

# ============================================================================
# Equivalence of a layout netlist with the RTL
# ============================================================================
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with the inputs one level below. Scan outputs are taken off both sides, and scan_en is held low. Reads
# past the end of an array are x in the reference, which any value of the netlist may match.
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

define run_equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(2)/in/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1
	python3 tools/strip_ports.py scan_out < $(1) > $(2)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -20 equivalence.log; exit 1; }
	@tail -3 $(2)/equivalence.log
endef
comma := ,

# ============================================================================
# Scan shift simulation of a layout netlist
# ============================================================================
# Cell models come from the slow Liberty, without delays; the simulator runs four-state from X, and
# Verilator two-state from a random start.
run_cell_models = $(SYNTHESIS) models $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(1) > $(2) 2>&1

run_scan_simulator = $(SIMULATOR) sim -f $(1) --top scan_shift_tb +chains=$(2) > $(3) 2>&1

run_scan_verilator = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
                     -Mdir $(2)/obj -f $(1) > $(2)/verilator_build.log 2>&1 \
                     && $(2)/obj/Vscan_shift_tb +verilator+rand+reset+2 +chains=$(3) > $(4) 2>&1

# ============================================================================
# Four-state reset simulation of the RTL
# ============================================================================
run_reset_simulator = $(SIMULATOR) sim -f $(1) --top reset_x > $(2) 2>&1
