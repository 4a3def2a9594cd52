# Damaged top: clear 60 um of the middle row of the west arm

set block [ord::get_db_block]

# rows that start at the west edge, bottom to top
set west_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] < [ord::microns_to_dbu 100]} {
    lappend west_rows [list [[$row getBBox] yMin] $row]
  }
}
set row [lindex [lsort -integer -index 0 $west_rows] [expr {[llength $west_rows] / 2}] 1]
set box [$row getBBox]
set x0 [expr {[$box xMin] + [ord::microns_to_dbu 200]}]
set x1 [expr {$x0 + [ord::microns_to_dbu 60]}]

# remove every cell that touches that stretch
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  if {[$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax] && [$cell xMin] < $x1 && $x0 < [$cell xMax]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "damage: $removed cells removed from [$row getName]"
