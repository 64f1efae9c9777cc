# Tool commands of the XPIC flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQ_TOOL := eqcheck
TIMER := /usr/bin/time -f "%e s wall, %M KB peak"

# The place-and-route tool's own wiring check, for the functional ECO
WIRING_TCL := tools/wiring.tcl

# Commands that the flow, the checks and the sign-off need
REQUIRED_COMMANDS := signoff $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) poppy verilator openroad python3 make patch

# Run one synthesis
# $(1) is the output folder, $(2) is 1 to keep each unit as a module.
define run_synthesis
	@mkdir -p $(1)
	@echo "synth: $(1)"
	@TECH_TCL=$(abspath $(TECH)) SYNTH_OUT=$(abspath $(1)) SYNTH_RTL="$(abspath $(RTL))" \
	SYNTH_SDC=$(abspath $(SDC)) SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_CLOCK_PERIOD=$(SYNTH_CLOCK_PERIOD) CHIP_LANES=$(CHIP_LANES) THREADS=$(THREADS) \
	SYNTH_HIERARCHY=$(2) $(TIMER) -o $(1)/runtime$(2).txt \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth$(2).log 2>&1 \
	|| { tail -20 $(1)/synth$(2).log; echo "synth: failed, see $(1)/synth$(2).log"; exit 1; }
	@grep -h "FLOW-040\|FLOW-044" $(1)/synth$(2).log || true
endef

# Run one layout stage
# $(1) is the stage, $(2) the database or netlist it starts from.
define run_stage
	@mkdir -p $(RUN_DIR)/$(1)
	@echo "$(1): from $(2)"
	@FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(SDC)) FLOW_STAGE_DIR=$(abspath $(RUN_DIR)/$(1)) \
	FLOW_INPUT=$(abspath $(2)) FLOW_NETLIST=$(abspath $(2)) \
	$(TIMER) -o $(RUN_DIR)/$(1)/runtime.txt \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/$(1).tcl > $(RUN_DIR)/$(1)/$(1).log 2>&1 \
	|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(RUN_DIR)/$(1)/$(1).log | tail -5; echo "$(1): failed, see $(RUN_DIR)/$(1)/$(1).log"; exit 1; }
	@grep -h "^timing\|^utilization\|^check_\|^scan\|^macros\|^floorplan:\|^pin-edge\|^lane\|^spare" $(RUN_DIR)/$(1)/$(1).log || true
	@echo "$(1): `cat $(RUN_DIR)/$(1)/runtime.txt`"
endef

# Time one stage in one mode
# $(1) is the stage folder, $(2) the mode, $(3) its SDC, $(4) the database,
# $(5) its slow parasitics and $(6) 1 once the clock tree is built.
define run_stage_timing
	@mkdir -p $(RUN_DIR)/$(1)
	@FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(3)) FLOW_STAGE_DIR=$(abspath $(RUN_DIR)/$(1)) \
	FLOW_INPUT=$(abspath $(4)) FLOW_SPEF=$(abspath $(5)) FLOW_MODE=$(2) FLOW_CLOCK_TREE=$(6) \
	$(TIMER) -o $(RUN_DIR)/$(1)/runtime_$(2).txt \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/stage_timing.tcl > $(RUN_DIR)/$(1)/timing_$(2).log 2>&1 \
	|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(RUN_DIR)/$(1)/timing_$(2).log | tail -5; echo "$(1) $(2): failed, see $(RUN_DIR)/$(1)/timing_$(2).log"; exit 1; }
	@grep -h "^parasitics\|^timing $(2): WNS\|^endpoint slack" $(RUN_DIR)/$(1)/timing_$(2).log | sed 's/^/$(1) $(2): /'
endef

# Fail when a required command is missing
.PHONY: check-commands
check-commands:
	@missing=0; for command in $(REQUIRED_COMMANDS); do \
		command -v $$command > /dev/null || { echo "check-commands: $$command is not installed"; missing=1; }; \
	done; [ $$missing -eq 0 ] && echo "check-commands: all $(words $(REQUIRED_COMMANDS)) present"

# Report the tool versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(EQ_TOOL) --version

# Prove a stage's netlist equal to the RTL
# $(1) is the stage, $(2) its database or netlist, $(3) the report folder and
# $(4) the scan outputs, once the chains drive them.
define run_equivalence
	@EQ_STAGE=$(1) EQ_INPUT=$(2) EQ_DIR=$(3) EQ_SCAN_OUTPUTS="$(4)" EQ_TOP=$(TOP) \
	EQ_RTL="$(abspath $(RTL))" EQ_SDC=$(abspath $(SDC)) EQ_HINTS=$(RUN_DIR)/synth/stages \
	EQ_CLOCKS="$(EQ_CLOCKS)" EQ_HELD="$(EQ_HELD)" EQ_BUDGET=$(EQ_BUDGET) EQ_REGISTERS=$(EQ_REGISTERS) \
	TECH_TCL=$(abspath $(TECH)) CHIP_LANES=$(CHIP_LANES) THREADS=$(EQ_THREADS) \
	SYNTH_TOOL=$(SYNTH_TOOL) PNR_TOOL=$(PNR_TOOL) EQ_TOOL=$(EQ_TOOL) \
	bash tools/equivalence.sh
endef
