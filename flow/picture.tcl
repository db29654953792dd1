# Picture of a layout from its DEF

foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $env(FLOW_DEF)

# The supply straps would cover the cells, so they are left out. A placement
# picture leaves out every wire, so that macros, channels and cell density
# show at a small size.
set width [expr {[info exists env(FLOW_IMAGE_WIDTH)] ? $env(FLOW_IMAGE_WIDTH) : 1600}]
set hidden {Power Ground}
if {[info exists env(FLOW_IMAGE_WIRES)] && $env(FLOW_IMAGE_WIRES) eq "0"} {
    lappend hidden Signal Clock Reset Scan Analog
}
set options {}
foreach net_type $hidden {
    lappend options -display_option [list Nets/$net_type false]
}
save_image -width $width {*}$options $env(FLOW_IMAGE)
