# Slack of every port path at one corner, of the routed block or of its
# timing view in a wrapper

source $env(FLOW_CONFIG)
source flow/common.tcl

set wrapper [info exists env(FLOW_VIEW)]
if {$wrapper} {
    flow_read_libraries [flow_corners]
    read_liberty $env(FLOW_VIEW)
    read_verilog $env(FLOW_WRAPPER)
    link_design $env(FLOW_TOP)_wrapper
    flow_read_constraints $env(FLOW_WRAPPER_SDC)
} else {
    if {[info exists env(FLOW_TIMING_VIEW)]} { set ::timing_view 1 }
    flow_load_design $env(FLOW_INPUT)
    read_spef $env(FLOW_SPEF)
}

# The block's port budgets count from a reference register inside it. Clock
# pessimism shared with that register is left out, because the channel top
# shares no clock path with it and the view cannot hold it.
sta::set_crpr_enabled 0

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

# Worst path of one side through a port, with its clocks and its required time
proc port_path {direction port side} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [sta::find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

set out [open $env(FLOW_PORT_SLACKS) w]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set pin [get_ports $port]
    set direction [get_property $pin direction]
    if {$direction ni {input output} || [sta::is_clock [sta::get_port_pin $pin]]} continue
    foreach side {max min} check {setup hold} {
        set end [port_path $direction $pin $side]
        if {$end eq "" || [$end is_unconstrained]} {
            puts $out [join [list slack $port $direction $check none] \t]
            continue
        }
        set launch [get_name [$end startpoint_clock]]
        set capture [get_name [$end target_clk]]
        puts $out [join [list slack $port $direction $check [ps [$end slack]] $launch $capture \
            [ps [$end data_required_time]] [ps [$end target_clk_time]]] \t]
    }
}

if {$wrapper} {
    close $out
    puts "port slacks: view $env(FLOW_VIEW) written to $env(FLOW_PORT_SLACKS)"
    exit
}

# Arrival at every reference register, early and late, as the port budgets
# count from it
write_sdc $env(FLOW_PORT_SDC)
set handle [open $env(FLOW_PORT_SDC)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $handle]]]
close $handle
foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    sta::redirect_string_begin
    report_arrival -digits 4 [get_pins $name]
    set text [sta::redirect_string_end]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        flow_fail "no rising arrival at reference $name: $text"
    }
    puts $out [join [list reference $name $clock $early $late] \t]
}
close $out
puts "port slacks: [llength $references] references written to $env(FLOW_PORT_SLACKS)"
