# Parasitics and timing of the final layout

source $env(FLOW_CONFIG)
source flow/common.tcl

set reports [flow_report_dir flow/final]
flow_load_design $env(FLOW_INPUT)

extract_parasitics -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $env(FLOW_SPEF)
read_spef $env(FLOW_SPEF)

flow_report_corners $reports
report_clock_latency > $reports/latency.txt
report_clock_skew > $reports/skew_setup.txt
report_clock_skew -hold > $reports/skew_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_design_area
