# Holds the final layout to the targets that the sign-off does not measure

source $env(FLOW_CONFIG)
source flow/common.tcl

flow_load_design $env(FLOW_INPUT)
read_spef $env(FLOW_SPEF)
set block [flow_block]
set core [$block getCoreArea]

proc area {box} { return [expr {[flow_microns [$box dx]] * [flow_microns [$box dy]]}] }

# Threshold voltages
set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
        incr total
    }
}
set faults {}
if {!$total} { lappend faults "no standard cell found" }
set slvt_share [expr {$total ? double([dict get $counts SL]) / $total : 1.0}]
if {$slvt_share > $repair_slvt_max_share} {
    lappend faults [format "SLVT holds %.1f%% of the cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $repair_slvt_max_share}]]
}
flow_verdict [format "SLVT share %.1f%% of %d cells (limit %.0f%%)" [expr {100 * $slvt_share}] $total \
    [expr {100 * $repair_slvt_max_share}]] $faults

# Utilization
# Cells, taps and macros over the core, as at the floorplan; fill is left out.
# The outline is sized for the cells after placement repair, so the clock
# tree, the hold buffers of the 15 ps margin and the resizing behind the tree
# may lift the final layout 1.7 points above the target. The tap estimate,
# the rounding to whole rows and sites and unused placement growth may leave
# it at most 0.5 points below.
set utilization_below 0.005
set utilization_above 0.017
set used 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    set used [expr {$used + [area [$inst getBBox]]}]
}
set utilization [expr {$used / [area $core]}]
set lowest [expr {$floorplan_utilization - $utilization_below}]
set highest [expr {$floorplan_utilization + $utilization_above}]
set faults {}
if {$utilization < $lowest || $utilization > $highest} {
    lappend faults [format "utilization %.3f, outside %.3f to %.3f" $utilization $lowest $highest]
}
flow_verdict [format "utilization %.3f (target %.3f, %.3f to %.3f)" $utilization $floorplan_utilization $lowest $highest] \
    $faults

# Aspect ratio
set faults {}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $floorplan_aspect_ratio) > $aspect_tolerance} {
    lappend faults [format "core is %.3f:1, target %.2f:1" $ratio $floorplan_aspect_ratio]
}
flow_verdict [format "aspect ratio %.3f:1 (target %.2f:1)" $ratio $floorplan_aspect_ratio] $faults

# Response-table write enables
proc setup_slack {pin corner} {
    with_output_to_variable text [list report_checks -to [get_pins $pin] -scenes $corner -format end]
    if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { flow_fail "no setup check at $pin" }
    return $slack
}
set faults {}
set figures {}
foreach pin [lsort [lmap pin [get_pins $table_write_enable_pins] { get_full_name $pin }]] {
    set slack [setup_slack $pin slow]
    lappend figures [format "%.0f" $slack]
    if {$slack < $table_write_enable_margin} {
        lappend faults [format "%s has %.1f ps of setup slack, under %.0f ps" $pin $slack $table_write_enable_margin]
    }
}
if {[llength $figures] != 2} { lappend faults "expected two table write enables, found [llength $figures]" }
flow_verdict [format "table write enable setup slack at SS %s ps (margin %.0f ps)" [join $figures ", "] \
    $table_write_enable_margin] $faults

puts "check_targets: $flow_passed passed, $flow_failed failed"
if {$flow_failed} { exit 1 }
