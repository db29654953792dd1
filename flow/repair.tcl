# Repair and detailed placement

# Every switching port gets its own buffer, which the sign-off asks for.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose

flow_connect_supplies
flow_check_supply $reports
flow_check_constraints $reports/check_setup.txt

# Timing and area
estimate_parasitics -placement
flow_report_timing $reports
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

# Threshold voltages
set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
        incr total
    }
}
set slvt_share [expr {double([dict get $counts SL]) / $total}]
set vt_report [open $reports/threshold.txt w]
dict for {flavor count} $counts { puts $vt_report [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]] }
close $vt_report
puts [format "threshold: %d cells, SLVT %.1f%%" $total [expr {100 * $slvt_share}]]
if {$slvt_share > $repair_slvt_max_share} {
    flow_fail [format "SLVT holds %.1f%% of the cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $repair_slvt_max_share}]]
}

# West port registers
# Distance from each fe_* pin to its register, through the port buffer.
proc port_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} { lappend found $inst; continue }
        if {$depth == 0 || !([string match BUF* [$master getName]] || [string match INV* [$master getName]])} continue
        foreach other [$inst getITerms] {
            if {$other eq $iterm || [$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
            lappend found {*}[port_registers [$other getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}
set west_report [open $reports/west_registers.txt w]
set farthest 0.0
foreach bterm [[flow_block] getBTerms] {
    if {![string match fe_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach inst [lsort -unique [port_registers [$bterm getNet] 2]] {
        set box [$inst getBBox]
        set distance [flow_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
        set farthest [expr {max($farthest, $distance)}]
        puts $west_report [format "%-20s %-50s %6.1f um" [$bterm getName] [$inst getName] $distance]
    }
}
close $west_report
puts [format "west port registers: farthest %.1f um from its pin" $farthest]

# Scan enable tree
set enable_net [[[flow_block] findBTerm $scan_enable_port] getNet]
set tree_buffers 0
set widest 0
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([string match BUF* [$master getName]] || [string match INV* [$master getName]])} {
            incr tree_buffers
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }
}
puts "scan enable tree: $tree_buffers buffers, widest net $widest pins"

# Netlist for the equivalence check of the placed design
write_verilog -remove_cells $physical_cells $env(FLOW_BUILD)/repair/$env(FLOW_TOP).v
