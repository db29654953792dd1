# Clock tree

set block [flow_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their pins leave the clock net here and go back
# onto the register tree once it stands.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_clock_pins $iterm }
}
if {![llength $macro_clock_pins]} { flow_fail "no SRAM clock pin on $clock_port" }
foreach iterm $macro_clock_pins { $iterm disconnect }
puts "clock tree: [llength $macro_clock_pins] SRAM clock pins set aside"

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew

# Root beside the clock pin
# The tree builder puts its root near the middle of the sinks, so in a tall
# core the clock port drives a long wire, which the hand-off's timing view
# can only take as a lumped pin load. Where the settings ask for it, the
# root moves next to the pin, above the edge rows, and drives that wire
# itself.
if {[info exists cts_root_at_port] && $cts_root_at_port} {
    set root ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} { set root [$iterm getInst] }
    }
    if {$root eq "" || [llength [$clock_net getITerms]] != 1} { flow_fail "$clock_port does not drive one root buffer" }
    lassign [[$block findBTerm $clock_port] getFirstPinLocation] found pin_x pin_y
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set root_x [expr {max([$core xMin], $pin_x - [[$root getMaster] getWidth] / 2)}]
    set root_y [expr {$pin_y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMin] + 2 * $row_height : [$core yMax] - 3 * $row_height}]
    $root setLocation $root_x $root_y
    puts "clock tree: root [$root getName] moved beside the $clock_port pin"
}

# Ungated tree
# Nets of the tree that reach registers through buffers alone, found by a
# walk from the clock port. Clock gates end the walk.
proc is_buffer {master} {
    return [expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]]}]
}
set tree_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer [$inst getMaster]]} continue
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL"} { lappend pending $out_net }
    }
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        return [list $x $y]
    }
    return {}
}

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        flow_fail "no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# SRAM leaf buffers
# Each SRAM gets a buffer beside its clock pins. Of the tree nets nearest to
# it, the buffer goes on the one that gives the SRAM the registers' mean
# clock arrival at the slow corner, so that it is clocked with them.
set ::clock_tree_built 1
estimate_parasitics -placement
set target [mean_clock_arrival $clock_port slow]
puts [format "clock tree: registers' mean clock arrival %.1f ps at the slow corner" $target]

set halo [flow_dbu $macro_halo]
set by_macro [dict create]
foreach iterm $macro_clock_pins { dict lappend by_macro [[$iterm getInst] getName] $iterm }
set hung 0
set macro_report [open $reports/sram_clocks.txt w]
puts $macro_report [format "%-40s %-30s %9s %9s" sram "tree net" "arrival" "offset"]
dict for {macro_name iterms} $by_macro {
    set macro [$block findInst $macro_name]
    set box [$macro getBBox]
    set master [[ord::get_db] findMaster [expr {[llength $iterms] > 1 ? $cts_macro_buffer_double : $cts_macro_buffer}]]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $halo - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }

    set name "clock_leaf_[regsub -all {[^A-Za-z0-9]+} $macro_name _]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $iterms { $iterm connect $leaf_net }
    set probe "$macro_name/[[[lindex $iterms 0] getMTerm] getName]"

    set candidates {}
    foreach net $tree_nets {
        set place [net_driver_location $net]
        if {![llength $place]} continue
        lassign $place net_x net_y
        lappend candidates [list [expr {abs($net_x - $x) + abs($net_y - $pin_y)}] $net]
    }
    set best ""
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$cts_macro_candidates - 1}]] {
        set net [lindex $candidate 1]
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [clock_arrival $probe slow]
        set offset [expr {$arrival - $target}]
        if {$best eq "" || abs($offset) < abs([lindex $best 1])} { set best [list $net $offset $arrival] }
        [$buffer findITerm A] disconnect
    }
    lassign $best net offset arrival
    [$buffer findITerm A] connect $net
    puts $macro_report [format "%-40s %-30s %7.1f ps %+7.1f ps" $macro_name [$net getName] $arrival $offset]
    incr hung
}
close $macro_report
puts "clock tree: $hung SRAMs hung on the register tree"

flow_connect_supplies
detailed_placement
check_placement -verbose

# Tree report
estimate_parasitics -placement
report_cts -out_file $reports/cts.txt
report_clock_latency > $reports/latency.txt
report_clock_skew > $reports/skew_setup.txt
report_clock_skew -hold > $reports/skew_hold.txt
flow_report_timing $reports
