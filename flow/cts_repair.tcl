# Setup and hold repair behind the clock tree

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# Where the settings ask for it, setup repair changes only the cells of
# failing paths, since a repair of the whole design also resizes, and swaps
# to SLVT, cells on paths that meet. The option that does so is the layout
# tool's own (FLOW_FAILING_PATHS_REPAIR).
set setup_options {}
if {[info exists repair_failing_paths_only] && $repair_failing_paths_only} {
    lappend setup_options {*}$env(FLOW_FAILING_PATHS_REPAIR)
}
repair_timing -setup -setup_margin $cts_setup_margin {*}$setup_options
# Hold repair alone may take the hold cells, which drive weakly, so the
# limits are repaired again behind it. Where the layout settings ask for a
# setup floor, hold repair may not take setup below the worst slack that
# setup repair left, because a hold cell on a net that short and long paths
# share would otherwise make the long one critical.
unset_dont_use $hold_cells
if {[info exists hold_setup_floor] && $hold_setup_floor} {
    set setup_floor [expr {max($cts_setup_margin, [sta::worst_slack -max -scene slow])}]
    puts [format "hold repair: setup floor %.1f ps" $setup_floor]
    repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $setup_floor
} else {
    repair_timing -hold -hold_margin $cts_hold_margin
}
set_dont_use $hold_cells
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement -verbose

flow_connect_supplies
flow_check_constraints $reports/check_setup.txt

estimate_parasitics -placement
flow_report_corners $reports
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
