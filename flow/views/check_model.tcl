# Port timing of the Liberty model or of the netlist with parasitics

source flow/views/readback.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)

# list the port declarations of the view netlist
proc netlist_ports {netlist} {
  set handle [open $netlist]
  set ports {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    }
  }
  close $handle
  if {![llength $ports]} {
    error "no port declarations in $netlist"
  }
  return $ports
}

if {$::env(SIDE) eq "model"} {
  # wrap the model cell in a module with the same ports
  set ports [netlist_ports $view_dir/$level.v]
  set wrapper $::env(LOG_DIR)/${level}_${corner}_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module ${level}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $handle "  $direction $range $name;"
  }
  puts $handle "  $level u_model ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_liberty $view_dir/${level}_$corner.lib
  read_verilog $wrapper
  link_design ${level}_wrapper
} else {
  # read the netlist with the kit's cells, the memories and, for the top, the partition's model
  read_level_netlist $level $corner $view_dir/$level.v
  read_spef $view_dir/${level}_$corner.spef
}

# Time both sides alike, without derates or uncertainty, because the model is written with
# the derating factors set aside.
set level_clocks {
  tdu {clk 8.333 reg_clk 33.333}
  tdu_rx {clk 8.333}
}
dict for {clock period} [dict get $level_clocks $level] {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# constrain the compared ports
set arcs $::env(ARCS)
foreach {port clock} $arcs {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0.0 -clock $clock $object
  } else {
    set_output_delay 0.0 -clock $clock $object
    set_load $::env(LOAD) $object
  }
}

# report the worst setup and hold slack through each port
foreach {port clock} $arcs {
  set object [get_ports $port]
  set direction [get_property $object direction]
  foreach delay {max min} check {setup hold} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $object -path_delay $delay]
    } else {
      set ends [find_timing_paths -to $object -path_delay $delay]
    }
    if {![llength $ends]} {
      result missing $port $check
      continue
    }
    set end [lindex $ends 0]
    result arc $port $direction $check [format %.4f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
}
result done
