# Global route, repair on the routes and antennas

global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes
# New and moved cells have their routes redone at the end of the session.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $groute_setup_margin
# Hold repair alone may take the hold cells, which drive weakly, so the
# limits are repaired again behind it. Where the layout settings ask for a
# setup floor, hold repair may not take setup below the worst slack that
# setup repair left, because a hold cell on a net that short and long paths
# share would otherwise make the long one critical.
unset_dont_use $hold_cells
if {[info exists hold_setup_floor] && $hold_setup_floor} {
    set setup_floor [expr {max($groute_setup_margin, [sta::worst_slack -max -scene slow])}]
    puts [format "hold repair: setup floor %.1f ps" $setup_floor]
    repair_timing -hold -hold_margin $groute_hold_margin -setup_margin $setup_floor
} else {
    repair_timing -hold -hold_margin $groute_hold_margin
}
set_dont_use $hold_cells
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Antennas
set antenna_faults [check_antennas -report_file $reports/antenna.txt]
if {$antenna_faults} {
    repair_antennas -jumper_only
    set antenna_faults [check_antennas -report_file $reports/antenna_repaired.txt]
}
puts "antennas: $antenna_faults nets over the rules"

check_placement -verbose
flow_connect_supplies
flow_check_constraints $reports/check_setup.txt

estimate_parasitics -global_routing
flow_report_corners $reports
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

# Detailed routing starts only on a layout that nearly meets setup.
set setup_slack [sta::worst_slack -max -scene slow]
if {$setup_slack < -$groute_max_setup_miss} {
    flow_fail [format "setup misses by %.1f ps on the global routes, more than %.0f ps" [expr {-$setup_slack}] $groute_max_setup_miss]
}
