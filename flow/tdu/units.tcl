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
}

# Move every cell that repair left over a partition to the nearest edge of that partition
# that faces the spine, because no row lies under a partition.
proc pull_into_spine {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set row_height [ord::microns_to_dbu 3.78]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::partition} {
      lappend outlines [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach box $outlines {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      set width [[$inst getMaster] getWidth]
      set moves {}
      if {[$box xMin] > [$die xMin]} {
        lappend moves [list [expr {$x - [$box xMin] + $width}] [expr {[$box xMin] - $width}] $y]
      }
      if {[$box xMax] < [$die xMax]} {
        lappend moves [list [expr {[$box xMax] - $x}] [$box xMax] $y]
      }
      if {[$box yMin] > [$die yMin]} {
        lappend moves [list [expr {$y - [$box yMin] + $row_height}] $x [expr {[$box yMin] - $row_height}]]
      }
      if {[$box yMax] < [$die yMax]} {
        lappend moves [list [expr {[$box yMax] - $y}] $x [$box yMax]]
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "moved $moved cells off the partitions"
}
