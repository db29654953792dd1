# Constraints of one mode as the final layout reads them

source $env(FLOW_CONFIG)
source flow/common.tcl

flow_load_design $env(FLOW_INPUT)
read_spef $env(FLOW_SPEF)
write_sdc $env(FLOW_HANDOFF)/$env(FLOW_TOP)_$env(FLOW_MODE).sdc
