# Top level scan chains

source flow/lib/scan.tcl

# Port that clocks a register, through its clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} break
    set net [[$driver findITerm CLK] getNet]
  }
  error "register [$inst getName] has no clock port"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc bterm_point {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan registers that a register's output reaches through buffers
proc register_loads {inst} {
  set loads {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend loads $load
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [output_net $load]
      }
    }
  }
  return $loads
}

# Group registers into units that stay together in a chain. A synchronizer's first stage is
# followed at once by the register that it feeds, through any buffer, which takes the net's
# name in the flat netlist rather than the name of the second stage. A register of the same
# clock that feeds only a first stage goes just ahead of it, because its output is
# asynchronous too: the register port's reset capture flop, cleared by the pin, is one.
proc synchronizer_units {registers} {
  set follower {}
  foreach inst $registers {
    set loads [register_loads $inst]
    if {[string match {*.stage1$*} [$inst getName]]} {
      if {[llength $loads] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $loads] registers"
      }
      dict set follower $inst [lindex $loads 0]
    } elseif {[llength $loads] == 1 && [string match {*.stage1$*} [[lindex $loads 0] getName]] \
                && [lindex $loads 0] in $registers} {
      dict set follower $inst [lindex $loads 0]
      puts "[$inst getName] goes ahead of [[lindex $loads 0] getName]"
    }
  }
  set followers [dict values $follower]
  set units {}
  foreach inst $registers {
    if {$inst in $followers} continue
    set unit [list $inst]
    while {[dict exists $follower [lindex $unit end]]} {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    lappend units $unit
  }
  return $units
}

# Walk the units from a start point, always to the nearest unit left.
proc nearest_order {units start} {
  set left {}
  foreach unit $units {
    lappend left [list [center [lindex $unit 0]] $unit]
  }
  set order {}
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance [distance $here [lindex $left 0 0]]
    set index 0
    foreach entry $left {
      set step [distance $here [lindex $entry 0]]
      if {$step < $best_distance} {
        set best $index
        set best_distance $step
      }
      incr index
    }
    set unit [lindex $left $best 1]
    lappend order $unit
    set here [center [lindex $unit end]]
    set left [lreplace $left $best $best]
  }
  return $order
}

# Stitch one chain from a net to a port.
proc stitch_chain {chain units start_net port enable_net} {
  set previous $start_net
  set registers {}
  foreach unit $units {
    foreach inst $unit {
      connect_pin $inst SCD $previous
      connect_pin $inst SCE $enable_net
      set previous [output_net $inst]
      lappend registers $inst
    }
  }
  move_port $port $previous

  # Rename the partition's chain end if it still carries the port's name, because
  # write_verilog writes such a net as the port's bit and shorts it to the new driver.
  if {[$start_net getName] eq $port} {
    $start_net rename "[string map {[ _ ] {}} $port]_partition"
  }
  return [format "chain %d length %d first %s last %s\n" $chain [llength $registers] \
    [[lindex $registers 0] getName] [[lindex $registers end] getName]]
}

# Chains 0 to 3 already run through the partitions and leave u_rx1 on the nets of scan_out.
# The top's own clk registers are cut into four runs of one walk from there and put between
# u_rx1 and the ports. Chain 4 holds the reg_clk registers, from scan_in[4] to scan_out[4].
proc stitch_top_chains {report} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [scan_registers] {
    dict lappend domains [clock_port $inst] $inst
  }
  if {[lsort [dict keys $domains]] ne {clk reg_clk}} {
    error "registers on clocks [dict keys $domains], expected clk and reg_clk"
  }
  set enable_net [port_net scan_en]

  set partition_end [[$block findBTerm {scan_out[0]}] getNet]
  set start NULL
  foreach iterm [$partition_end getITerms] {
    if {[$iterm isOutputSignal]} {
      set start [iterm_point $iterm]
    }
  }
  if {$start eq "NULL"} {
    error "scan_out\[0\] is not driven by a partition"
  }
  set order [nearest_order [synchronizer_units [dict get $domains clk]] $start]
  set total [unit_size $order]

  set text ""
  set first 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set port "scan_out\[$chain\]"
    set target [expr {($chain + 1) * $total / 4}]
    set run {}
    set size [unit_size [lrange $order 0 [expr {$first - 1}]]]
    while {$first < [llength $order] && ($size < $target || $chain == 3)} {
      set unit [lindex $order $first]
      lappend run $unit
      incr size [llength $unit]
      incr first
    }
    append text [stitch_chain $chain $run [[$block findBTerm $port] getNet] $port $enable_net]
  }

  set order [nearest_order [synchronizer_units [dict get $domains reg_clk]] [bterm_point {scan_in[4]}]]
  append text [stitch_chain 4 $order [port_net {scan_in[4]}] {scan_out[4]} $enable_net]
  write_report $report $text
  puts -nonewline $text
}
