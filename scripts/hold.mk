# Hold buffer census and spare cell map of the final layout, included by the Makefile

# The derivative's ECO runs both on its own database and folder.
HOLD_DB := $(FINAL_DB)
HOLD_DIR := $(BUILD)/flow
HOLD_CENSUS := $(HOLD_DIR)/hold_census.csv
SPARE_MAP := $(HOLD_DIR)/spares.csv

.PHONY: hold_census spare_map spare_map_bad

# Both read the database where the flow left it. It is not a prerequisite,
# so that neither target starts a layout stage, and both run every time
# because they take a second.
hold_census:
	@test -s $(HOLD_DB) || { echo "FAIL hold census: $(HOLD_DB) is missing"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	env FLOW_INPUT=$(HOLD_DB) HOLD_CENSUS_CSV=$(HOLD_CENSUS) \
	    $(call layout,scripts/hold_census.tcl,$(HOLD_DIR)/hold_census.log)
	@sed -n '/^hold census/,$$p' $(HOLD_DIR)/hold_census.log

spare_map:
	@test -s $(HOLD_DB) || { echo "FAIL spare map: $(HOLD_DB) is missing"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	env FLOW_INPUT=$(HOLD_DB) SPARE_MAP_CSV=$(SPARE_MAP) \
	    $(call layout,scripts/spare_map.tcl,$(HOLD_DIR)/spare_map.log)
	@grep "^PASS" $(HOLD_DIR)/spare_map.log

# The map must fail on an open spare input and on spares short of a change
# larger than the control clusters hold.
SPARES_SHORT := tests/cases/spares_short.tcl
spare_map_bad:
	@test -s $(HOLD_DB) || { echo "FAIL spare map: $(HOLD_DB) is missing"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@if env FLOW_INPUT=$(HOLD_DB) SPARE_MAP_CSV=$(HOLD_DIR)/spares_bad.csv FLOW_CHECK_EDIT=$(SPARES_SHORT) \
	    $(call layout_status,scripts/spare_map.tcl,$(HOLD_DIR)/spare_map_bad.log); then \
	    echo "spare_map passed $(SPARES_SHORT)"; exit 1; fi
	@grep -A1 "^FAIL spare inputs tied" $(HOLD_DIR)/spare_map_bad.log
	@grep -A1 "^FAIL spare reach" $(HOLD_DIR)/spare_map_bad.log
	@echo "spare_map fails on $(SPARES_SHORT), as it must"
