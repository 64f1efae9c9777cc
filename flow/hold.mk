# Release 2.1: the coefficient hold by a metal-only change of release 2.0
# Its sources are the derivative's with the patches in eco/hold/ applied
# after the released ones. No wildcard of release 1.1 or 2.0 reaches that
# folder, and release 2.0 is never rebuilt from this copy. Every target of
# this Makefile runs on the change's folder as hold-TARGET.

HOLD_RUN := $(BUILD)/xpic_l2_metal
HOLD_SRC := $(HOLD_RUN)/src
HOLD_CONFIG := signoff/xpic_l2_metal.toml
HOLD_PATCHES := $(L2_PATCHES) $(sort $(wildcard eco/hold/*.patch))
HOLD_RTL := $(addprefix $(HOLD_SRC)/,$(sort $(wildcard rtl/*.v)))

# Settings for a make call that works on the change's folder
HOLD_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 RUN_DIR=$(HOLD_RUN) CHIP_LANES=2 RTL="$(HOLD_RTL)" \
	CONFIG=$(HOLD_CONFIG) VARIANT_SETTINGS=flow/settings_l2.tcl SPARES=1 \
	BENCH_DESIGN=eco/hold/design.json BENCH_TESTBENCH=$(HOLD_SRC)/tb/xpic_tb.sv BENCH_CASES=$(HOLD_SRC)/tests/cases \
	FUNCTION_OUT=$(BUILD)/signoff/hold_function FAULT_DIR=$(HOLD_RUN)/faults \
	RC_DIR=$(HOLD_RUN)/parasitics_signoff SIGNOFF_OUT=$(BUILD)/signoff/xpic_l2_metal EQ_REGISTERS=free

.PHONY: hold-src hold-signoff

# Copy the released sources and apply the released patches, then the change's
hold-src: $(HOLD_SRC)/applied

$(HOLD_SRC)/inputs.sha256: FORCE
	$(call stamp,$(HOLD_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(HOLD_SRC)/applied: $(HOLD_SRC)/inputs.sha256
	@rm -rf $(addprefix $(HOLD_SRC)/,$(ECO_COPIED)) $@
	@cp -r $(ECO_COPIED) $(HOLD_SRC)/
	@for patch in $(HOLD_PATCHES); do \
		echo "hold-src: $$patch"; \
		patch -d $(HOLD_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "hold-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "hold-src: patched copy in $(HOLD_SRC)"

# Run any target on the change's folder
ifndef L2_FOLDER
hold-%: hold-src
	$(HOLD_MAKE) $*
endif

# Metal-only change on release 2.0's routed layout
# The start is rebuilt from release 2.0's own rules, and must be the released
# layout byte for byte.
HOLD_START := $(L2_RUN)/eco/xpic.def
HOLD_START_SHA256 := 63fa2ffc1fcbc0f21ac6dea889d08be0ed73bf152abf6d070cc7af8aa3b9622e
HOLD_CHANGES := eco/hold/changes.csv
HOLD_LAYOUT := $(HOLD_RUN)/metal
HOLD_CORNERS := slow fast
.PHONY: hold-start hold-layout hold-timing

ifndef L2_FOLDER
hold-start:
	@$(MAKE) --no-print-directory l2-eco
	@echo "$(HOLD_START_SHA256)  $(HOLD_START)" | sha256sum --check --quiet \
		|| { echo "hold-start: $(HOLD_START) is not release 2.0's routed layout"; exit 1; }
	@echo "hold-start: $(HOLD_START) is release 2.0's routed layout"

$(HOLD_LAYOUT)/inputs.sha256: hold-start FORCE
	$(call stamp,$(HOLD_START) $(HOLD_CHANGES) flow/metal_change.tcl flow/splice_def.py $(FLOW_SCRIPTS) flow/settings_l2.tcl $(TECH_DIR)/*.tcl,$(THREADS))

# Move the listed pins, route the changed nets with every other net held, and
# splice their wiring into a copy of the start
$(HOLD_LAYOUT)/xpic.def: $(HOLD_LAYOUT)/inputs.sha256
	@echo "metal_change: from $(HOLD_START)"
	@cp $(HOLD_START) $(HOLD_LAYOUT)/start.def
	@FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(SDC)) FLOW_STAGE_DIR=$(abspath $(HOLD_LAYOUT)) \
	FLOW_INPUT=$(abspath $(HOLD_LAYOUT)/start.def) FLOW_CHANGES=$(abspath $(HOLD_CHANGES)) \
	FLOW_VARIANT_SETTINGS=$(abspath flow/settings_l2.tcl) \
	$(TIMER) -o $(HOLD_LAYOUT)/runtime.txt \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/metal_change.tcl > $(HOLD_LAYOUT)/metal_change.log 2>&1 \
	|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(HOLD_LAYOUT)/metal_change.log | tail -5; echo "metal_change: failed, see $(HOLD_LAYOUT)/metal_change.log"; exit 1; }
	@grep -h "^metal_change:" $(HOLD_LAYOUT)/metal_change.log
	@echo "metal_change: `cat $(HOLD_LAYOUT)/runtime.txt`"
	$(PYTHON) flow/splice_def.py --start $(HOLD_LAYOUT)/start.def --routed $(HOLD_LAYOUT)/routed.def \
		--nets $(HOLD_LAYOUT)/changed_nets.txt --out $@.new --report $(HOLD_LAYOUT)/changed_wiring.rpt
	@mv $@.new $@

# Check the changed layout, write its database and extract its wires
$(HOLD_LAYOUT)/check_inputs.sha256: $(HOLD_LAYOUT)/xpic.def FORCE
	$(call stamp,$< flow/metal_check.tcl flow/metal_wires.py $(FLOW_SCRIPTS) flow/settings_l2.tcl $(TECH_DIR)/*.tcl,$(THREADS))
$(HOLD_LAYOUT)/xpic.odb: $(HOLD_LAYOUT)/check_inputs.sha256
	@FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(SDC)) FLOW_STAGE_DIR=$(abspath $(HOLD_LAYOUT)) \
	FLOW_INPUT=$(abspath $(HOLD_LAYOUT)/xpic.def) FLOW_VARIANT_SETTINGS=$(abspath flow/settings_l2.tcl) \
	$(TIMER) -o $(HOLD_LAYOUT)/runtime_check.txt \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/metal_check.tcl > $(HOLD_LAYOUT)/metal_check.log 2>&1 \
	|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(HOLD_LAYOUT)/metal_check.log | tail -5; echo "metal_check: failed, see $(HOLD_LAYOUT)/metal_check.log"; exit 1; }
	@grep -h "^metal_check:\|^check_placement\|^utilization" $(HOLD_LAYOUT)/metal_check.log
	@echo "metal_check: `cat $(HOLD_LAYOUT)/runtime_check.txt`"
	$(PYTHON) flow/metal_wires.py --wires $(HOLD_LAYOUT)/wires.csv --spef $(HOLD_LAYOUT)/xpic_slow.spef \
		$(addprefix --lib ,$(shell printf 'source $(TECH)\nputs $$slow_libs\n' | tclsh)) --out $(HOLD_LAYOUT)/wire_loads.csv

hold-layout: $(HOLD_LAYOUT)/xpic.odb

# Time the changed layout in each mode at each corner, a session each
# Paths through the used spares are reported apart, as the new logic.
HOLD_CELLS = $(shell grep -v '^\#' $(HOLD_CHANGES) | $(PYTHON) -c 'import csv, sys; print(*sorted({row["cell"] for row in csv.DictReader(sys.stdin) if row["cell"].startswith("spare_")}))')
hold-timing: $(HOLD_LAYOUT)/xpic.odb
	@for mode in $(TIMING_MODES); do for corner in $(HOLD_CORNERS); do \
		FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath constraints)/$$mode.sdc FLOW_STAGE_DIR=$(abspath $(HOLD_LAYOUT)) \
		FLOW_INPUT=$(abspath $(HOLD_LAYOUT)/xpic.odb) FLOW_SPEF=$(abspath $(HOLD_LAYOUT))/xpic_$$corner.spef \
		FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_CELLS='$(HOLD_CELLS)' \
		$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/metal_timing.tcl \
			> $(HOLD_LAYOUT)/timing_$${mode}_$$corner.log 2>&1; status=$$?; \
		grep -h "^metal_timing\|FLOW ERROR" $(HOLD_LAYOUT)/timing_$${mode}_$$corner.log; \
		[ $$status -eq 0 ] || { echo "hold-timing: $$mode at $$corner failed, see $(HOLD_LAYOUT)/timing_$${mode}_$$corner.log"; exit 1; }; \
	done; done
endif

# Views, pictures and checks of the changed layout
# Each runs in a make call on the change's folder, whose final layout is the
# metal-only stage's, so none of them builds a layout of its own. The chains
# are release 2.0's, since no flip-flop moves between chains.
HOLD_NETLIST := $(HOLD_RUN)/sim/layout_netlist/xpic.v
HOLD_LAYOUT_MAKE = $(HOLD_MAKE) FINAL_DIR=$(HOLD_LAYOUT) HANDOFF_LAYOUT="gds views picture" SIGNOFF_LAYOUT=hold-final-views \
	FOUR_STATE_LAYOUT=$(HOLD_LAYOUT)/xpic.odb SCAN_NETLIST=$(HOLD_NETLIST) SCAN_CHAINS=$(L2_RUN)/scan_stitch/scan_chains.rpt \
	MARGIN_STAGES=metal STAGE_MARGINS=flow/metal_margins.csv FLOW_CHANGES=$(abspath $(HOLD_CHANGES)) \
	CHECK_SPARES_USED=$(abspath $(HOLD_CHANGES)) HANDOFF_EXTRA=xpic_masks.csv
.PHONY: hold-final hold-final-views hold-readme-picture hold-handoff hold-handoff-faults hold-check-floorplan \
	hold-check-floorplan-fault hold-masks-fault hold-scan-shift hold-four-state hold-rc-correlation hold-stage-margins hold-port-slack \
	hold-gates hold-signoff-run hold-function hold-masks hold-change-picture

hold-final-views: gds views picture

# List the masks that differ from release 2.0's, layer by layer
# Only Metal1 to Metal5 and Via1 to Via4 may differ.
HOLD_MASKS_ALLOWED := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
$(HANDOFF_DIR)/xpic_masks.csv: $(GDS_DIR)/xpic.gds flow/mask_diff.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/mask_diff.py --start $(L2_RUN)/gds/xpic.gds --changed $(GDS_DIR)/xpic.gds --top $(TOP) \
		--layers $(KIT_VIEWS)/sg13g2.lyp --allowed "$(HOLD_MASKS_ALLOWED)" --out $@.new
	@mv $@.new $@

ifndef L2_FOLDER
$(HOLD_NETLIST): $(HOLD_LAYOUT)/xpic.odb
	$(call write_layout_netlist,$<,$@)

# Release 2.0's GDS is built too, since the mask list compares with it.
hold-final: hold-layout hold-synth
	@$(MAKE) --no-print-directory l2-gds
	$(HOLD_LAYOUT_MAKE) hold-final-views

# Draw the README's picture of the changed layout
hold-readme-picture: hold-final
	$(HOLD_LAYOUT_MAKE) readme-picture README_PICTURE=$(or $(README_PICTURE),doc/images/xpic_l2_metal_routed.png)

# Draw the changed nets and the used spares for the integration notes
hold-change-picture: hold-layout
	$(PYTHON_EXE) flow/change_picture.py --def $(HOLD_LAYOUT)/xpic.def --nets $(HOLD_LAYOUT)/changed_nets.txt \
		--used $(HOLD_CHANGES) --out $(or $(CHANGE_PICTURE),doc/images/xpic_l2_metal_change.png)

hold-masks: hold-final
	$(HOLD_LAYOUT_MAKE) $(HOLD_RUN)/handoff/xpic_masks.csv

# Show that the mask list fails a change on a base layer
hold-masks-fault: hold-final
	@mkdir -p $(HOLD_RUN)/faults
	@if $(PYTHON_EXE) flow/mask_diff.py --start $(L2_RUN)/gds/xpic.gds --changed $(HOLD_RUN)/gds/xpic.gds --top $(TOP) \
		--layers $(KIT_VIEWS)/sg13g2.lyp --allowed "$(HOLD_MASKS_ALLOWED)" --plant GatPoly \
		--out $(HOLD_RUN)/faults/masks.csv > $(HOLD_RUN)/faults/masks.log 2>&1; then \
		echo "hold-masks-fault: the mask list passed a change of GatPoly"; exit 1; fi
	@grep "^FAIL" $(HOLD_RUN)/faults/masks.log
	@grep -q "^FAIL GatPoly:" $(HOLD_RUN)/faults/masks.log || { echo "hold-masks-fault: GatPoly not caught"; exit 1; }
	@echo "hold-masks-fault: planted GatPoly box caught"

hold-handoff: hold-final
	$(HOLD_LAYOUT_MAKE) handoff

hold-handoff-faults: hold-final
	$(HOLD_LAYOUT_MAKE) handoff-faults

hold-check-floorplan: hold-layout
	$(HOLD_LAYOUT_MAKE) check-floorplan-final

# Show that the spare check fails on a change list that names a cell the
# layout lacks, and on one that leaves out a used cell
hold-check-floorplan-fault: hold-layout
	@mkdir -p $(HOLD_RUN)/faults
	@{ cat $(HOLD_CHANGES); echo "fault,99,spare_99_mux,A0,hold_fault,0,1"; } > $(HOLD_RUN)/faults/unknown_spare.csv
	@grep -v ",spare_51_nor," $(HOLD_CHANGES) > $(HOLD_RUN)/faults/missing_spare.csv
	@for fault in unknown_spare:spare_use missing_spare:spare_groups; do \
		name=$${fault%%:*}; item=$${fault#*:}; \
		CHECK_DEF=$(HOLD_LAYOUT)/xpic.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=final \
		CHECK_SPARES_USED=$(HOLD_RUN)/faults/$$name.csv FLOW_VARIANT_SETTINGS=$(abspath flow/settings_l2.tcl) \
		$(OPENROAD) -no_init -no_splash -exit checks/floorplan.tcl > $(HOLD_RUN)/faults/$$name.log 2>&1; \
		status=$$?; grep -h "^FAIL" $(HOLD_RUN)/faults/$$name.log; \
		if [ $$status -eq 0 ]; then echo "hold-check-floorplan-fault: the check passed $$name"; exit 1; fi; \
		grep -q "^FAIL $$item:" $(HOLD_RUN)/faults/$$name.log || { echo "hold-check-floorplan-fault: $$name not caught by $$item"; exit 1; }; \
		echo "hold-check-floorplan-fault: $$name caught by $$item"; \
	done

hold-scan-shift: $(HOLD_NETLIST)
	$(HOLD_LAYOUT_MAKE) scan-shift

hold-four-state: hold-layout hold-synth
	$(HOLD_LAYOUT_MAKE) four-state FOUR_STATE_RUNS="rtl synth layout"

hold-rc-correlation: hold-layout
	$(HOLD_LAYOUT_MAKE) rc-correlation

hold-stage-margins: hold-layout
	$(HOLD_LAYOUT_MAKE) stage-margins

hold-port-slack: hold-final
	$(HOLD_LAYOUT_MAKE) port-slack

# Run the bench's runs that hold the HOLD cases on the changed netlist
HOLD_GATE_RUNS ?= guards edges core_reset apb_reset apb_map
hold-gates: $(HOLD_NETLIST) hold-src
	$(HOLD_LAYOUT_MAKE) $(addprefix bench-,$(HOLD_GATE_RUNS)) RTL=$(abspath $(HOLD_NETLIST)) SIM_DIR=$(HOLD_RUN)/sim/gates \
		BENCH_DEFINES=

# Run the change's whole sign-off, and the function checks alone for CI
hold-signoff-run: hold-final
	$(HOLD_LAYOUT_MAKE) signoff-run

hold-function: hold-src
	$(SIGNOFF) run $(HOLD_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/hold_function
endif

# Rebuild to GDS, run the sign-off command and the project's own checks
hold-signoff:
	bash checks/signoff.sh hold
