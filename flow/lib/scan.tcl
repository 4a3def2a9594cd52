# Scan chain stitching

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Group registers into units that stay together in a chain. A synchronizer's first stage is
# followed at once by its second, so that no chain ends on a first stage.
proc scan_units {registers} {
  set block [ord::get_db_block]
  set second {}
  foreach inst $registers {
    set name [$inst getName]
    if {[regsub {\.stage1\$} $name {.stage2$} partner]} {
      set follower [$block findInst $partner]
      if {$follower eq "NULL"} {
        error "synchronizer stage $name has no second stage $partner"
      }
      dict set second $name $follower
    }
  }
  set followers [dict values $second]
  set units {}
  foreach inst $registers {
    if {$inst in $followers} continue
    set name [$inst getName]
    if {[dict exists $second $name]} {
      lappend units [list $inst [dict get $second $name]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength $unit]
  }
  return $size
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "register [$inst getName] drives nothing"
  }
  return $net
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Move a port onto a new driver and delete whatever drove it before and now drives nothing.
proc move_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
  }
}

# Stitch chains by location. The registers are cut into bands by height, one for each chain,
# and each band is walked west along its lower half and back east along its upper half, so
# that a chain starts and ends near the scan pins on the east edge.
proc stitch_chains {count scan_in scan_out scan_enable report} {
  set block [ord::get_db_block]
  set registers [scan_registers]
  set units {}
  foreach unit [scan_units $registers] {
    lassign [center [lindex $unit 0]] x y
    lappend units [list $x $y $unit]
  }
  set units [lsort -integer -index 1 $units]
  set total [unit_size [lmap entry $units {lindex $entry 2}]]
  set enable_net [port_net $scan_enable]

  set text ""
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set target [expr {($chain + 1) * $total / $count}]
    set band {}
    set size [unit_size [lmap entry [lrange $units 0 [expr {$first - 1}]] {lindex $entry 2}]]
    while {$first < [llength $units] && ($size < $target || $chain == $count - 1)} {
      set entry [lindex $units $first]
      lappend band $entry
      incr size [llength [lindex $entry 2]]
      incr first
    }
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -increasing -index 0 [lrange $band $half end]]

    set order {}
    foreach entry [concat $outward $homeward] {
      lappend order {*}[lindex $entry 2]
    }

    set previous [port_net "$scan_in\[$chain\]"]
    foreach inst $order {
      connect_pin $inst SCD $previous
      connect_pin $inst SCE $enable_net
      set previous [output_net $inst]
    }
    move_port "$scan_out\[$chain\]" $previous
    append text [format "chain %d length %d first %s last %s\n" $chain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  write_report $report $text
  puts -nonewline $text
}
