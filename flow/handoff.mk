# XPIC hand-off views and their checks

HANDOFF_DIR := $(RUN_DIR)/handoff
HANDOFF_CHECKS := $(RUN_DIR)/handoff_checks
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_VIEWS := xpic.lef xpic.v xpic_pg.v $(foreach corner,$(HANDOFF_CORNERS),xpic_$(corner).lib xpic_$(corner).spef)
HANDOFF_FILES := xpic.gds $(HANDOFF_VIEWS) $(foreach mode,$(HANDOFF_MODES),xpic_$(mode).sdc) \
	$(if $(filter 1,$(SPARES)),xpic_spares.csv) $(HANDOFF_EXTRA)
HANDOFF_FAULTS := $(RUN_DIR)/faults/handoff
STA ?= sta

# Copy the layout and the views
$(HANDOFF_DIR)/xpic.gds: $(GDS_DIR)/xpic.gds
	@mkdir -p $(@D)
	cp -p $< $@
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/xpic.lef
	@mkdir -p $(@D)
	cp -p $(VIEWS_DIR)/$* $@

# Write each mode's constraints on the routed block, a session each
$(HANDOFF_CHECKS)/sdc_inputs.sha256: $(VIEWS_DIR)/xpic.lef FORCE
	$(call stamp,$(FINAL_DIR)/xpic.odb $(VIEWS_DIR)/xpic_slow.spef flow/views.tcl $(FLOW_SCRIPTS) $(foreach mode,$(HANDOFF_MODES),$(CONSTRAINTS)/$(mode).sdc),)
$(HANDOFF_DIR)/xpic_func.sdc $(HANDOFF_DIR)/xpic_shift.sdc &: $(HANDOFF_CHECKS)/sdc_inputs.sha256
	@mkdir -p $(HANDOFF_DIR)
	@for mode in $(HANDOFF_MODES); do \
		FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(CONSTRAINTS)/$$mode.sdc) FLOW_VIEW_SDC=$(abspath $(CONSTRAINTS)/$$mode.sdc) \
		FLOW_STAGE_DIR=$(abspath $(HANDOFF_DIR)) FLOW_INPUT=$(abspath $(FINAL_DIR)/xpic.odb) FLOW_CORNER=slow \
		FLOW_MODE=$$mode FLOW_SPEF=$(abspath $(VIEWS_DIR)/xpic_slow.spef) \
		$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/views.tcl > $(HANDOFF_CHECKS)/sdc_$$mode.log 2>&1 \
		|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(HANDOFF_CHECKS)/sdc_$$mode.log | tail -5; echo "handoff: $$mode constraints failed"; exit 1; }; \
		grep -h "^views:" $(HANDOFF_CHECKS)/sdc_$$mode.log; \
	done

# List the spare cells with their places and clocks
$(HANDOFF_CHECKS)/spares_inputs.sha256: $(VIEWS_DIR)/xpic.lef FORCE
	$(call stamp,$(FINAL_DIR)/xpic.odb flow/spare_list.tcl flow/common.tcl $(FLOW_CHANGES),)
$(HANDOFF_DIR)/xpic_spares.csv: $(HANDOFF_CHECKS)/spares_inputs.sha256
	@mkdir -p $(@D)
	@FLOW_TECH=$(abspath $(TECH)) FLOW_SDC=$(abspath $(SDC)) FLOW_STAGE_DIR=$(abspath $(HANDOFF_CHECKS)) \
	FLOW_INPUT=$(abspath $(FINAL_DIR)/xpic.odb) FLOW_OUTPUT=$(abspath $@).new \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit flow/spare_list.tcl > $(HANDOFF_CHECKS)/spare_list.log 2>&1 \
		|| { grep -h "FLOW ERROR\|^Error\|ERROR" $(HANDOFF_CHECKS)/spare_list.log | tail -5; echo "handoff: spare list failed"; exit 1; }
	@grep -h "^spare list:" $(HANDOFF_CHECKS)/spare_list.log
	@mv $@.new $@

# List every file with its size and hash
$(HANDOFF_DIR)/manifest.csv: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@{ echo "file,bytes,sha256"; for file in $(HANDOFF_FILES); do \
		echo "$$file,$$(stat -c %s $(HANDOFF_DIR)/$$file),$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d ' ' -f 1)"; \
	done; } > $@.new && mv $@.new $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in manifest.csv"

# Run one check, showing its lines as they come and failing with it
# $(1) names the log, $(2) is the command.
define handoff_check
	@{ $(2) 2>&1; echo "exit $$?" > $(HANDOFF_CHECKS)/$(1).status; } | tee $(HANDOFF_CHECKS)/$(1).log
	@grep -qx "exit 0" $(HANDOFF_CHECKS)/$(1).status || { echo "handoff: $(1) failed, see $(HANDOFF_CHECKS)/$(1).log"; exit 1; }
endef

# Read each corner's wires onto the hand-off netlist, then time each port on
# the routed block with the model's constraints and wires
# $(1) is the corner, $(2) the Liberty and $(3) the report.
define handoff_corner
	$(call handoff_check,spef_$(1),CHECK_TECH=$(abspath $(TECH)) CHECK_CORNER=$(1) CHECK_NETLIST=$(HANDOFF_DIR)/xpic.v \
		CHECK_SPEF=$(HANDOFF_DIR)/xpic_$(1).spef $(STA) -no_init -no_splash -exit checks/spef_netlist.tcl)
	@CHECK_TECH=$(abspath $(TECH)) CHECK_CORNER=$(1) CHECK_DB=$(abspath $(FINAL_DIR)/xpic.odb) \
	CHECK_SDC=$(abspath $(VIEWS_DIR)/xpic_views.sdc) CHECK_SPEF=$(abspath $(HANDOFF_DIR)/xpic_$(1).spef) CHECK_OUTPUT=$(abspath $(3)) \
	$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit checks/port_timing.tcl > $(HANDOFF_CHECKS)/port_timing_$(1).log 2>&1; \
	status=$$?; grep -h "^PASS\|^FAIL\|^port timing\|^Error\|ERROR" $(HANDOFF_CHECKS)/port_timing_$(1).log; exit $$status
	$(call handoff_check,liberty_$(1),$(PYTHON) -u checks/liberty_ports.py --lib $(2) --corner $(1) --timing $(3) \
		$(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF_DIR)/xpic_$(mode).sdc) --config $(CONFIG))
endef

# Collect the views, then check them against the routed layout
# The sign-off command holds the GDS to the database (drc, lvs), so no check
# here reads the GDS.
HANDOFF_LAYOUT ?= final
handoff: $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/manifest.csv
	@mkdir -p $(HANDOFF_CHECKS)
	$(call run_equivalence,eco,$(FINAL_DIR)/xpic.odb,$(RUN_DIR)/equivalence/eco,scan_out)
	$(call handoff_check,netlist,$(PYTHON) -u checks/netlist_match.py --def $(FINAL_DIR)/xpic.def \
		--verilog $(HANDOFF_DIR)/xpic.v --pg-verilog $(HANDOFF_DIR)/xpic_pg.v --cell-lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef)
	$(call handoff_check,lef,$(PYTHON) -u checks/lef_pins.py --def $(FINAL_DIR)/xpic.def --lef $(HANDOFF_DIR)/xpic.lef \
		--tech-lef $(KIT_VIEWS)/lef/sg13g2_tech.lef)
	$(call handoff_corner,slow,$(HANDOFF_DIR)/xpic_slow.lib,$(HANDOFF_CHECKS)/port_timing_slow.json)
	$(call handoff_corner,fast,$(HANDOFF_DIR)/xpic_fast.lib,$(HANDOFF_CHECKS)/port_timing_fast.json)
	@echo "handoff: every check passed, views in $(HANDOFF_DIR)"

# Run a check on a faulty view, passing only if it fails the named item
# $(1) names the log, $(2) is the item and $(3) the command.
define handoff_fault
	@$(3) > $(HANDOFF_FAULTS)/$(1).log 2>&1; status=$$?; grep -h "^FAIL" $(HANDOFF_FAULTS)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "handoff-faults: the check passed $(1)"; exit 1; fi; \
	grep -q "^FAIL $(2):" $(HANDOFF_FAULTS)/$(1).log || { echo "handoff-faults: $(1) was not caught by $(2)"; exit 1; }; \
	echo "handoff-faults: $(1) caught by $(2)"
endef

# Show that each check fails on a copy of a view with one planted fault
handoff-faults: handoff
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) checks/plant_handoff_faults.py --views $(HANDOFF_DIR) --out $(HANDOFF_FAULTS)
	$(call handoff_fault,moved_pin,pins,$(PYTHON) checks/lef_pins.py --def $(FINAL_DIR)/xpic.def \
		--lef $(HANDOFF_FAULTS)/moved_pin.lef --tech-lef $(KIT_VIEWS)/lef/sg13g2_tech.lef)
	$(call handoff_fault,covered_supply,pin access,$(PYTHON) checks/lef_pins.py --def $(FINAL_DIR)/xpic.def \
		--lef $(HANDOFF_FAULTS)/covered_supply.lef --tech-lef $(KIT_VIEWS)/lef/sg13g2_tech.lef)
	$(call handoff_fault,no_setup_arc,arcs,$(PYTHON) checks/liberty_ports.py --lib $(HANDOFF_FAULTS)/no_setup_arc.lib \
		--corner slow --timing $(HANDOFF_CHECKS)/port_timing_slow.json \
		$(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF_DIR)/xpic_$(mode).sdc) --config $(CONFIG))
	$(call handoff_fault,slow_output,agreement late,$(PYTHON) checks/liberty_ports.py --lib $(HANDOFF_FAULTS)/slow_output.lib \
		--corner slow --timing $(HANDOFF_CHECKS)/port_timing_slow.json \
		$(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF_DIR)/xpic_$(mode).sdc) --config $(CONFIG))
	$(call handoff_fault,missing_net,spef slow,CHECK_TECH=$(abspath $(TECH)) CHECK_CORNER=slow \
		CHECK_NETLIST=$(HANDOFF_DIR)/xpic.v CHECK_SPEF=$(HANDOFF_FAULTS)/missing_net.spef $(STA) -no_init -no_splash -exit checks/spef_netlist.tcl)
	$(call handoff_fault,swapped,nets,$(PYTHON) checks/netlist_match.py --def $(FINAL_DIR)/xpic.def \
		--verilog $(HANDOFF_FAULTS)/swapped.v --pg-verilog $(HANDOFF_DIR)/xpic_pg.v --cell-lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef)
	@echo "handoff-faults: every planted fault was caught"

# Time each port on the signed-off layout with the sign-off's wires
# Each mode's constraints keep their case analysis here, as in the sign-off.
# The table goes to the integration notes, named after PORT_SLACK_RUN.
PORT_SLACK_DIR := $(RUN_DIR)/port_slack
PORT_SLACK_RUN ?= $(notdir $(RUN_DIR))
PORT_SLACK_CASES := func_slow func_fast shift_slow shift_fast
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

.PHONY: port-slack
port-slack: $(VIEWS_DIR)/xpic.lef
	@mkdir -p $(PORT_SLACK_DIR)
	@for case in $(PORT_SLACK_CASES); do \
		mode=$${case%_*}; corner=$${case#*_}; \
		spef=$(SIGNOFF_OUT)/parasitics/$$( [ $$corner = slow ] && echo $(SIGNOFF_CORNER_slow) || echo $(SIGNOFF_CORNER_fast) ).spef; \
		[ -f $$spef ] || { echo "port-slack: no sign-off wires $$spef, so run the sign-off first"; exit 1; }; \
		CHECK_TECH=$(abspath $(TECH)) CHECK_CORNER=$$corner CHECK_DB=$(abspath $(FINAL_DIR)/xpic.odb) \
		CHECK_SDC=$(abspath $(CONSTRAINTS))/$$mode.sdc CHECK_AS_SIGNOFF=1 CHECK_SPEF=$(abspath $$spef) \
		CHECK_OUTPUT=$(abspath $(PORT_SLACK_DIR))/$$case.json \
		$(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit checks/port_timing.tcl > $(PORT_SLACK_DIR)/$$case.log 2>&1 \
			|| { grep -h "^Error\|ERROR" $(PORT_SLACK_DIR)/$$case.log | tail -5; echo "port-slack: $$case failed"; exit 1; }; \
		echo "port-slack: $$mode, `grep -h "^port timing" $(PORT_SLACK_DIR)/$$case.log`"; \
	done
	$(PYTHON) doc/port_slack.py --timing $(foreach case,$(PORT_SLACK_CASES),$(PORT_SLACK_DIR)/$(case).json) \
		--run $(PORT_SLACK_RUN) --signoff $(SIGNOFF_OUT) --lanes $(CHIP_LANES) > $(PORT_SLACK_DIR)/port_slack.rst
	@echo "port-slack: table in $(PORT_SLACK_DIR)/port_slack.rst"
