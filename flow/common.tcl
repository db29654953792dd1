# Procedures shared by the stage scripts

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    error $message
}

proc flow_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc flow_microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc flow_block {} {
    return [[[ord::get_db] getChip] getBlock]
}

# Strict queries
# While the constraints are read, a query that matches nothing is an error,
# so that a constraint never silently falls on no object. Queries with
# -quiet keep their usual meaning.
set flow_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs}

proc flow_strict_queries {on} {
    foreach query $::flow_queries {
        if {$on} {
            rename ::sta::$query ::sta::${query}_unchecked
            proc ::sta::$query {args} [string map [list QUERY $query] {
                set found [::sta::QUERY_unchecked {*}$args]
                if {![llength $found] && "-quiet" ni $args} {
                    flow_fail "constraint query 'QUERY $args' matches nothing"
                }
                return $found
            }]
            rename ::$query {}
            proc ::$query {args} "tailcall ::sta::$query {*}\$args"
        } else {
            rename ::$query {}
            rename ::sta::$query {}
            rename ::sta::${query}_unchecked ::sta::$query
            namespace eval :: [list namespace import ::sta::$query]
        }
    }
}

proc flow_read_constraints {sdc} {
    flow_strict_queries 1
    set failed [catch {read_sdc $sdc} message]
    flow_strict_queries 0
    if {$failed} { flow_fail "constraints $sdc: $message" }
}

# Corners
# Stages up to placement time the slow corner alone. From the clock tree on,
# the fast corner joins it for hold, and the SDC is read with the tree built,
# so that port budgets count from the registers' mean clock arrival.
proc flow_corners {} {
    if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} { return $::env(FLOW_CORNERS) }
    return slow
}

proc flow_read_libraries {corners} {
    foreach corner $corners {
        set libs [expr {$corner eq "fast" ? $::env(FLOW_FAST_LIBS) : $::env(FLOW_LIBS)}]
        foreach lib $libs {
            if {[llength $corners] == 1} { read_liberty $lib } else { read_liberty -corner $corner $lib }
        }
    }
}

# Design
proc flow_load_design {input} {
    set corners [flow_corners]
    if {[llength $corners] > 1} { define_corners {*}$corners }
    if {[file extension $input] eq ".v"} {
        foreach lef $::env(FLOW_LEFS) { read_lef $lef }
        flow_read_libraries $corners
        read_verilog $input
        link_design $::env(FLOW_TOP)
    } else {
        read_db $input
        flow_read_libraries $corners
    }
    set_dont_use $::env(FLOW_DONT_USE)
    if {[info exists ::env(FLOW_CLOCK_TREE)] && $::env(FLOW_CLOCK_TREE) eq "1"} { set ::clock_tree_built 1 }
    flow_read_constraints $::env(FLOW_SDC)
    source $::env(FLOW_WIRE_RC)
    set_wire_rc -clock -layer $::route_clock_rc_layer
    if {[llength [[flow_block] getTrackGrids]]} {
        set_routing_layers -signal $::route_signal_layers -clock $::route_clock_layers
    }
}

proc flow_save {stage} {
    set out $::env(FLOW_BUILD)/$stage
    file mkdir $out
    write_def $out/$stage.def
    write_db $out/$stage.odb
}

proc flow_report_dir {stage} {
    set dir $::env(FLOW_BUILD)/$stage/reports
    file mkdir $dir
    return $dir
}

# Constraint check
# check_setup only warns, so its report is read back: every line it writes
# names a gap (an unconstrained endpoint, a port without delay, a loop).
proc flow_check_constraints {report} {
    check_setup -verbose > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        flow_fail "the constraints leave gaps, see $report"
    }
}

# Macro legality
proc flow_macros {} {
    set found {}
    foreach inst [[flow_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc flow_check_macros {} {
    set block [flow_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [flow_macros] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
            lappend faults "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name at ($x $y) is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        foreach fault $faults { puts "macro fault: $fault" }
        flow_fail "illegal macro placement"
    }
    puts "macros: [llength $boxes] placed legally"
}

# ECO room
# The box between the two response tables and below them, in microns,
# where the threshold ECO will add its cells.
proc flow_eco_region {} {
    set tables {}
    foreach inst [flow_macros] {
        if {[[$inst getMaster] getName] eq "fakeram_32x46"} { lappend tables [$inst getName] }
    }
    if {[llength $tables] != 2} { flow_fail "expected two response tables, found [llength $tables]" }
    set boxes [lmap name [lsort -dictionary $tables] { [[flow_block] findInst $name] getBBox }]
    lassign $boxes west east
    if {[$west xMin] > [$east xMin]} { lassign [list $east $west] west east }
    set left [expr {[flow_microns [$west xMax]] + $::macro_halo}]
    set right [expr {[flow_microns [$east xMin]] - $::macro_halo}]
    set top [flow_microns [[[flow_block] getCoreArea] yMax]]
    set bottom [expr {min([flow_microns [$west yMin]], [flow_microns [$east yMin]]) - $::eco_depth}]
    return [list $left $bottom $right $top]
}

# Supply connections
# Every supply pin of every instance must sit on a supply net, and each
# supply net must be one connected grid.
proc flow_check_supply {report_dir {floorplanning 0}} {
    set faults 0
    foreach inst [[flow_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$faults < 20} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
                incr faults
            }
        }
    }
    if {$faults} { flow_fail "$faults supply pins are not connected" }
    set options {}
    if {$floorplanning} { lappend options -floorplanning }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$options -error_file $report_dir/grid_$net.rpt} message]} {
            flow_fail "supply net $net is not one connected grid: $message"
        }
    }
}

# Supply nets
proc flow_connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Timing summary
proc flow_report_timing {dir} {
    report_worst_slack -max -digits 1 > $dir/wns.txt
    report_tns -digits 1 > $dir/tns.txt
    report_checks -path_delay max -group_path_count 20 -format end > $dir/ends.txt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $dir/paths.txt
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    puts [format "timing: WNS %.1f ps, TNS %.1f ps" [expr {min(0, $wns)}] $tns]
}

# Setup and hold at each corner, with the worst ends of each
proc flow_report_corners {dir} {
    set summary [open $dir/corners.txt w]
    puts $summary [format "%-6s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner [flow_corners] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner]
        }
        puts $summary [format "%-6s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $corner {*}$figures]
        puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner {*}$figures]
        report_checks -path_delay max -scenes $corner -group_path_count 20 -format end > $dir/setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $dir/hold_$corner.txt
    }
    close $summary
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/paths.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/hold_paths.txt
}

# Verdicts of the checks on a layout
set flow_passed 0
set flow_failed 0
proc flow_verdict {name faults} {
    if {[llength $faults]} {
        incr ::flow_failed
        puts "FAIL $name"
        foreach fault [lrange $faults 0 19] { puts "     $fault" }
        if {[llength $faults] > 20} { puts "     and [expr {[llength $faults] - 20}] more" }
    } else {
        incr ::flow_passed
        puts "PASS $name"
    }
}
