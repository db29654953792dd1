# Setup and hold repair behind the clock tree

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

flow_connect_supplies
flow_check_constraints $reports/check_setup.txt

estimate_parasitics -placement
flow_report_corners $reports
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
