# Holds a speed grade's placed database to the slot of the 850 MHz block

source $env(FLOW_CONFIG)
source flow/common.tcl

flow_load_design $env(FLOW_INPUT)

# Edit of a failing case
if {[info exists env(FLOW_CHECK_EDIT)] && $env(FLOW_CHECK_EDIT) ne ""} { source $env(FLOW_CHECK_EDIT) }

set block [flow_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Slot of the base
# The settings must name the base's abstract and core. Settings without
# them are the 850 MHz block's own, which is the fault the check is for.
foreach setting {floorplan_pin_abstract floorplan_fixed_core} {
    if {![info exists $setting]} { flow_fail "$env(FLOW_CONFIG) sets no $setting, so it holds no slot" }
}

proc box_text {x1 y1 x2 y2} {
    return [format "(%.3f %.3f) (%.3f %.3f)" [flow_microns $x1] [flow_microns $y1] [flow_microns $x2] [flow_microns $y2]]
}

# Abstract
# Pins are kept by name as a list of shapes, each a layer and a rectangle in
# database units from the die's lower left. The LEF's ORIGIN (0 0 when it is
# missing) shifts its shapes.
set handle [open $floorplan_pin_abstract]
set abstract_pins [dict create]
set origin {0 0}
set size {}
set name ""
set use ""
set layer ""
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
        ORIGIN { if {$name eq ""} { set origin [lrange $words 1 2] } }
        SIZE { if {$name eq ""} { set size [list [lindex $words 1] [lindex $words 3]] } }
        PIN { set name [lindex $words 1]; set use SIGNAL; set layer "" }
        USE { set use [lindex $words 1] }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$name eq "" || $use in {POWER GROUND}} continue
            lassign [lrange $words 1 4] x1 y1 x2 y2
            lassign $origin dx dy
            dict lappend abstract_pins $name [list $layer \
                [flow_dbu [expr {$x1 + $dx}]] [flow_dbu [expr {$y1 + $dy}]] \
                [flow_dbu [expr {$x2 + $dx}]] [flow_dbu [expr {$y2 + $dy}]]]
        }
        END { if {[lindex $words 1] eq $name} { set name "" } }
    }
}
close $handle
if {![llength $size]} { flow_fail "$floorplan_pin_abstract gives no SIZE" }

# Die area
set faults {}
lassign $size width height
set expected [list 0 0 [flow_dbu $width] [flow_dbu $height]]
set actual [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$actual ne $expected} {
    lappend faults "die [box_text {*}$actual], the base's [box_text {*}$expected]"
}
flow_verdict [format "die area %.3f x %.3f um" [flow_microns [$die dx]] [flow_microns [$die dy]]] $faults

# Core area
# The base's core stands in the middle of its die.
set faults {}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $floorplan_site]
    if {$site ne "NULL"} break
}
lassign $floorplan_fixed_core rows sites
set core_width [expr {$sites * [$site getWidth]}]
set core_height [expr {$rows * [$site getHeight]}]
set left [expr {([flow_dbu $width] - $core_width) / 2}]
set bottom [expr {([flow_dbu $height] - $core_height) / 2}]
set expected [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
set actual [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {$actual ne $expected} {
    lappend faults "core [box_text {*}$actual], the base's [box_text {*}$expected] ($rows rows of $sites sites)"
}
flow_verdict [format "core area %.3f x %.3f um" [flow_microns [$core dx]] [flow_microns [$core dy]]] $faults

# Signal pins
set faults {}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    lappend ports $port
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $abstract_pins $port]} {
        lappend faults "$port is not in $floorplan_pin_abstract"
        continue
    }
    set wanted [dict get $abstract_pins $port]
    if {[lsort $shapes] eq [lsort $wanted]} continue
    set found [join [lmap shape $shapes { format "%s %s" [lindex $shape 0] [box_text {*}[lrange $shape 1 4]] }] ", "]
    set base [join [lmap shape $wanted { format "%s %s" [lindex $shape 0] [box_text {*}[lrange $shape 1 4]] }] ", "]
    if {$found eq ""} { set found "not placed" }
    lappend faults "$port: $found, the base's $base"
}
foreach port [dict keys $abstract_pins] {
    if {$port ni $ports} { lappend faults "$port of the base is not a port here" }
}
flow_verdict "signal pins ([llength $ports]) as in $floorplan_pin_abstract" $faults

# Core clock period
if {![info exists env(FLOW_SLOT_PERIOD)] || $env(FLOW_SLOT_PERIOD) eq ""} {
    flow_fail "FLOW_SLOT_PERIOD gives no period for the core clock"
}
set faults {}
set clock [sta::find_clock $clock_port]
if {$clock eq "NULL"} {
    lappend faults "$env(FLOW_SDC) creates no clock $clock_port"
    set period 0
} else {
    set period [get_property $clock period]
}
if {abs($period - $env(FLOW_SLOT_PERIOD)) > 0.01} {
    lappend faults [format "%s sets %.1f ps, the grade's period is %s ps" $env(FLOW_SDC) $period $env(FLOW_SLOT_PERIOD)]
}
flow_verdict [format "core clock %s at %.1f ps" $clock_port $period] $faults

puts "check_slot: $flow_passed passed, $flow_failed failed"
if {$flow_failed} { exit 1 }
