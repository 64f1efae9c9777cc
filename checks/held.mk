# Held-term check of release 3.0
# The bench patch's checker, tb/xpic_held_terms.sv, is bound into the
# averager. These runs add it to the twelve bench runs of the release's design
# file and count the takes of a held segment store output that it watched. The
# sign-off's bench does not reach inside the design, so only these runs load
# it. It is a simulation, not a proof.

HELD_DIR := $(BUILD)/held_wide
HELD_CHECKER := $(WIDE_SRC)/tb/xpic_held_terms.sv
HELD_FAULTS := write_in_hold write_at_read

# Settings of a make call that runs the bench with the checker
# $(1) is the folder of the runs and $(2) the RTL.
HELD_MAKE = $(WIDE_MAKE) -k SIM_DIR=$(1) RTL="$(2)" BENCH_TESTBENCH="$(WIDE_SRC)/tb/xpic_tb.sv $(HELD_CHECKER)"

.PHONY: wide-held wide-held-fault

ifndef L2_FOLDER
# Run the twelve runs with the checker; every run must pass and report its count
wide-held: wide-src
	@rm -rf $(HELD_DIR)/clean; mkdir -p $(HELD_DIR)
	@$(call HELD_MAKE,$(HELD_DIR)/clean,$(WIDE_RTL)) bench > $(HELD_DIR).log 2>&1; \
	status=$$?; grep "^sim: .* s wall\|FAILED" $(HELD_DIR).log; \
	$(PYTHON) tests/held/held_report.py --design $(WIDE_DESIGN) --runs $(HELD_DIR)/clean --status $$status --expect pass

# Plant each fault in a copy of the release's RTL, and show that the checker
# fails it in at least one run, with its own message
wide-held-fault: wide-src
	@mkdir -p $(HELD_DIR); for fault in $(HELD_FAULTS); do \
		rm -rf $(HELD_DIR)/fault_$$fault; \
		$(PYTHON) tests/held/plant_held_fault.py --rtl $(WIDE_SRC)/rtl --fault $$fault --out $(HELD_DIR)/fault_$$fault/rtl || exit 1; \
		$(call HELD_MAKE,$(HELD_DIR)/fault_$$fault/sim,$(patsubst $(WIDE_SRC)/rtl/%,$(HELD_DIR)/fault_$$fault/rtl/%,$(WIDE_RTL))) bench \
			> $(HELD_DIR)/fault_$$fault.log 2>&1; \
		status=$$?; \
		$(PYTHON) tests/held/held_report.py --design $(WIDE_DESIGN) --runs $(HELD_DIR)/fault_$$fault/sim --status $$status \
			--expect fault || exit 1; \
	done; \
	echo "$@: all $(words $(HELD_FAULTS)) planted faults caught by the checker"
endif
