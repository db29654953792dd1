# Scan chains by location

set block [flow_block]

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

proc is_synchronizer {inst} {
    foreach pattern $::scan_synchronizer_patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# Flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [cell_center $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} { flow_fail "only $flop_count scan flops" }

# Stripes
# Each chain takes a stripe of the core with an equal share of the flops,
# and snakes through it in columns: up the first, down the second, so that
# it starts and ends by the south edge, where the scan ports are.
set column_width [flow_dbu $scan_column_width]
set by_x [lsort -integer -index 1 $flops]
set stripes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    lappend stripes [lrange $by_x $first $last]
}

proc snake {stripe column_width} {
    set x_min [lindex $stripe 0 1]
    set x_max [lindex $stripe end 1]
    set columns [expr {max(2, int(ceil(double($x_max - $x_min + 1) / $column_width)))}]
    if {$columns % 2} { incr columns }
    set step [expr {double($x_max - $x_min + 1) / $columns}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} { set members($column) {} }
    foreach flop $stripe {
        set column [expr {min($columns - 1, int(([lindex $flop 1] - $x_min) / $step))}]
        lappend members($column) $flop
    }
    for {set column 0} {$column < $columns} {incr column} {
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -integer $direction -index 2 $members($column)] { lappend order [lindex $flop 0] }
    }
    return $order
}

# Ports
# Chains go to the stripes in the order of their scan_in pins along the edge.
set chain_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "${scan_in_port}\[$chain\]"]
    if {$bterm eq "NULL"} { flow_fail "no port ${scan_in_port}\[$chain\]" }
    lassign [$bterm getFirstPinLocation] found x y
    lappend chain_ports [list $chain $x]
}
set chain_ports [lsort -integer -index 1 $chain_ports]

# Stitch
set old_nets {}
set report [open $reports/scan_chains.txt w]
puts $report "chain length first last wire_um"
foreach stripe $stripes port $chain_ports {
    set chain [lindex $port 0]
    set order [snake $stripe $column_width]

    # No chain may end on a synchronizer: the nearest flop that is none
    # takes the last place.
    if {[is_synchronizer [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![is_synchronizer [lindex $order $index]]} break
        }
        if {$index < 0} { flow_fail "chain $chain holds synchronizers only" }
        set moved [lindex $order $index]
        set order [linsert [lreplace $order $index $index] end $moved]
    }

    set source [port_net $block "${scan_in_port}\[$chain\]"]
    set wire 0
    set previous {}
    foreach inst $order {
        [$inst findITerm SI] connect $source
        set source [output_net $block $inst]
        if {$previous ne ""} {
            lassign [cell_center $previous] x1 y1
            lassign [cell_center $inst] x2 y2
            incr wire [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        set previous $inst
    }

    set out_port [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {$out_port eq "NULL"} { flow_fail "no port ${scan_out_port}\[$chain\]" }
    if {[$out_port getNet] ne "NULL"} { lappend old_nets [$out_port getNet] }
    $out_port disconnect
    $out_port connect $source
    puts $report [format "%d %d %s %s %.0f" $chain [llength $order] [[lindex $order 0] getName] \
        [[lindex $order end] getName] [flow_microns $wire]]
    if {[llength $order] > $scan_max_length} {
        puts "scan: chain $chain holds [llength $order] flops, over $scan_max_length"
    }
}
close $report

# Cells that tied the scan outputs low
# Walk back from the nets that the scan outputs left, and remove each
# driver whose net no longer has a load.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[net_loads $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

puts "scan: $flop_count flops in $scan_chains chains"
flow_check_constraints $reports/check_setup.txt
