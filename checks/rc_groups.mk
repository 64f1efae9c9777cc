# RC correlation by spacing rule

RC_GROUPS_FACTOR ?= 1.3
RC_GROUPS_RULE ?= long_net

# Rules of one release
# $(1) is the target prefix, $(2) the routed DEF, $(3) its slow sign-off SPEF,
# $(4) the technology set-up folder, $(5) the output folder and $(6) any
# --rule-rc RULE=FILE options. The targets read an existing layout and
# extraction and never build them, so a missing input fails the check.
define rc_groups_rules
.PHONY: $(1)-rc-groups $(1)-rc-groups-fault

# Judge the long nets by spacing rule and as a whole
$(1)-rc-groups:
	@for file in $(2) $(3) $(4)/xpic_sg13g2_rc.tcl $(4)/xpic_sg13g2_lefs.txt; do \
		test -f $$$$file || { echo "FAIL $$@: no file $$$$file"; exit 1; }; done
	@mkdir -p $(5)
	$(PYTHON) checks/rc_correlation.py --by-spacing --spaced-rule $(RC_GROUPS_RULE) $(6) \
		--def $(2) --rc $(4)/xpic_sg13g2_rc.tcl --spef $(3) --lefs $$$$(cat $(4)/xpic_sg13g2_lefs.txt) \
		--strip $(PIN_EDGE_STRIP) --table $(5)/rc_correlation.csv --classes $(5)/rc_classes.csv \
		--groups $(5)/rc_groups.csv

# Show that a spaced-net capacitance fault fails its own group and the check
$(1)-rc-groups-fault:
	@for file in $(2) $(3) $(4)/xpic_sg13g2_rc.tcl $(4)/xpic_sg13g2_lefs.txt; do \
		test -f $$$$file || { echo "FAIL $$@: no file $$$$file"; exit 1; }; done
	@mkdir -p $(5)/fault
	$(PYTHON) checks/plant_rc_fault.py --def $(2) --spef $(3) --rule $(RC_GROUPS_RULE) --factor $(RC_GROUPS_FACTOR) \
		--out $(5)/fault/$$(notdir $(3))
	@echo "$$@: checking the planted copy, log in $(5)/fault/rc_correlation.log"
	@$(PYTHON) checks/rc_correlation.py --by-spacing --spaced-rule $(RC_GROUPS_RULE) $(6) \
		--def $(2) --rc $(4)/xpic_sg13g2_rc.tcl --spef $(5)/fault/$$(notdir $(3)) \
		--lefs $$$$(cat $(4)/xpic_sg13g2_lefs.txt) --strip $(PIN_EDGE_STRIP) --table $(5)/fault/rc_correlation.csv \
		--groups $(5)/fault/rc_groups.csv > $(5)/fault/rc_correlation.log 2>&1; \
	status=$$$$?; sed -n '/by spacing rule/,/^rc_correlation: spacing table/p' $(5)/fault/rc_correlation.log; \
	tail -n 1 $(5)/fault/rc_correlation.log; \
	if [ $$$$status -eq 0 ]; then echo "FAIL $$@: the check passed the planted fault"; exit 1; fi; \
	grep -q "^FAIL rc_correlation: double spacing ($(RC_GROUPS_RULE)) group," $(5)/fault/rc_correlation.log \
		|| { echo "FAIL $$@: the double spacing group did not fail on its own"; exit 1; }; \
	tail -n 1 $(5)/fault/rc_correlation.log | grep -q "^FAIL rc_correlation: median" \
		|| { echo "FAIL $$@: the check did not reach its verdict"; exit 1; }; \
	if grep -q "^FAIL rc_correlation: default spacing group" $(5)/fault/rc_correlation.log; then \
		echo "FAIL $$@: the default spacing group failed, though no net of it was changed"; exit 1; fi; \
	echo "PASS $$@: capacitance of the $(RC_GROUPS_RULE) nets scaled by $(RC_GROUPS_FACTOR) fails its group and the check"
endef

# Release 3.0
# Include this file after flow/wide.mk, since the call expands its folders.
WIDE_RC_GROUPS_DIR ?= $(WIDE_RUN)/rc_groups

ifndef L2_FOLDER
$(eval $(call rc_groups_rules,wide,$(WIDE_RUN)/eco/xpic.def,$(WIDE_RUN)/parasitics_signoff/parasitics/$(SIGNOFF_CORNER_slow).spef,$(WIDE_TECH_DIR),$(WIDE_RC_GROUPS_DIR)))
endif

# Release 3.1
WIDEB_RC_GROUPS_DIR ?= $(WIDEB_RUN)/rc_groups

ifndef L2_FOLDER
$(eval $(call rc_groups_rules,wideb,$(WIDEB_RUN)/eco/xpic.def,$(WIDEB_RUN)/parasitics_signoff/parasitics/$(SIGNOFF_CORNER_slow).spef,$(WIDE_TECH_DIR),$(WIDEB_RC_GROUPS_DIR)))
endif
