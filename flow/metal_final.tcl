# Metal-only change: final database, checks and timing

source $env(FLOW_CONFIG)
source flow/common.tcl

set out $env(FLOW_METAL_OUT)
set final $env(FLOW_METAL_FINAL)
set reports $out/reports
file mkdir $final $reports

set corners [flow_corners]
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $out/spliced.def
set block [flow_block]

# Router's check of the whole layout, and antennas
detailed_route -check_only -output_drc $reports/drc.rpt
set handle [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "metal: router check, $violations violations"
if {$violations} { flow_fail "$violations routing violations, see $reports/drc.rpt" }
set antenna_faults [check_antennas -report_file $reports/antenna.txt]
if {$antenna_faults} { flow_fail "$antenna_faults nets over the antenna rules" }
check_placement -verbose

# Final views, before extraction
write_db $final/$env(FLOW_TOP).odb
write_def $final/$env(FLOW_TOP).def
write_verilog -remove_cells $physical_cells $final/$env(FLOW_TOP).v

# Timing
flow_read_libraries $corners
set_dont_use $env(FLOW_DONT_USE)
set clock_tree_built 1
flow_read_constraints $env(FLOW_SDC)
source $env(FLOW_WIRE_RC)
set_wire_rc -clock -layer $route_clock_rc_layer
extract_parasitics -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $final/$env(FLOW_TOP).spef
read_spef $final/$env(FLOW_TOP).spef
flow_report_corners $reports

# New paths: into the used spare flops and the rewired ends
set handle [open $out/used_spares.txt]
set used [split [string trim [read $handle]] "\n"]
close $handle
set ends {}
foreach name $used {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} { lappend ends [get_pins $name/D] }
}
source $env(FLOW_METAL_PATCH)
foreach entry $metal_rewire {
    lappend ends [get_pins [string map {[ \\[ ] \\]} [lindex $entry 0]]/[lindex $entry 1]]
}
proc end_slack {pin delay scene} {
    with_output_to_variable text [list report_checks -path_delay $delay -through $pin -scenes $scene -format end]
    if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { flow_fail "no $delay path to [get_full_name $pin]" }
    return $slack
}
set table [open $reports/new_paths.txt w]
puts $table [format "%-60s %12s %12s" end "setup slow" "hold fast"]
foreach pin $ends {
    set setup [end_slack $pin max slow]
    set hold [end_slack $pin min fast]
    puts $table [format "%-60s %9.1f ps %9.1f ps" [get_full_name $pin] $setup $hold]
    puts [format "metal: %s setup %.1f ps (slow), hold %.1f ps (fast)" [get_full_name $pin] $setup $hold]
}
close $table
set setup_paths [open $reports/new_setup.txt w]
set hold_paths [open $reports/new_hold.txt w]
foreach pin $ends {
    with_output_to_variable text [list report_checks -path_delay max -scenes slow -through $pin -fields {slew cap fanout} -digits 1]
    puts $setup_paths $text
    with_output_to_variable text [list report_checks -path_delay min -scenes fast -through $pin -fields {slew cap fanout} -digits 1]
    puts $hold_paths $text
}
close $setup_paths
close $hold_paths

# Slew and load limits on every pin, at both corners: a spare's output or a
# branch spread far breaks them before it breaks setup.
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set handle [open $reports/limits.txt w]
puts $handle $text
close $handle
set over [regexp -all -line {\(VIOLATED\)\s*$} $text]
puts "metal: $over pins over the slew or load limits"
if {$over} { flow_fail "$over pins over the slew or load limits, see $reports/limits.txt" }
