# Timing view of the block at one corner, its abstract and its SDC

source $env(FLOW_CONFIG)
source flow/common.tcl

# The views are timed without the driver that the SDC puts on every input,
# because the timing model would count that driver into each of its arcs.
set ::timing_view 1
flow_load_design $env(FLOW_INPUT)
read_spef $env(FLOW_SPEF)

set corner [flow_corners]
set name $env(FLOW_TOP)_$env(FLOW_VIEW_CORNER)
write_timing_model -library_name $name -cell_name $env(FLOW_TOP) $env(FLOW_HANDOFF)/$name.lib

if {$corner eq "slow"} {
    write_abstract_lef $env(FLOW_HANDOFF)/$env(FLOW_TOP).lef
}
