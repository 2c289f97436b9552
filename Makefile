# ----------------------------------------------------------------------------
# Makefile : build of the block from RTL to hand-off views
# ----------------------------------------------------------------------------

DESIGN_TOP   ?= riftia_doa
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
BUILD        ?= build/$(DESIGN_TOP)
FLOW_THREADS ?= 4
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml

include tools/tools.mk

FUNC_SDC     := constraints/func.sdc
SHIFT_SDC    := constraints/shift.sdc
STAMPS       := $(BUILD)/stamps
LOGS         := $(BUILD)/logs

export DESIGN_TOP RTL_FILES FUNC_SDC SHIFT_SDC FLOW_THREADS
export FLOW_BUILD := $(BUILD)
export SYNTH_DIR  := $(BUILD)/synth
export SYNTH_THREADS := $(FLOW_THREADS)

.PHONY: all synth floorplan place cts route gds views integration-trial signoff ci-flow checks run-checks equivalence picture ci scan-sim reset-sim clean FORCE
all: gds

# ============================================================================
# Content stamps
# ============================================================================
# A stamp holds the hashes of a stage's inputs and settings, and is rewritten only when they change, so a
# stage reruns on a change of content and never on a date alone. Inputs built by an earlier stage are
# order-only prerequisites of the stamp, so that they are hashed once they are up to date.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(3); } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; then rm $(STAMPS)/$(1).new; \
	 else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; echo "inputs of $(1) changed"; fi
endef

# Tool command lines enter a stamp as text, so that an unrelated edit of the tool settings reruns nothing.
SYNTH_TOOL_SETTINGS := $(SYNTHESIS) $(SLOW_LIBS) $(MACRO_LIBS)
FLOW_TOOL_SETTINGS  := $(LAYOUT) $(CTS_TOOL_OPTIONS) $(GDS_MERGE_COMMAND) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) \
                       $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)
FLOW_SETTINGS       := flow/config.tcl $(FUNC_SDC) $(SHIFT_SDC)

# ============================================================================
# Synthesis
# ============================================================================
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

$(STAMPS)/synth.sum: FORCE
	$(call content_stamp,synth,$(DESIGN_TOP) $(SYNTH_TOOL_SETTINGS),$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl)

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(call run_synthesis,$(LOGS)/synth.log)

synth: $(NETLIST)

# ============================================================================
# Layout stages
# ============================================================================
# Each stage reads the database of the one before and writes its own.
stage_db = $(BUILD)/$(1).odb

define layout_stage
$(STAMPS)/$(1).sum: FORCE | $(2)
	$$(call content_stamp,$(1),$(1) $(FLOW_TOOL_SETTINGS),flow/$(1).tcl $(FLOW_SETTINGS) $(2))

$(call stage_db,$(1)): $(STAMPS)/$(1).sum $(2)
	@mkdir -p $(LOGS)
	$$(call run_layout,$(1),$(LOGS)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,scan_swap,$(call stage_db,floorplan)))
$(eval $(call layout_stage,pdn,$(call stage_db,scan_swap)))
$(eval $(call layout_stage,slice_place,$(call stage_db,pdn)))
$(eval $(call layout_stage,place,$(call stage_db,slice_place)))
$(eval $(call layout_stage,scan_stitch,$(call stage_db,place)))
$(eval $(call layout_stage,cts,$(call stage_db,scan_stitch)))
$(eval $(call layout_stage,route,$(call stage_db,cts)))
$(eval $(call layout_stage,eco,$(call stage_db,route) $(ECO_SETTINGS) flow/threshold.tcl))
$(eval $(call layout_stage,vt_swap,$(call stage_db,eco) flow/threshold.tcl))
$(eval $(call layout_stage,finish,$(call stage_db,vt_swap) flow/merge_gds.py))

floorplan: $(call stage_db,slice_place)
place:     $(call stage_db,scan_stitch)
cts:       $(call stage_db,cts)
route:     $(call stage_db,route)
gds:       $(call stage_db,finish)

# ============================================================================
# Hand-off views
# ============================================================================
# Each corner's timing model and each mode's constraints are written in a layout session of their own.
# VIEW_DIR and VIEW_LOGS may point outside the build, so that a build's views can be written beside it.
VIEW_DIR   ?= $(BUILD)/views
VIEW_LOGS  ?= $(LOGS)
VIEW_LIBS  := $(foreach corner,slow typical fast,$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib)
VIEW_SDCS  := $(foreach mode,func shift,$(VIEW_DIR)/$(DESIGN_TOP)_$(mode).sdc)
VIEW_FILES := $(VIEW_LIBS) $(VIEW_SDCS) $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.lef .v .gds)
export VIEW_DIR

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(call stage_db,finish) flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(VIEW_LOGS)
	$(call run_layout,views,$(VIEW_LOGS)/views_$*.log,VIEW=$*)

$(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.lef .v .gds): $(VIEW_DIR)/$(DESIGN_TOP)_typical.lib

# the constraints take their reference registers from the slow and fast parasitics
$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc flow/views.tcl $(VIEW_DIR)/$(DESIGN_TOP)_slow.lib \
                                 $(VIEW_DIR)/$(DESIGN_TOP)_fast.lib
	@mkdir -p $(VIEW_LOGS)
	$(call run_layout,views,$(VIEW_LOGS)/views_$*.log,VIEW=$*)

views: $(VIEW_FILES)
	python3 scripts/abstract_check.py $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).gds \
	  $(BUILD)/final.def $(TECH_LEF)
	python3 scripts/handoff_paths.py $(VIEW_FILES) $(foreach corner,slow typical fast,$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef)

# ============================================================================
# Integration trial
# ============================================================================
# The hand-off netlist is timed with its SPEF and constraints in each mode at the slow and fast corners,
# then the abstract and timing model go into a small chip with a register on every port, one corner a
# session. The port slacks are compared with those of the sign-off run in TRIAL_SIGNOFF.
TRIAL_DIR     ?= $(BUILD)/integration_trial
TRIAL_SIGNOFF ?= build/signoff/$(DESIGN_TOP)
TRIAL_TIMER   ?= sta
TRIAL_LAYOUT  ?= $(LAYOUT_VIEW)
TRIAL_STA     := $(foreach mode,func shift,$(foreach corner,slow fast,$(TRIAL_DIR)/sta_$(mode)_$(corner).tsv))
TRIAL_CHIP    := $(foreach corner,slow fast,$(TRIAL_DIR)/chip_$(corner).tsv)
export TRIAL_DIR

$(TRIAL_DIR)/sta_%.tsv: scripts/integration_sta.tcl $(VIEW_FILES)
	@mkdir -p $(TRIAL_DIR)
	TRIAL_MODE=$(word 1,$(subst _, ,$*)) TRIAL_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(TRIAL_TIMER) -no_splash -exit scripts/integration_sta.tcl > $(TRIAL_DIR)/sta_$*.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/sta_$*.log; exit 1; }

$(TRIAL_DIR)/chip_%.tsv: scripts/integration_trial.tcl $(VIEW_FILES)
	@mkdir -p $(TRIAL_DIR)
	TRIAL_CORNER=$* $(TRIAL_LAYOUT) -threads $(FLOW_THREADS) -no_splash -exit scripts/integration_trial.tcl \
	  > $(TRIAL_DIR)/chip_$*.log 2>&1 || { tail -20 $(TRIAL_DIR)/chip_$*.log; exit 1; }

integration-trial: $(TRIAL_STA) $(TRIAL_CHIP)
	tclsh scripts/integration_compare.tcl $(TRIAL_DIR) $(TRIAL_SIGNOFF)/timing

$(BUILD)/layout.png: $(call stage_db,finish) flow/picture.tcl
	$(call run_picture,flow/picture.tcl) > $(LOGS)/picture.log 2>&1

picture: $(BUILD)/layout.png

# ============================================================================
# Own checks
# ============================================================================
# run-checks reads the database of CHECK_STAGE as it stands and builds nothing.
CHECK_STAGE ?= finish
export CHECK_STAGE

checks: $(call stage_db,finish)
	$(MAKE) run-checks CHECK_STAGE=finish

OWN_CHECKS ?= floorplan_check slice_check cell_check clock_check route_check

run-checks:
	@mkdir -p $(LOGS)
	@failed=; for check in $(OWN_CHECKS); do \
	  $(call run_layout_script,scripts/$$check.tcl) > $(LOGS)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E '^(pass|FAIL|note|[a-z ]+ check:|[A-Z ]+ CHECK)' $(LOGS)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# ============================================================================
# Continuous integration
# ============================================================================
# Steps run in order and stop at the first failure; a sign-off verdict of OPEN or PARTIAL exits 0 and
# counts as passed. The flow runs on a fixed thread count so that its results repeat.
CI_THREADS  := 8
CI_STAGE    := finish
MODEL_TESTS ?= $(wildcard tests/unit/test_*.py)
UNIT_TESTS  ?= tests/unit/run_units.sh tests/unit/run_io_units.sh \
               tests/unit/r2/run_lane.sh tests/unit/r2/run_rotation_unit.sh tests/unit/r2/run_column_bound.sh \
               tests/unit/r2/run_lane_control.sh tests/unit/r2/run_sequencer.sh tests/unit/r2/run_config_crossing.sh \
               tests/unit/r2/run_covariance_control.sh tests/unit/r2/run_pairing_control.sh \
               tests/unit/r2/run_engine_build.sh tests/unit/r2/run_engine_cycles.sh tests/unit/r2/run_bench_r2.sh \
               tests/unit/mutants/run_mutant_tests.sh
CI_SIGNOFF  := build/signoff-ci

define ci_step
	if [ -z "$$stop" ]; then \
	  if ( $(2) ) > $(LOGS)/ci_$(1).log 2>&1; then passed=$$((passed + 1)); echo "ci: $(1) passed"; \
	  else failed=$$((failed + 1)); stop=1; echo "ci: $(1) FAILED, log $(LOGS)/ci_$(1).log"; fi; \
	fi;
endef

ci:
	@mkdir -p $(LOGS); passed=0; failed=0; stop=; \
	$(call ci_step,model,python3 model/r2/rom_gen_r2.py rtl --check-only && for test in $(MODEL_TESTS); do python3 $$test || exit 1; done) \
	$(call ci_step,units,for test in $(UNIT_TESTS); do bash $$test || exit 1; done) \
	$(call ci_step,reset,$(MAKE) reset-sim) \
	$(call ci_step,function,signoff run $(SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_SIGNOFF)-function) \
	$(call ci_step,flow,$(MAKE) $(call stage_db,$(CI_STAGE)) FLOW_THREADS=$(CI_THREADS)) \
	$(call ci_step,layout,$(MAKE) run-checks CHECK_STAGE=$(CI_STAGE) OWN_CHECKS=route_check) \
	$(call ci_step,early,signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch.def --out $(CI_SIGNOFF)-early) \
	$(call ci_step,floorplan,$(MAKE) run-checks CHECK_STAGE=$(CI_STAGE) OWN_CHECKS="floorplan_check slice_check") \
	$(call ci_step,equivalence,$(MAKE) equivalence FLOW_THREADS=$(CI_THREADS)) \
	echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ============================================================================
# Scan shift simulation
# ============================================================================
# Every chain is flushed on the final netlist in shift mode, in both simulators. A run passes only when its
# log holds the pass line, which the testbench prints only when every check passed.
SCAN_SIM := $(BUILD)/scan_shift

scan-sim: $(call stage_db,finish)
	@rm -rf $(SCAN_SIM) && mkdir -p $(SCAN_SIM)
	awk '$$1 == "chain" { print $$2, $$3 }' $(BUILD)/scan_chains.txt > $(SCAN_SIM)/chains.txt
	$(call run_cell_models,$(SCAN_SIM)/cells.v,$(SCAN_SIM)/cell_models.log)
	python3 scripts/clock_gate_models.py $(BUILD)/final.v $(SCAN_SIM)/clock_gates.v
	printf '%s\n' $(SCAN_SIM)/cells.v $(SCAN_SIM)/clock_gates.v macros/fakeregfile_32x46.sv \
	  macros/fakeregfile_128x64.sv $(BUILD)/final.v scripts/scan_shift_tb.sv > $(SCAN_SIM)/files.f
	$(call run_scan_simulator,$(SCAN_SIM)/files.f,$(SCAN_SIM)/chains.txt,$(SCAN_SIM)/four_state.log)
	grep -q '^SCAN SHIFT PASS' $(SCAN_SIM)/four_state.log || { tail -20 $(SCAN_SIM)/four_state.log; exit 1; }
	$(call run_scan_verilator,$(SCAN_SIM)/files.f,$(SCAN_SIM),$(SCAN_SIM)/chains.txt,$(SCAN_SIM)/two_state.log)
	grep -q '^SCAN SHIFT PASS' $(SCAN_SIM)/two_state.log || { tail -20 $(SCAN_SIM)/two_state.log; exit 1; }
	@grep '^SCAN SHIFT' $(SCAN_SIM)/four_state.log

# ============================================================================
# Four-state reset simulation
# ============================================================================
# The RTL runs from X in the four-state simulator; no control output may stay unknown after reset.
RESET_SIM := $(BUILD)/reset_sim

reset-sim:
	@rm -rf $(RESET_SIM) && mkdir -p $(RESET_SIM)
	printf '%s\n' $(RTL_FILES) $(wildcard macros/*.sv) tb/reset_x.sv > $(RESET_SIM)/files.f
	$(call run_reset_simulator,$(RESET_SIM)/files.f,$(RESET_SIM)/reset_sim.log)
	grep -q '^BENCH PASS' $(RESET_SIM)/reset_sim.log || { tail -20 $(RESET_SIM)/reset_sim.log; exit 1; }
	@grep '^BENCH' $(RESET_SIM)/reset_sim.log

# ============================================================================
# Equivalence
# ============================================================================
# The netlist of the last stage, without fill and taps, is compared with the RTL.
equivalence: $(call stage_db,finish)
	$(call run_equivalence,$(BUILD)/final.v,$(BUILD)/equivalence)

# ============================================================================
# Flow at full size and sign-off
# ============================================================================
# ci-flow is the layout part of ci; signoff builds every view and runs every own script before the
# sign-off command.
ci-flow: $(call stage_db,$(CI_STAGE))
	$(MAKE) run-checks CHECK_STAGE=$(CI_STAGE)
	$(MAKE) equivalence

# SIGNOFF_FLAGS passes cores and recording to the sign-off run, such as -j 4 --record.
SIGNOFF_FLAGS ?=

signoff: gds views checks scan-sim reset-sim equivalence
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)
