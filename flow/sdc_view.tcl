# Constraints of one mode as the final layout reads them

source $env(FLOW_CONFIG)
source flow/common.tcl
source flow/handoff_common.tcl

flow_load_design $env(FLOW_INPUT)
read_spef $env(FLOW_SPEF)

# The port budgets come out as plain delays against the chosen reference
# registers, so the written file needs no helper of the sign-off.
set sdc $env(FLOW_HANDOFF)/$env(FLOW_TOP)_$env(FLOW_MODE).sdc
write_sdc $sdc
handoff_header $sdc "# Constraints of mode $env(FLOW_MODE) of %s\nset_units -time ps -capacitance fF\n"

set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*(source|read_sdc|include)\M.*$} $text line]} { flow_fail "$sdc reads another file: $line" }
if {[regexp -line {^.*/opt/.*$} $text line]} { flow_fail "$sdc names a file outside the hand-off: $line" }
