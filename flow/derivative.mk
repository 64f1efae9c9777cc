# Two-lane derivative (release 2.0)
# Its sources are the released RTL, testbench, model and cases with release
# 1.1's patches and the derivative's own applied to a copy. Every target of
# this Makefile runs on the derivative's folder as l2-TARGET.

L2_RUN := $(BUILD)/xpic_l2
L2_SRC := $(L2_RUN)/src
L2_CONFIG := signoff/xpic_l2.toml
L2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard derivative/*.patch))
L2_RTL := $(addprefix $(L2_SRC)/,$(sort $(wildcard rtl/*.v)))

# Settings for a make call that works on the derivative's folder
L2_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 RUN_DIR=$(L2_RUN) CHIP_LANES=2 RTL="$(L2_RTL)" \
	CONFIG=$(L2_CONFIG) VARIANT_SETTINGS=flow/settings_l2.tcl SPARES=1 \
	BENCH_DESIGN=derivative/design.json BENCH_TESTBENCH=$(L2_SRC)/tb/xpic_tb.sv BENCH_CASES=$(L2_SRC)/tests/cases \
	FUNCTION_OUT=$(BUILD)/signoff/l2_function EARLY_OUT=$(BUILD)/signoff/l2_early FAULT_DIR=$(L2_RUN)/faults \
	RC_DIR=$(L2_RUN)/parasitics_signoff SIGNOFF_OUT=$(BUILD)/signoff/xpic_l2 \
	FLOORPLAN_FAULT_ITEMS="macro_u_pilot0/u_macro chain_3 spare_reach" EQ_REGISTERS=free

.PHONY: l2-src l2-signoff

# Copy the released sources and apply the patches in order
# A patch that does not apply exactly stops the build.
l2-src: $(L2_SRC)/applied

$(L2_SRC)/inputs.sha256: FORCE
	$(call stamp,$(L2_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(L2_SRC)/applied: $(L2_SRC)/inputs.sha256
	@rm -rf $(addprefix $(L2_SRC)/,$(ECO_COPIED)) $@
	@cp -r $(ECO_COPIED) $(L2_SRC)/
	@for patch in $(L2_PATCHES); do \
		echo "l2-src: $$patch"; \
		patch -d $(L2_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "l2-src: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "l2-src: patched copy in $(L2_SRC)"

# Run any target on the derivative's folder
ifndef L2_FOLDER
l2-%: l2-src
	$(L2_MAKE) $*
endif

# Rebuild to GDS, run the sign-off command and the project's own checks
l2-signoff:
	bash checks/signoff.sh l2
