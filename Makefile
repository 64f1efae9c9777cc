# XPIC build

TOP := xpic
BUILD ?= build
CHIP_LANES ?= 1
THREADS ?= 8
KIT ?= $(PDK_ROOT)/ihp-sg13g2
CONSTRAINTS ?= constraints
SDC ?= $(CONSTRAINTS)/func.sdc
SIGNOFF_DIR ?= /opt/signoff
RTL ?= $(sort $(wildcard rtl/*.v))
PYTHON ?= python3
OPENROAD ?= openroad

ifeq ($(CHIP_LANES),1)
RUN_DIR := $(BUILD)/$(TOP)
else
RUN_DIR := $(BUILD)/$(TOP)_lanes$(CHIP_LANES)
endif
TECH_DIR := $(BUILD)/tech
TECH := $(TECH_DIR)/xpic_sg13g2.tcl
# A variant's own settings, read after the released ones
VARIANT_SETTINGS ?=
export FLOW_VARIANT_SETTINGS := $(if $(VARIANT_SETTINGS),$(abspath $(VARIANT_SETTINGS)))
FLOW_SCRIPTS := flow/common.tcl flow/settings.tcl $(VARIANT_SETTINGS)

.PHONY: all tech synth floorplan scan_swap pdn place_global gpl spares scan_stitch place_detail place equivalence clean-flow tool-versions FORCE
.DELETE_ON_ERROR:

all: place

include tools/tools.mk
include tools/sim.mk

# Content stamps
# Each stage depends on a stamp that holds the hashes of its inputs and
# settings. The stamp is recomputed on every call but replaced only when it
# differs, so a stage is redone when the content of its inputs changes, and a
# new date alone redoes nothing.
# Each call writes a file of its own, so that make calls side by side can
# renew one stamp.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); printf '%s\n' "$(2)"; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

# Technology set-up
KIT_VIEWS ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_FILES := $(KIT_VIEWS)/lef/sg13g2_tech.lef \
	$(KIT_VIEWS)/lef/sg13g2_stdcell.lef \
	$(wildcard $(KIT_VIEWS)/lib/sg13g2_stdcell_*.lib)

tech: $(TECH)

# TECH_MACROS, where a release sets it, names its SRAMs in place of the
# six-SRAM block's two macros.
TECH_MACROS ?=

$(TECH_DIR)/inputs.sha256: FORCE
	$(call stamp,flow/tech/make_tech.py $(KIT_FILES),$(KIT) $(KIT_VIEWS)$(if $(TECH_MACROS), $(TECH_MACROS)))

$(TECH): $(TECH_DIR)/inputs.sha256
	$(PYTHON) flow/tech/make_tech.py --kit $(KIT) --views $(KIT_VIEWS) --out $(TECH_DIR)$(if $(TECH_MACROS), --macros $(TECH_MACROS))

# Synthesis
# SYNTH_CLOCK_PERIOD, where a release sets it, is the core period that the
# logic is built for.
SYNTH_CLOCK_PERIOD ?=
synth: $(RUN_DIR)/synth/xpic.v

$(RUN_DIR)/synth/inputs.sha256: $(TECH) FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl flow/cell_count.py $(TECH_DIR)/*.tcl $(TECH_DIR)/*.txt,$(CHIP_LANES) $(THREADS)$(if $(SYNTH_CLOCK_PERIOD), $(SYNTH_CLOCK_PERIOD)))

$(RUN_DIR)/synth/xpic.v: $(RUN_DIR)/synth/inputs.sha256
	$(call run_synthesis,$(RUN_DIR)/synth,0)
	$(call run_synthesis,$(RUN_DIR)/synth,1)
	$(PYTHON) flow/cell_count.py --units $(RUN_DIR)/synth/xpic_units.v --flat $@ \
		--lanes $(CHIP_LANES) -o $(RUN_DIR)/synth/cell_count.rpt

# Layout stages, in order
# The flops are swapped before the power grid is built, and the chains are
# stitched by location after global placement. With SPARES=1 the spare cells
# are placed after global placement and stitched with the rest.
SPARES ?= 0
STITCH_FROM := $(if $(filter 1,$(SPARES)),spares,place_global)

$(RUN_DIR)/floorplan/inputs.sha256: $(RUN_DIR)/synth/xpic.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_SCRIPTS) $(SDC) $(TECH_DIR)/*.tcl $(TECH_DIR)/*.txt,$(THREADS))
$(RUN_DIR)/floorplan/xpic.odb: $(RUN_DIR)/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(RUN_DIR)/synth/xpic.v)

$(RUN_DIR)/scan_swap/inputs.sha256: $(RUN_DIR)/floorplan/xpic.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(RUN_DIR)/scan_swap/xpic.odb: $(RUN_DIR)/scan_swap/inputs.sha256
	$(call run_stage,scan_swap,$(RUN_DIR)/floorplan/xpic.odb)

$(RUN_DIR)/pdn/inputs.sha256: $(RUN_DIR)/scan_swap/xpic.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(RUN_DIR)/pdn/xpic.odb: $(RUN_DIR)/pdn/inputs.sha256
	$(call run_stage,pdn,$(RUN_DIR)/scan_swap/xpic.odb)

$(RUN_DIR)/place_global/inputs.sha256: $(RUN_DIR)/pdn/xpic.odb FORCE
	$(call stamp,$< flow/place_global.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(RUN_DIR)/place_global/xpic.odb: $(RUN_DIR)/place_global/inputs.sha256
	$(call run_stage,place_global,$(RUN_DIR)/pdn/xpic.odb)

$(RUN_DIR)/spares/inputs.sha256: $(RUN_DIR)/place_global/xpic.odb FORCE
	$(call stamp,$< flow/spares.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(RUN_DIR)/spares/xpic.odb: $(RUN_DIR)/spares/inputs.sha256
	$(call run_stage,spares,$(RUN_DIR)/place_global/xpic.odb)

$(RUN_DIR)/scan_stitch/inputs.sha256: $(RUN_DIR)/$(STITCH_FROM)/xpic.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(RUN_DIR)/scan_stitch/xpic.odb: $(RUN_DIR)/scan_stitch/inputs.sha256
	$(call run_stage,scan_stitch,$(RUN_DIR)/$(STITCH_FROM)/xpic.odb)

$(RUN_DIR)/place_detail/inputs.sha256: $(RUN_DIR)/scan_stitch/xpic.odb FORCE
	$(call stamp,$< flow/place_detail.tcl flow/layout_image.tcl $(FLOW_SCRIPTS) $(SDC),$(THREADS))
$(RUN_DIR)/place_detail/xpic.odb: $(RUN_DIR)/place_detail/inputs.sha256
	$(call run_stage,place_detail,$(RUN_DIR)/scan_stitch/xpic.odb)
	@LAYOUT_LEFS="$$(cat $(TECH_DIR)/xpic_sg13g2_lefs.txt)" \
	LAYOUT_DEF=$(RUN_DIR)/place_detail/xpic.def LAYOUT_IMAGE=$(RUN_DIR)/place_detail/layout.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/layout_image.tcl \
	> $(RUN_DIR)/place_detail/layout_image.log 2>&1 || { tail -5 $(RUN_DIR)/place_detail/layout_image.log; exit 1; }
	@echo "place_detail: picture in $(RUN_DIR)/place_detail/layout.png"

floorplan: $(RUN_DIR)/floorplan/xpic.odb
scan_swap: $(RUN_DIR)/scan_swap/xpic.odb
pdn: $(RUN_DIR)/pdn/xpic.odb
place_global gpl: $(RUN_DIR)/place_global/xpic.odb
spares: $(RUN_DIR)/spares/xpic.odb
scan_stitch: $(RUN_DIR)/scan_stitch/xpic.odb
place_detail place: $(RUN_DIR)/place_detail/xpic.odb

# Clock tree, routing, ECO, GDS and hand-off views
include flow/backend.mk
include flow/handoff.mk
.PHONY: handoff handoff-faults

# Equivalence with the RTL
# EQ_STAGE names the stage whose netlist is proved, synth for synthesis's own.
# The scan outputs are left out once the chains are stitched.
EQ_STAGE ?= place_global
EQ_THREADS ?= 4
EQ_BUDGET ?= 1800
EQ_CLOCKS := clk apb_pclk
EQ_HELD := scan_en
EQ_REGISTERS ?= paired
EQ_UNSTITCHED := synth floorplan scan_swap pdn place_global
EQ_INPUT ?= $(if $(filter synth,$(EQ_STAGE)),$(RUN_DIR)/synth/xpic.v,$(RUN_DIR)/$(EQ_STAGE)/xpic.odb)
EQ_DIR ?= $(RUN_DIR)/equivalence/$(EQ_STAGE)

equivalence: $(EQ_INPUT)
	$(call run_equivalence,$(EQ_STAGE),$(EQ_INPUT),$(EQ_DIR),$(if $(filter $(EQ_STAGE),$(EQ_UNSTITCHED)),,scan_out))

clean-flow:
	rm -rf $(RUN_DIR) $(TECH_DIR)

FORCE:

# Sign-off and the project's own checks
SIGNOFF ?= signoff
CONFIG := signoff/$(TOP).toml
CHECK_LEFS = $$(cat $(TECH_DIR)/xpic_sg13g2_lefs.txt)
PLACED_DEF := $(RUN_DIR)/place_detail/xpic.def

.PHONY: function early check-floorplan check-floorplan-fault scan-shift four-state ci

# Run the bench, its mutants and coverage, the lock and design.json checks
FUNCTION_OUT ?= $(BUILD)/signoff/function
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(FUNCTION_OUT)

# Judge the constraints on the placed layout
EARLY_OUT ?= $(BUILD)/signoff/early
early: $(RUN_DIR)/place_detail/xpic.odb
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

# Hold the placed layout and the flow settings to the floorplan and scan targets
check-floorplan: $(RUN_DIR)/place_detail/xpic.odb
	CHECK_DEF=$(PLACED_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=placed \
	$(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl > $(RUN_DIR)/place_detail/floorplan_check.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN)" $(RUN_DIR)/place_detail/floorplan_check.log; exit $$status

FAULT_DIR ?= $(BUILD)/faults
FLOORPLAN_FAULT_ITEMS ?= macro_u_pilot0/u_macro chain_3
FLOORPLAN_FAULT_FLAGS ?=

# Show that the floorplan check fails on a layout with one macro turned and one chain cut
check-floorplan-fault: $(RUN_DIR)/place_detail/xpic.odb
	@mkdir -p $(FAULT_DIR)
	$(PYTHON) checks/plant_floorplan_faults.py $(PLACED_DEF) $(FAULT_DIR)/xpic.def $(FLOORPLAN_FAULT_FLAGS)
	CHECK_DEF=$(FAULT_DIR)/xpic.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=placed \
	$(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl > $(FAULT_DIR)/floorplan_check.log 2>&1; \
	status=$$?; grep -E "^(FAIL|FLOORPLAN)" $(FAULT_DIR)/floorplan_check.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-fault: the check passed a faulty layout"; exit 1; fi; \
	for item in $(FLOORPLAN_FAULT_ITEMS); do \
		grep -q "^FAIL $$item:" $(FAULT_DIR)/floorplan_check.log || { echo "check-floorplan-fault: $$item not caught"; exit 1; }; \
	done; echo "check-floorplan-fault: all $(words $(FLOORPLAN_FAULT_ITEMS)) planted faults caught"

# Simulation inputs
# SIM_DIR holds the runs. SCAN_NETLIST shifts a given netlist in place of the
# latest layout's, and FOUR_STATE_RUNS may add layout to rtl and synth.
SIM_DIR ?= $(RUN_DIR)/sim
SIM_MODELS := $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(addprefix $(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_,core_behavioral_bm_bist.v 512x16_c2_bm_bist.v 512x32_c2_bm_bist.v)
LATEST_LAYOUT = $(if $(shell [ $(FINAL_DIR)/xpic.odb -nt $(RUN_DIR)/place_detail/xpic.odb ] && echo final),$(FINAL_DIR)/xpic.odb,$(RUN_DIR)/place_detail/xpic.odb)
SCAN_NETLIST ?=
SCAN_CHAINS ?= $(RUN_DIR)/scan_stitch/scan_chains.rpt
FOUR_STATE_RUNS ?= rtl synth

# Shift a pattern through every scan chain of the latest layout
scan-shift: $(if $(SCAN_NETLIST),$(SCAN_NETLIST),$(RUN_DIR)/place_detail/xpic.odb)
	@mkdir -p $(SIM_DIR)/scan_shift
	@rm -f $(SIM_DIR)/scan_shift/xpic.v $(SIM_DIR)/scan_shift/scan_chains.svh $(SIM_DIR)/scan_shift/sources.f
	$(if $(SCAN_NETLIST),,$(call write_layout_netlist,$(LATEST_LAYOUT),$(SIM_DIR)/scan_shift/xpic.v))
	$(PYTHON) tests/scan/write_scan_inputs.py --netlist $(or $(SCAN_NETLIST),$(SIM_DIR)/scan_shift/xpic.v) \
		--chains $(SCAN_CHAINS) --models $(SIM_MODELS) --testbench tests/scan/scan_shift_tb.sv --out $(SIM_DIR)/scan_shift
	$(call run_simulation,$(SIM_DIR)/scan_shift,scan_shift_tb,)

# Check that no control output is unknown after reset, from an all-X start
# $(1) is the run, $(2) the design's sources and $(3) 1 for a netlist.
define four_state_run
	@mkdir -p $(SIM_DIR)/four_state_$(1)
	@printf '%s\n' $(abspath $(SIM_MODELS) $(2) tests/xstate/four_state_tb.sv) > $(SIM_DIR)/four_state_$(1)/sources.f
	$(call run_simulation,$(SIM_DIR)/four_state_$(1),four_state_tb,NETLIST=$(3) LANES=$(CHIP_LANES))
endef

FOUR_STATE_LAYOUT ?= $(RUN_DIR)/place_detail/xpic.odb
four-state: $(if $(filter synth,$(FOUR_STATE_RUNS)),$(RUN_DIR)/synth/xpic.v) \
		$(if $(filter layout,$(FOUR_STATE_RUNS)),$(FOUR_STATE_LAYOUT))
	@[ -n "$(filter rtl synth layout,$(FOUR_STATE_RUNS))" ] || { echo "four-state: no run in FOUR_STATE_RUNS"; exit 1; }
	$(if $(filter rtl,$(FOUR_STATE_RUNS)),$(call four_state_run,rtl,$(RTL),0))
	$(if $(filter synth,$(FOUR_STATE_RUNS)),$(call four_state_run,synth,$(RUN_DIR)/synth/xpic.v,1))
	$(if $(filter layout,$(FOUR_STATE_RUNS)),$(call write_layout_netlist,$(LATEST_LAYOUT),$(SIM_DIR)/four_state_layout/xpic.v))
	$(if $(filter layout,$(FOUR_STATE_RUNS)),$(call four_state_run,layout,$(SIM_DIR)/four_state_layout/xpic.v,1))

# Run every testbench run of the sign-off at CHIP_LANES
# The runs and their plusargs are read from design.json. Each run has its own
# folder with a link to the case files, because the bench reads them from
# tests/cases below the folder it runs in.
# BENCH_DESIGN, BENCH_TESTBENCH and BENCH_CASES name another design's runs,
# testbench and case files.
comma := ,
BENCH_DESIGN ?= design.json
BENCH_TESTBENCH ?= tb/xpic_tb.sv
BENCH_CASES ?= tests/cases
BENCH_PLUSARGS := $(shell $(PYTHON) -c 'import json; print(*(run.replace(" ", ",") for run in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
BENCH_RUNS := $(foreach run,$(BENCH_PLUSARGS),$(patsubst +test=%,%,$(firstword $(subst $(comma), ,$(run)))))

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))
	@[ -n "$(BENCH_RUNS)" ] || { echo "bench: no runs read from design.json"; exit 1; }
	@echo "bench: all $(words $(BENCH_RUNS)) runs passed with CHIP_LANES = $(CHIP_LANES)"

# A netlist has no lane parameter, so a run on one takes BENCH_DEFINES empty
# and the bench's own lane count.
BENCH_DEFINES ?= XPIC_LANES=$(CHIP_LANES)
$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	@mkdir -p $(SIM_DIR)/bench_$*/tests
	@ln -sfn $(abspath $(BENCH_CASES)) $(SIM_DIR)/bench_$*/tests/cases
	@printf '%s\n' $(abspath $(SIM_MODELS) $(RTL) $(BENCH_TESTBENCH)) > $(SIM_DIR)/bench_$*/sources.f
	$(call run_simulation,$(SIM_DIR)/bench_$*,xpic_tb,,$(BENCH_DEFINES),$(subst $(comma), ,$(filter +test=$* +test=$*$(comma)%,$(BENCH_PLUSARGS))),^BENCH PASS$$)

# Sign-off parasitics of the final layout
# RC_CONFIG may name another configuration, for a layout outside build/.
RC_CONFIG ?= $(CONFIG)
RC_DIR := $(BUILD)/signoff/parasitics
RC_SPEF := $(RC_DIR)/parasitics/slow_1p08V_125C.spef
PIN_EDGE_STRIP := $(shell sed -n 's/^set pin_edge_strip //p' flow/settings.tcl)

.PHONY: rc-correlation stage-margins

$(RC_SPEF): $(FINAL_DIR)/xpic.odb
	$(SIGNOFF) run $(RC_CONFIG) --only parasitics --out $(RC_DIR)

# Hold the flow's layer RC to the slow extraction of the routed nets
rc-correlation: $(RC_SPEF)
	$(PYTHON) checks/rc_correlation.py --def $(FINAL_DIR)/xpic.def --rc $(TECH_DIR)/xpic_sg13g2_rc.tcl \
		--spef $(RC_SPEF) --lefs $(CHECK_LEFS) --strip $(PIN_EDGE_STRIP) \
		--table $(RUN_DIR)/rc_correlation.csv --classes $(RUN_DIR)/rc_classes.csv

# Time every stage in each sign-off mode
# Each stage from global placement on is timed on its own database and slow
# parasitics, with clocks ideal before the tree. The reference is the final
# layout on the sign-off's slow extraction.
MARGIN_STAGES ?= place_global place_detail cts route_global route_detail finish eco
TIMING_MODES := func shift
IDEAL_CLOCK_STAGES := place_global place_detail
STAGE_TIMING := $(foreach stage,$(MARGIN_STAGES) reference,$(foreach mode,$(TIMING_MODES),$(RUN_DIR)/$(stage)/endpoint_slack_$(mode).csv))

# $(1) is the stage folder, $(2) the mode, $(3) the database, $(4) its slow
# parasitics and $(5) 1 once the clock tree is built.
define stage_timing_rules
$(RUN_DIR)/$(1)/timing_$(2).sha256: $(3) $(if $(filter reference,$(1)),$(4)) FORCE
	$$(call stamp,$(3) $(4) flow/stage_timing.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)/$(2).sdc $(TECH_DIR)/*.tcl $(TECH_DIR)/*.txt,$(5))
$(RUN_DIR)/$(1)/endpoint_slack_$(2).csv: $(RUN_DIR)/$(1)/timing_$(2).sha256
	$$(call run_stage_timing,$(1),$(2),$(CONSTRAINTS)/$(2).sdc,$(3),$(4),$(5))
endef
$(foreach stage,$(MARGIN_STAGES),$(foreach mode,$(TIMING_MODES),$(eval $(call stage_timing_rules,$(stage),$(mode),\
	$(RUN_DIR)/$(stage)/xpic.odb,$(RUN_DIR)/$(stage)/xpic_slow.spef,$(if $(filter $(IDEAL_CLOCK_STAGES),$(stage)),0,1)))))
$(foreach mode,$(TIMING_MODES),$(eval $(call stage_timing_rules,reference,$(mode),$(FINAL_DIR)/xpic.odb,$(RC_SPEF),1)))

.PHONY: stage-timing
stage-timing: $(STAGE_TIMING)

# Hold each stage's setup slack loss to its margin against the reference
STAGE_MARGINS ?= flow/stage_margins.csv
stage-margins: $(STAGE_TIMING)
	$(PYTHON) checks/stage_margins.py --runs $(RUN_DIR) --margins $(STAGE_MARGINS) \
		--table $(RUN_DIR)/stage_margins.csv

# Hold the final layout to the floorplan and scan targets
check-floorplan-final: $(FINAL_DIR)/xpic.odb
	CHECK_DEF=$(FINAL_DIR)/xpic.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=final \
	$(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl > $(FINAL_DIR)/floorplan_check.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN)" $(FINAL_DIR)/floorplan_check.log; exit $$status

# Run the whole sign-off on the final layout
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_LAYOUT ?= final
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
signoff-run: $(SIGNOFF_LAYOUT)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

.PHONY: check-floorplan-final signoff-run signoff

# Everything CI runs, in order
ci:
	bash checks/ci.sh

# Rebuild to GDS, run the sign-off command and the project's own checks
signoff:
	bash checks/signoff.sh

include flow/functional_eco.mk
include flow/derivative.mk
include flow/metal_trial.mk
include flow/hold.mk
include flow/lowpower.mk
include flow/fast.mk
include flow/wide.mk
include flow/wideb.mk
include flow/access.mk
include flow/access24.mk
include flow/access12.mk
include checks/wide_checks.mk
include checks/wideb_checks.mk
include checks/rc_groups.mk
include checks/power.mk
include checks/lockstep.mk
include checks/held.mk
