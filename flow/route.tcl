# Detailed route

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

set handle [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "router: $violations violations left"
if {$violations} { flow_fail "$violations routing violations, see $reports/route_drc.rpt" }

set wiring_faults [check_wiring]
if {$wiring_faults} { flow_fail "$wiring_faults wiring faults" }

set antenna_faults [check_antennas -report_file $reports/antenna.txt]
puts "antennas: $antenna_faults nets over the rules"
if {$antenna_faults} { flow_fail "$antenna_faults nets over the antenna rules" }
