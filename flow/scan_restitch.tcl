# Scan chains by clock leaf

# The chains stitched after global placement hop between distant leaves of
# the tree, whose clocks differ by more than a scan hop's delay, so most
# hops needed hold padding. With the tree built, each chain follows it
# depth first: flops of one leaf in a row, then those of the nearest leaf
# that shares its buffer.
set block [flow_block]
set clock_net [[$block findBTerm $clock_port] getNet]

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }

proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# Tree
# Each net of the tree gets its flops and the nets below its buffers and
# clock gates, and the centre of all the flops under it.
set children [dict create]
set sinks [dict create]
set center [dict create]

proc walk {net} {
    set flops {}
    set below {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend below [$out getNet] }
        }
    }
    dict set ::sinks $net $flops
    dict set ::children $net $below
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst $flops {
        lassign [cell_center $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    foreach child $below {
        lassign [walk $child] x y weight
        incr sum_x [expr {$x * $weight}]
        incr sum_y [expr {$y * $weight}]
        incr count $weight
    }
    if {!$count} { return {0 0 0} }
    set mean [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    dict set ::center $net $mean
    return [list {*}$mean $count]
}
walk $clock_net

# Depth-first order
# At each net the flops come first, each time the nearest to the last one,
# then the nets below, each time the one whose flops lie nearest.
set order {}
set position {0 0}

proc visit {net} {
    set flops [dict get $::sinks $net]
    while {[llength $flops]} {
        set best 0
        set best_distance {}
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set d [distance $::position [cell_center [lindex $flops $i]]]
            if {$best_distance eq "" || $d < $best_distance} { set best $i; set best_distance $d }
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend ::order $inst
        set ::position [cell_center $inst]
    }
    set below [lmap child [dict get $::children $net] { if {![dict exists $::center $child]} continue; set child }]
    while {[llength $below]} {
        set best 0
        set best_distance {}
        for {set i 0} {$i < [llength $below]} {incr i} {
            set d [distance $::position [dict get $::center [lindex $below $i]]]
            if {$best_distance eq "" || $d < $best_distance} { set best $i; set best_distance $d }
        }
        set child [lindex $below $best]
        set below [lreplace $below $best $best]
        visit $child
    }
}
set first_port [$block findBTerm "${scan_in_port}\[0\]"]
lassign [$first_port getFirstPinLocation] found port_x port_y
set position [list $port_x $port_y]
visit $clock_net

set flop_count 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr flop_count } }
if {[llength $order] != $flop_count} {
    flow_fail "the clock tree reaches [llength $order] of $flop_count scan flops"
}

# Chains
# The order is cut into equal pieces, which go to the chains whose ports
# lie nearest their ends.
set pieces {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    lappend pieces [lrange $order $first $last]
}

proc port_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "no port $name" }
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
}

proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [list $item {*}$rest]
        }
    }
    return $result
}

set best_cost {}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chains $chain }
foreach assignment [permutations $chains] {
    set cost 0
    foreach piece $pieces chain $assignment {
        incr cost [distance [port_place "${scan_in_port}\[$chain\]"] [cell_center [lindex $piece 0]]]
        incr cost [distance [cell_center [lindex $piece end]] [port_place "${scan_out_port}\[$chain\]"]]
    }
    if {$best_cost eq "" || $cost < $best_cost} { set best_cost $cost; set best $assignment }
}

proc is_synchronizer {inst} {
    foreach pattern $::scan_synchronizer_patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# Old chains
# Every scan input leaves its net, and buffers that served only the old
# chains go with the nets they drove.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}

set old_nets {}
foreach inst $order {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
    $iterm disconnect
}

proc chain_source {name} {
    set net [[$::block findBTerm $name] getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} { return $net }
        set next [[[lindex $loads 0] getInst] findITerm Y]
        if {[$next getNet] eq "NULL"} { return $net }
        set net [$next getNet]
    }
}

proc chain_sink {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { return [[$iterm getInst] findITerm A] }
    }
    return $bterm
}

# Stitch
set removed 0
set report [open $reports/scan_chains.txt w]
puts $report "chain length leaves first last wire_um"
foreach piece $pieces chain $best {
    if {[is_synchronizer [lindex $piece end]]} {
        for {set index [expr {[llength $piece] - 2}]} {$index >= 0} {incr index -1} {
            if {![is_synchronizer [lindex $piece $index]]} break
        }
        if {$index < 0} { flow_fail "chain $chain holds synchronizers only" }
        set moved [lindex $piece $index]
        set piece [linsert [lreplace $piece $index $index] end $moved]
    }

    set source [chain_source "${scan_in_port}\[$chain\]"]
    set wire 0
    set leaves 0
    set previous {}
    foreach inst $piece {
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getName]"]
            $output connect $net
        }
        set source [$output getNet]
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne ""} {
            incr wire [distance [cell_center $previous] [cell_center $inst]]
            if {$leaf ne [[$previous findITerm CLK] getNet]} { incr leaves }
        }
        set previous $inst
    }

    set sink [chain_sink "${scan_out_port}\[$chain\]"]
    if {[$sink getNet] ne "NULL"} { lappend old_nets [$sink getNet] }
    $sink disconnect
    $sink connect $source
    puts $report [format "%d %d %d %s %s %.0f" $chain [llength $piece] [expr {$leaves + 1}] \
        [[lindex $piece 0] getName] [[lindex $piece end] getName] [flow_microns $wire]]
}
close $report

set pending [lsort -unique $old_nets]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[net_loads $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

foreach inst $order {
    if {[string match spare_c* [$inst getName]]} { $inst setDoNotTouch 1 }
}

puts "scan: $flop_count flops in $scan_chains chains by clock leaf, $removed old chain buffers removed"
flow_check_constraints $reports/check_setup.txt
