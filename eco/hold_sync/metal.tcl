# Hold-sync change in metal on the spares' top

source flow/tdu/setup.tcl
source flow/lib/eco_route.tcl
source flow/lib/eco_netlist.tcl

open_top_stage $::env(START_DB)
set block [ord::get_db_block]
set change_log [open $report_dir/change.txt w]

# Keep the router below Metal5 from the start, so that the nets changed below get guides there
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -start_incremental
set touched_nets {}
set net_serial 0
set fanout_limit 8

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Move a pin to a net; a spare's pin leaves its tie net
proc connect {inst pin_name net} {
  set pin [$inst findITerm $pin_name]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    touch $old
    $pin disconnect
  }
  $pin connect $net
  touch $net
  note "  [$inst getName]/$pin_name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc next_net {} {
  incr ::net_serial
  return hold_sync_net_$::net_serial
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Find an instance by its synthesis name, whose brackets the database escapes
proc named {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "the database holds no instance $name"
  }
  return $inst
}

# Vias of a net's wire that reach Metal5 or above
proc upper_vias {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set count 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA && [regexp {^(Via4|TopVia)} [[$decoder getTechVia] getName]]} {
      incr count
    }
  }
  return $count
}

# Net of a buffer tree with room for more loads, nearest a point. A net that reaches Metal5 is
# passed over, because routing it again would change the upper masks. Where no net has room
# for all the loads, a spare buffer of the island takes them on a net of its own.
proc tap {tree count point island} {
  set best {}
  foreach net $tree {
    if {[llength [sinks $net]] + $count > $::fanout_limit || [upper_vias $net]} continue
    foreach pin [sinks $net] {
      set d [distance [centre [$pin getInst]] $point]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $net]
      }
    }
  }
  if {$best ne ""} {
    note "tap [[lindex $best 1] getName], [format %.0f [micron [lindex $best 0]]] um from the new load"
    return [lindex $best 1]
  }
  if {$count == 1} {
    error "no net of the tree of [[lindex $tree 0] getName] has room for a load"
  }
  set buffer [spare $island buf]
  set source [tap $tree 1 [centre $buffer] $island]
  set output [new_net [next_net]]
  note "[$buffer getName] buffers [$source getName] for $count new loads"
  connect $buffer A $source
  connect $buffer X $output
  return $output
}

# Spare cells, taken in order from an island
set spare_cells [lmap inst [$block getInsts] {if {![is_spare $inst]} continue; set inst}]
set used_spares {}

proc free_spares {island kind} {
  lmap inst $::spare_cells {
    if {![string match "spare_${island}_${kind}_*" [$inst getName]] || $inst in $::used_spares} continue
    set inst
  }
}

proc spare {island kind} {
  set free [free_spares $island $kind]
  if {[llength $free] == 0} {
    error "island $island has no spare $kind left"
  }
  lappend ::used_spares [lindex $free 0]
  return [lindex $free 0]
}

proc island_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> island
  return $island
}

# change
#
# The solve takes the hold bits with fit_done, so each stream gets a register update_hold[r]
# that loads track_hold[r] when fit_done is high and keeps its value otherwise (a spare MUX2
# in front of a spare flop), cleared by the reset of the solve's registers. The masked update
# strobes, set_load and not hold[r], then take their hold input from update_hold[r].
set fit_done [[[named {fit_done$_DFF_PN0_}] findITerm Q] getNet]
set set_load [[[named {set_load$_DFF_PN0_}] findITerm Q] getNet]
set update_register [named {u_solve.update$_DFFE_PN0P_}]
set reset_tree [dict keys [buffer_tree [source_net [[$update_register findITerm RESET_B] getNet]]]]
set fit_tree [dict keys [buffer_tree $fit_done]]
set strobe_tree [dict keys [buffer_tree $set_load]]
note "fit_done [$fit_done getName], set_load [$set_load getName], reset of [$update_register getName]"

# masked strobes
#
# A strobe gate reads a track_hold bit on one input and the set_load tree on another. The
# read-back of CONTROL reads the same bits and keeps them.
set hold_nets {}
set strobe_pins {}
for {set r 0} {$r < 4} {incr r} {
  set hold_register [named "u_regs.track_hold\[$r\]\$_DFFE_PN0P_"]
  set hold_net [[$hold_register findITerm Q] getNet]
  lappend hold_nets $hold_net
  set pins {}
  foreach net [dict keys [buffer_tree $hold_net]] {
    foreach pin [sinks $net] {
      set inst [$pin getInst]
      if {[is_buffer $inst]} continue
      foreach other [$inst getITerms] {
        if {$other ne $pin && [$other isInputSignal] && [$other getNet] in $strobe_tree} {
          lappend pins $pin
          break
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no masked strobe reads track_hold\[$r\]"
  }
  lappend strobe_pins $pins
  set names {}
  foreach pin $pins {
    lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  note "stream $r: [$hold_register getName] feeds the strobes [join $names {, }]"
}

# Take each stream's spares from the island nearest its strobes and hold register
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_sdfrbpq_1$} [$inst getName] -> island]} {
    dict set islands $island [centre $inst]
  }
}
set update_nets {}
set new_registers {}
for {set r 0} {$r < 4} {incr r} {
  set points [list [centre [[driver [lindex $hold_nets $r]] getInst]]]
  foreach pin [lindex $strobe_pins $r] {
    lappend points [centre [$pin getInst]]
  }
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set loads [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  set best {}
  dict for {island point} $islands {
    if {[llength [free_spares $island sdfrbpq]] == 0 || [llength [free_spares $island mux]] == 0} continue
    set d [distance $point $loads]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $island]
    }
  }
  set island [lindex $best 1]
  set flop [spare $island sdfrbpq]
  set mux [spare $island mux]
  note "stream $r: [$flop getName] and [$mux getName], [format %.0f [micron [lindex $best 0]]] um from the loads"

  # load track_hold[r] at fit_done, else keep the register's value
  set update [new_net "u_solve.update_hold\\\[$r\\\]"]
  set next [new_net [next_net]]
  connect $mux A0 $update
  connect $mux A1 [lindex $hold_nets $r]
  connect $mux S [tap $fit_tree 1 [centre $mux] $island]
  connect $mux X $next
  connect $flop D $next
  connect $flop Q $update
  connect $flop RESET_B [tap $reset_tree 1 [centre $flop] $island]

  # move the strobes' hold inputs to the taken bit
  foreach pin [lindex $strobe_pins $r] {
    connect [$pin getInst] [[$pin getMTerm] getName] $update
  }
  lappend update_nets $update
  lappend new_registers $flop
}

# clock and scan
#
# The new registers of an island hang on a leaf net of the clk tree near them and go into a
# chain just ahead of a register on that same net, so that the shift path into that register
# sees no skew. Synchronizer stages keep their scan inputs. scan_en and the reset come from the nearest net of their trees with room.
set scan_tree [dict keys [buffer_tree [source_net [[$update_register findITerm SCE] getNet]]]]
set by_island [dict create]
foreach flop $new_registers {
  dict lappend by_island [island_of $flop] $flop
}
dict for {island flops} $by_island {
  set point [centre [lindex $flops 0]]
  set best {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [is_spare $inst] || [string match *sync* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set scan_in [$inst findITerm SCD]
    if {$clock_pin eq "NULL" || $scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set clock [$clock_pin getNet]
    if {$clock eq "NULL"} continue
    if {![string match clknet_*_clk_spine_regs [$clock getName]]} continue
    if {[llength [sinks $clock]] + [llength $flops] > $fanout_limit || [upper_vias $clock]} continue
    set d [distance [centre $inst] $point]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $inst]
    }
  }
  if {$best eq ""} {
    error "no register on a clk leaf net with room lies near island $island"
  }
  set next_register [lindex $best 1]
  set clock [[$next_register findITerm CLK] getNet]
  set chain_net [[$next_register findITerm SCD] getNet]
  note "island $island: [llength $flops] registers on [$clock getName] ahead of [$next_register getName], [format %.0f [micron [lindex $best 0]]] um away"
  foreach flop $flops {
    connect $flop CLK $clock
    connect $flop SCE [tap $scan_tree 1 [centre $flop] $island]
    connect $flop SCD $chain_net
    set chain_net [[$flop findITerm Q] getNet]
  }
  connect $next_register SCD $chain_net
}

# Check that only spare cells changed their connections, and list the new connections
foreach inst [$block getInsts] {
  if {[is_spare $inst] && $inst ni $used_spares && [master_name $inst] ne "sg13g2_tielo"} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        error "an unused spare [$inst getName] drives [[$pin getNet] getName]"
      }
    }
  }
}
note "spares used [llength $used_spares]: [join [lmap inst $used_spares {$inst getName}] {, }]"

# route
#
# Clear the touched nets and route them again below Metal5, so that Metal5, the top metals and
# their vias stay as they are. Tie nets that lost all their loads keep only their tie cell.
set routed {}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend routed $net
  }
}
set handle [open $report_dir/rerouted_nets.txt w]
foreach net $routed {
  puts $handle [$net getName]
}
close $handle
puts "nets to route [llength $routed]"
global_route -end_incremental -allow_congestion

hold_upper_nets $routed
detailed_route -output_drc $report_dir/metal_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "antenna violations [check_antennas -report_file $report_dir/metal_antennas.txt]"
puts "router violations [detailed_route_num_drvs]"

close $change_log
write_stage $build_dir/routed.odb
