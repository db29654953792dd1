# Metal-only change: spare cells joined to the changed cones

source $env(FLOW_CONFIG)
source flow/common.tcl

set out $env(FLOW_METAL_OUT)
file mkdir $out
read_db $env(FLOW_INPUT)
source $env(FLOW_METAL_PATCH)
set block [flow_block]

# Nets whose pins change are routed again; every other wire stays.
set changed [dict create]
set lost [dict create]
proc change {net} {
    if {$net ne "NULL"} { dict set ::changed [$net getName] $net }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { flow_fail "no net $name" }
    return $net
}

proc join_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        change $old
        dict set ::lost [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net [find_net $net_name]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    change $net
    $inst setDoNotTouch $held
}

# Base layers before the change
proc cell_table {} {
    set rows {}
    foreach inst [$::block getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort -index 0 $rows]
}
set cells_before [cell_table]

# A new net must not take the name of a net that the layout has: the pins
# would join that net.
foreach name $metal_new_nets {
    if {[$block findNet $name] ne "NULL"} { flow_fail "new net $name exists in the layout" }
    if {[odb::dbNet_create $block $name] eq "NULL"} { flow_fail "cannot create net $name" }
}

# Spare gates
# Each pin leaves its cluster's tie net for the cone's net. A spare must be
# free: inputs on the tie net, outputs open.
set used {}
foreach entry $metal_cells {
    lassign $entry name master connections
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { flow_fail "no spare $name of $master" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { flow_fail "spare $name is in use" }
        if {[$iterm isInputSignal] && ![string match spare_c*_tie_lo [[$iterm getNet] getName]]} { flow_fail "spare $name is in use" }
    }
    foreach {pin net_name} $connections { join_pin $inst $pin $net_name }
    lappend used $name
}

# Spare flops
# Clock, scan enable and scan input stay; the data input leaves the tie.
foreach entry $metal_registers {
    lassign $entry name net_name register
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} { flow_fail "no spare flop $name" }
    if {![string match spare_c*_tie_lo [[[$inst findITerm D] getNet] getName]]} { flow_fail "spare flop $name is in use" }
    join_pin $inst D $net_name
    change [[$inst findITerm QN] getNet]
    lappend used $name
    puts "metal: $register on $name"
}

# Base ends that take the new cones
# The old cone keeps its cells, which a metal change cannot remove, and
# loses this load.
foreach entry $metal_rewire {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { flow_fail "no instance $name" }
    join_pin $inst $pin $net_name
}

if {[cell_table] ne $cells_before} { flow_fail "the cells changed" }

# Changed nets
# A net that lost a pin loses its wires. A net that only gained pins keeps
# them, and the router adds the branches to its new pins.
set kept 0
foreach {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $lost $name] || !$env(FLOW_METAL_KEEP_WIRES)} {
        odb::dbWire_destroy $wire
    } else {
        incr kept
    }
}
set handle [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $handle $name }
close $handle
# Port order of the database, which the final database must keep, since the
# abstract lists its pins in that order
set handle [open $out/port_order.txt w]
foreach bterm [$block getBTerms] { puts $handle [$bterm getName] }
close $handle
set handle [open $out/used_spares.txt w]
foreach name [lsort $used] { puts $handle $name }
close $handle

write_def $out/patched.def
write_db $out/patched.odb
puts "metal: [llength $used] spares used, [dict size $changed] nets to route, $kept of them keep their wires"
