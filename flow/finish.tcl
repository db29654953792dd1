# Fill, supplies and the final database

filler_placement $fill_cells
flow_connect_supplies
check_placement -verbose
flow_check_supply $reports

# Router's check with the fill in place
detailed_route -check_only -output_drc $reports/drc.rpt
set handle [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "router check: $violations violations"
if {$violations} { flow_fail "$violations routing violations after fill, see $reports/drc.rpt" }

# Final views
# They are written before any extraction, which would drop the router's
# patches from the database.
set final $env(FLOW_BUILD)/flow/final
file mkdir $final
write_db $final/$env(FLOW_TOP).odb
write_def $final/$env(FLOW_TOP).def
write_verilog -remove_cells $physical_cells $final/$env(FLOW_TOP).v
report_design_area
