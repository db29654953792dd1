# Metal-only change: routing of the changed nets alone
# A scratch session from the patched DEF. Every other net becomes special,
# with its shapes as special wires, so that the router routes only the
# changed nets and treats all other wiring as fixed.

source $env(FLOW_CONFIG)
source flow/common.tcl

set out $env(FLOW_METAL_OUT)
set reports $out/reports
file mkdir $reports
foreach lef $env(FLOW_LEFS) { read_lef $lef }
read_def $out/patched.def
set block [flow_block]

set handle [open $out/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] { dict set changed $name 1 }
close $handle

# Held nets
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# Routing
set_routing_layers -signal $env(FLOW_METAL_LAYERS) -clock $route_clock_layers
global_route -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

set handle [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "metal: router left $violations violations"
if {$violations} { flow_fail "$violations routing violations, see $reports/route_drc.rpt" }

write_def $out/routed.def
