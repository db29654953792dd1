# Picture of a layout from its DEF

foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $env(FLOW_DEF)

# The supply straps would cover the cells, so they are left out.
set width [expr {[info exists env(FLOW_IMAGE_WIDTH)] ? $env(FLOW_IMAGE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(FLOW_IMAGE)
