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
$(HOLD_LAYOUT)/xpic.odb: $(HOLD_LAYOUT)/xpic.def flow/metal_check.tcl flow/metal_wires.py
	@FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(SDC)) FLOW_STAGE_DIR=$(abspath $(HOLD_LAYOUT)) \
	FLOW_INPUT=$(abspath $<) FLOW_VARIANT_SETTINGS=$(abspath flow/settings_l2.tcl) \
	$(TIMER) -o $(HOLD_LAYOUT)/runtime_check.txt \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/metal_check.tcl > $(HOLD_LAYOUT)/metal_check.log 2>&1 \
	|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(HOLD_LAYOUT)/metal_check.log | tail -5; echo "metal_check: failed, see $(HOLD_LAYOUT)/metal_check.log"; exit 1; }
	@grep -h "^metal_check:\|^check_placement\|^utilization" $(HOLD_LAYOUT)/metal_check.log
	@echo "metal_check: `cat $(HOLD_LAYOUT)/runtime_check.txt`"
	$(PYTHON) flow/metal_wires.py --wires $(HOLD_LAYOUT)/wires.csv --spef $(HOLD_LAYOUT)/xpic_slow.spef \
		$(addprefix --lib ,$(shell printf 'source $(TECH)\nputs $$slow_libs\n' | tclsh)) --out $(HOLD_LAYOUT)/wire_loads.csv

hold-layout: $(HOLD_LAYOUT)/xpic.odb

# Time the changed layout in each mode at each corner, a session each
HOLD_CELLS = $(shell grep -v '^\#' $(HOLD_CHANGES) | $(PYTHON) -c 'import csv, sys; print(*sorted({row["cell"] for row in csv.DictReader(sys.stdin)}))')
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
