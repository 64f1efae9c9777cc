# Release 3.1: release 3.0 laid out again with predictable stages
# Its sources are release 3.0's patched copy in $(WIDE_SRC), with no patch of
# its own, and it keeps release 3.0's outline, pins, macros and grid. Only the
# layout stages change, through settings that only flow/settings_wideb.tcl
# sets. Every target of this Makefile runs on the release's folder as
# wideb-TARGET.

WIDEB_RUN := $(BUILD)/xpic_l2_wide_b
WIDEB_CONFIG := signoff/xpic_l2_wide_b.toml
WIDEB_SETTINGS := flow/settings_wide.tcl flow/settings_wideb.tcl flow/clock_latency_wideb.tcl

# Settings for a make call that works on the release's folder
WIDEB_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 RUN_DIR=$(WIDEB_RUN) CHIP_LANES=2 RTL="$(WIDE_RTL)" \
	TECH_DIR=$(WIDE_TECH_DIR) TECH_MACROS="$(WIDE_MACROS)" SIM_MODELS="$(WIDE_SIM_MODELS)" \
	CONSTRAINTS=constraints/fast SYNTH_CLOCK_PERIOD=$(FAST_SYNTH_CLOCK_PERIOD) CONFIG=$(WIDEB_CONFIG) VARIANT_SETTINGS=flow/settings_wideb.tcl \
	FLOW_SCRIPTS="flow/common.tcl flow/settings.tcl $(WIDEB_SETTINGS)" SPARES=1 \
	BENCH_DESIGN=$(WIDE_DESIGN) BENCH_TESTBENCH=$(WIDE_SRC)/tb/xpic_tb.sv BENCH_CASES=$(WIDE_SRC)/tests/cases \
	FUNCTION_OUT=$(BUILD)/signoff/wideb_function EARLY_OUT=$(BUILD)/signoff/wideb_early FAULT_DIR=$(WIDEB_RUN)/faults \
	RC_DIR=$(WIDEB_RUN)/parasitics_signoff SIGNOFF_OUT=$(BUILD)/signoff/xpic_l2_wide_b \
	FLOORPLAN_FAULT_ITEMS="$(WIDE_FLOORPLAN_FAULT_ITEMS)" FLOORPLAN_FAULT_FLAGS=--north-row EQ_REGISTERS=free \
	BENCH_PLUSARGS="$(WIDE_BENCH_PLUSARGS)" $(WIDEB_PLACE_SEED_SETTING)

# Placement seed of a calibration run
# WIDEB_PLACE_SEED, given on the command line, replaces the settings' seed and
# builds a distinct layout in a folder of its own, for the stage margins'
# calibration runs. The release's own layout never sets it.
# Its sign-off extraction reads a copy of the configuration that names the
# run's own folder.
ifdef WIDEB_PLACE_SEED
WIDEB_RUN := $(BUILD)/xpic_l2_wide_b_seed$(WIDEB_PLACE_SEED)
WIDEB_SEED_CONFIG := $(WIDEB_RUN)/xpic_l2_wide_b.toml
WIDEB_PLACE_SEED_SETTING := FLOW_PLACE_SEED=$(WIDEB_PLACE_SEED) RC_CONFIG=$(WIDEB_SEED_CONFIG)
endif

.PHONY: wideb-netlist

ifndef L2_FOLDER
# Compare the netlist before placement with release 3.0's
# Synthesis and the floorplan, scan swap and grid stages read the same
# sources and settings as release 3.0's, so the synthesized netlist and the
# grid stage's DEF, which holds the outline, pins, macros and straps, must
# equal release 3.0's byte for byte.
wideb-netlist: wide-src
	@$(WIDE_MAKE) pdn
	@$(WIDEB_MAKE) pdn
	@cmp $(WIDE_RUN)/synth/xpic.v $(WIDEB_RUN)/synth/xpic.v \
		|| { echo "wideb-netlist: the synthesized netlist differs from release 3.0's"; exit 1; }
	@cmp $(WIDE_RUN)/pdn/xpic.def $(WIDEB_RUN)/pdn/xpic.def \
		|| { echo "wideb-netlist: the floorplan and grid differ from release 3.0's"; exit 1; }
	@echo "wideb-netlist: synthesized netlist and grid stage equal release 3.0's ($$(sha256sum < $(WIDEB_RUN)/synth/xpic.v | cut -c1-8), $$(sha256sum < $(WIDEB_RUN)/pdn/xpic.def | cut -c1-8))"

# Run any target on the release's folder, once the netlist is compared
wideb-%: wideb-netlist
	$(if $(WIDEB_PLACE_SEED),@sed -e 's|build/xpic_l2_wide_b/|$(WIDEB_RUN)/|' \
		-e 's|^name = "xpic_l2_wide_b"|name = "xpic_l2_wide_b_seed$(WIDEB_PLACE_SEED)"|' $(WIDEB_CONFIG) > $(WIDEB_SEED_CONFIG))
	$(WIDEB_MAKE) $*

# Rebuild to GDS, run the sign-off command and the project's own checks
.PHONY: wideb-signoff
wideb-signoff:
	bash checks/signoff.sh wideb
endif
