# Threshold ECO on the routed base database

source $env(FLOW_CONFIG)
source flow/common.tcl

set reports $env(FLOW_ECO_REPORTS)
file mkdir $reports
flow_load_design $env(FLOW_INPUT)
source $env(FLOW_ECO_PATCH)

set block [flow_block]
set db [ord::get_db]

# Nets whose pins change lose their wires before the incremental route.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# Base cells locked
# Fill comes out so that the new cells find free sites; every other cell is
# locked, so that only new cells move.
remove_fillers
set base_places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set base_places [$inst getName] [$inst getLocation]
    }
}

global_route -start_incremental

# New cells of the changed cones
# Registers take their scan twins, as in the base.
foreach name $eco_new_nets { odb::dbNet_create $block $name }
set new_cells {}
set new_registers {}
foreach entry $eco_new_cells {
    lassign $entry name master register x y connections
    # Register names keep the escaped brackets of the base's own, or the DEF
    # would spell them as bus bits and the extracted nets would not reach them.
    if {$register} {
        regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base_master suffix
        set master [dict get $scan_swap $base_master]$suffix
        set name [string map {[ \\[ ] \\]} $name]
    }
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} { flow_fail "cannot create $name ($master)" }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach {pin net_name} $connections {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { flow_fail "no net $net_name for $name/$pin" }
        [$cell findITerm $pin] connect $net
        touch $net
    }
    lappend new_cells $cell
    if {$register} { lappend new_registers $cell }
}

# Base pins that take the new cones
set old_nets {}
foreach entry $eco_rewire {
    lassign $entry name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    lappend old_nets $old
    touch $old
    $iterm disconnect
    set net [$block findNet $net_name]
    $iterm connect $net
    touch $net
}

# Dead logic
# The old cones lose their loads; every driver whose net no longer has one
# goes, back to the registers.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}
set removed {}
set pending [lmap net $old_nets { $net getName }]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [net_loads $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [[$input getNet] getName]
                touch [$input getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# Clock of the new registers
# They join the clock leaf of the register that drives table A's write
# enable, which is free-running and ends beside the compare.
set eco_clock_register {u_back.u_adaptation.adapt_write_a$*}
set clock_register NULL
foreach inst [$block getInsts] {
    if {[string match $eco_clock_register [$inst getName]]} { set clock_register $inst }
}
if {$clock_register eq "NULL"} { flow_fail "no register matches $eco_clock_register" }
set leaf [[$clock_register findITerm CLK] getNet]
puts "eco: new registers on the clock net [$leaf getName] of [$clock_register getName]"
foreach cell $new_registers {
    [$cell findITerm CLK] connect $leaf
}
touch $leaf

# Scan chain
# The new registers go into the chain link nearest to their first places
# among the flops of their own clock leaf, because a hop to a flop of
# another leaf loses hold: the flop there gives its scan input to the first
# of them, and the last feeds it. They also take that flop's scan enable.
# Spares stay out of it, since their pins are held.
set x 0
set y 0
foreach cell $new_registers {
    lassign [$cell getLocation] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
}
set x [expr {$x / [llength $new_registers]}]
set y [expr {$y / [llength $new_registers]}]
set next NULL
set best_distance 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch] || [[$inst findITerm CLK] getNet] ne $leaf} continue
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL" || [llength [$scan_net getBTerms]]} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$next eq "NULL" || $distance < $best_distance} {
        set next $inst
        set best_distance $distance
    }
}
set scan_enable [[$next findITerm SE] getNet]
set scan_net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
touch $scan_net
set chain [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $new_registers]

# The hop from the chain into the first new register is a few microns of
# wire, which left 5 ps of hold at the fast corner, so a buffer pads it.
set scan_buffer_master BUFx2_ASAP7_75t_L
set scan_buffer [odb::dbInst_create $block [$db findMaster $scan_buffer_master] eco_scan_buffer]
$scan_buffer setLocation {*}[[lindex $chain 0] getLocation]
$scan_buffer setPlacementStatus PLACED
[$scan_buffer findITerm A] connect $scan_net
set scan_net [odb::dbNet_create $block eco_scan_net]
[$scan_buffer findITerm Y] connect $scan_net
touch $scan_net
lappend new_cells $scan_buffer

foreach cell $chain {
    [$cell findITerm SE] connect $scan_enable
    [$cell findITerm SI] connect $scan_net
    set scan_net [[$cell findITerm QN] getNet]
    if {$scan_net eq "NULL"} {
        set scan_net [odb::dbNet_create $block "scan_[$cell getName]"]
        [$cell findITerm QN] connect $scan_net
    }
    touch $scan_net
}
[$next findITerm SI] connect $scan_net
touch $scan_enable
puts "eco: new registers enter the scan chain before [$next getName]"

# Placement of the new cells
detailed_placement
check_placement -verbose

# Supplies of the new cells
flow_connect_supplies

# Routing
# Nets whose pins changed lose their wires; the incremental global route
# gives them guides and the router joins them again.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Held wiring
# The router moves sound wires of other nets to make way, and in a crowded
# channel each move pushes on into the neighbours. Where the settings ask
# for it, every other net is held as special wiring during the route. Nets
# with wire on the lowest signal layer over a new cell stay free, because
# the new pins are reached from that layer, and a held net that the router
# names in a violation is freed and the route run again.
set held [dict create]
proc release_wiring {name} {
    lassign [dict get $::held $name] net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
    dict unset ::held $name
}
proc held_in_report {report} {
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
        if {[dict exists $::held $name]} { lappend names $name }
    }
    return [lsort -unique $names]
}

if {[info exists eco_hold_wires] && $eco_hold_wires} {
    set pin_layer [lindex [split $route_signal_layers -] 0]
    set cell_boxes {}
    foreach cell $new_cells {
        set box [$cell getBBox]
        lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set over_cell 0
        $shapes begin $wire
        while {!$over_cell && [$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $pin_layer} continue
            foreach box $cell_boxes {
                lassign $box x_min y_min x_max y_max
                if {[$shape xMin] < $x_max && [$shape xMax] > $x_min && [$shape yMin] < $y_max && [$shape yMax] > $y_min} {
                    set over_cell 1
                    break
                }
            }
        }
        if {$over_cell} continue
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
        }
        $wire detach
        $net setSpecial
        dict set held [$net getName] [list $net $wire $special]
    }
    puts "eco: [dict size $held] nets held as special wiring"
}

set blocking {}
while 1 {
    foreach name $blocking { release_wiring $name }
    detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    set handle [open $reports/route_drc.rpt]
    set report [read $handle]
    close $handle
    set blocking [held_in_report $report]
    if {![llength $blocking]} break
    puts "eco: [llength $blocking] held nets named in violations are freed"
}
foreach name [dict keys $held] { release_wiring $name }

set violations [regexp -all -line {^\s*violation type} $report]
puts "eco: router left $violations violations"
if {$violations} { flow_fail "$violations routing violations, see $reports/route_drc.rpt" }
set antenna_faults [check_antennas -report_file $reports/antenna.txt]
if {$antenna_faults} { flow_fail "$antenna_faults nets over the antenna rules" }

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $base_places [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Fill, supplies and the router's check
filler_placement $fill_cells
flow_connect_supplies
check_placement -verbose
flow_check_supply $reports
detailed_route -check_only -output_drc $reports/drc.rpt
set handle [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations} { flow_fail "$violations routing violations after fill, see $reports/drc.rpt" }

# Changes against the base
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name] && [$inst getLocation] ne [dict get $base_places $name]} { incr moved }
}
set summary [open $reports/changes.txt w]
puts $summary "added [llength $new_cells]"
foreach cell $new_cells { puts $summary "  [$cell getName] [[$cell getMaster] getName] [$cell getLocation]" }
puts $summary "removed [llength $removed]"
foreach name $removed { puts $summary "  $name" }
puts $summary "moved $moved"
puts $summary "rerouted [dict size $touched]"
close $summary
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, $moved moved, [dict size $touched] nets rerouted"

# Names for the sign-off's [frozen] check
# The new registers join the clock tree and the dead gates leave the base
# placement. Their names follow the base database, so they are written with
# each run rather than kept by hand.
set final $env(FLOW_ECO_FINAL)
set excepted [lmap name [concat [lmap cell $new_registers { $cell getName }] $removed] { string map {\\ {}} $name }]
set handle [open $final/frozen.toml w]
puts $handle "\[frozen\]"
puts $handle "except = \[[join [lmap name $excepted { format {"%s"} $name }] {, }]\]"
close $handle

# Final views, before any extraction, which would drop the router's patches
write_db $final/$env(FLOW_TOP).odb
write_def $final/$env(FLOW_TOP).def
write_verilog -remove_cells $physical_cells $final/$env(FLOW_TOP).v

# Timing of the routed ECO
extract_parasitics -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $final/$env(FLOW_TOP).spef
read_spef $final/$env(FLOW_TOP).spef
flow_report_corners $reports
foreach corner [flow_corners] {
    report_checks -path_delay max -scenes $corner -to [get_pins $table_write_enable_pins] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/write_enable_$corner.txt
}
foreach pin [lsort [lmap pin [get_pins $table_write_enable_pins] { get_full_name $pin }]] {
    with_output_to_variable text [list report_checks -to [get_pins $pin] -scenes slow -format end]
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        puts [format "eco: setup slack at %s, slow corner: %.1f ps" $pin $slack]
    }
}
