# Instances, rows and keep-outs of a database

source flow/lib/report.tcl

set database $::env(DATABASE)
set table $::env(TABLE)
if {![file isfile $database]} {
  puts "@ missing $database"
  error "missing input $database"
}
read_db $database
set block [ord::get_db_block]
puts "read $database"

# apply a damage case, to show that a check catches it
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  if {![file isfile $::env(DAMAGE)]} {
    puts "@ missing $::env(DAMAGE)"
    error "missing input $::env(DAMAGE)"
  }
  puts "applying $::env(DAMAGE)"
  source $::env(DAMAGE)
}

proc box_microns {box} {
  return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

set handle [open $table w]
puts $handle [join [list design [$block getName]] "\t"]
puts $handle [join [list die {*}[box_microns [$block getDieArea]]] "\t"]
puts $handle [join [list core {*}[box_microns [$block getCoreArea]]] "\t"]

# write every instance with its master's kind and outline
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $handle [join [list inst [$inst getName] [$master getName] [$master getType] \
    {*}[box_microns [$inst getBBox]] [$inst getPlacementStatus]] "\t"]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    puts $handle [join [list halo [$inst getName] {*}[box_microns $halo]] "\t"]
  }
  incr count
}

# write rows and placement blockages
foreach row [$block getRows] {
  puts $handle [join [list row [$row getName] {*}[box_microns [$row getBBox]]] "\t"]
}
foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts $handle [join [list blockage $kind [$blockage getMaxDensity] \
    {*}[box_microns [$blockage getBBox]]] "\t"]
}

# write fences, which only their own units may use
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle [join [list region [$region getName] [$region getRegionType] {*}[box_microns $box]] "\t"]
  }
}
close $handle
puts "@ table $count $table"
puts "@ done"
