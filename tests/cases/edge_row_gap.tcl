# A cell of the second row from the top moved into the core's top row, one
# site east of the westmost cell there that leaves it room, as the placer
# left the input buffers beside the north pins.
set block [flow_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] != [$core yMax]} continue
    lappend segments [list [$box xMin] [$box xMax]]
    set row_bottom [$box yMin]
    set row_height [$box dy]
    set orient [$row getOrient]
}

# Cells of the top row and the one below
set above {}
set below {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $fill_cells || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] == $row_bottom} { lappend above [list [$box xMin] [$box xMax] $inst] }
    if {[$box yMin] == $row_bottom - $row_height && $master ni $physical_cells && [$inst getPlacementStatus] eq "PLACED"} {
        lappend below [list [$box xMin] [$box xMax] $inst]
    }
}
set above [lsort -integer -index 0 $above]
set below [lsort -integer -index 0 $below]

# The room east of a cell reaches the next cell or the end of its row
# segment, and must leave at least two sites east of the moved cell, so
# that it opens exactly one new one-site gap.
set moved ""
foreach cell $above next [concat [lrange $above 1 end] [list {}]] {
    lassign $cell x1 x2 neighbour
    set limit ""
    foreach segment $segments {
        lassign $segment low high
        if {$low <= $x2 && $x2 < $high} { set limit $high }
    }
    if {$limit eq ""} continue
    if {[llength $next] && [lindex $next 0] < $limit} { set limit [lindex $next 0] }
    foreach candidate $below {
        lassign $candidate low high inst
        if {$x2 + $site_width + ($high - $low) + 2 * $site_width <= $limit} {
            set moved $inst
            break
        }
    }
    if {$moved ne ""} break
}
if {$moved eq ""} { flow_fail "no room in the top row for the edge row case" }

$moved setLocationOrient $orient
$moved setLocation [expr {$x2 + $site_width}] $row_bottom
puts [format "edge row case: moved %s to x %.3f um in the top row, one site east of %s" \
    [$moved getName] [flow_microns [expr {$x2 + $site_width}]] [$neighbour getName]]
