# Flow settings with response table B turned to MY, which the placed
# database does not match; the floorplan check must fail on it.
source flow/config.tcl

set macro_plan [lmap entry $macro_plan {
    if {[lindex $entry 3] eq "table_b"} { lset entry 2 MY }
    set entry
}]
