# Global route, repair on the routes and antennas

global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes
# New and moved cells have their routes redone at the end of the session.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# Where the settings ask for it, setup repair changes only the cells of
# failing paths, since a repair of the whole design also resizes, and swaps
# to SLVT, cells on paths that meet. The option that does so is the layout
# tool's own (FLOW_FAILING_PATHS_REPAIR).
set setup_options {}
if {[info exists repair_failing_paths_only] && $repair_failing_paths_only} {
    lappend setup_options {*}$env(FLOW_FAILING_PATHS_REPAIR)
}
repair_timing -setup -setup_margin $groute_setup_margin {*}$setup_options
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

# Recovery
# Where the settings give a recovery margin, each SLVT cell whose output
# keeps more setup slack than the margin goes back to its LVT twin, from
# the most slack down, and a swap that takes the output under the margin
# is undone. Twins share the footprint, so nothing moves.
proc ends_under {margin} {
    return [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin]]
}
if {[info exists recover_setup_margin]} {
    set worst_before [sta::worst_slack -max -scene slow]
    set under_before [ends_under $recover_setup_margin]
    set candidates {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_SL $master]} continue
        set output [get_pins -of_objects $cell -filter "direction==output"]
        if {[llength $output] != 1} continue
        set slack [get_property $output slack_max]
        if {$slack eq "INF" || $slack < $recover_setup_margin} continue
        lappend candidates [list $slack $cell $output $master]
    }
    set recovered 0
    set undone 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate before cell output master
        if {![replace_cell $cell [regsub {_SL$} $master _L]]} { flow_fail "no LVT twin for $master" }
        set slack [get_property $output slack_max]
        if {$slack ne "INF" && $slack < $recover_setup_margin} {
            replace_cell $cell $master
            incr undone
        } else {
            incr recovered
        }
    }
    puts [format "recovery: %d of %d SLVT cells with %.0f ps back to LVT, %d swaps undone" \
        $recovered [llength $candidates] $recover_setup_margin $undone]
    puts [format "recovery: worst setup %.1f to %.1f ps at the slow corner, %d to %d ends under %.0f ps" \
        $worst_before [sta::worst_slack -max -scene slow] $under_before [ends_under $recover_setup_margin] $recover_setup_margin]
}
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
