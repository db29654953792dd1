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

# Spares
# Each spare must still stand where placement fixed it, untouched.
set spare_faults 0
set spare_count 0
foreach inst [[flow_block] getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    incr spare_count
    set origin [odb::dbStringProperty_find $inst spare_place]
    lassign [$inst getLocation] x y
    if {$origin eq "NULL" || [$origin getValue] ne "$x $y" || [$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
        puts "spare [$inst getName] moved, freed or unmarked"
        incr spare_faults
    }
}
set cluster_cells 1
foreach {master count} $spare_cells { incr cluster_cells $count }
set spare_planned [expr {([lindex $spare_grid 0] * [lindex $spare_grid 1] + [dict size $spare_control] * $spare_control_clusters) * $cluster_cells}]
puts "spares: $spare_count of $spare_planned in place"
if {$spare_faults || $spare_count != $spare_planned} { flow_fail "spare cells: $spare_count of $spare_planned, $spare_faults moved or freed" }

# Final views
# They are written before any extraction, which would drop the router's
# patches from the database.
set final $env(FLOW_BUILD)/flow/final
file mkdir $final
write_db $final/$env(FLOW_TOP).odb
write_def $final/$env(FLOW_TOP).def
write_verilog -remove_cells $physical_cells $final/$env(FLOW_TOP).v
report_design_area
