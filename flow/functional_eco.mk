# Release 1.1 functional ECO on the routed 1.0 database

ECO_RUN := $(BUILD)/xpic_eco$(if $(filter-out 1,$(CHIP_LANES)),_lanes$(CHIP_LANES))
ECO_SRC := $(ECO_RUN)/src
ECO_CONFIG := signoff/xpic_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests
ECO_RTL := $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO_LAYOUT := $(ECO_RUN)/change

# Settings for a make call that works on the ECO's build folder
# Such a call finds the ECO's layout built, and makes no layout of its own.
ECO_MAKE = $(MAKE) --no-print-directory ECO_FOLDER=1 RUN_DIR=$(ECO_RUN) FINAL_DIR=$(ECO_LAYOUT) RTL="$(ECO_RTL)" \
	CONFIG=$(ECO_CONFIG) SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.rpt RC_DIR=$(ECO_RUN)/parasitics_signoff

.PHONY: eco-src eco-synth eco-bench

# Copy the released sources and apply the ECO's patches
# A patch that does not apply exactly stops the build.
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco-src: no patch in eco/"; exit 1; }
	@rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $@
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-src: $$patch"; \
		patch -d $(ECO_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco-src: patched copy in $(ECO_SRC)"

# Synthesize the patched RTL with the release's script and settings
eco-synth: eco-src
	$(ECO_MAKE) synth

# Run the patched testbench's runs at CHIP_LANES
eco-bench: eco-src
	$(ECO_MAKE) bench BENCH_DESIGN=eco/design.json BENCH_TESTBENCH=$(ECO_SRC)/tb/xpic_tb.sv BENCH_CASES=$(ECO_SRC)/tests/cases

# Change list from the patched synthesis against the released layout
# The released layout is 1.0's final database, which make rebuilds from 1.0's
# sources when it is missing.
ECO_START := $(BUILD)/$(TOP)/eco/xpic.odb
ECO_CHAINS := $(BUILD)/$(TOP)/scan_stitch/scan_chains.rpt
ECO_CHANGES := $(ECO_RUN)/change_list/changes.tcl
.PHONY: eco-changes eco-layout

ifndef ECO_FOLDER
eco-changes: $(ECO_CHANGES)

$(ECO_RUN)/change_list/inputs.sha256: eco-synth $(ECO_START) FORCE
	$(call stamp,$(ECO_RUN)/synth/xpic.v $(ECO_START) flow/eco_netlist.py flow/write_netlist.tcl,)

$(ECO_CHANGES): $(ECO_RUN)/change_list/inputs.sha256
	$(call write_layout_netlist,$(ECO_START),$(ECO_RUN)/change_list/layout.v)
	$(TIMER) -o $(ECO_RUN)/change_list/runtime.txt $(PYTHON) flow/eco_netlist.py --new $(ECO_RUN)/synth/xpic.v \
		--layout $(ECO_RUN)/change_list/layout.v \
		$(addprefix --lib ,$(shell printf 'source $(TECH)\nputs $$slow_libs\n' | tclsh)) \
		--tcl $@ --report $(ECO_RUN)/change_list/changes.rpt
	@sed -n '/^new flops/,/^layout nets/p' $(ECO_RUN)/change_list/changes.rpt
	@echo "eco-changes: `cat $(ECO_RUN)/change_list/runtime.txt`"

# Apply the change list to the released layout, as one stage
eco-layout: $(ECO_LAYOUT)/xpic.odb

$(ECO_LAYOUT)/inputs.sha256: $(ECO_CHANGES) FORCE
	$(call stamp,$(ECO_CHANGES) $(ECO_START) $(ECO_CHAINS) $(WIRING_TCL) flow/functional_eco.tcl $(FLOW_SCRIPTS) $(SDC) $(TECH_DIR)/*.tcl,$(THREADS))

$(ECO_LAYOUT)/xpic.odb: $(ECO_LAYOUT)/inputs.sha256
	@echo "functional_eco: from $(ECO_START)"
	@FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(SDC)) FLOW_STAGE_DIR=$(abspath $(ECO_LAYOUT)) \
	FLOW_INPUT=$(abspath $(ECO_START)) FLOW_CHANGES=$(abspath $(ECO_CHANGES)) FLOW_CHAINS=$(abspath $(ECO_CHAINS)) \
	FLOW_WIRING=$(abspath $(WIRING_TCL)) \
	$(TIMER) -o $(ECO_LAYOUT)/runtime.txt \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/functional_eco.tcl > $(ECO_LAYOUT)/functional_eco.log 2>&1 \
	|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(ECO_LAYOUT)/functional_eco.log | tail -5; echo "functional_eco: failed, see $(ECO_LAYOUT)/functional_eco.log"; exit 1; }
	@grep -h "^functional_eco:\|^timing\|^check_\|^scan chain" $(ECO_LAYOUT)/functional_eco.log || true
	@echo "functional_eco: `cat $(ECO_LAYOUT)/runtime.txt`"
endif

# Views, pictures and checks of the ECO layout
# Each runs in a make call on the ECO's folder, whose final layout is the
# ECO stage's, so none of them builds a layout of its own.
ECO_NETLIST := $(ECO_RUN)/sim/layout_netlist/xpic.v
ECO_LAYOUT_MAKE = $(ECO_MAKE) HANDOFF_LAYOUT="gds views picture" SIGNOFF_LAYOUT=eco-final-views \
	SIGNOFF_OUT=$(BUILD)/signoff/xpic_eco FOUR_STATE_LAYOUT=$(ECO_LAYOUT)/xpic.odb SCAN_NETLIST=$(ECO_NETLIST) \
	MARGIN_STAGES=change STAGE_MARGINS=flow/functional_eco_margins.csv
.PHONY: eco-final eco-final-views eco-readme-picture eco-handoff eco-check-floorplan eco-scan-shift eco-four-state \
	eco-rc-correlation eco-stage-margins eco-signoff-run eco-signoff eco-function eco-early

eco-final: eco-layout
	$(ECO_LAYOUT_MAKE) eco-final-views

eco-final-views: gds views picture

# Draw the README's picture of the ECO layout
eco-readme-picture: eco-final
	$(ECO_LAYOUT_MAKE) readme-picture README_PICTURE=doc/images/xpic_eco_routed.png

$(ECO_NETLIST): $(ECO_LAYOUT)/xpic.odb
	$(call write_layout_netlist,$<,$@)

eco-handoff: eco-final
	$(ECO_LAYOUT_MAKE) handoff

eco-check-floorplan: eco-layout
	$(ECO_LAYOUT_MAKE) check-floorplan-final

eco-scan-shift: $(ECO_NETLIST)
	$(ECO_LAYOUT_MAKE) scan-shift

eco-four-state: eco-layout eco-synth
	$(ECO_LAYOUT_MAKE) four-state FOUR_STATE_RUNS="rtl synth layout"

eco-rc-correlation: eco-layout
	$(ECO_LAYOUT_MAKE) rc-correlation

eco-stage-margins: eco-layout
	$(ECO_LAYOUT_MAKE) stage-margins

# Run the ECO's whole sign-off, and the function checks alone for CI
eco-signoff-run: eco-final
	$(ECO_LAYOUT_MAKE) signoff-run

eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco_function

eco-signoff:
	bash checks/signoff.sh eco
