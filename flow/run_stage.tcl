# One layout stage: load the design, run the stage's scripts, save
source $env(FLOW_CONFIG)
source flow/common.tcl

set stage $env(FLOW_STAGE)
set reports [flow_report_dir $stage]
flow_load_design $env(FLOW_INPUT)

foreach script $env(FLOW_SCRIPTS) { source $script }

flow_save $stage
