# Scan flops in place of plain flops

set block [flow_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} { flow_fail "port $scan_enable_port drives no net" }

# The scan twin has two more pins, so odb cannot swap the master in place.
# Each flop is made anew under its own name, on the same nets, with SE on
# scan_en and SI left open for stitching.
set swapped [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base suffix] &&
        [dict exists $scan_swap $base]} {
        lappend flops [list $inst [dict get $scan_swap $base]$suffix]
    }
}

foreach entry $flops {
    lassign $entry inst twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} { flow_fail "no master $twin_name" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    dict incr swapped $twin_name
}

set report [open $reports/scan_swap.txt w]
dict for {master count} $swapped { puts $report "$master $count" }
close $report
puts "scan: [llength $flops] flops swapped to scan flops"

set remaining 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] &&
        ![$master isBlock]} {
        puts "not swapped: [$inst getName] ([$master getName])"
        incr remaining
    }
}
if {$remaining} { flow_fail "$remaining flops have no scan twin" }
