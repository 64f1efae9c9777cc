# Release 2.2: power recovery of the two-lane derivative
# Its sources are release 2.1's, with the power patch in lowpower/ applied
# last. No wildcard of an earlier release reaches that folder, and no released
# layout is rebuilt from this copy. Every target of this Makefile runs on the
# release's folder as lp-TARGET.

LP_RUN := $(BUILD)/xpic_l2_lp
LP_SRC := $(LP_RUN)/src
LP_CONFIG := signoff/xpic_l2_lp.toml
LP_PATCHES := $(HOLD_PATCHES) lowpower/rtl.patch $(wildcard lowpower/tb.patch)
LP_RTL := $(addprefix $(LP_SRC)/,$(sort $(wildcard rtl/*.v)))
LP_SETTINGS := flow/settings_l2.tcl flow/settings_lp.tcl

# Settings for a make call that works on the release's folder
LP_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 RUN_DIR=$(LP_RUN) CHIP_LANES=2 RTL="$(LP_RTL)" \
	CONFIG=$(LP_CONFIG) VARIANT_SETTINGS=flow/settings_lp.tcl FLOW_SCRIPTS="flow/common.tcl flow/settings.tcl $(LP_SETTINGS)" SPARES=1 \
	BENCH_DESIGN=lowpower/design.json BENCH_TESTBENCH=$(LP_SRC)/tb/xpic_tb.sv BENCH_CASES=$(LP_SRC)/tests/cases \
	FUNCTION_OUT=$(BUILD)/signoff/lp_function EARLY_OUT=$(BUILD)/signoff/lp_early FAULT_DIR=$(LP_RUN)/faults \
	RC_DIR=$(LP_RUN)/parasitics_signoff SIGNOFF_OUT=$(BUILD)/signoff/xpic_l2_lp \
	FLOORPLAN_FAULT_ITEMS="macro_u_pilot0/u_macro chain_3 spare_reach" EQ_REGISTERS=free

.PHONY: lp-src

# Copy the released sources and apply the released patches, then the power patch
lp-src: $(LP_SRC)/applied

$(LP_SRC)/inputs.sha256: FORCE
	$(call stamp,$(LP_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(LP_SRC)/applied: $(LP_SRC)/inputs.sha256
	@rm -rf $(addprefix $(LP_SRC)/,$(ECO_COPIED)) $@
	@cp -r $(ECO_COPIED) $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
		echo "lp-src: $$patch"; \
		patch -d $(LP_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "lp-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "lp-src: patched copy in $(LP_SRC)"

# Run any target on the release's folder
ifndef L2_FOLDER
lp-%: lp-src
	$(LP_MAKE) $*
endif

# Checks of the release's layout
LP_FINAL_DEF := $(LP_RUN)/eco/xpic.def
LP_REFERENCE_DEF := $(L2_RUN)/eco/xpic.def
LP_FAULT_PIN := s_axis_tvalid
LP_NETLIST := $(LP_RUN)/sim/layout_netlist/xpic.v
LP_GATE_RUNS ?= gating edges core_reset apb_reset apb_map
.PHONY: lp-pins lp-pins-fault lp-gates \
	lp-readme-picture lp-power-stream hold-power-stream lp-signoff

ifndef L2_FOLDER
# Build release 2.0's routed layout from its own rules where it is missing
# A rebuilt layout must be the released one byte for byte, since its pins
# and straps are the reference.
define lp_reference
	@$(MAKE) --no-print-directory l2-eco
	@echo "$(HOLD_START_SHA256)  $(LP_REFERENCE_DEF)" | sha256sum --check --quiet \
		|| { echo "$@: $(LP_REFERENCE_DEF) is not release 2.0's routed layout"; exit 1; }
endef

# Hold the pins, outline and top supply straps to release 2.0's routed layout
lp-pins: lp-eco
	$(lp_reference)
	$(PYTHON) checks/pin_positions.py --reference $(LP_REFERENCE_DEF) --def $(LP_FINAL_DEF)

# Show that the pin check fails on a copy of the layout with one pin moved 5 um along its edge
lp-pins-fault: lp-eco
	$(lp_reference)
	@mkdir -p $(LP_RUN)/faults
	@awk -v pin=$(LP_FAULT_PIN) '$$1 == "UNITS" { units = $$4 } $$1 == "PINS" { inside = 1 } $$1 == "END" && $$2 == "PINS" { inside = 0 } \
		inside && $$1 == "-" { name = $$2 } inside && name == pin && $$2 ~ /^(FIXED|PLACED)$$/ { $$5 += 5 * units; moved++ } { print } \
		END { exit moved != 1 }' $(LP_FINAL_DEF) > $(LP_RUN)/faults/moved_pin.def \
		|| { echo "lp-pins-fault: pin $(LP_FAULT_PIN) could not be moved"; exit 1; }
	@$(PYTHON) checks/pin_positions.py --reference $(LP_REFERENCE_DEF) --def $(LP_RUN)/faults/moved_pin.def \
		> $(LP_RUN)/faults/pins.log 2>&1; status=$$?; grep -h "^FAIL" $(LP_RUN)/faults/pins.log; \
	if [ $$status -eq 0 ]; then echo "lp-pins-fault: the check passed a moved pin"; exit 1; fi; \
	grep -q "^FAIL pin $(LP_FAULT_PIN):" $(LP_RUN)/faults/pins.log || { echo "lp-pins-fault: $(LP_FAULT_PIN) not caught"; exit 1; }; \
	echo "lp-pins-fault: moved pin $(LP_FAULT_PIN) caught"

# Run the bench's runs that reach the new clock gates on the final netlist
$(LP_NETLIST): $(LP_RUN)/eco/xpic.odb
	$(call write_layout_netlist,$<,$@)

lp-gates: lp-eco
	@$(MAKE) --no-print-directory $(LP_NETLIST)
	$(LP_MAKE) $(addprefix bench-,$(LP_GATE_RUNS)) RTL=$(abspath $(LP_NETLIST)) SIM_DIR=$(LP_RUN)/sim/gates BENCH_DEFINES=

# Draw the README's picture of the release's layout
# README_PICTURE always has release 1.0's picture as its default, so only a
# value given on the command line replaces this release's own.
LP_README_PICTURE = $(if $(filter command line,$(origin README_PICTURE)),$(README_PICTURE),doc/images/xpic_l2_lp_routed.png)
lp-readme-picture: lp-final
	$(LP_MAKE) readme-picture README_PICTURE=$(LP_README_PICTURE)

# Power of releases 2.1 and 2.2 over the workload's stream window alone
# The power check extracts its own wires, so it needs no other check.
hold-power-stream: hold-layout hold-src
	$(SIGNOFF) run signoff/xpic_l2_metal_stream.toml --only power --out $(BUILD)/signoff/xpic_l2_metal_stream

lp-power-stream: lp-eco
	$(SIGNOFF) run signoff/xpic_l2_lp_stream.toml --only power --out $(BUILD)/signoff/xpic_l2_lp_stream
endif

# Rebuild to GDS, run the sign-off command and the project's own checks
lp-signoff:
	bash checks/signoff.sh lp
