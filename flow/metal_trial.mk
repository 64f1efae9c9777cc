# Metal-only trial on the two-lane derivative

TRIAL_RUN := $(BUILD)/xpic_l2/metal_trial
TRIAL_START := $(BUILD)/xpic_l2/eco/xpic.def
TRIAL_CONFIG := signoff/xpic_l2_trial.toml
TRIAL_OUT := $(BUILD)/signoff/xpic_l2_trial
TRIAL_THREADS ?= 4

.PHONY: l2-metal-trial l2-metal-trial-fault

# Route the change with every other net held, and splice it into the DEF
# The trial starts from a copy of the derivative's routed DEF and stays out of
# the design. Its start is never rebuilt from here.
$(TRIAL_RUN)/inputs.sha256: FORCE
	@[ -f $(TRIAL_START) ] || { echo "metal_trial: $(TRIAL_START) is missing, make l2-final builds it"; exit 1; }
	$(call stamp,$(TRIAL_START) flow/metal_trial.tcl flow/splice_def.py $(FLOW_SCRIPTS) flow/settings_l2.tcl $(TECH_DIR)/*.tcl,$(TRIAL_THREADS))

# The start is copied first, so that the router and the splice read the same
# layout while the derivative may be rebuilt.
$(TRIAL_RUN)/xpic.def: $(TRIAL_RUN)/inputs.sha256
	@echo "metal_trial: from $(TRIAL_START)"
	@cp $(TRIAL_START) $(TRIAL_RUN)/start.def
	@FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(SDC)) FLOW_STAGE_DIR=$(abspath $(TRIAL_RUN)) \
	FLOW_INPUT=$(abspath $(TRIAL_RUN)/start.def) FLOW_VARIANT_SETTINGS=$(abspath flow/settings_l2.tcl) \
	$(TIMER) -o $(TRIAL_RUN)/runtime.txt \
	$(PNR_TOOL) -threads $(TRIAL_THREADS) -no_init -no_splash -exit flow/metal_trial.tcl > $(TRIAL_RUN)/metal_trial.log 2>&1 \
	|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(TRIAL_RUN)/metal_trial.log | tail -5; echo "metal_trial: failed, see $(TRIAL_RUN)/metal_trial.log"; exit 1; }
	@grep -h "^metal_trial:" $(TRIAL_RUN)/metal_trial.log
	@echo "metal_trial: `cat $(TRIAL_RUN)/runtime.txt`"
	$(PYTHON) flow/splice_def.py --start $(TRIAL_RUN)/start.def --routed $(TRIAL_RUN)/routed.def \
		--nets $(TRIAL_RUN)/changed_nets.txt --out $@ --report $(TRIAL_RUN)/changed_wiring.rpt

# Show the nets rerouted beside the configuration's bound
# A run of the frozen check alone leaves the configuration's goals out, and
# the goals check cannot be added, because it also judges the bench and area
# goals of the limits, which such a run does not measure. The figure is shown
# and not judged here. The check's start must be the trial's own copy.
define TRIAL_JUDGE
import hashlib, json, sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
report = json.load(open(sys.argv[2]))
start = config["frozen"]["start"]
if report["inputs"].get(start) != hashlib.sha256(open(sys.argv[3], "rb").read()).hexdigest():
    sys.exit(f"metal_trial: {start} changed after the trial, so the check compared another start")
bounds = [goal["max"] for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted" and "max" in goal]
found = report["figures"].get("nets_rerouted")
if not bounds or found is None:
    sys.exit("metal_trial: no bound on nets_rerouted, or no such figure in " + sys.argv[2])
print(f"metal_trial: {found} nets rerouted; the configuration's goal allows at most {bounds[0]}, which a frozen-only run does not judge")
endef
export TRIAL_JUDGE

# Run the frozen check on the trial
l2-metal-trial: $(TRIAL_RUN)/xpic.def
	@cmp -s $(TRIAL_START) $(TRIAL_RUN)/start.def || { echo "metal_trial: $(TRIAL_START) changed after the trial, run it again"; exit 1; }
	$(SIGNOFF) run $(TRIAL_CONFIG) --only frozen --out $(TRIAL_OUT)
	@$(PYTHON) -c "$$TRIAL_JUDGE" $(TRIAL_CONFIG) $(TRIAL_OUT)/report.json $(TRIAL_RUN)/start.def

# Show that the splice's comparison catches a net that the trial did not change
# The first routed net outside the change gets its first point moved.
l2-metal-trial-fault: $(TRIAL_RUN)/xpic.def
	@mkdir -p $(TRIAL_RUN)/fault
	@awk 'FNR == NR { changed[$$1] = 1; next } /^NETS / { nets = 1 } /^    - / { name = $$2 } \
		nets && !planted && /\+ ROUTED/ && !(name in changed) { sub(/\( [0-9]+ /, "( 480 "); planted = 1; \
		print "metal_trial: fault planted in " name > "/dev/stderr" } { print }' \
		$(TRIAL_RUN)/changed_nets.txt $< > $(TRIAL_RUN)/fault/xpic.def
	@if $(PYTHON) flow/splice_def.py --start $(TRIAL_RUN)/start.def --nets $(TRIAL_RUN)/changed_nets.txt \
		--out $(TRIAL_RUN)/fault/xpic.def > $(TRIAL_RUN)/fault/compare.log; then \
		echo "metal_trial: the comparison passed a faulty DEF"; exit 1; fi
	@grep "^FAIL" $(TRIAL_RUN)/fault/compare.log
	@echo "metal_trial: planted fault caught"
