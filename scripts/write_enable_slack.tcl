# Setup slack at the table write enables, slow corner, for the ECO record

source $env(FLOW_CONFIG)
source flow/common.tcl

flow_load_design $env(FLOW_INPUT)
read_spef $env(FLOW_SPEF)

set pins [lsort [lmap pin [get_pins $table_write_enable_pins] { get_full_name $pin }]]
if {[llength $pins] != 2} { flow_fail "expected two table write enables, found [llength $pins]" }
set handle [open $env(WRITE_ENABLE_OUT) w]
foreach pin $pins {
    with_output_to_variable text [list report_checks -to [get_pins $pin] -scenes slow -format end]
    if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { flow_fail "no setup slack reported at $pin" }
    puts $handle [format "%s %s %.1f" $env(WRITE_ENABLE_LABEL) $pin $slack]
}
close $handle
