# Changed cones onto the spare gates alone
foreach lib $env(SPARE_LIBS) { read_liberty $lib }

set barred {}
foreach cell [get_lib_cells */*] {
    if {[get_name $cell] ni $env(SPARE_GATES)} { lappend barred [get_name $cell] }
}
set_dont_use $barred

read_rtl -top $env(SPARE_TOP) $env(SPARE_CONE)
synthesize
report_cell_usage -flat > $env(SPARE_REPORT)
write_netlist -flat $env(SPARE_NETLIST)
