# Lock-step check of release 2.2 against release 2.1
# Both RTLs run side by side under one wrapper, on the released bench and on
# random stimulus, and every output port is compared at each rising edge of
# both clocks. It is a simulation, not a proof.

LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_RUN ?= $(LOCKSTEP_DIR)/clean
LOCKSTEP_FAULT ?=
LOCKSTEP_FAULTS := phase frame
LOCKSTEP_CYCLES ?= 200000

# Random runs as CASE-SEED, where the case seeds the pilots, setup and stream,
# and random takes none
LOCKSTEP_RANDOM ?= random-1 random-2 random-3 workload-4 hold-5 guards-6 spreading-7 carrier-8 pass_pair-9 \
	fullscale-10 cut-11

# Settings of a make call that runs one lock-step folder
LOCKSTEP_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 CHIP_LANES=2 LOCKSTEP_RUN=$(1) LOCKSTEP_FAULT=$(2) \
	SIM_DIR=$(1)/sim BENCH_DESIGN=lowpower/design.json BENCH_TESTBENCH=$(LP_SRC)/tb/xpic_tb.sv \
	BENCH_CASES=$(LP_SRC)/tests/cases

.PHONY: lp-lockstep lp-lockstep-fault lockstep-model lockstep-bench lockstep-random \
	$(addprefix lockstep-random-,$(LOCKSTEP_RANDOM))

ifndef L2_FOLDER
# Compare the two releases on the bench and on random stimulus
lp-lockstep: lp-src hold-src
	@rm -rf $(LOCKSTEP_DIR)/clean
	$(call LOCKSTEP_MAKE,$(LOCKSTEP_DIR)/clean,) lockstep-model lockstep-bench lockstep-random
	$(PYTHON) tests/lockstep/lockstep_report.py --runs $(LOCKSTEP_DIR)/clean/sim \
		--gates $(LOCKSTEP_DIR)/clean/model/gates.txt --expect pass

# Show that each planted fault fails the comparison in at least one run
# Every run goes on after another has failed, so that the report tells which
# runs catch the fault.
lp-lockstep-fault: lp-src hold-src
	@mkdir -p $(LOCKSTEP_DIR)
	@for fault in $(LOCKSTEP_FAULTS); do \
		rm -rf $(LOCKSTEP_DIR)/fault_$$fault; \
		echo "lp-lockstep-fault: release 2.2 with fault $$fault"; \
		if $(call LOCKSTEP_MAKE,$(LOCKSTEP_DIR)/fault_$$fault,$$fault) -k lockstep-model lockstep-bench lockstep-random \
				> $(LOCKSTEP_DIR)/fault_$$fault.log 2>&1; then \
			grep "^sim: .* s wall" $(LOCKSTEP_DIR)/fault_$$fault.log; \
			echo "lp-lockstep-fault: fault $$fault passed every run"; exit 1; \
		fi; \
		grep -q "^lockstep: fault $$fault" $(LOCKSTEP_DIR)/fault_$$fault.log \
			|| { tail -5 $(LOCKSTEP_DIR)/fault_$$fault.log; echo "lp-lockstep-fault: fault $$fault not planted"; exit 1; }; \
		$(PYTHON) tests/lockstep/lockstep_report.py --runs $(LOCKSTEP_DIR)/fault_$$fault/sim --expect fault || exit 1; \
	done
	@echo "lp-lockstep-fault: all $(words $(LOCKSTEP_FAULTS)) planted faults caught"
endif

# Write both RTLs under their prefixes and the wrapper
lockstep-model:
	$(PYTHON) tests/lockstep/make_lockstep.py --golden $(HOLD_SRC)/rtl --candidate $(LP_SRC)/rtl \
		--out $(LOCKSTEP_RUN)/model $(if $(LOCKSTEP_FAULT),--fault $(LOCKSTEP_FAULT))

# Run the released bench with the wrapper as its block
lockstep-bench:
	@$(MAKE) --no-print-directory bench RTL="$$(cat $(LOCKSTEP_RUN)/model/rtl.f)"

# Run the random testbench on the wrapper
lockstep-random: $(addprefix lockstep-random-,$(LOCKSTEP_RANDOM))

$(addprefix lockstep-random-,$(LOCKSTEP_RANDOM)): lockstep-random-%:
	@mkdir -p $(SIM_DIR)/random_$*/tests
	@ln -sfn $(abspath $(LP_SRC)/tests/cases) $(SIM_DIR)/random_$*/tests/cases
	@{ printf '%s\n' $(abspath $(SIM_MODELS)); cat $(LOCKSTEP_RUN)/model/rtl.f; \
		printf '%s\n' $(abspath tests/lockstep/lockstep_tb.sv); } > $(SIM_DIR)/random_$*/sources.f
	$(call run_simulation,$(SIM_DIR)/random_$*,lockstep_tb,,,+seed=$(lastword $(subst -, ,$*)) \
		+cycles=$(LOCKSTEP_CYCLES) $(if $(filter-out random,$(firstword $(subst -, ,$*))),+case=$(firstword $(subst -, ,$*))))

# Prove release 2.2's synthesized netlist against release 2.1's RTL
# Run it as lp-equivalence-release. Only a proof passes, and a search that
# runs out of budget fails.
RELEASE_EQ_DIR ?= $(RUN_DIR)/equivalence/release21
RELEASE_EQ_BUDGET ?= 1200

.PHONY: equivalence-release
equivalence-release: $(RUN_DIR)/synth/xpic.v hold-src
	@EQ_DIR=$(RELEASE_EQ_DIR) EQ_GOLDEN_RTL="$(abspath $(HOLD_RTL))" EQ_NETLIST=$(abspath $<) \
	EQ_HINTS=$(abspath $(RUN_DIR)/synth/stages) EQ_CLOCKS="$(EQ_CLOCKS)" EQ_HELD="scan_en scan_mode" \
	EQ_RESETS="rst_n apb_presetn" EQ_BUDGET=$(RELEASE_EQ_BUDGET) TECH_TCL=$(abspath $(TECH)) \
	CHIP_LANES=$(CHIP_LANES) THREADS=$(EQ_THREADS) SYNTH_TOOL=$(SYNTH_TOOL) EQ_TOOL=$(EQ_TOOL) \
	bash tools/equivalence_release.sh
