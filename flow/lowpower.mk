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
