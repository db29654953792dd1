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

# Shared branch of the loop
# Where the settings name clock gates that feed the two halves of a register
# loop, one buffer drives them all before the tree is built, so that the tree
# reaches both halves through one branch. The path that both halves share
# then runs further down the tree, and the pessimism of the derates on it is
# taken back from every check between them.
if {[info exists cts_shared_gates]} {
    set gate_pins {}
    foreach pattern $cts_shared_gates {
        set found 0
        foreach iterm [$clock_net getITerms] {
            if {[string match $pattern [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                lappend gate_pins $iterm
                incr found
            }
        }
        if {$found != 1} { flow_fail "$pattern matches $found clock gate pins on $clock_port" }
    }
    set x 0
    set y 0
    foreach iterm $gate_pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $gate_pins]}]
        set y [expr {$y + $pin_y / [llength $gate_pins]}]
    }
    set shared [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_loop_$clock_port]
    $shared setLocation [expr {int($x)}] [expr {int($y)}]
    $shared setPlacementStatus PLACED
    set shared_net [odb::dbNet_create $block clknet_loop_$clock_port]
    $shared_net setSigType CLOCK
    foreach iterm $gate_pins {
        $iterm disconnect
        $iterm connect $shared_net
    }
    [$shared findITerm Y] connect $shared_net
    [$shared findITerm A] connect $clock_net
    detailed_placement
    puts "clock tree: [$shared getName] drives [llength $gate_pins] clock gates"
}

# Where the settings name a rule for the tree's upper nets, the builder takes
# it in place of its default, which spaces half of the levels wider than the
# estimate of the clock wires assumes.
set cts_options {}
if {[info exists cts_apply_ndr]} { lappend cts_options -apply_ndr $cts_apply_ndr }
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew {*}$cts_options

# The builder may buffer below the shared buffer, but each gate must still
# be reached from it through buffers alone.
if {[info exists cts_shared_gates]} {
    foreach iterm $gate_pins {
        set net [$iterm getNet]
        while 1 {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq $shared} break
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                flow_fail "[[$iterm getInst] getName] is not behind [$shared getName] once the tree is built"
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    puts "clock tree: [llength $gate_pins] clock gates still behind [$shared getName]"
}

# Driver beside the clock pin
# The tree builder puts its root near the middle of the sinks, so in a tall
# core the clock port drives a long wire, which the hand-off's timing view
# can only take as a lumped pin load. Where the settings ask for it, a
# buffer of the root's size goes next to the pin, above the edge rows, and
# drives that wire to the root. The root stays where the builder balanced
# the tree from, because moving it shortens the wires to its near branches
# far more than those to its far ones.
if {[info exists cts_port_driver] && $cts_port_driver} {
    set root ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} { set root [$iterm getInst] }
    }
    if {$root eq "" || [llength [$clock_net getITerms]] != 1} { flow_fail "$clock_port does not drive one root buffer" }
    set master [[ord::get_db] findMaster $cts_root_buffer]
    lassign [[$block findBTerm $clock_port] getFirstPinLocation] found pin_x pin_y
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set driver_x [expr {max([$core xMin], $pin_x - [$master getWidth] / 2)}]
    set driver_y [expr {$pin_y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMin] + 2 * $row_height : [$core yMax] - 3 * $row_height}]
    set driver [odb::dbInst_create $block $master clkbuf_port_$clock_port]
    $driver setLocation $driver_x $driver_y
    $driver setPlacementStatus PLACED
    set trunk [odb::dbNet_create $block clknet_port_$clock_port]
    $trunk setSigType CLOCK
    [$root findITerm A] disconnect
    [$root findITerm A] connect $trunk
    [$driver findITerm Y] connect $trunk
    [$driver findITerm A] connect $clock_net
    puts "clock tree: [$driver getName] beside the $clock_port pin drives the root [$root getName]"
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

# Taps for the SRAM leaf buffers
# Where the settings name tap cells, a leaf buffer hangs on its tree net
# through a tap beside the net's driver, so that the wire to the SRAM and
# the leaf buffer's input do not slow the registers on that net. The tap
# adds a stage, so the candidates come from every level of the tree: the
# nets within reach whose own arrival, with the tap's path added, comes
# nearest the target. Each is tried with each tap cell.
if {[info exists cts_macro_tap_cells]} {
    set tap_masters [lmap cell $cts_macro_tap_cells { [ord::get_db] findMaster $cell }]
    set tap_nets {}
    foreach net $tree_nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found net_x net_y
        set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        lappend tap_nets [list $net $net_x $net_y [clock_arrival $pin slow]]
    }
    puts "clock tree: [llength $tap_nets] tree nets may take an SRAM tap"
}

proc tap_arrival {tap master net net_x net_y probe} {
    $tap swapMaster $master
    $tap setLocation $net_x $net_y
    [$tap findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $probe slow]
    [$tap findITerm A] disconnect
    return $arrival
}

proc hang_through_tap {macro_name buffer x y name probe} {
    global block tap_masters tap_nets target macro_report cts_macro_candidates cts_macro_tap_reach
    set tap [odb::dbInst_create $block [lindex $tap_masters 0] "${name}_tap"]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "${name}_tap_net"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net

    # Delay of the tap's path, from the nearest net
    set reach [flow_dbu $cts_macro_tap_reach]
    set by_distance {}
    foreach entry $tap_nets {
        lassign $entry net net_x net_y net_arrival
        lappend by_distance [list [expr {abs($net_x - $x) + abs($net_y - $y)}] $entry]
    }
    set by_distance [lsort -integer -index 0 $by_distance]
    lassign [lindex $by_distance 0 1] net net_x net_y net_arrival
    set path_delay [expr {[tap_arrival $tap [lindex $tap_masters 0] $net $net_x $net_y $probe] - $net_arrival}]

    set candidates {}
    foreach item $by_distance {
        lassign $item distance entry
        if {$distance > $reach && [llength $candidates] >= $cts_macro_candidates} break
        lassign $entry net net_x net_y net_arrival
        lappend candidates [list [expr {abs($net_arrival + $path_delay - $target)}] $entry]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$cts_macro_candidates - 1}]] {
        lassign [lindex $candidate 1] net net_x net_y net_arrival
        foreach master $tap_masters {
            set arrival [tap_arrival $tap $master $net $net_x $net_y $probe]
            set offset [expr {$arrival - $target}]
            if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
                set best [list $net $offset $arrival $net_x $net_y $master]
            }
        }
    }
    lassign $best net offset arrival net_x net_y master
    $tap swapMaster $master
    $tap setLocation $net_x $net_y
    [$tap findITerm A] connect $net
    puts $macro_report [format "%-40s %-30s %7.1f ps %+7.1f ps %s" $macro_name [$net getName] $arrival $offset [$master getName]]
}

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

    if {[info exists cts_macro_tap_cells]} {
        hang_through_tap $macro_name $buffer $x $pin_y $name $probe
        incr hung
        continue
    }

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
