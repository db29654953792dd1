# Reads the block's abstract back as the channel top reads it

source $env(FLOW_CONFIG)
source flow/common.tcl

set top $env(FLOW_TOP)
set work $env(FLOW_WORK)
set supply_layer M9

# The block stands this far inside the die, a multiple of every layer's track
# pitch and of the M2 row pattern, so that its pins stay on the die's tracks.
set die_margin 8.64

# Edited copy for the bad cases
# A case names one pin and either a shift in microns or a new layer, and the
# reason the check must give.
set abstract $env(FLOW_ABSTRACT)
if {$env(FLOW_ABSTRACT_CASE) ne ""} {
    source $env(FLOW_ABSTRACT_CASE)
    set handle [open $abstract]
    set text [read $handle]
    close $handle
    lassign $abstract_edit pin kind value
    set start [string first "\n  PIN $pin\n" $text]
    set end [string first "\n  END $pin\n" $text $start]
    if {$start < 0 || $end < 0} { flow_fail "no pin $pin in $abstract" }
    set body [string range $text $start $end]
    if {$kind eq "layer"} {
        regsub -all {LAYER \S+ ;} $body "LAYER $value ;" body
    } else {
        set edited ""
        foreach line [split $body \n] {
            if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
                set line [format "%s%.3f %s %.3f %s%s" $head [expr {$x1 + $value}] $y1 [expr {$x2 + $value}] $y2 $tail]
            }
            append edited $line\n
        }
        set body [string range $edited 0 end-1]
    }
    set abstract $work/[file tail $abstract]
    set handle [open $abstract w]
    puts -nonewline $handle [string replace $text $start $end $body]
    close $handle
    puts "abstract: edited $pin ($kind $value) in $abstract"
}

# Technology and abstract
read_lef $env(FLOW_TECH_LEF)
read_lef $abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { flow_fail "$abstract holds no macro $top" }
set width [$master getWidth]
set height [$master getHeight]

proc layer_rank {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
lassign [split $::route_signal_layers -] bottom_layer top_layer

# Obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc covered {mterm} {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach obstruction [expr {[dict exists $::obstructions $layer] ? [dict get $::obstructions $layer] : {}}] {
                if {[overlap $shape $obstruction]} {
                    return "$name on $layer at [lmap value $shape { flow_microns $value }] lies under\
                        [lmap value $obstruction { flow_microns $value }]"
                }
            }
        }
    }
    return ""
}

# Supply pins
set faults {}
set supply_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer} { lappend faults "[$mterm getName] has a shape on $layer" }
        }
    }
    if {!$shapes} { lappend faults "[$mterm getName] has no shape" }
    incr supply_pins
}
if {$supply_pins < 2} { lappend faults "only $supply_pins supply pins" }
flow_verdict "supply pins on $supply_layer" $faults

# Signal pins
# Each pin must lie on a signal layer and touch the outline, so that a wire
# from outside reaches it on its own layer.
set layer_faults {}
set edge_faults {}
set signal_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$mterm getName]
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set rank [layer_rank $layer]
            if {$rank < [layer_rank $bottom_layer] || $rank > [layer_rank $top_layer]} {
                lappend layer_faults "$name is on $layer"
            }
            if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} { set on_edge 1 }
        }
    }
    if {!$on_edge} { lappend edge_faults "$name does not reach the outline" }
}
flow_verdict "signal pins on $bottom_layer to $top_layer" $layer_faults
flow_verdict "signal pins on the outline" $edge_faults

# Obstructions
# No pin, signal or supply, may have an obstruction of its own layer over it.
set faults {}
foreach mterm [$master getMTerms] {
    set fault [covered $mterm]
    if {$fault ne ""} { lappend faults $fault }
}
flow_verdict "pins clear of obstructions" $faults

# Pin access
# One instance in a die with room around it, each signal pin on a net of its
# own, and the router's own search for a way into every pin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {round($die_margin * $dbu)}]
set def $work/abstract_check.def
set handle [open $def w]
puts $handle "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN abstract_check ;"
puts $handle "UNITS DISTANCE MICRONS $dbu ;"
puts $handle "DIEAREA ( 0 0 ) ( [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] ) ;"
puts $handle "COMPONENTS 1 ;\n- u_block $top + FIXED ( $margin $margin ) N ;\nEND COMPONENTS"
set nets [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; $mterm getName }]
puts $handle "NETS [llength $nets] ;"
set index 0
foreach name $nets { puts $handle "- pin_net_[incr index] ( u_block $name ) ;" }
puts $handle "END NETS\nEND DESIGN"
close $handle
read_def $def
source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_routing_layers -signal $::route_signal_layers

set faults {}
if {[catch {pin_access} message]} { lappend faults $message }
flow_verdict "router finds a way into every pin" $faults

puts "abstract: $signal_pins signal pins, $supply_pins supply pins, [dict size $obstructions] obstructed layers"
if {$::flow_failed} { flow_fail "$::flow_failed checks of the abstract failed" }
