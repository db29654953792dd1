# Hold buffers of a routed database by class and by cell

source $env(FLOW_CONFIG)
source flow/common.tcl

set input $env(FLOW_INPUT)
read_db $input
set block [flow_block]

proc area {box} { return [expr {[flow_microns [$box dx]] * [flow_microns [$box dy]]}] }
proc cell_area {master} { return [expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}] }

# Hold and spare cells
# Spare cells are named spare_* and never count as hold cells, even where a
# metal change has put one on a hold path.
set hold {}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        incr spare_count
        set spare_area [expr {$spare_area + [cell_area [$inst getMaster]]}]
    } elseif {[string match hold* $name]} {
        dict set hold $name $inst
    }
}

proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

# Ends of a chain
# The kinds of pin that a hold cell's output reaches through later hold
# cells: scan (SI of a scan flop), macro, or other (any other pin or port).
set ends_of {}
proc chain_ends {inst} {
    set name [$inst getName]
    if {[dict exists $::ends_of $name]} { return [dict get $::ends_of $name] }
    dict set ::ends_of $name {}
    set kinds {}
    foreach out [signal_pins $inst out] {
        set net [$out getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { lappend kinds other }
        foreach iterm [$net getITerms] {
            if {$iterm eq $out || ![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set master [$sink getMaster]
            if {[dict exists $::hold [$sink getName]]} {
                lappend kinds {*}[chain_ends $sink]
            } elseif {[$master isBlock]} {
                lappend kinds macro
            } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend kinds scan
            } else {
                lappend kinds other
            }
        }
    }
    set kinds [lsort -unique $kinds]
    dict set ::ends_of $name $kinds
    return $kinds
}

# Source of a chain
# A chain comes from an input port if the net before its first hold cell is
# a port's net, or the output of the port's buffer: a cell named input*, or
# a buffer whose input is a port's net.
proc port_net {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return 1 }
    }
    return 0
}

proc from_port {inst} {
    set seen {}
    while {1} {
        dict set seen [$inst getName] 1
        set net [[lindex [signal_pins $inst in] 0] getNet]
        if {$net eq "NULL"} { return 0 }
        if {[port_net $net]} { return 1 }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return 0 }
        if {![dict exists $::hold [$driver getName]] || [dict exists $seen [$driver getName]]} break
        set inst $driver
    }
    if {[string match input* [$driver getName]]} { return 1 }
    if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    foreach iterm [signal_pins $driver in] {
        if {[$iterm getNet] ne "NULL" && [port_net [$iterm getNet]]} { return 1 }
    }
    return 0
}

# Classes
# A chain whose ends are of several kinds goes to the first class that
# applies: scan hop, then into memory, then from input port.
set classes {scan_hop into_memory from_input_port register_to_register}
set class_count [dict create]
set class_area [dict create]
foreach class $classes {
    dict set class_count $class 0
    dict set class_area $class 0.0
}
set cell_count [dict create]
set cell_area_sum [dict create]
set mixed 0
set hold_area 0.0
dict for {name inst} $hold {
    set kinds [chain_ends $inst]
    if {[llength $kinds] > 1} { incr mixed }
    if {"scan" in $kinds} {
        set class scan_hop
    } elseif {"macro" in $kinds} {
        set class into_memory
    } elseif {[from_port $inst]} {
        set class from_input_port
    } else {
        set class register_to_register
    }
    set master [$inst getMaster]
    set size [cell_area $master]
    dict incr class_count $class
    dict set class_area $class [expr {[dict get $class_area $class] + $size}]
    dict incr cell_count [$master getName]
    if {![dict exists $cell_area_sum [$master getName]]} { dict set cell_area_sum [$master getName] 0.0 }
    dict set cell_area_sum [$master getName] [expr {[dict get $cell_area_sum [$master getName]] + $size}]
    set hold_area [expr {$hold_area + $size}]
}

# Whole layout
# Utilization counts cells, taps and macros over the core and leaves the
# fillers out. The SLVT share is taken over the core cells.
set core_area [area [$block getCoreArea]]
set used 0.0
set instance_count 0
set cell_total 0
set cell_total_area 0.0
set vt_total 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} continue
    incr instance_count
    set used [expr {$used + [area [$inst getBBox]]}]
    if {[$master isBlock]} continue
    incr cell_total
    set cell_total_area [expr {$cell_total_area + [cell_area $master]}]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
        incr vt_total
        if {$flavor eq "SL"} { incr slvt }
    }
}
set utilization [expr {$used / $core_area}]
set slvt_share [expr {$vt_total ? double($slvt) / $vt_total : 0.0}]

# Table
set rule "# mixed chains: $mixed hold cells reach pins of several kinds, counted as scan hop, else into memory, else from input port"
puts "hold census of $input"
puts $rule
puts [format "%-24s %8s %12s" class cells "area um2"]
foreach class $classes {
    puts [format "%-24s %8d %12.2f" $class [dict get $class_count $class] [dict get $class_area $class]]
}
puts [format "%-24s %8s %12s" cell cells "area um2"]
foreach master [lsort [dict keys $cell_count]] {
    puts [format "%-24s %8d %12.2f" $master [dict get $cell_count $master] [dict get $cell_area_sum $master]]
}
puts [format "%-24s %8d %12.2f" "hold cells" [dict size $hold] $hold_area]
puts [format "%-24s %8d %12.2f" "spare cells" $spare_count $spare_area]
puts [format "%-24s %8d %12.2f" "standard cells" $cell_total $cell_total_area]
puts [format "%-24s %8s %12.2f" "core" "" $core_area]
puts [format "%-24s %8.1f%% of the standard-cell area" "hold share" [expr {100 * $hold_area / $cell_total_area}]]
puts [format "%-24s %8.3f (%d instances, fill left out)" "utilization" $utilization $instance_count]
puts [format "%-24s %8.1f%% of %d core cells" "SLVT share" [expr {100 * $slvt_share}] $vt_total]

# CSV
if {[info exists env(HOLD_CENSUS_CSV)] && $env(HOLD_CENSUS_CSV) ne ""} {
    set csv [open $env(HOLD_CENSUS_CSV) w]
    puts $csv "# generated by scripts/hold_census.tcl from $input"
    puts $csv $rule
    puts $csv [format "# utilization %.4f, SLVT share %.4f" $utilization $slvt_share]
    puts $csv "group,name,count,area_um2"
    foreach class $classes {
        puts $csv [format "class,%s,%d,%.3f" $class [dict get $class_count $class] [dict get $class_area $class]]
    }
    foreach master [lsort [dict keys $cell_count]] {
        puts $csv [format "cell,%s,%d,%.3f" $master [dict get $cell_count $master] [dict get $cell_area_sum $master]]
    }
    puts $csv [format "total,hold_cells,%d,%.3f" [dict size $hold] $hold_area]
    puts $csv [format "total,spare_cells,%d,%.3f" $spare_count $spare_area]
    puts $csv [format "total,standard_cells,%d,%.3f" $cell_total $cell_total_area]
    puts $csv [format "total,instances,%d,%.3f" $instance_count $used]
    puts $csv [format "total,slvt_cells,%d," $slvt]
    puts $csv [format "total,core_cells,%d," $vt_total]
    puts $csv [format "total,core,,%.3f" $core_area]
    close $csv
}
