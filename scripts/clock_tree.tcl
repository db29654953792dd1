# Clock insertion delay and port-register skew of a final layout, one corner per run

source $env(FLOW_CONFIG)
source flow/common.tcl

flow_load_design $env(FLOW_INPUT)
if {[info exists env(FLOW_SPEF)] && $env(FLOW_SPEF) ne ""} {
    read_spef $env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
set label $env(CLOSURE_LABEL)
set out [open $env(CLOSURE_OUT) w]
set faults {}

proc emit {line} {
    puts $::out $line
    puts $line
}

# Rising-edge arrival halfway between the early and the late figure, in ps,
# or an empty string where no clock reaches the pin.
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc pin_name {pin} { return [get_full_name $pin] }
proc master_of {pin} { return [get_property [get_property $pin instance] ref_name] }

# Count, min, mean and max of a group of clock pins, with each pin's time.
# Pins that no clock reaches become faults.
proc measure {group pins} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time eq ""} {
            lappend ::faults "$group: no clock arrival at [pin_name $pin]"
            continue
        }
        dict set times [pin_name $pin] $time
    }
    if {![dict size $times]} {
        lappend ::faults "$group: nothing to measure"
        return {}
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [dict create count [llength $values] min [tcl::mathfunc::min {*}$values] mean $mean \
        max [tcl::mathfunc::max {*}$values] times $times]
}

proc register_clock_pin {data_pin} {
    set inst [get_property $data_pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} { return {} }
    return [get_pins -quiet -of_objects $inst -filter "name == CLK"]
}

# Sinks
# Every clock pin that the core clock reaches; clock gates pass it on and are
# no sinks.
set sinks [get_fanout -from [get_ports $clock_port] -endpoints_only -flat]
set sram_pins {}
set flop_pins {}
foreach pin $sinks {
    if {[string match fake* [master_of $pin]]} { lappend sram_pins $pin } else { lappend flop_pins $pin }
}
set axi_gate [get_cells u_axi_clock_gate.*]
set axi_pins [get_fanout -from [get_pins -of_objects $axi_gate -filter "name == GCLK"] -endpoints_only -flat]
set axi_names [lmap pin $axi_pins { pin_name $pin }]
set core_pins [lmap pin $flop_pins { if {[pin_name $pin] in $axi_names} continue; set pin }]

# The tree
# A sink must hang on a tree buffer, or on a clock gate that does. Without
# one (before the tree is built, or with a pin left on the port) insertion
# delay has no meaning, so this is a fault and not a figure.
proc clock_driver {pin} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { return "the port" }
    return [lindex $drivers 0]
}
proc on_tree {pin} {
    set driver [clock_driver $pin]
    if {$driver eq "the port"} { return 0 }
    set master [master_of $driver]
    if {$master in $::cts_buffers} { return 1 }
    if {[string match ICG* $master]} {
        return [on_tree [get_pins -of_objects [get_property $driver instance] -filter "name == CLK"]]
    }
    return 0
}
set bare 0
foreach pin $sinks {
    if {![on_tree $pin]} {
        if {$bare < 5} {
            set driver [clock_driver $pin]
            if {$driver ne "the port"} { set driver "[get_full_name $driver] ([master_of $driver])" }
            lappend faults "[pin_name $pin] is driven by $driver, not by the tree"
        }
        incr bare
    }
}
if {$bare} { lappend faults "$bare of [llength $sinks] clock sinks hang on no tree buffer" }
set tree_buffers 0
foreach cell [get_cells -quiet clkbuf*] {
    if {[get_property $cell ref_name] in $cts_buffers} { incr tree_buffers }
}
if {!$tree_buffers} { lappend faults "no clock tree buffer in the layout" }
if {[llength $faults]} {
    close $out
    flow_verdict "clock tree figures $label" $faults
    exit 1
}

emit [format "%-34s %6s %8s %8s %8s %8s" "clock tree $label" pins min mean max spread]

# Core and AXI registers
set figures {}
foreach {group pins} [list "core registers (clk)" $core_pins "AXI registers (axi_clk)" $axi_pins] {
    set found [measure $group $pins]
    if {![dict size $found]} continue
    dict set figures $group $found
    emit [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f" $group [dict get $found count] [dict get $found min] \
        [dict get $found mean] [dict get $found max] [expr {[dict get $found max] - [dict get $found min]}]]
}
set core_mean [expr {[dict exists $figures "core registers (clk)"] ? [dict get $figures "core registers (clk)" mean] : 0}]

# AXI clock gate
foreach name {CLK GCLK} {
    set time [arrival [get_pins -of_objects $axi_gate -filter "name == $name"]]
    if {$time eq ""} {
        lappend faults "AXI clock gate: no clock arrival at $name"
        continue
    }
    emit [format "%-34s %6s %8s %8.1f" "AXI clock gate $name" 1 "" $time]
}

# SRAM clock pins, against the core registers' mean arrival
# Ten SRAMs, of which the four history banks have two clock pins each.
emit [format "%-52s %-18s %8s %8s" "SRAM clock pin" macro arrival offset]
if {[llength $sram_pins] != 14} { lappend faults "expected 14 SRAM clock pins, found [llength $sram_pins]" }
foreach pin [lsort -dictionary [lmap pin $sram_pins { pin_name $pin }]] {
    set time [arrival [get_pins $pin]]
    if {$time eq ""} {
        lappend faults "no clock arrival at $pin"
        continue
    }
    emit [format "%-52s %-18s %8.1f %+8.1f" $pin [master_of [get_pins $pin]] $time [expr {$time - $core_mean}]]
}

# Port registers
# The registers that take each interface's inputs and drive its outputs,
# measured against the mean arrival of their own clock's registers, as the
# port budgets are counted from that mean.
emit [format "%-34s %6s %8s %8s %8s %8s  %s" "port registers" pins min max mean "offset" "furthest from mean"]
foreach {side pattern clock_group} {west fe_* "core registers (clk)" east dec_* "core registers (clk)"
        north s_axi_* "AXI registers (axi_clk)"} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set pins {}
    if {[llength $inputs]} {
        foreach data [get_fanout -from $inputs -endpoints_only -flat] {
            set clock_pin [register_clock_pin $data]
            if {[llength $clock_pin]} { lappend pins $clock_pin }
        }
    }
    if {[llength $outputs]} {
        foreach start [get_fanin -to $outputs -startpoints_only -flat] {
            if {[string first / [get_full_name $start]] >= 0} { lappend pins $start }
        }
    }
    set unique {}
    foreach pin $pins { dict set unique [pin_name $pin] $pin }
    set pins [dict values $unique]
    set found [measure "$side port registers" $pins]
    if {![dict size $found] || ![dict exists $figures $clock_group]} continue
    set mean [dict get $figures $clock_group mean]
    set worst -1
    dict for {name time} [dict get $found times] {
        if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_pin $name
        }
    }
    emit [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f  %s" "$side ($pattern)" [dict get $found count] \
        [dict get $found min] [dict get $found max] $mean $worst $worst_pin]
}

# Clock slew at the sinks
foreach {group pins} [list registers $flop_pins SRAMs $sram_pins] {
    set worst_slew 0
    set worst_slew_pin ""
    foreach pin $pins {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [pin_name $pin]
        }
    }
    emit [format "%-34s %8.1f ps at %s" "worst clock slew at the $group" $worst_slew $worst_slew_pin]
}
emit [format "%-34s %6d" "clock tree buffers" $tree_buffers]

close $out
flow_verdict "clock tree figures $label" $faults
if {$flow_failed} { exit 1 }
