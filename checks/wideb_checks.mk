# Checks of release 3.1's layout

WIDEB_FINAL_DEF := $(WIDEB_RUN)/eco/xpic.def
WIDEB_NETLIST := $(WIDEB_RUN)/sim/layout_netlist/xpic.v
WIDEB_GATE_RUNS ?= $(WIDE_GATE_RUNS)
.PHONY: wideb-pins wideb-pins-fault wideb-lef wideb-lef-fault wideb-gates wideb-readme-picture wideb-power-stream \
	wideb-lock-design timing-budget-wideb-placed timing-budget-wideb

ifndef L2_FOLDER
# Hold the pins to release 3.0's table and to the architecture's sides and order
wideb-pins: wideb-eco
	$(PYTHON) checks/pin_table.py --table $(WIDE_PIN_TABLE) --def $(WIDEB_FINAL_DEF) --lef $(WIDE_LEFS)

# Show that the pin check fails on a copy of the layout with one pin moved 5 um along its edge
wideb-pins-fault: wideb-eco
	@mkdir -p $(WIDEB_RUN)/faults
	@awk -v pin=$(WIDE_FAULT_PIN) '$$1 == "UNITS" { units = $$4 } $$1 == "PINS" { inside = 1 } $$1 == "END" && $$2 == "PINS" { inside = 0 } \
		inside && $$1 == "-" { name = $$2 } inside && name == pin && $$2 ~ /^(FIXED|PLACED)$$/ { $$5 += 5 * units; moved++ } { print } \
		END { exit moved != 1 }' $(WIDEB_FINAL_DEF) > $(WIDEB_RUN)/faults/moved_pin.def \
		|| { echo "wideb-pins-fault: pin $(WIDE_FAULT_PIN) could not be moved"; exit 1; }
	@$(PYTHON) checks/pin_table.py --table $(WIDE_PIN_TABLE) --def $(WIDEB_RUN)/faults/moved_pin.def --lef $(WIDE_LEFS) \
		> $(WIDEB_RUN)/faults/pins.log 2>&1; status=$$?; grep -h "^FAIL" $(WIDEB_RUN)/faults/pins.log; \
	if [ $$status -eq 0 ]; then echo "wideb-pins-fault: the check passed a moved pin"; exit 1; fi; \
	grep -q "^FAIL pin $(WIDE_FAULT_PIN):" $(WIDEB_RUN)/faults/pins.log || { echo "wideb-pins-fault: $(WIDE_FAULT_PIN) not caught"; exit 1; }; \
	echo "wideb-pins-fault: moved pin $(WIDE_FAULT_PIN) caught"
endif

# Abstract against release 3.0's
# Release 3.1 must drop into release 3.0's place, so its abstract must equal
# release 3.0's but for the pins' antenna figures, which come from each
# layout's own routing and are only counted. Release 3.0's abstract is written
# from its routed layout in this clone, whose DEF hash is shown with it.
WIDE_LEF := $(WIDE_RUN)/views/xpic.lef
WIDEB_LEF := $(WIDEB_RUN)/views/xpic.lef
WIDEB_LEF_MOVED_PIN := s_axis_tvalid
WIDEB_LEF_TURNED_PIN := m_axis_tvalid

ifndef L2_FOLDER
wideb-lef: wide-views wideb-views
	@echo "wideb-lef: release 3.0's abstract from routed DEF $$(sha256sum < $(WIDE_RUN)/eco/xpic.def | cut -c1-8)"
	$(PYTHON) checks/lef_compare.py --reference $(WIDE_LEF) --lef $(WIDEB_LEF)

# Show that the comparison fails on a copy of release 3.1's abstract with one
# pin moved by a track of its layer along its edge and another turned round
wideb-lef-fault: wide-views wideb-views
	@mkdir -p $(WIDEB_RUN)/faults
	@awk -v moved_pin=$(WIDEB_LEF_MOVED_PIN) -v turned_pin=$(WIDEB_LEF_TURNED_PIN) \
		'FNR == NR { if ($$1 == "LAYER" && NF == 2) layer = $$2; if ($$1 == "END" && $$2 == layer) layer = ""; \
			if (layer != "" && $$1 == "DIRECTION") axis[layer] = $$2; if (layer != "" && $$1 == "PITCH") pitch[layer] = $$2; next } \
		$$1 == "PIN" { name = $$2; layer = "" } $$1 == "LAYER" { layer = $$2 } \
		name == moved_pin && $$1 == "RECT" && pitch[layer] > 0 { moved++; \
			if (axis[layer] == "HORIZONTAL") { $$3 += pitch[layer]; $$5 += pitch[layer] } else { $$2 += pitch[layer]; $$4 += pitch[layer] } } \
		name == turned_pin && $$1 == "DIRECTION" { $$2 = $$2 == "INPUT" ? "OUTPUT" : "INPUT"; turned++ } \
		{ print } END { exit !(moved == 1 && turned == 1) }' \
		$(KIT_VIEWS)/lef/sg13g2_tech.lef $(WIDEB_LEF) > $(WIDEB_RUN)/faults/lef_fault.lef \
		|| { echo "wideb-lef-fault: $(WIDEB_LEF_MOVED_PIN) could not be moved or $(WIDEB_LEF_TURNED_PIN) turned"; exit 1; }
	@$(PYTHON) checks/lef_compare.py --reference $(WIDE_LEF) --lef $(WIDEB_RUN)/faults/lef_fault.lef \
		> $(WIDEB_RUN)/faults/lef_compare.log 2>&1; status=$$?; grep -h "^FAIL\|^LEF COMPARE" $(WIDEB_RUN)/faults/lef_compare.log; \
	if [ $$status -eq 0 ]; then echo "wideb-lef-fault: the comparison passed a faulty abstract"; exit 1; fi; \
	for pin in $(WIDEB_LEF_MOVED_PIN) $(WIDEB_LEF_TURNED_PIN); do \
		grep -q "^FAIL pin $$pin:" $(WIDEB_RUN)/faults/lef_compare.log || { echo "wideb-lef-fault: $$pin not caught"; exit 1; }; \
	done; \
	echo "wideb-lef-fault: moved pin $(WIDEB_LEF_MOVED_PIN) and turned pin $(WIDEB_LEF_TURNED_PIN) caught"
endif

ifndef L2_FOLDER
# Run the bench's runs that reach the clock gates on the final netlist
$(WIDEB_NETLIST): TECH := $(WIDE_TECH_DIR)/xpic_sg13g2.tcl
$(WIDEB_NETLIST): $(WIDEB_RUN)/eco/xpic.odb
	$(call write_layout_netlist,$<,$@)

wideb-gates: wideb-eco
	@$(MAKE) --no-print-directory $(WIDEB_NETLIST)
	$(WIDEB_MAKE) $(addprefix bench-,$(WIDEB_GATE_RUNS)) RTL=$(abspath $(WIDEB_NETLIST)) SIM_DIR=$(WIDEB_RUN)/sim/gates BENCH_DEFINES=

# Draw the README's picture of the release's layout
WIDEB_README_PICTURE = $(if $(filter command line,$(origin README_PICTURE)),$(README_PICTURE),doc/images/xpic_l2_wide_b_routed.png)
wideb-readme-picture: wideb-final
	$(WIDEB_MAKE) readme-picture README_PICTURE=$(WIDEB_README_PICTURE)

# Power of release 3.1 over the workload's stream window alone
wideb-power-stream: wideb-eco
	$(SIGNOFF) run signoff/xpic_l2_wide_b_stream.toml --only power --out $(BUILD)/signoff/xpic_l2_wide_b_stream

# Judge release 3.1's lock and design file alone
# Its sources are release 3.0's, whose bench, mutants and coverage CI runs
# already, so CI adds only these checks of release 3.1's configuration.
wideb-lock-design: wide-src
	$(SIGNOFF) run $(WIDEB_CONFIG) --only lock,design --out $(BUILD)/signoff/wideb_lock_design

# Timing budget of release 3.1 by path class, with each SRAM's table
# The placed run is timed after the clock tree on the flow's wire estimate,
# and the routed one on the sign-off's extraction.
timing-budget-wideb-placed: wideb-cts
	@$(MAKE) --no-print-directory timing-budget TECH_DIR=$(WIDE_TECH_DIR) BUDGET_LAYOUT=$(WIDEB_RUN)/cts/xpic.odb \
		BUDGET_SPEF_DIR= BUDGET_DIR=$(WIDEB_RUN)/timing_budget_placed BUDGET_HOLD=1 \
		BUDGET_TITLE="release 3.1's placed layout after the clock tree" BUDGET_SLACK_LIMIT=1.0

timing-budget-wideb: wideb-eco
	@$(WIDEB_MAKE) $(WIDEB_RUN)/parasitics_signoff/parasitics/$(SIGNOFF_CORNER_slow).spef
	@$(MAKE) --no-print-directory timing-budget TECH_DIR=$(WIDE_TECH_DIR) BUDGET_LAYOUT=$(WIDEB_RUN)/eco/xpic.odb \
		BUDGET_SPEF_DIR=$(WIDEB_RUN)/parasitics_signoff/parasitics BUDGET_DIR=$(WIDEB_RUN)/timing_budget BUDGET_HOLD=1 \
		BUDGET_TITLE="release 3.1's routed layout" BUDGET_SLACK_LIMIT=1.0
endif
