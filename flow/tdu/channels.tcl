# Row stretches without cells

source flow/tdu/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
open_top_stage $build_dir/$stage.odb
set block [ord::get_db_block]
set limit 30.0

# collect the cells on each row, fill and taps aside
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill* [$master getName]]} continue
  set box [$inst getBBox]
  lappend spans [list [$box yMin] [$box xMin] [$box xMax]]
}
set by_y {}
foreach span $spans {
  dict lappend by_y [lindex $span 0] [lrange $span 1 2]
}

# measure the gaps along each row, its ends included
set gaps {}
dict for {name box} $rows {
  lassign $box x0 y0 x1 y1
  set cells {}
  if {[dict exists $by_y $y0]} {
    foreach span [dict get $by_y $y0] {
      lassign $span a b
      if {$b > $x0 && $a < $x1} {
        lappend cells $span
      }
    }
  }
  set edge $x0
  foreach span [lsort -integer -index 0 $cells] {
    lassign $span a b
    if {$a > $edge} {
      lappend gaps [list [micron [expr {$a - $edge}]] [micron $edge] [micron $y0]]
    }
    set edge [expr {max($edge, $b)}]
  }
  if {$x1 > $edge} {
    lappend gaps [list [micron [expr {$x1 - $edge}]] [micron $edge] [micron $y0]]
  }
}

# report the stretches over the limit, longest first
set long [lsort -real -decreasing -index 0 [lmap gap $gaps {expr {[lindex $gap 0] > $limit ? $gap : [continue]}}]]
set text [format "stage %s, %d rows, %d stretches over %.0f um\n" $stage [dict size $rows] [llength $long] $limit]
foreach gap [lrange $long 0 49] {
  append text [format "  %8.2f um from x %8.2f at y %8.2f\n" {*}$gap]
}
set widest [expr {[llength $gaps] ? [lindex [lsort -real -decreasing -index 0 $gaps] 0 0] : 0.0}]
append text [format "longest stretch %.2f um\n" $widest]
write_report $report_dir/channels_$stage.txt $text
puts -nonewline $text
if {[llength $long]} {
  error "[llength $long] row stretches without cells are longer than $limit um"
}
