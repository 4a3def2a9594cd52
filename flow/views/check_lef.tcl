# Abstract read back into a scratch design

source flow/views/readback.tcl

set level $::env(LEVEL)
set lef $::env(LEF)
set netlist $::env(NETLIST)
set outline $::env(OUTLINE)
set margin 10.0

proc micron {value} {
  return [expr {double($value) / $::units}]
}

# list the signal port bits of the view netlist
proc netlist_bits {netlist} {
  set handle [open $netlist]
  set bits {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      continue
    }
    if {$high eq ""} {
      dict set bits $name [string toupper $direction]
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set bits "$name\[$bit\]" [string toupper $direction]
      }
    }
  }
  close $handle
  if {![dict size $bits]} {
    error "no port declarations in $netlist"
  }
  return $bits
}

# read the kit's technology, then the view
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $lef
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $level]
if {$master eq "NULL"} {
  result fail "no macro $level in $lef"
  error "no macro $level in $lef"
}
set failures {}
if {[$master getType] ne "BLOCK"} {
  lappend failures "class [$master getType], not BLOCK"
}

# compare the outline with the final layout's die
lassign $outline die_width die_height
set width [micron [$master getWidth]]
set height [micron [$master getHeight]]
result size $width $height
puts "macro $level, $width by $height um, die $die_width by $die_height um"
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  lappend failures "size $width by $height um, die $die_width by $die_height um"
}

# compare the pins with the netlist's ports
set expected [netlist_bits $netlist]
set found {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  dict set found $name [$mterm getIoType]
  if {![llength [$mterm getMPins]]} {
    lappend failures "pin $name has no shape"
  }
}
set missing {}
set turned {}
dict for {name direction} $expected {
  if {![dict exists $found $name]} {
    lappend missing $name
  } elseif {[dict get $found $name] ne $direction} {
    lappend turned $name
  }
}
set extra {}
foreach name [dict keys $found] {
  if {![dict exists $expected $name]} {
    lappend extra $name
  }
}
result pins [dict size $found] [llength $missing] [llength $extra] [llength $turned]
puts "[dict size $found] signal pins, [llength $missing] missing, [llength $extra] not in the netlist, [llength $turned] of another direction"
puts "supply pins: [lsort $supplies]"
foreach {label names} [list missing $missing "not in the netlist" $extra "of another direction" $turned] {
  if {[llength $names]} {
    lappend failures "[llength $names] pins $label ([join [lrange $names 0 4] {, }])"
  }
}
foreach supply {VDD VSS} {
  if {$supply ni $supplies} {
    lappend failures "no $supply pin"
  }
}

# place one copy in a scratch design with a margin around it
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip views_scratch]
set offset [expr {round($margin * $units)}]
$block setDieArea [odb::Rect "0 0 [expr {[$master getWidth] + 2 * $offset}] \
  [expr {[$master getHeight] + 2 * $offset}]"]
set inst [odb::dbInst_create $block $master u_view]
$inst setLocation $offset $offset
$inst setPlacementStatus FIRM
set box [$inst getBBox]
result placed [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]
puts "placed u_view at ($margin, $margin) um, box [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] um"

# Every pin shape must lie inside the placed outline, so that a router can reach it.
set outside {}
foreach iterm [$inst getITerms] {
  set pin_box [$iterm getBBox]
  if {[$pin_box xMin] < [$box xMin] || [$pin_box yMin] < [$box yMin] ||
      [$pin_box xMax] > [$box xMax] || [$pin_box yMax] > [$box yMax]} {
    lappend outside [[$iterm getMTerm] getName]
  }
}
result outside [llength $outside]
if {[llength $outside]} {
  lappend failures "[llength $outside] pins outside the outline ([join [lrange $outside 0 4] {, }])"
}

# measure how far the obstructions reach past the outline
# The edge rows' rails and the supply straps stick out a little, so a small overhang is allowed.
set reach 0.0
foreach obstruction [$master getObstructions] {
  set reach [expr {max($reach, [micron [expr {-[$obstruction xMin]}]], [micron [expr {-[$obstruction yMin]}]],
                       [micron [expr {[$obstruction xMax] - [$master getWidth]}]],
                       [micron [expr {[$obstruction yMax] - [$master getHeight]}]])}]
}
result obstruction_reach $reach
puts "obstructions reach [format %.2f $reach] um past the outline (limit $::env(OVERHANG) um)"
if {$reach > $::env(OVERHANG)} {
  lappend failures "obstructions reach $reach um past the outline"
}

foreach failure $failures {
  result fail $failure
}
result done
