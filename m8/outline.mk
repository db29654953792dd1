# Outline of the derivative against release 1.4; m8/m8.mk includes this file.
#
# A new base-layer revision of the derivative must keep release 1.4's die,
# core, signal pins and M9 supply pins, as written from that release's
# routed DEF into m8/outline_release14.txt.

OUTLINE_REFERENCE := m8/outline_release14.txt
OUTLINE_CHECK := python3 scripts/outline_compare.py --check $(OUTLINE_REFERENCE)
OUTLINE_BAD := tests/cases/outline_moved_pins.py
OUTLINE_BAD_DIR := $(BUILD)/flow/outline_bad

.PHONY: m8_outline m8_outline_bad m8_eco_outline

# The targets need the derivative's layouts, so without SURVIVORS=8 they
# stop before make would build the 850 MHz block's.
ifeq ($(SURVIVORS),8)
m8_outline: $(FINAL_DEF) $(OUTLINE_REFERENCE) scripts/outline_compare.py
	$(OUTLINE_CHECK) --def $(FINAL_DEF)

# The clock pin and one VDD strap, each one track east, must fail the
# signal and supply pins and nothing else.
m8_outline_bad: $(FINAL_DEF) $(OUTLINE_REFERENCE) scripts/outline_compare.py $(OUTLINE_BAD)
	@mkdir -p $(OUTLINE_BAD_DIR)
	python3 $(OUTLINE_BAD) $(FINAL_DEF) $(OUTLINE_BAD_DIR)/$(TOP).def
	@if $(OUTLINE_CHECK) --def $(OUTLINE_BAD_DIR)/$(TOP).def > $(OUTLINE_BAD_DIR)/check.log; then \
	    cat $(OUTLINE_BAD_DIR)/check.log; echo "m8_outline passed $(OUTLINE_BAD)"; exit 1; fi
	@cat $(OUTLINE_BAD_DIR)/check.log
	@for verdict in "PASS die" "PASS core" "FAIL signal pins: 1 difference" "  signal pin clk:" \
	    "FAIL supply pins: 1 difference" "  supply pin VDD:"; do \
	    grep -q "^$$verdict" $(OUTLINE_BAD_DIR)/check.log || { echo "m8_outline_bad did not give '$$verdict'"; exit 1; }; done
	@echo "m8_outline fails on $(OUTLINE_BAD), as it must"

m8_eco_outline: $(ECO_DEF) $(OUTLINE_REFERENCE) scripts/outline_compare.py
	$(OUTLINE_CHECK) --def $(ECO_DEF)
else
m8_outline m8_outline_bad m8_eco_outline:
	@echo "$@ holds the derivative to release 1.4's outline, so it runs with SURVIVORS=8"; exit 1
endif
