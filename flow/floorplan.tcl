# Outline, rows, tracks, macros and pins

flow_check_constraints $reports/check_setup.txt

set block [flow_block]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $floorplan_site]
    if {$site ne "NULL"} break
}
set site_width [flow_microns [$site getWidth]]
set row_height [flow_microns [$site getHeight]]

# Cell area
# Plain cells count at their size, flops at the size of their scan twin.
proc master_area {master} {
    return [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
}

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix] &&
        [dict exists $scan_swap $base]} {
        set twin [[ord::get_db] findMaster [dict get $scan_swap $base]$suffix]
        if {$twin eq "NULL"} { flow_fail "no scan twin for [$master getName]" }
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
        incr flop_count
    }
}

# Cells by unit
# Each logic cell counts with the unit (two levels of instances at most) of
# the first register, macro or port that it feeds, walking back from those
# through the logic.
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[llength $parts] < 2} { return top }
    set levels [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]]
    return [join [lmap level $levels { regsub {\[[0-9]+\]$} $level "" }] .]
}
set unit [dict create]
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        dict set unit $inst [unit_of [$inst getName]]
        lappend pending $inst
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![dict exists $unit $inst]} {
            dict set unit $inst ports
            lappend pending $inst
        }
    }
}
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        set label [dict get $unit $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $unit $source]} continue
                dict set unit $source $label
                lappend next $source
            }
        }
    }
    set pending $next
}
set by_unit [dict create]
foreach inst [$block getInsts] {
    set label [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "unread"}]
    dict incr by_unit $label
}
set units_report [open $reports/units.txt w]
puts $units_report [format "%-28s %8s" unit cells]
foreach label [lsort [dict keys $by_unit]] {
    puts $units_report [format "%-28s %8d" $label [dict get $by_unit $label]]
}
puts $units_report [format "%-28s %8d" total [llength [$block getInsts]]]
close $units_report

# Outline
# Taps depend on the outline, so the core is sized twice over.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [master_area $tap_master]
set placed_cells [expr {$cell_area * (1 + $floorplan_placement_growth) + $scan_growth}]
set tap_estimate 0.0
for {set round 0} {$round < 3} {incr round} {
    set core_area [expr {($placed_cells + $tap_estimate + $macro_area) / $floorplan_utilization}]
    set core_height [expr {sqrt($core_area / $floorplan_aspect_ratio)}]
    set core_width [expr {$floorplan_aspect_ratio * $core_height}]
    set rows [expr {round($core_height / $row_height)}]
    set taps_per_row [expr {ceil($core_width / $tap_distance) + 2}]
    set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
}
set sites [expr {round($core_width / $site_width)}]
# A speed grade that must fit the slot of another keeps that grade's core,
# whatever its own cells would ask for.
if {[info exists floorplan_fixed_core]} {
    lassign $floorplan_fixed_core rows sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin_y [expr {round($floorplan_core_margin_y / $row_height) * $row_height}]
set margin_x [expr {round($floorplan_core_margin_x / $site_width) * $site_width}]

set derivation [open $reports/outline.txt w]
puts $derivation [format "cells as synthesized       %10.1f um2" $cell_area]
puts $derivation [format "placement growth (%.0f%%)     %10.1f um2" [expr {100 * $floorplan_placement_growth}] [expr {$cell_area * $floorplan_placement_growth}]]
puts $derivation [format "scan flops (%d swapped)  %10.1f um2" $flop_count $scan_growth]
puts $derivation [format "taps (estimate)            %10.1f um2" $tap_estimate]
puts $derivation [format "macros                     %10.1f um2" $macro_area]
puts $derivation [format "utilization target         %10.2f" $floorplan_utilization]
if {[info exists floorplan_fixed_core]} {
    puts $derivation [format "core fixed by the settings (%d rows, %d sites), at %.3f utilization" $rows $sites \
        [expr {($placed_cells + $tap_estimate + $macro_area) / ($core_width * $core_height)}]]
}
puts $derivation [format "core                       %10.3f x %.3f um (%d rows, %d sites)" $core_width $core_height $rows $sites]
puts $derivation [format "die                        %10.3f x %.3f um" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
close $derivation

initialize_floorplan -site $floorplan_site -rows $rows -sites $sites \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]

# Tracks
source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Macros
# Places follow the data flow: delay buffers at the north-west, response
# tables on the north edge facing each other, history banks against the
# north and south edges in the east half with a channel west of each, and
# the reversal buffers on the east edge beside the output stage.
set core [$block getCoreArea]
set left [flow_microns [$core xMin]]
set bottom [flow_microns [$core yMin]]
set right [flow_microns [$core xMax]]
set top [flow_microns [$core yMax]]

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [flow_microns [$master getWidth]] [flow_microns [$master getHeight]]]
}
lassign [macro_size fakeram7_256x32] delay_width delay_height
lassign [macro_size fakeram_32x46] table_width table_height
lassign [macro_size fakeregfile_64x64] history_width history_height
lassign [macro_size fakeram7_64x28] reversal_width reversal_height

set places [dict create]
dict set places delay_a [list $left [expr {$top - $delay_height}]]
set delay_b_x [expr {$left + $delay_width + $macro_delay_channel}]
dict set places delay_b [list $delay_b_x [expr {$top - $delay_height}]]

set history_east_x [expr {$right - $history_width}]
set history_west_x [expr {$history_east_x - $macro_history_channel - $history_width}]
dict set places history_north_east [list $history_east_x [expr {$top - $history_height}]]
dict set places history_north_west [list $history_west_x [expr {$top - $history_height}]]
dict set places history_south_east [list $history_east_x $bottom]
dict set places history_south_west [list $history_west_x $bottom]

# The tables stand midway between the delay buffers' pin channel and the
# channel of the north-west history bank.
set west_end [expr {$delay_b_x + $delay_width + $macro_delay_channel}]
set east_end [expr {$history_west_x - $macro_history_channel}]
set table_middle [expr {($west_end + $east_end) / 2}]
set table_a_x [expr {$table_middle - $macro_table_gap / 2 - $table_width}]
set table_b_x [expr {$table_middle + $macro_table_gap / 2}]
if {$table_a_x - $macro_halo < $west_end || $table_b_x + $table_width + $macro_halo > $east_end} {
    flow_fail "the response tables do not fit between the delay buffers and the history banks"
}
dict set places table_a [list $table_a_x [expr {$top - $table_height}]]
dict set places table_b [list $table_b_x [expr {$top - $table_height}]]

set middle_y [expr {($bottom + $top) / 2}]
set reversal_x [expr {$right - $reversal_width}]
dict set places reversal_upper [list $reversal_x [expr {$middle_y + $macro_reversal_gap / 2}]]
dict set places reversal_lower [list $reversal_x [expr {$middle_y - $macro_reversal_gap / 2 - $reversal_height}]]
if {$middle_y + $macro_reversal_gap / 2 + $reversal_height + $macro_halo > $top - $history_height ||
    $middle_y - $macro_reversal_gap / 2 - $reversal_height - $macro_halo < $bottom + $history_height} {
    flow_fail "the reversal buffers do not fit between the history banks"
}

set placed_macros {}
foreach entry $macro_plan {
    lassign $entry master_name rank orientation place
    set instances {}
    foreach inst [flow_macros] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend instances [$inst getName] }
    }
    set instances [lsort -dictionary $instances]
    if {$rank >= [llength $instances]} {
        flow_fail "the plan places $master_name number $rank, and the design has [llength $instances]"
    }
    set name [lindex $instances $rank]
    lassign [dict get $places $place] x y
    # place_macro puts the pins on M4 tracks and may push a macro that
    # stands flush with the core's edge past it, so it steps back a track.
    set inst [$block findInst $name]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} { set y [expr {$y - 0.048}]; continue }
        if {[$box xMax] > [$core xMax]} { set x [expr {$x - 0.054}]; continue }
        break
    }
    $inst setPlacementStatus FIRM
    set halo [flow_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend placed_macros $name
    puts "macro $place: $name ($master_name) at [$inst getLocation] [$inst getOrient]"
}
if {[llength $placed_macros] != [llength [flow_macros]]} {
    flow_fail "[llength [flow_macros]] macros in the design, [llength $placed_macros] in the plan"
}
flow_check_macros

# Pins
# West pins stay below the delay buffers with room for their registers.
set west_top [expr {$top - $delay_height - $macro_halo - $pin_west_clearance}]
set west_bottom [expr {$bottom + $pin_west_clearance}]
set east_low [expr {$bottom + $history_height + $macro_halo}]
set east_high [expr {$top - $history_height - $macro_halo}]
set north_left [expr {$table_b_x + $table_width + $macro_halo}]
set north_right [expr {$history_west_x - $macro_halo}]
set regions [dict create \
    west [format "left:%.3f-%.3f" $west_bottom $west_top] \
    east [format "right:%.3f-%.3f" $east_low $east_high] \
    north [format "top:%.3f-%.3f" $north_left $north_right] \
    south "bottom:*"]
# A speed grade in another grade's slot takes every signal pin from that
# grade's abstract, at the same place, layer and size. The supply pins come
# from the grid, which the outline fixes.
proc abstract_pins {lef} {
    set handle [open $lef]
    set pins [dict create]
    set name ""
    set use ""
    set layer ""
    foreach line [split [read $handle] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set name [lindex $words 1]; set use ""; set layer "" }
            USE { set use [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$name eq "" || $use ne "SIGNAL"} continue
                if {[dict exists $pins $name]} { flow_fail "pin $name has more than one shape in $lef" }
                dict set pins $name [list $layer {*}[lrange $words 1 4]]
            }
            END { if {[lindex $words 1] eq $name} { set name "" } }
        }
    }
    close $handle
    return $pins
}
if {[info exists floorplan_pin_abstract]} {
    set pins [abstract_pins $floorplan_pin_abstract]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
    }
    if {[lsort [dict keys $pins]] ne [lsort $ports]} {
        flow_fail "the signal pins of $floorplan_pin_abstract differ from the design's ports"
    }
    foreach port [lsort -dictionary $ports] {
        lassign [dict get $pins $port] layer x1 y1 x2 y2
        place_pin -pin_name $port -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
    puts "pins: [llength $ports] placed as in $floorplan_pin_abstract"
    set pin_sides {}
}
foreach side $pin_sides {
    lassign $side name patterns
    set ports {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend ports [$bterm getName] }
        }
    }
    if {![llength $ports]} { flow_fail "no port on the $name side matches $patterns" }
    set_io_pin_constraint -pin_names [lsort -dictionary $ports] -region [dict get $regions $name]
}
# East pins keep off the reversal buffers, whose wires would cross them.
set reversal_low [expr {$middle_y - $macro_reversal_gap / 2 - $reversal_height - $macro_halo}]
set reversal_high [expr {$middle_y + $macro_reversal_gap / 2 + $reversal_height + $macro_halo}]
if {[llength $pin_sides]} {
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance 2 -min_distance_in_tracks \
    -exclude [format "right:%.3f-%.3f" $reversal_low $reversal_high]
}

flow_connect_supplies
