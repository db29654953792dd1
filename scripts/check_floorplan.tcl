# Holds a placed database and the flow settings to the floorplan and scan targets

source $env(FLOW_CONFIG)
source flow/common.tcl

set top_signal_layer M7

read_db $env(FLOW_INPUT)

# Edit of a failing case
# A case under tests/cases may change the loaded database before it is judged.
if {[info exists env(FLOW_CHECK_EDIT)] && $env(FLOW_CHECK_EDIT) ne ""} { source $env(FLOW_CHECK_EDIT) }

set block [flow_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc area {box} { return [expr {[flow_microns [$box dx]] * [flow_microns [$box dy]]}] }

# Fillers fill a routed database to the brim, so the counts below leave them
# out and read a final database as they read a placed one.
proc filler {inst} { return [expr {[[$inst getMaster] getName] in $::fill_cells}] }

# Utilization
set used 0.0
foreach inst [$block getInsts] {
    if {[filler $inst]} continue
    set used [expr {$used + [area [$inst getBBox]]}]
}
set utilization [expr {$used / [area $core]}]
set faults {}
if {abs($utilization - $floorplan_utilization) > $utilization_tolerance} {
    lappend faults [format "utilization %.3f, target %.2f within %.2f" $utilization $floorplan_utilization $utilization_tolerance]
}
flow_verdict [format "utilization %.3f (cells, taps and macros over the core)" $utilization] $faults

# Aspect ratio
set faults {}
foreach {name box} [list core $core die $die] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    if {abs($ratio - $floorplan_aspect_ratio) > $aspect_tolerance} {
        lappend faults [format "%s is %.3f:1, target %.2f:1" $name $ratio $floorplan_aspect_ratio]
    }
}
flow_verdict [format "aspect ratio %.3f:1 (core)" [expr {double([$core dx]) / [$core dy]}]] $faults

# Macro orientation
# Each macro must stand as the plan says, and only R0 or MY.
set faults {}
foreach entry $macro_plan {
    lassign $entry master_name rank orientation place
    if {$orientation ni {R0 MY}} { lappend faults "the plan turns $place to $orientation" }
    set names [lsort -dictionary [lmap inst [flow_macros] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        $inst getName
    }]]
    set name [lindex $names $rank]
    if {$name eq ""} { lappend faults "no $master_name number $rank for $place"; continue }
    set actual [[$block findInst $name] getOrient]
    if {$actual ne $orientation} { lappend faults "$name ($place) stands $actual, the plan says $orientation" }
}
foreach inst [flow_macros] {
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "[$inst getName] stands [$inst getOrient]" }
}
flow_verdict "macro orientation" $faults

# Keep-outs
# Every macro has its halo and no cell in it; each history bank has its
# pin channel to the west clear of other macros.
set faults {}
set halo [flow_dbu $macro_halo]
set channel [flow_dbu $macro_history_channel]
set keepouts {}
foreach inst [flow_macros] {
    set box [$inst getBBox]
    set own [$inst getHalo]
    if {$own eq "NULL" || [$own xMin] < $halo || [$own yMin] < $halo || [$own xMax] < $halo || [$own yMax] < $halo} {
        lappend faults "[$inst getName] has no halo of $macro_halo um"
    }
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set west [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
        foreach other [flow_macros] {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box xMin] < [lindex $west 2] && [lindex $west 0] < [$other_box xMax] &&
                [$other_box yMin] < [lindex $west 3] && [lindex $west 1] < [$other_box yMax]} {
                lappend faults "[$other getName] stands in the pin channel of [$inst getName]"
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend faults "[$inst getName] lies in the halo of $name"
        }
    }
}
flow_verdict "macro halos and channels" $faults

# Edge rows
# A gap of one site between two cells in the core's top or bottom row takes
# the one-site filler, which breaks GATE.S.1 of the DRC deck at the core's
# edge. Rows are cut at the macro halos, so a gap counts only where it lies
# on row sites. Taps count as cells.
set faults {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach edge {top bottom} {
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$edge eq "top" ? [$box yMax] != [$core yMax] : [$box yMin] != [$core yMin]} continue
        lappend segments [list [$box xMin] [$box xMax]]
        set row_bottom [$box yMin]
        set row_top [$box yMax]
    }
    if {![llength $segments]} { lappend faults "no row on the core's $edge edge"; continue }

    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [filler $inst] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $row_top && $row_bottom < [$box yMax]} {
            lappend cells [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    set cells [lsort -integer -index 0 $cells]

    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
        set start [lindex $left 1]
        set end [lindex $right 0]
        if {$end - $start != $site_width} continue
        set open 0
        foreach segment $segments {
            lassign $segment x1 x2
            if {$x1 <= $start && $end <= $x2} { set open 1 }
        }
        if {$open} {
            lappend faults [format "%s row, x %.3f um: one site between %s and %s" \
                $edge [flow_microns $start] [lindex $left 2] [lindex $right 2]]
        }
    }
}
flow_verdict "edge rows (no one-site gap between cells in the core's top and bottom rows)" $faults

# ECO room
# The box beside the table write enables must be thinner than the average.
set faults {}
lassign [flow_eco_region] eco_left eco_bottom eco_right eco_top
set eco_box [list [flow_dbu $eco_left] [flow_dbu $eco_bottom] [flow_dbu $eco_right] [flow_dbu $eco_top]]
set eco_cells 0.0
set all_cells 0.0
set macro_room 0.0
foreach inst [$block getInsts] {
    if {[filler $inst]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set macro_room [expr {$macro_room + [area $box]}]
        continue
    }
    set all_cells [expr {$all_cells + [area $box]}]
    lassign $eco_box x1 y1 x2 y2
    set width [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    if {$width > 0 && $height > 0} {
        set eco_cells [expr {$eco_cells + [flow_microns $width] * [flow_microns $height]}]
    }
}
set eco_density [expr {$eco_cells / (($eco_right - $eco_left) * ($eco_top - $eco_bottom))}]
set average_density [expr {$all_cells / ([area $core] - $macro_room)}]
if {$eco_density >= $average_density} {
    lappend faults [format "density %.2f beside the tables, average %.2f" $eco_density $average_density]
}
flow_verdict [format "ECO room density %.2f, average %.2f" $eco_density $average_density] $faults

# Pin sides and layers
set faults {}
set horizontal [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set vertical [[ord::get_db_tech] findLayer $pin_layer_vertical]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach entry $pin_sides {
        lassign $entry candidate patterns
        foreach pattern $patterns { if {[string match $pattern $name]} { set side $candidate; break } }
        if {$side ne ""} break
    }
    if {$side eq ""} { lappend faults "$name belongs to no side"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend faults "$name is not placed"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set found ""
            if {[$box xMin] == [$die xMin]} { set found west }
            if {[$box xMax] == [$die xMax]} { set found east }
            if {[$box yMax] == [$die yMax]} { set found north }
            if {[$box yMin] == [$die yMin]} { set found south }
            if {$found ne $side} { lappend faults "$name is on the $found edge, not $side" }
            set wanted [expr {$side in {west east} ? $horizontal : $vertical}]
            if {$layer ne $wanted} { lappend faults "$name is on [$layer getName], not [$wanted getName]" }
        }
    }
}
flow_verdict "pin sides and layers" $faults

# Routing layers
# Signals keep to M1 to M7; the settings and every signal pin say so.
set faults {}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach range [list $route_signal_layers $route_clock_layers] {
    lassign [split $range -] low high
    set layer [[ord::get_db_tech] findLayer $high]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} { lappend faults "routing range $range goes above $top_signal_layer" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]" }
        }
    }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend faults "[$net getName] runs on [$layer getName]"
            break
        }
    }
}
flow_verdict "signal routing layers M1 to $top_signal_layer" $faults

# Scan chains
# Each chain is traced from scan_in through the scan inputs to scan_out,
# through any buffers that repair has put on it.
proc synchronizer {name} {
    foreach pattern $::scan_synchronizer_patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

proc chain_step {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]] || [string match HB* [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "${::scan_out_port}\\\[*" [$bterm getName]]} { return [list port $bterm] }
        }
    }
    return {}
}

set faults {}
set stitched {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "${scan_in_port}\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend faults "chain $chain has no scan input"; continue }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
        set step [chain_step $net]
        if {![llength $step]} { lappend faults "chain $chain breaks after $length flops"; break }
        lassign $step kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "${scan_out_port}\[$chain\]"} {
                lappend faults "chain $chain ends at [$object getName]"
            }
            break
        }
        if {[dict exists $stitched [$object getName]]} { lappend faults "chain $chain loops at [$object getName]"; break }
        dict set stitched [$object getName] $chain
        incr length
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { lappend faults "chain $chain stops at $last, whose output is open"; break }
    }
    lappend lengths $length
    if {$length > $scan_max_length} { lappend faults "chain $chain holds $length flops, over $scan_max_length" }
    if {$last ne "" && [synchronizer $last]} { lappend faults "chain $chain ends on the synchronizer $last" }
}
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flops
    if {![dict exists $stitched [$inst getName]]} { lappend faults "[$inst getName] is in no chain" }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { lappend faults "[$inst getName] is a $master, without scan" }
}
flow_verdict "scan: $scan_chains chains of [join $lengths {, }] flops ($flops scan flops)" $faults

puts "check_floorplan: $flow_passed passed, $flow_failed failed"
if {$flow_failed} { exit 1 }
