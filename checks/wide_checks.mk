# Checks of release 3.0's layout

WIDE_FINAL_DEF := $(WIDE_RUN)/eco/xpic.def
WIDE_LEFS = $$(cat $(WIDE_TECH_DIR)/xpic_sg13g2_lefs.txt)
WIDE_PIN_TABLE := wide/pins.csv
WIDE_FAULT_PIN := s_axis_tvalid
.PHONY: wide-pins wide-pins-fault wide-pin-table

ifndef L2_FOLDER
# Hold the pins to the release's own table and to the architecture's sides and order
wide-pins: wide-eco
	$(PYTHON) checks/pin_table.py --table $(WIDE_PIN_TABLE) --def $(WIDE_FINAL_DEF) --lef $(WIDE_LEFS)

# Show that the pin check fails on a copy of the layout with one pin moved 5 um along its edge
wide-pins-fault: wide-eco
	@mkdir -p $(WIDE_RUN)/faults
	@awk -v pin=$(WIDE_FAULT_PIN) '$$1 == "UNITS" { units = $$4 } $$1 == "PINS" { inside = 1 } $$1 == "END" && $$2 == "PINS" { inside = 0 } \
		inside && $$1 == "-" { name = $$2 } inside && name == pin && $$2 ~ /^(FIXED|PLACED)$$/ { $$5 += 5 * units; moved++ } { print } \
		END { exit moved != 1 }' $(WIDE_FINAL_DEF) > $(WIDE_RUN)/faults/moved_pin.def \
		|| { echo "wide-pins-fault: pin $(WIDE_FAULT_PIN) could not be moved"; exit 1; }
	@$(PYTHON) checks/pin_table.py --table $(WIDE_PIN_TABLE) --def $(WIDE_RUN)/faults/moved_pin.def --lef $(WIDE_LEFS) \
		> $(WIDE_RUN)/faults/pins.log 2>&1; status=$$?; grep -h "^FAIL" $(WIDE_RUN)/faults/pins.log; \
	if [ $$status -eq 0 ]; then echo "wide-pins-fault: the check passed a moved pin"; exit 1; fi; \
	grep -q "^FAIL pin $(WIDE_FAULT_PIN):" $(WIDE_RUN)/faults/pins.log || { echo "wide-pins-fault: $(WIDE_FAULT_PIN) not caught"; exit 1; }; \
	echo "wide-pins-fault: moved pin $(WIDE_FAULT_PIN) caught"

# Write the pin table from the routed layout
# The table is committed, so run this only when the pins are meant to move,
# and name the run in WIDE_PIN_RUN.
WIDE_PIN_RUN ?= wide-$(shell git rev-parse --short=7 HEAD)
wide-pin-table: wide-eco
	$(PYTHON) checks/pin_table.py --write $(WIDE_PIN_TABLE) --def $(WIDE_FINAL_DEF) --lef $(WIDE_LEFS) \
		--source "the routed layout of run $(WIDE_PIN_RUN) ($(WIDE_FINAL_DEF))"
endif
