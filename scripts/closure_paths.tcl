# Worst setup and hold path of each path class, with where its time goes, one mode and corner per run

source $env(FLOW_CONFIG)
source flow/common.tcl

flow_load_design $env(FLOW_INPUT)
read_spef $env(FLOW_SPEF)
set mode $env(CLOSURE_MODE)
set label $env(CLOSURE_LABEL)
set out [open $env(CLOSURE_OUT) w]
set faults {}

proc emit {line} {
    puts $::out $line
    puts $line
}

proc names {objects} { return [lmap object $objects { get_full_name $object }] }

# Register groups
# The AXI registers are those behind the AXI clock gate, found from the
# tree, so that they are the same set in both modes.
set axi_gate_out [get_pins -of_objects [get_cells u_axi_clock_gate.*] -filter "name == GCLK"]
set axi_cells {}
foreach pin [get_fanout -from $axi_gate_out -endpoints_only -flat] { lappend axi_cells [get_property $pin instance] }
set axi_names [names $axi_cells]
set core_by_name {}
foreach pin [get_fanout -from [get_ports $clock_port] -endpoints_only -flat] {
    set cell [get_property $pin instance]
    if {[get_full_name $cell] ni $axi_names} { dict set core_by_name [get_full_name $cell] $cell }
}
set core_cells [dict values $core_by_name]
set survivor_cells [get_cells u_front.u_survivor_select.survivor_*]
set loop_cells [get_cells {u_front.u_candidate_network.cand_* u_front.u_candidate_network.parent_*}]

# Data inputs of registers and macros, without scan and clock pins, so that
# a class of functional paths does not end on a scan hop.
proc data_inputs {cells} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
        if {[get_name $pin] in {CLK SI SE clk rclk wclk}} continue
        lappend found $pin
    }
    return $found
}

proc macros_of {master} { return [get_cells -quiet -filter "ref_name == $master" u_back.*] }
proc inputs {pattern} { return [get_ports -quiet -filter "direction == input" $pattern] }
proc outputs {pattern} { return [get_ports -quiet -filter "direction == output" $pattern] }

# Classes
# Each entry: name, then the -from and -to lists of report_checks (empty
# where unused).
set classes [list \
    "loop, candidate half"  $survivor_cells [data_inputs $loop_cells] \
    "loop, select half"     $loop_cells [data_inputs $survivor_cells] \
    "west inputs"           [inputs fe_*] {} \
    "west outputs"          {} [outputs fe_*] \
    "east inputs"           [inputs dec_*] {} \
    "east outputs"          {} [outputs dec_*] \
    "AXI inputs"            [inputs s_axi_*] {} \
    "AXI outputs"           {} [outputs s_axi_*] \
    "AXI to core"           $axi_cells [data_inputs $core_cells] \
    "core to AXI"           $core_cells [data_inputs $axi_cells] \
]
foreach {kind master} {"delay buffer" fakeram7_256x32 "response table" fakeram_32x46 "history bank" fakeregfile_64x64
        "reversal buffer" fakeram7_64x28} {
    set cells [macros_of $master]
    if {![llength $cells]} { lappend faults "no $master in the layout" }
    lappend classes "$kind inputs" {} [data_inputs $cells] "$kind outputs" $cells {}
}
lappend classes "table write enables" {} [get_pins u_back.u_adaptation.u_table_*.u_ram/we_in]
lappend classes "core reset rst_n" [get_ports rst_n] {}
lappend classes "AXI reset axi_rst_n" [get_ports axi_rst_n] {}
lappend classes "AXI clock enable" [get_ports axi_clk_en] {}
lappend classes "scan_en" [get_ports scan_en] {}
lappend classes "scan_in" [get_ports scan_in*] {}
lappend classes "scan_out" {} [get_ports scan_out*]
lappend classes "scan chain (SI)" [all_registers -clock_pins] [get_pins */SI]
lappend classes "all paths" {} {}

# scan_en is held high in shift mode, so its class is empty there. Every
# other class must find a path.
set may_be_empty [expr {$mode eq "shift" ? {scan_en} : {}}]

# Path reading
# A path is read back from the timer's full report with input pins, and its
# delays are summed by kind. The sums must give the reported slack again, to
# within half a picosecond, or the path counts as unread.
proc parse_path {text} {
    set path [dict create start "" end "" slack "" launch 0.0 capture 0.0 crpr 0.0 check 0.0 \
        external 0.0 cells 0.0 stages 0 wire 0.0 sram 0.0 arrival "" required "" summed_launch 0.0 summed_capture 0.0]
    set section launch
    set previous_instance ""
    set first_pin 1
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} { dict set path start $name; continue }
        if {[regexp {^Endpoint: (\S+)} $line -> name]} { dict set path end $name; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
            if {[dict get $path arrival] ne ""} continue
            dict set path arrival $time
            set section capture
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
            if {[dict get $path required] eq ""} { dict set path required $time }
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} { dict set path slack $slack; continue }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time what]} {
            dict set path summed_$section [expr {[dict get $path summed_$section] + $delay}]
            set what [string trim $what]
            if {[regexp {^clock \S+ \((rise|fall) edge\)} $what] || $what eq "clock uncertainty"} {
                continue
            } elseif {$what eq "clock network delay (propagated)" || $what eq "clock source latency"} {
                dict set path $section [expr {[dict get $path $section] + $delay}]
            } elseif {$what eq "clock reconvergence pessimism"} {
                dict set path crpr $delay
            } elseif {[regexp {(setup|hold|recovery|removal) time$} $what]} {
                dict set path check $delay
            } elseif {[regexp {(input|output) external delay$} $what]} {
                dict set path external [expr {[dict get $path external] + abs($delay)}]
            } elseif {[regexp {^[\^v] (\S+) \((\S+)\)$} $what -> pin cell]} {
                if {$section eq "capture"} continue
                if {$cell in {in out}} {
                    dict set path wire [expr {[dict get $path wire] + $delay}]
                    set first_pin 0
                    set previous_instance ""
                    continue
                }
                set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
                if {$section eq "launch"} { dict set path end_pin $pin }
                if {$first_pin} {
                    set first_pin 0
                    dict set path cells [expr {[dict get $path cells] + $delay}]
                } elseif {$instance eq $previous_instance} {
                    if {[string match fake* $cell]} {
                        dict set path sram [expr {[dict get $path sram] + $delay}]
                    } else {
                        dict set path cells [expr {[dict get $path cells] + $delay}]
                        dict incr path stages
                    }
                } else {
                    dict set path wire [expr {[dict get $path wire] + $delay}]
                }
                set previous_instance $instance
            } else {
                return -code error "unread line: $line"
            }
        }
    }
    foreach key {slack arrival required} {
        if {[dict get $path $key] eq ""} { return -code error "no $key in the report" }
    }
    foreach {key sum} {arrival summed_launch required summed_capture} {
        if {abs([dict get $path $key] - [dict get $path $sum]) > 0.5} {
            return -code error "delays sum to [dict get $path $sum], not the $key [dict get $path $key]"
        }
    }
    if {abs(abs([dict get $path required] - [dict get $path arrival]) - abs([dict get $path slack])) > 0.5} {
        return -code error "arrival and required time do not give the slack"
    }
    return $path
}

# Worst path of a class on one side, or an empty dict where the class has
# no timed path in this mode.
proc worst_path {side from to} {
    set options [list -path_delay $side -group_path_count 1 -fields {input_pins} -digits 2]
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    with_output_to_variable text [list report_checks {*}$options]
    set worst {}
    set blocks [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] \x01] 1 end]
    foreach block $blocks {
        set path [parse_path $block]
        if {![dict size $worst] || [dict get $path slack] < [dict get $worst slack]} { set worst $path }
    }
    return $worst
}

emit "paths $label (ps; skew is the capture clock less the launch clock, after reconvergence)"
emit [format "%-22s %-5s %8s %8s %4s %7s %7s %7s %7s %7s" class check slack cells n wire SRAM skew external library]
foreach {name from to} $classes {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {[catch {worst_path $side $from $to} path]} {
            lappend faults "$name $check: $path"
            emit [format "%-22s %-5s %8s" $name $check unread]
            continue
        }
        if {![dict size $path]} {
            if {$name ni $may_be_empty} { lappend faults "$name $check: no timed path" }
            emit [format "%-22s %-5s %8s" $name $check none]
            continue
        }
        set skew [expr {[dict get $path capture] + [dict get $path crpr] - [dict get $path launch]}]
        emit [format "%-22s %-5s %8.1f %8.1f %4d %7.1f %7.1f %+7.1f %7.1f %7.1f" $name $check \
            [dict get $path slack] [dict get $path cells] [dict get $path stages] [dict get $path wire] \
            [dict get $path sram] $skew [dict get $path external] [dict get $path check]]
        set end [dict get $path end]
        if {[dict exists $path end_pin] && [string first "$end/" [dict get $path end_pin]] == 0} { set end [dict get $path end_pin] }
        emit "    [dict get $path start] -> $end"
    }
}

# Table write enables in full, for the record
foreach pin [lsort [names [get_pins u_back.u_adaptation.u_table_*.u_ram/we_in]]] {
    with_output_to_variable text [list report_checks -path_delay max -to [get_pins $pin] -fields {input_pins slew cap} -digits 1]
    puts $text
}

# Hold buffers
# Each buffer that the hold repair placed is counted by the kind of the
# endpoint it feeds and by where it stands.
set block [flow_block]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [flow_macros] {
    set box [$inst getBBox]
    lappend macro_boxes [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set near [flow_dbu 10.0]
proc place_of {inst} {
    lassign [$inst getLocation] x y
    foreach entry $::macro_boxes {
        lassign $entry master x1 y1 x2 y2
        if {$x > $x1 - $::near && $x < $x2 + $::near && $y > $y1 - $::near && $y < $y2 + $::near} { return "beside $master" }
    }
    if {$x < [$::core xMin] + 2 * $::near} { return "west edge" }
    if {$x > [$::core xMax] - 2 * $::near} { return "east edge" }
    if {$y > [$::core yMax] - 2 * $::near} { return "north edge" }
    if {$y < [$::core yMin] + 2 * $::near} { return "south edge" }
    return "core"
}
# Kinds in order of precedence, for a buffer that feeds several.
set endpoint_kinds {fakeram_32x46 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28 "output port" "AXI register"
    "core register" "scan input"}
proc endpoint_kind {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "output port" }
    set cell [get_property $pin instance]
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} { return $master }
    if {[string range $name [expr {[string last / $name] + 1}] end] eq "SI"} { return "scan input" }
    if {[get_full_name $cell] in $::axi_names} { return "AXI register" }
    return "core register"
}
proc start_kind {pin} {
    set starts [get_fanin -to $pin -startpoints_only -flat]
    foreach start $starts { if {[string first / [get_full_name $start]] < 0} { return "input port" } }
    foreach start $starts { if {[string match fake* [get_property [get_property $start instance] ref_name]]} { return "SRAM" } }
    return "register"
}
set hold_cells [get_cells -quiet hold*]
set by_kind {}
set by_place {}
set by_master {}
foreach cell $hold_cells {
    dict incr by_master [get_property $cell ref_name]
    dict incr by_place [place_of [$block findInst [get_full_name $cell]]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set kinds [lmap pin [get_fanout -from $output -endpoints_only -flat] { endpoint_kind $pin }]
    set kind [lindex [lmap candidate $endpoint_kinds { if {$candidate ni $kinds} continue; set candidate }] 0]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    dict incr by_kind "[start_kind $input] to $kind"
}
emit "hold buffers: [llength $hold_cells]"
foreach {title counts} [list "by cell" $by_master "by place" $by_place "by path" $by_kind] {
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        emit [format "    %-12s %-44s %5d" $title $key $count]
    }
}

# Electrical limits
with_output_to_variable text {report_check_types -max_slew -max_capacitance}
foreach {what pattern} {slew {max slew\s+Pin\s+Limit\s+Slew\s+Slack\s+-+\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)}
        capacitance {max capacitance\s+Pin\s+Limit\s+Cap\s+Slack\s+-+\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)}} {
    if {[regexp $pattern $text -> pin limit value]} {
        emit [format "worst %-12s %8.2f at %s (limit %.2f)" $what $value $pin $limit]
    } else {
        lappend faults "no worst $what in the report"
    }
}
set worst_fanout 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
    if {$loads > $worst_fanout} {
        set worst_fanout $loads
        set worst_fanout_net [$net getName]
    }
}
set driver [lindex [get_pins -quiet -of_objects [get_nets $worst_fanout_net] -filter "direction == output"] 0]
set driver_text [expr {$driver eq "" ? "a port" : "[get_full_name $driver] ([get_property [get_property $driver instance] ref_name])"}]
emit [format "worst fanout       %8d on %s, driven by %s" $worst_fanout $worst_fanout_net $driver_text]

close $out
flow_verdict "path classes $label" $faults
if {$flow_failed} { exit 1 }
