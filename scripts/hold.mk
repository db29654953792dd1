# Hold buffer census and spare cell map of the final layout, included by the Makefile

HOLD_CENSUS := $(BUILD)/flow/hold_census.csv
SPARE_MAP := $(BUILD)/flow/spares.csv

.PHONY: hold_census spare_map spare_map_bad

# Both read the database where the flow left it. It is not a prerequisite,
# so that neither target starts a layout stage, and both run every time
# because they take a second.
hold_census:
	@test -s $(FINAL_DB) || { echo "FAIL hold census: $(FINAL_DB) is missing"; exit 1; }
	@mkdir -p $(BUILD)/flow
	env FLOW_INPUT=$(FINAL_DB) HOLD_CENSUS_CSV=$(HOLD_CENSUS) \
	    $(call layout,scripts/hold_census.tcl,$(BUILD)/flow/hold_census.log)
	@sed -n '/^hold census/,$$p' $(BUILD)/flow/hold_census.log

spare_map:
	@test -s $(FINAL_DB) || { echo "FAIL spare map: $(FINAL_DB) is missing"; exit 1; }
	@mkdir -p $(BUILD)/flow
	env FLOW_INPUT=$(FINAL_DB) SPARE_MAP_CSV=$(SPARE_MAP) \
	    $(call layout,scripts/spare_map.tcl,$(BUILD)/flow/spare_map.log)
	@grep "^PASS" $(BUILD)/flow/spare_map.log

# The map must fail on an open spare input and on spares short of a change
# larger than the control clusters hold.
SPARES_SHORT := tests/cases/spares_short.tcl
spare_map_bad:
	@test -s $(FINAL_DB) || { echo "FAIL spare map: $(FINAL_DB) is missing"; exit 1; }
	@mkdir -p $(BUILD)/flow
	@if env FLOW_INPUT=$(FINAL_DB) SPARE_MAP_CSV=$(BUILD)/flow/spares_bad.csv FLOW_CHECK_EDIT=$(SPARES_SHORT) \
	    $(call layout_status,scripts/spare_map.tcl,$(BUILD)/flow/spare_map_bad.log); then \
	    echo "spare_map passed $(SPARES_SHORT)"; exit 1; fi
	@grep -A1 "^FAIL spare inputs tied" $(BUILD)/flow/spare_map_bad.log
	@grep -A1 "^FAIL spare reach" $(BUILD)/flow/spare_map_bad.log
	@echo "spare_map fails on $(SPARES_SHORT), as it must"
