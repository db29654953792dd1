# Timing view of the block at one corner, and its abstract

source $env(FLOW_CONFIG)
source flow/common.tcl
source flow/handoff_common.tcl

# The views are timed without the driver that the SDC puts on every input,
# because the timing model would count that driver into each of its arcs.
set ::timing_view 1
flow_load_design $env(FLOW_INPUT)
read_spef $env(FLOW_SPEF)

set corner [flow_corners]
set name $env(FLOW_TOP)_$env(FLOW_VIEW_CORNER)
set view $env(FLOW_HANDOFF)/$name.lib
write_timing_model -library_name $name -cell_name $env(FLOW_TOP) $view
handoff_header $view "/* Timing view at [string toupper $env(FLOW_VIEW_CORNER)] of %s */"

if {$corner eq "slow"} {
    set abstract $env(FLOW_HANDOFF)/$env(FLOW_TOP).lef
    write_abstract_lef $abstract
    handoff_header $abstract "# Abstract of %s"
}
