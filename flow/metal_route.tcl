# Metal-only change: routing of the changed nets alone
# A scratch session from the patched DEF. Every other net becomes special,
# with its shapes as special wires, so that the router routes only the
# changed nets and treats all other wiring as fixed.

source $env(FLOW_CONFIG)
source flow/common.tcl

set out $env(FLOW_METAL_OUT)
set reports $out/reports
file mkdir $reports
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $out/patched.def
set block [flow_block]

set handle [open $out/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] { dict set changed $name 1 }
close $handle

# Held nets
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# Routing
set_routing_layers -signal $env(FLOW_METAL_LAYERS) -clock $route_clock_layers
global_route -congestion_report_file $reports/congestion.rpt
# Cuts above the top layer
# Left free, the detailed router takes M6 and M7 for a long branch when the
# lower layers are full. Its own top layer would route anew every changed
# net that keeps a wire up there, and a blockage over a held wire counts as
# a short. So with FLOW_METAL_TOP_LAYER set, the cut layer just above it is
# blocked over the changed nets' reach, but for a hole round each cut that
# stands there already, of any net. A hole reaches the cut spacing beyond
# its cut (0.04 um) and not a track pitch, so no new cut fits in it and no
# new wire can climb above the top layer.
if {[info exists env(FLOW_METAL_TOP_LAYER)] && $env(FLOW_METAL_TOP_LAYER) ne ""} {
    set tech [[ord::get_db] getTech]
    set top [$tech findLayer $env(FLOW_METAL_TOP_LAYER)]
    if {$top eq "NULL" || [$top getType] ne "ROUTING"} { flow_fail "no routing layer $env(FLOW_METAL_TOP_LAYER)" }
    set cut [$top getUpperLayer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} { flow_fail "no cut layer above $env(FLOW_METAL_TOP_LAYER)" }
    set cut_name [$cut getName]
    set margin [flow_dbu 0.04]
    set reach [flow_dbu 5.0]

    # Reach: the pins of the changed nets and a margin
    set region {}
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL"} { flow_fail "no changed net $name" }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$region eq {}} {
                set region $corners
            } else {
                lassign $region x0 y0 x1 y1
                set region [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                    [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
            }
        }
    }
    set die [$block getDieArea]
    lassign $region x0 y0 x1 y1
    set x0 [expr {max([$die xMin], $x0 - $reach)}]
    set y0 [expr {max([$die yMin], $y0 - $reach)}]
    set x1 [expr {min([$die xMax], $x1 + $reach)}]
    set y1 [expr {min([$die yMax], $y1 + $reach)}]

    # Holes: each cut on the cut layer, of any net, grown by the margin
    set holes {}
    proc add_holes {via x y} {
        upvar 1 holes holes cut_name cut_name margin margin x0 x0 y0 y0 x1 x1 y1 y1
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] ne $cut_name} continue
            set hx0 [expr {max($x0, $x + [$box xMin] - $margin)}]
            set hy0 [expr {max($y0, $y + [$box yMin] - $margin)}]
            set hx1 [expr {min($x1, $x + [$box xMax] + $margin)}]
            set hy1 [expr {min($y1, $y + [$box yMax] + $margin)}]
            if {$hx0 < $hx1 && $hy0 < $hy1} { lappend holes [list $hx0 $hy0 $hx1 $hy1] }
        }
    }
    foreach net [$block getNets] {
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                add_holes $via {*}[$sbox getViaXY]
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            add_holes $via {*}[$shape getViaXY]
        }
    }

    # Blockages: the reach without the holes, band by band between the
    # holes' edges, each band's runs joined with the same runs of the band
    # below
    set edges [list $y0 $y1]
    foreach hole $holes { lappend edges [lindex $hole 1] [lindex $hole 3] }
    set edges [lsort -integer -unique $edges]
    set by_bottom [dict create]
    foreach hole $holes { dict lappend by_bottom [lindex $hole 1] $hole }
    set active {}
    set open [dict create]
    set blocked 0
    proc close_runs {keep} {
        upvar 1 open open block block cut cut blocked blocked ya ya
        foreach key [dict keys $open] {
            if {[dict exists $keep $key]} continue
            lassign $key rx0 rx1
            odb::dbObstruction_create $block $cut $rx0 [dict get $open $key] $rx1 $ya
            incr blocked
            dict unset open $key
        }
    }
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set ya [lindex $edges $index]
        set yb [lindex $edges [expr {$index + 1}]]
        if {[dict exists $by_bottom $ya]} { lappend active {*}[dict get $by_bottom $ya] }
        set still {}
        foreach hole $active { if {[lindex $hole 3] > $ya} { lappend still $hole } }
        set active $still
        set runs [dict create]
        set x $x0
        foreach hole [lsort -integer -index 0 $active] {
            lassign $hole hx0 _ hx1
            if {$hx0 > $x} { dict set runs [list $x $hx0] 1 }
            set x [expr {max($x, $hx1)}]
        }
        if {$x < $x1} { dict set runs [list $x $x1] 1 }
        close_runs $runs
        foreach key [dict keys $runs] { if {![dict exists $open $key]} { dict set open $key $ya } }
    }
    set ya $y1
    close_runs [dict create]
    puts "metal: $cut_name blocked in $blocked rectangles over [flow_microns [expr {$x1 - $x0}]] x [flow_microns [expr {$y1 - $y0}]] um, [llength $holes] cuts left free"
}

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

set handle [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "metal: router left $violations violations"
if {$violations} { flow_fail "$violations routing violations, see $reports/route_drc.rpt" }

write_def $out/routed.def
