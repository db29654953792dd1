# Spare cell clusters

set block [flow_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_net [[$block findBTerm $clock_port] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Room for a cluster
# Clusters keep out of the macros and their halos, the west port fence and
# the edge rows, so a point that falls there is moved to the nearest free
# point on a grid around it.
set keepouts {}
foreach inst [flow_macros] {
    set box [$inst getBBox]
    set margin [flow_dbu [expr {$macro_halo + 1.0}]]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [expr {[$box xMax] + [flow_dbu 2.0]}] [$box yMax]]
    }
}
set cluster_width [flow_dbu 6.5]
set low_y [expr {[$core yMin] + 2 * $row_height}]
set high_y [expr {[$core yMax] - 3 * $row_height}]

proc free_point {x y} {
    foreach keepout $::keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$x < $x2 && $x + $::cluster_width > $x1 && $y < $y2 && $y + $::row_height > $y1} { return 0 }
    }
    return [expr {$x >= [$::core xMin] && $x + $::cluster_width <= [$::core xMax] && $y >= $::low_y && $y <= $::high_y}]
}

proc nearest_free {x y} {
    set step [flow_dbu $::spare_search_step]
    for {set ring 0} {$ring < 60} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[free_point $px $py]} {
                    set distance [expr {abs($dx) + abs($dy)}]
                    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
                }
            }
        }
        if {[llength $best]} { return [lrange $best 1 2] }
    }
    flow_fail "no room for a spare cluster near ([flow_microns $x], [flow_microns $y]) um"
}

# Cluster places
set places {}
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(([$core dx] - $cluster_width) * ($column + 0.5) / $columns)}]
        set y [expr {[$core yMin] + round([$core dy] * ($row + 0.5) / $rows)}]
        lappend places [list grid_${column}_${row} {*}[nearest_free $x $y]]
    }
}
foreach {name patterns} $spare_control {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
                break
            }
        }
    }
    if {!$count} { flow_fail "no register matches $patterns for the $name spares" }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]

    for {set copy 0} {$copy < $spare_control_clusters} {incr copy} {
        set offset [expr {round(($copy - $spare_control_clusters / 2.0) * $cluster_width)}]
        lappend places [list ${name}_$copy {*}[nearest_free [expr {$x + $offset}] $y]]
    }
}

# Cells
# Every input but the spare flop's clock, scan enable and scan input sits on
# the cluster's tie net. The flop's scan input is stitched with the others.
# The flop is on the core clock, ahead of every clock gate: behind a gate it
# would hold its state, and the sign-off's register proof could not decide
# its next state against the synthesized netlist.
set spares {}
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set cluster_index 0
foreach place $places {
    lassign $place place_name x y
    set prefix [format "spare_c%02d" $cluster_index]
    incr cluster_index
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set next_x [expr {$x + [$tie_master getWidth]}]
    lappend spares $tie

    set index 0
    foreach {master_name count} $spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { flow_fail "no master $master_name" }
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_$index]
            incr index
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $enable_net }
                    SI { }
                    default { $iterm connect $tie_net }
                }
            }
            $inst setLocation $next_x $y
            $inst setPlacementStatus PLACED
            set next_x [expr {$next_x + [$master getWidth]}]
            lappend spares $inst
        }
    }
    puts [format "spares: %s at (%.1f, %.1f) um for %s" $prefix [flow_microns $x] [flow_microns $y] $place_name]
}

# Legalize, then fix
# The spares stay where they are from here to the routed layout, and no
# repair may size or remove them. The flops are marked only once the tree
# and the chains reach them, because a marked cell's pins cannot be moved.
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    lassign [$inst getLocation] x y
    odb::dbStringProperty_create $inst spare_place "$x $y"
}
foreach net [$block getNets] {
    if {[string match spare_c*_tie_lo [$net getName]]} { $net setDoNotTouch 1 }
}
check_placement -verbose

flow_connect_supplies
puts "spares: [llength $places] clusters, [llength $spares] cells with their ties"
