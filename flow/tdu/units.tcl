# Spine units by instance

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?dfrbp} [master_name $inst]]
}

# Map each top-level net that a unit drives to that unit, from the top's RTL. Registers on
# such nets are named after the net once the netlist is flat, not after their unit.
proc unit_nets {top_file} {
  set nets {}
  set handle [open $top_file]
  set module ""
  set instance ""
  set outputs {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(tdu_\w+)\s+(u_\w+)\s*\($} $line -> module instance]} {
      set outputs [module_outputs [file dirname $top_file]/$module.sv]
      continue
    }
    if {$instance eq ""} continue
    if {[regexp {^\s*\);} $line]} {
      set instance ""
      continue
    }
    if {[regexp {^\s*\.(\w+)\s*\(\s*(\w+)} $line -> port net] && $port in $outputs} {
      dict set nets $net $instance
    }
  }
  close $handle
  return $nets
}

proc module_outputs {path} {
  set ports {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*output\s.*\W(\w+)\s*,?\s*$} $line -> name]} {
      lappend ports $name
    }
  }
  close $handle
  return $ports
}

# Unit of a register, macro or clock gate by its name, or NULL. A pattern that matches the name
# wins over the unit that the name begins with.
proc named_unit {name units nets patterns} {
  foreach {pattern unit} $patterns {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  set head [lindex [split $name .] 0]
  if {$head in $units} {
    return $head
  }
  regsub {(\\?\[|\$).*$} $head {} base
  if {[dict exists $nets $base]} {
    return [dict get $nets $base]
  }
  return NULL
}

# Give every cell a unit. Registers and macros go by name. Logic goes to the unit of the
# register, macro or port that it feeds, claimed by a backward walk from each of them, so
# that a cone shared by two units stays with the first.
proc assign_units {units nets {patterns {}}} {
  set block [ord::get_db_block]
  set owner {}
  set sinks {}
  foreach inst [$block getInsts] {
    set unit [named_unit [$inst getName] $units $nets $patterns]
    if {$unit eq "NULL"} continue
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [string match *_gate.u_cell [$inst getName]]} {
      dict set owner [$inst getName] $unit
      lappend sinks $inst $unit
    }
  }
  foreach {inst unit} $sinks {
    set queue [list $inst]
    while {[llength $queue]} {
      set next {}
      foreach current $queue {
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL"} continue
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set name [$source getName]
            if {[dict exists $owner $name]} continue
            if {[is_register $source] || [[$source getMaster] isBlock]} continue
            dict set owner $name $unit
            lappend next $source
          }
        }
      }
      set queue $next
    }
  }
  return $owner
}

# Cell area of each unit, and of the cells that no unit claimed
proc unit_areas {owner} {
  set areas {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "spine"}]
    if {![dict exists $areas $unit]} {
      dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [inst_area $inst]}]
  }
  return $areas
}

# Put every cell that joined no region since the floorplan (port, tie and repair buffers) into
# the fence it lies in, because the legalizer would otherwise move it out of the fence.
proc join_regions {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set joined {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        dict incr joined [$group getName]
        break
      }
    }
  }
  dict for {name count} $joined {
    puts "region $name joined $count cells"
  }

  # Move a member that lies outside its fence to the nearest point inside, because repair
  # clones and resizes cells where their nets lead, and the legalizer gives up on a member
  # more than its search window away (DPL-0017).
  set pulled 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$inst isFixed]} continue
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set new_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set new_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr pulled
    }
  }
  puts "moved $pulled cells into their fences"
}

# Move every cell that repair left over a partition or memory to the nearest edge of that partition
# that faces the spine, because no row lies under a partition. Each outline reaches the die's
# edge where it stops short of it by less than a site, so that a buffer left in that sliver
# moves too.
proc pull_into_spine {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set row_height [ord::microns_to_dbu 3.78]
  set site [ord::microns_to_dbu 0.48]
  set outlines {}
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::partition} {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - [$die xMin] < $site ? [$die xMin] : [$box xMin]}]
      set y0 [expr {[$box yMin] - [$die yMin] < $site ? [$die yMin] : [$box yMin]}]
      set x1 [expr {[$die xMax] - [$box xMax] < $site ? [$die xMax] + 1 : [$box xMax]}]
      set y1 [expr {[$die yMax] - [$box yMax] < $site ? [$die yMax] + 1 : [$box yMax]}]
      lappend outlines [list $x0 $y0 $x1 $y1]
    } elseif {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Cells over a memory go below it, to the rows along its pins, because the strip above it
  # has no rows.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach outline $memories {
      lassign $outline x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
      $inst setLocation $x [expr {$y0 - 2 * $row_height}]
      break
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach outline $outlines {
      lassign $outline x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
      set width [[$inst getMaster] getWidth]
      set moves {}
      if {$x0 > [$die xMin]} {
        lappend moves [list [expr {$x - $x0 + $width}] [expr {$x0 - $width}] $y]
      }
      if {$x1 < [$die xMax]} {
        lappend moves [list [expr {$x1 - $x}] $x1 $y]
      }
      if {$y0 > [$die yMin]} {
        lappend moves [list [expr {$y - $y0 + $row_height}] $x [expr {$y0 - $row_height}]]
      }
      if {$y1 < [$die yMax]} {
        lappend moves [list [expr {$y1 - $y}] $x $y1]
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "moved $moved cells off the partitions"
}

# Drop the fences once the placement is legal. They place the units, but the legalizer's
# group mode gave up (DPL-0017) on registers of a full fence once the tree's buffers joined
# it, and every later cell is placed beside its net anyway.
proc drop_fences {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    incr count
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "dropped $count fences"
}
