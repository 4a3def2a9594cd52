# Netlist queries and the change log of an ECO

# Print a line and keep it in the change log ($::change_log)
proc note {text} {
  puts $text
  puts $::change_log $text
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc sinks {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master_name $inst]]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential]}]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [master_name $inst]]
}

# Follow buffers and delay cells back to the net that a register or gate drives
proc source_net {net} {
  while {[set pin [driver $net]] ne "NULL" && [is_buffer [$pin getInst]]} {
    set net [[[$pin getInst] findITerm A] getNet]
  }
  return $net
}

# Nets that a net reaches through buffers, and through inverters when asked, with polarity
proc buffer_tree {root {inverters 0}} {
  set tree [dict create $root 1]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [sinks $net] {
      set inst [$pin getInst]
      if {![is_logic $inst]} continue
      set inverting [is_inverter $inst]
      if {![is_buffer $inst] && !($inverters && $inverting)} continue
      set output [output_net $inst]
      dict set tree $output [expr {[dict get $tree $net] ^ $inverting}]
      lappend queue $output
    }
  }
  return $tree
}

# Keep a net for routing again ($::touched_nets)
proc touch {net} {
  if {$net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}
