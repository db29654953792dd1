# Global placement

# The scan inputs stay open until stitching, so the constraints are held
# to check_setup before the swap and after the stitch, not here.
flow_check_supply $reports 1

# West port registers
# The front-end link leaves us 376 ps of each cycle, so the registers on
# the fe_* pins are held in a fence along the west edge, level with the pins.
proc west_port_registers {} {
    set found {}
    foreach bterm [[flow_block] getBTerms] {
        if {![string match fe_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net in $seen} continue
            lappend seen $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} { lappend found $inst; continue }
                if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}
set block [flow_block]
set pin_low 1e9
set pin_high -1e9
foreach bterm [$block getBTerms] {
    if {![string match fe_* [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set pin_low [expr {min($pin_low, $y)}]
    set pin_high [expr {max($pin_high, $y)}]
}
set core [$block getCoreArea]
set fence [odb::dbRegion_create $block west_ports]
odb::dbBox_create $fence [$core xMin] [expr {max([$core yMin], $pin_low - [flow_dbu $west_fence_margin])}] \
    [expr {[$core xMin] + [flow_dbu $west_fence_depth]}] [expr {min([$core yMax], $pin_high + [flow_dbu $west_fence_margin])}]
foreach inst [west_port_registers] { $fence addInst $inst }
puts "west fence: [llength [$fence getRegionInsts]] registers"

# Edge rows
# A one-site gap between two cells in the core's top or bottom row breaks
# the deck's gate spacing. Hard blockages between the taps keep every other
# cell out of both rows, for this and every later placement.
set edge_blockages 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} continue
    set taken {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
        if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
        lappend taken [list [$cell xMin] [$cell xMax]]
    }
    set left [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span span_left span_right
        if {$span_left > $left} {
            create_blockage -region [list [flow_microns $left] [flow_microns [$box yMin]] [flow_microns $span_left] [flow_microns [$box yMax]]]
            incr edge_blockages
        }
        set left [expr {max($left, $span_right)}]
    }
    if {$left < [$box xMax]} {
        create_blockage -region [list [flow_microns $left] [flow_microns [$box yMin]] [flow_microns [$box xMax]] [flow_microns [$box yMax]]]
        incr edge_blockages
    }
}
puts "edge rows: $edge_blockages blockages between the taps"

# ECO room
# A partial blockage keeps the box by the table write enables thin while the
# cells spread. It is taken out again at once, because the taps under it
# would fail the placement check, and legalization moves cells only a little.
set eco_blockage [create_blockage -region [flow_eco_region] -max_density $eco_max_density]

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

odb::dbBlockage_destroy $eco_blockage

flow_report_timing $reports
report_design_area
