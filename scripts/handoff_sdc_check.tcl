# Reads one hand-off SDC back with the hand-off netlist, as the channel top would

source $env(FLOW_CONFIG)
source flow/common.tcl

set sdc $env(FLOW_HANDOFF_SDC)
set folder [file dirname [file normalize $sdc]]

# Files read on the way
# Every file that the SDC sources must lie in the hand-off folder, since the
# channel top gets nothing else.
set sourced {}
rename ::source ::handoff_source
proc ::source {args} {
    lappend ::sourced [file normalize [lindex $args end]]
    uplevel 1 [list ::handoff_source {*}$args]
}

foreach lef $env(FLOW_LEFS) { read_lef $lef }
flow_read_libraries [flow_corners]
read_verilog $env(FLOW_NETLIST)
link_design $env(FLOW_TOP)

set faults {}
if {[catch {flow_read_constraints $sdc} message]} { lappend faults $message }
rename ::source {}
rename ::handoff_source ::source
foreach file $sourced {
    if {[file dirname $file] ne $folder} { lappend faults "sources $file, outside $folder" }
}
flow_verdict "$sdc reads alone" $faults

set clocks [lmap clock [all_clocks] { get_name $clock }]
flow_verdict "clocks [join $clocks {, }]" [expr {[llength $clocks] ? {} : {"no clock"}}]
puts "sdc: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs, [llength $sourced] files sourced"
if {$::flow_failed} { flow_fail "$::flow_failed checks of $sdc failed" }
