# Lock-step checks of releases 2.2, 2.3 and 3.0
# Each release runs side by side with the one before under one wrapper, on
# the released bench and on random stimulus, and every output port is
# compared at each rising edge of both clocks. It is a simulation, not a proof.

LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_RUN ?= $(LOCKSTEP_DIR)/clean
LOCKSTEP_FAULT ?=
LOCKSTEP_FAULTS := phase frame
LOCKSTEP_CYCLES ?= 200000

# Releases of a lock-step folder, golden first
# The golden's RTL and the candidate's patched sources, whose testbench and
# cases the runs take. A make call for release 2.3 sets all three.
LOCKSTEP_RELEASES ?= 2.1 2.2
LOCKSTEP_GOLDEN ?= $(HOLD_SRC)/rtl
LOCKSTEP_SRC ?= $(LP_SRC)

# Modules of the golden that the candidate no longer has
LOCKSTEP_DROPPED ?=

# Random runs as CASE-SEED, where the case seeds the pilots, setup and stream,
# and random takes none
LOCKSTEP_RANDOM ?= random-1 random-2 random-3 workload-4 hold-5 guards-6 spreading-7 carrier-8 pass_pair-9 \
	fullscale-10 cut-11

# Settings of a make call that runs one lock-step folder
# $(1) is the folder, $(2) the fault, $(3) the golden RTL, $(4) the
# candidate's sources, $(5) the design description and $(6) the releases.
LOCKSTEP_MAKE = $(MAKE) --no-print-directory L2_FOLDER=1 CHIP_LANES=2 LOCKSTEP_RUN=$(1) LOCKSTEP_FAULT=$(2) \
	LOCKSTEP_GOLDEN=$(3) LOCKSTEP_SRC=$(4) LOCKSTEP_RELEASES="$(6)" \
	SIM_DIR=$(1)/sim BENCH_DESIGN=$(5) BENCH_TESTBENCH=$(4)/tb/xpic_tb.sv BENCH_CASES=$(4)/tests/cases
LP_LOCKSTEP_MAKE = $(call LOCKSTEP_MAKE,$(1),$(2),$(HOLD_SRC)/rtl,$(LP_SRC),lowpower/design.json,2.1 2.2)

# Release 2.3 takes the bench runs of its own design description, or release
# 2.2's until that is written
FAST_LOCKSTEP_DIR := $(BUILD)/lockstep_fast
FAST_LOCKSTEP_FAULTS := partial
FAST_LOCKSTEP_DESIGN := $(firstword $(wildcard speed/design.json) lowpower/design.json)
FAST_LOCKSTEP_MAKE = $(call LOCKSTEP_MAKE,$(1),$(2),$(LP_SRC)/rtl,$(FAST_SRC),$(FAST_LOCKSTEP_DESIGN),2.2 2.3)

# Release 3.0 runs its bench at its own core period, with the SRAM models of
# both releases, and drops the pilot store's 512x16 wrapper
WIDE_LOCKSTEP_DIR := $(BUILD)/lockstep_wide
WIDE_LOCKSTEP_FAULTS := halves pilot
WIDE_LOCKSTEP_MODELS := $(SIM_MODELS) $(filter-out $(SIM_MODELS),$(WIDE_SIM_MODELS))
WIDE_LOCKSTEP_MAKE = $(call LOCKSTEP_MAKE,$(1),$(2),$(FAST_SRC)/rtl,$(WIDE_SRC),$(WIDE_DESIGN),2.3 3.0) \
	SIM_MODELS="$(WIDE_LOCKSTEP_MODELS)" BENCH_PLUSARGS="$(WIDE_BENCH_PLUSARGS)" LOCKSTEP_DROPPED=xpic_sram_512x16

.PHONY: lp-lockstep lp-lockstep-fault fast-lockstep fast-lockstep-fault wide-lockstep wide-lockstep-fault \
	lockstep-model lockstep-bench \
	lockstep-random $(addprefix lockstep-random-,$(LOCKSTEP_RANDOM))

# Plant each fault and show that it fails the comparison in at least one run
# $(1) is the folder, $(2) the faults, $(3) the name of the make call's
# settings and $(4) the candidate release. Every run goes on after another
# has failed, so that the report tells which runs catch the fault. A fault
# that cannot be planted fails the target before any run.
define lockstep_faults
	@mkdir -p $(1)
	@for fault in $(2); do \
		rm -rf $(1)/fault_$$fault; \
		echo "$@: release $(4) with fault $$fault"; \
		if ! $(call $(3),$(1)/fault_$$fault,$$fault) lockstep-model > $(1)/fault_$$fault.log 2>&1 \
				|| ! grep -q "^lockstep: fault $$fault" $(1)/fault_$$fault.log; then \
			tail -5 $(1)/fault_$$fault.log; echo "$@: fault $$fault not planted"; exit 1; \
		fi; \
		grep "^lockstep: fault $$fault" $(1)/fault_$$fault.log; \
		if $(call $(3),$(1)/fault_$$fault,$$fault) -k lockstep-bench lockstep-random \
				>> $(1)/fault_$$fault.log 2>&1; then \
			grep "^sim: .* s wall" $(1)/fault_$$fault.log; \
			echo "$@: fault $$fault passed every run"; exit 1; \
		fi; \
		$(PYTHON) tests/lockstep/lockstep_report.py --runs $(1)/fault_$$fault/sim --expect fault || exit 1; \
	done
	@echo "$@: all $(words $(2)) planted faults caught"
endef

ifndef L2_FOLDER
# Compare the two releases on the bench and on random stimulus
lp-lockstep: lp-src hold-src
	@rm -rf $(LOCKSTEP_DIR)/clean
	$(call LP_LOCKSTEP_MAKE,$(LOCKSTEP_DIR)/clean,) lockstep-model lockstep-bench lockstep-random
	$(PYTHON) tests/lockstep/lockstep_report.py --runs $(LOCKSTEP_DIR)/clean/sim \
		--gates $(LOCKSTEP_DIR)/clean/model/gates.txt --expect pass

lp-lockstep-fault: lp-src hold-src
	$(call lockstep_faults,$(LOCKSTEP_DIR),$(LOCKSTEP_FAULTS),LP_LOCKSTEP_MAKE,2.2)

# Compare release 2.3 with release 2.2 in the same way
fast-lockstep: lp-src fast-src
	@rm -rf $(FAST_LOCKSTEP_DIR)/clean
	@echo "$@: release 2.3 in $(FAST_SRC), bench runs of $(FAST_LOCKSTEP_DESIGN)"
	$(call FAST_LOCKSTEP_MAKE,$(FAST_LOCKSTEP_DIR)/clean,) lockstep-model lockstep-bench lockstep-random
	$(PYTHON) tests/lockstep/lockstep_report.py --runs $(FAST_LOCKSTEP_DIR)/clean/sim \
		--gates $(FAST_LOCKSTEP_DIR)/clean/model/gates.txt --expect pass

# Release 2.3's fault is its first split-multiply register of the lane,
# loaded a cycle late
fast-lockstep-fault: lp-src fast-src
	$(call lockstep_faults,$(FAST_LOCKSTEP_DIR),$(FAST_LOCKSTEP_FAULTS),FAST_LOCKSTEP_MAKE,2.3)

# Compare release 3.0 with release 2.3 in the same way
wide-lockstep: fast-src wide-src
	@rm -rf $(WIDE_LOCKSTEP_DIR)/clean
	@echo "$@: release 3.0 in $(WIDE_SRC), bench runs of $(WIDE_DESIGN)"
	$(call WIDE_LOCKSTEP_MAKE,$(WIDE_LOCKSTEP_DIR)/clean,) lockstep-model lockstep-bench lockstep-random
	$(PYTHON) tests/lockstep/lockstep_report.py --runs $(WIDE_LOCKSTEP_DIR)/clean/sim \
		--gates $(WIDE_LOCKSTEP_DIR)/clean/model/gates.txt --expect pass

# Release 3.0's faults swap the halves of a segment store's write word and
# the two polarizations of the pilot store's
wide-lockstep-fault: fast-src wide-src
	$(call lockstep_faults,$(WIDE_LOCKSTEP_DIR),$(WIDE_LOCKSTEP_FAULTS),WIDE_LOCKSTEP_MAKE,3.0)
endif

# Write both RTLs under their prefixes and the wrapper
lockstep-model:
	$(PYTHON) tests/lockstep/make_lockstep.py --golden $(LOCKSTEP_GOLDEN) --candidate $(LOCKSTEP_SRC)/rtl \
		--releases $(LOCKSTEP_RELEASES) --out $(LOCKSTEP_RUN)/model $(if $(LOCKSTEP_FAULT),--fault $(LOCKSTEP_FAULT))$(if $(LOCKSTEP_DROPPED), --dropped $(LOCKSTEP_DROPPED))

# Run the released bench with the wrapper as its block
lockstep-bench:
	@$(MAKE) --no-print-directory bench RTL="$$(cat $(LOCKSTEP_RUN)/model/rtl.f)"

# Run the random testbench on the wrapper
lockstep-random: $(addprefix lockstep-random-,$(LOCKSTEP_RANDOM))

$(addprefix lockstep-random-,$(LOCKSTEP_RANDOM)): lockstep-random-%:
	@mkdir -p $(SIM_DIR)/random_$*/tests
	@ln -sfn $(abspath $(LOCKSTEP_SRC)/tests/cases) $(SIM_DIR)/random_$*/tests/cases
	@{ printf '%s\n' $(abspath $(SIM_MODELS)); cat $(LOCKSTEP_RUN)/model/rtl.f; \
		printf '%s\n' $(abspath tests/lockstep/lockstep_tb.sv); } > $(SIM_DIR)/random_$*/sources.f
	$(call run_simulation,$(SIM_DIR)/random_$*,lockstep_tb,,,+seed=$(lastword $(subst -, ,$*)) \
		+cycles=$(LOCKSTEP_CYCLES) $(if $(filter-out random,$(firstword $(subst -, ,$*))),+case=$(firstword $(subst -, ,$*))))

# Prove release 2.2's synthesized netlist against release 2.1's RTL
# Run it as lp-equivalence-release. Only a proof passes, and a search that
# runs out of budget fails.
# Release 2.3's netlist is proved against release 2.2's RTL the same way, as
# fast-equivalence-release, and release 3.0's against release 2.3's RTL as
# wide-equivalence-release.
RELEASE_EQ_DIR ?= $(RUN_DIR)/equivalence/release21
RELEASE_EQ_BUDGET ?= 1200
RELEASE_EQ_GOLDEN ?= $(HOLD_RTL)
# Libraries of macros that only the golden instantiates
RELEASE_EQ_GOLDEN_LIBS ?=

.PHONY: equivalence-release fast-equivalence-release wide-equivalence-release
equivalence-release: $(RUN_DIR)/synth/xpic.v hold-src
	@EQ_DIR=$(RELEASE_EQ_DIR) EQ_GOLDEN_RTL="$(abspath $(RELEASE_EQ_GOLDEN))" EQ_NETLIST=$(abspath $<) \
	EQ_HINTS=$(abspath $(RUN_DIR)/synth/stages) EQ_CLOCKS="$(EQ_CLOCKS)" EQ_HELD="scan_en scan_mode" \
	EQ_RESETS="rst_n apb_presetn" EQ_BUDGET=$(RELEASE_EQ_BUDGET) TECH_TCL=$(abspath $(TECH)) EQ_GOLDEN_LIBS="$(RELEASE_EQ_GOLDEN_LIBS)" \
	CHIP_LANES=$(CHIP_LANES) THREADS=$(EQ_THREADS) SYNTH_TOOL=$(SYNTH_TOOL) EQ_TOOL=$(EQ_TOOL) \
	bash tools/equivalence_release.sh

ifndef L2_FOLDER
fast-equivalence-release: fast-src lp-src
	$(FAST_MAKE) equivalence-release RELEASE_EQ_GOLDEN="$(LP_RTL)" RELEASE_EQ_DIR=$(FAST_RUN)/equivalence/release22

# Release 2.3's pilot stores need the 512x16 SRAM's library
wide-equivalence-release: wide-src fast-src
	$(WIDE_MAKE) equivalence-release RELEASE_EQ_GOLDEN="$(FAST_RTL)" RELEASE_EQ_DIR=$(WIDE_RUN)/equivalence/release23 \
		RELEASE_EQ_GOLDEN_LIBS=$(KIT)/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
endif
