# Hold repair on the extracted routes

# The repairs before routing aim at 15 ps of hold on estimated wires, and a
# few ends come out of the router some picoseconds short of it. Each end
# under the margin at the fast corner gets a hold cell in front of its pin,
# placed beside it, and only the nets it touches are routed again. A cell
# takes its pin's wire off the driver's net, which speeds up the other
# loads, so the check and the repair go round until no end is short.
set block [flow_block]
set spef $env(FLOW_BUILD)/$stage/route.spef

proc extract_routes {} {
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
    write_spef $::spef
    read_spef $::spef
}

# Paths from input ports get more, because the sign-off counts their delay
# from a reference register's clock as it extracts it, which has read up
# to 4 ps earlier than ours.
proc short_ends {} {
    set shortfalls [dict create]
    set pins [dict create]
    foreach {margin from} [list $::hold_eco_margin {} $::hold_eco_input_margin [list -from [all_inputs -no_clocks]]] {
        foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
                {*}$from -slack_max $margin] {
            set pin [$path_end pin]
            set name [get_full_name $pin]
            set shortfall [expr {$margin - [sta::time_sta_ui [$path_end slack]]}]
            if {![dict exists $shortfalls $name] || $shortfall > [dict get $shortfalls $name]} {
                dict set shortfalls $name $shortfall
                dict set pins $name $pin
            }
        }
    }
    set found {}
    dict for {name shortfall} $shortfalls { lappend found [list [dict get $pins $name] $shortfall] }
    return $found
}

# An end keeps at least this much setup once its hold cell is in. It is the
# margin of the repair on the global routes unless the settings give one of
# its own.
set setup_guard [expr {[info exists hold_eco_setup_margin] ? $hold_eco_setup_margin : $groute_setup_margin}]

extract_routes
set setup_before [sta::worst_slack -max -scene slow]
set hold_before [sta::worst_slack -min -scene fast]
set report [open $reports/hold_eco.txt w]
puts $report [format "%-5s %-60s %9s %9s %s" round end hold setup cell]
set index 0
set total 0

for {set round 1} {$round <= $hold_eco_rounds} {incr round} {
    set ends [short_ends]
    puts [format "hold eco: round %d, %d ends under %.1f ps at the fast corner (%.1f ps from inputs)" $round [llength $ends] \
        $hold_eco_margin $hold_eco_input_margin]
    if {![llength $ends]} break

    # Every placed cell is locked, so that only the hold cells move.
    set unlocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    global_route -start_incremental

    # The cell is sized for the end's shortfall, and an end whose setup
    # slack would not keep the repairs' own margin is left as it is.
    set touched {}
    set inserted 0
    foreach entry $ends {
        lassign $entry pin shortfall
        set pin_name [get_full_name $pin]
        set setup [get_property $pin slack_max]
        set slack [get_property $pin slack_min]
        set master_name [lindex $hold_eco_cells end]
        foreach {delay candidate} $hold_eco_cells {
            if {$delay >= $shortfall} { set master_name $candidate; break }
        }
        set load [sta::sta_to_db_pin $pin]
        if {$load eq "NULL" || [[$load getInst] isDoNotTouch] || $setup - 2 * [lindex $hold_eco_cells 0] < $setup_guard} {
            puts $report [format "%-5d %-60s %9.1f %9.1f left" $round $pin_name $slack $setup]
            continue
        }
        set net [$load getNet]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${stage}_$index]
        set new_net [odb::dbNet_create $block ${stage}_${index}_net]
        incr index
        $load disconnect
        $load connect $new_net
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $new_net
        lassign [$load getAvgXY] found x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend touched $net $new_net
        incr inserted
        puts $report [format "%-5d %-60s %9.1f %9.1f %s" $round $pin_name $slack $setup $master_name]
    }
    incr total $inserted

    detailed_placement
    check_placement -verbose
    foreach inst $unlocked { $inst setPlacementStatus PLACED }
    flow_connect_supplies

    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    set handle [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    puts "router: $violations violations left"
    if {$violations} { flow_fail "$violations routing violations, see $reports/route_drc.rpt" }

    extract_routes
    if {!$inserted} break
}
close $report

flow_report_corners $reports
puts [format "hold eco: %d hold cells; setup %.1f to %.1f ps at the slow corner, hold %.1f to %.1f ps at the fast corner" \
    $total $setup_before [sta::worst_slack -max -scene slow] $hold_before [sta::worst_slack -min -scene fast]]
