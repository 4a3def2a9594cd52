# Track-hold change on the released top

source flow/lib/eco_netlist.tcl

set block [ord::get_db_block]
set change_log [open $report_dir/change.txt w]
set new_cells {}
set new_nets {}
set touched_nets {}
set serial 0
set net_serial 0
set beside_register {}

# Find an instance or net by its synthesis name, with or without escaped brackets
proc named {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "the database holds no [string tolower $kind] $name"
}

proc connect {inst pin_name net} {
  set pin [$inst findITerm $pin_name]
  if {[$pin getNet] ne "NULL"} {
    touch [$pin getNet]
    $pin disconnect
  }
  $pin connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

# Create a cell at a point and list it as new
proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc next_name {} {
  incr ::serial
  return track_hold_eco_$::serial
}

# Net names differ from instance names, because a SPEF node name inst:index of a net named
# like an instance reads as a pin of that instance.
proc next_net {} {
  incr ::net_serial
  return track_hold_net_$::net_serial
}

# Put a cell at the centre of the cells on its nets
proc place_at_loads {inst} {
  set xs {}
  set ys {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [lsearch -exact $::new_cells $neighbour] >= 0} continue
      if {[$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} return
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
}

# Register Q nets by the released netlist's names
proc register_q {name} {
  return [[[named Inst $name] findITerm Q] getNet]
}

# The register that a clk-side copy of the held request loads from hold_NAME[bit]
proc access_register {field bit} {
  set found {}
  dict for {net polarity} [buffer_tree [named Net "u_regs.hold_${field}\[$bit\]"]] {
    foreach pin [sinks $net] {
      set inst [$pin getInst]
      if {[[$inst getMaster] isSequential] && [[$pin getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "u_regs.hold_${field}\[$bit\] loads [llength $found] registers, not one"
  }
  return [lindex $found 0]
}

puts "start: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# hold registers
#
# Each hold bit is a copy of pilot_set[0], which CONTROL writes from bit 1 on the same gated
# clock and reset. Clone the logic between that register's D pin and its two sources, bit 1 of
# the write data and its own output, with bit 8 + r and the new register in their place.
set template [named Inst {pilot_set[0]$_DFFE_PN0P_}]
set template_data [[[access_register wdata 1] findITerm Q] getNet]
set template_q [[$template findITerm Q] getNet]
set hold_registers {}
set hold_nets {}
for {set r 0} {$r < 4} {incr r} {
  set name [escaped "u_regs.track_hold\[$r\]\$_DFFE_PN0P_"]
  lassign [$template getLocation] x y
  set register [new_cell [master_name $template] $name $x $y]
  set q [new_net [escaped "u_regs.track_hold\[$r\]"]]
  connect $register Q $q
  foreach pin_name {RESET_B SCE} {
    connect $register $pin_name [[$template findITerm $pin_name] getNet]
  }
  lappend hold_registers $register
  lappend hold_nets $q
  note "added register [$register getName] ([master_name $register]) beside [$template getName]"
}

# Clone one level of the template's D cone at a time, keeping gates that see neither source
proc clone_cone {net substitutes} {
  if {[dict exists $substitutes $net]} {
    return [dict get $substitutes $net]
  }
  if {[dict exists $::cloned $net]} {
    return [dict get $::cloned $net]
  }
  set pin [driver $net]
  if {$pin eq "NULL" || ![is_logic [$pin getInst]]} {
    return $net
  }
  set inst [$pin getInst]
  set inputs {}
  set changed 0
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set original [$input getNet]
    set replaced [clone_cone $original $substitutes]
    lappend inputs [[$input getMTerm] getName] $replaced
    if {$replaced ne $original} {
      set changed 1
    }
  }
  if {!$changed} {
    dict set ::cloned $net $net
    return $net
  }
  lassign [$inst getLocation] x y
  set copy [new_cell [master_name $inst] [next_name] $x $y]
  foreach {pin_name replaced} $inputs {
    connect $copy $pin_name $replaced
  }
  set output [new_net [next_net]]
  connect $copy [[$pin getMTerm] getName] $output
  note "added [$copy getName] ([master_name $copy]), a copy of [$inst getName]"
  dict set ::cloned $net $output
  return $output
}

set template_d [[$template findITerm D] getNet]
for {set r 0} {$r < 4} {incr r} {
  set data [[[access_register wdata [expr {8 + $r}]] findITerm Q] getNet]
  set substitutes [dict create $template_data $data $template_q [lindex $hold_nets $r]]
  # substitute through the buffers that lead from each source into the cone
  foreach {from to} [list $template_data $data $template_q [lindex $hold_nets $r]] {
    foreach net [dict keys [buffer_tree $from]] {
      dict set substitutes $net $to
    }
  }
  set cloned [dict create]
  connect [lindex $hold_registers $r] D [clone_cone $template_d $substitutes]
}

# per-stream update strobes
#
# Split the solve's set_load into one strobe per stream, set_load and not hold[r], and give
# each stream's gates and registers their own. A gate that serves one stream alone is
# rewired in place, and a gate shared between streams, or with the interpolator clock gate,
# is cloned for each stream that it serves. Buffers and inverters of set_load count as the
# strobe itself, with their polarity.
proc stream_of {inst} {
  set name [$inst getName]
  if {[regexp {^ip_offset\\\[(\d+)\\\]} $name -> bit]} {
    return [expr {$bit / 10}]
  }
  if {[regexp {^ip_phase\\\[(\d+)\\\]} $name -> bit]} {
    return [expr {$bit / 5}]
  }
  if {[regexp {^ip_load\\\[(\d+)\\\]} $name -> bit]} {
    return $bit
  }
  return other
}

set set_load [register_q {set_load$_DFF_PN0_}]
set strobe_polarity [buffer_tree $set_load 1]
set strobe_cells {}
foreach net [lrange [dict keys $strobe_polarity] 1 end] {
  lappend strobe_cells [[driver $net] getInst]
}

# gates that the strobe reaches, and the streams that each one serves
set cone {}
set queue [dict keys $strobe_polarity]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [sinks $net] {
    set inst [$pin getInst]
    if {![is_logic $inst] || [lsearch -exact $strobe_cells $inst] >= 0 || [lsearch -exact $cone $inst] >= 0} continue
    lappend cone $inst
    lappend queue [output_net $inst]
  }
}

proc serves {inst} {
  if {[info exists ::served($inst)]} {
    return $::served($inst)
  }
  set streams {}
  set net [output_net $inst]
  if {[llength [$net getBTerms]]} {
    lappend streams other
  }
  foreach pin [sinks $net] {
    set load [$pin getInst]
    if {[is_logic $load]} {
      set reached [serves $load]
    } else {
      set reached [list [stream_of $load]]
    }
    foreach stream $reached {
      if {$stream ni $streams} {
        lappend streams $stream
      }
    }
  }
  set ::served($inst) [lsort $streams]
  return $::served($inst)
}

# masked strobes, made only where a polarity is used
proc strobe_for {stream polarity} {
  global strobe_nets set_load hold_nets
  if {[dict exists $strobe_nets $stream $polarity]} {
    return [dict get $strobe_nets $stream $polarity]
  }
  lassign [[driver $set_load] getInst] source
  lassign [$source getLocation] x y
  if {$polarity} {
    set gate [new_cell sg13g2_nor2b_1 [next_name] $x $y]
    connect $gate A [lindex $hold_nets $stream]
    connect $gate B_N $set_load
  } else {
    set gate [new_cell sg13g2_nand2b_1 [next_name] $x $y]
    connect $gate A_N [lindex $hold_nets $stream]
    connect $gate B $set_load
  }
  set net [new_net [escaped "u_regs.solve_load\[$stream\]_[expr {$polarity ? "true" : "inverted"}]"]]
  connect $gate Y $net
  dict set strobe_nets $stream $polarity $net
  note "added [$gate getName] ([master_name $gate]): set_load and not hold\[$stream\], [expr {$polarity ? "true" : "inverted"}]"
  return $net
}
set strobe_nets [dict create]

# a version of each gate for each stream that it serves
set versions [dict create]
foreach inst $cone {
  set streams [lsearch -all -inline -not [serves $inst] other]
  set in_place [expr {"other" ni [serves $inst]}]
  foreach stream $streams {
    if {$in_place} {
      dict set versions $inst $stream $inst
      set in_place 0
      continue
    }
    lassign [$inst getLocation] x y
    set copy [new_cell [master_name $inst] [next_name] $x $y]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        connect $copy [[$pin getMTerm] getName] [$pin getNet]
      }
    }
    set output [new_net [next_net]]
    connect $copy [[[driver [output_net $inst]] getMTerm] getName] $output
    dict set versions $inst $stream $copy
    note "added [$copy getName] ([master_name $copy]), stream $stream's copy of [$inst getName]"
  }
}

# the net that stream r reads in place of a net of the cone or of the strobe
proc stream_net {net stream} {
  global strobe_polarity versions
  if {[dict exists $strobe_polarity $net]} {
    return [strobe_for $stream [dict get $strobe_polarity $net]]
  }
  set pin [driver $net]
  if {$pin ne "NULL" && [dict exists $versions [$pin getInst] $stream]} {
    return [output_net [dict get $versions [$pin getInst] $stream]]
  }
  return $net
}

# rewire each version's inputs, then each stream register's D pin
set rewired 0
dict for {inst by_stream} $versions {
  dict for {stream version} $by_stream {
    foreach pin [$version getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set net [$pin getNet]
      set replaced [stream_net $net $stream]
      if {$replaced ne $net} {
        connect $version [[$pin getMTerm] getName] $replaced
        incr rewired
        if {$version eq $inst} {
          note "rewired [$inst getName]/[[$pin getMTerm] getName] from [$net getName] to [$replaced getName]"
        }
      }
    }
  }
}
set registers 0
foreach inst [$block getInsts] {
  set stream [stream_of $inst]
  if {$stream eq "other"} continue
  set pin [$inst findITerm D]
  set net [$pin getNet]
  set replaced [stream_net $net $stream]
  if {$replaced ne $net} {
    connect $inst D $replaced
    incr registers
  }
}
note "stream strobes: [llength $cone] gates reached, $rewired inputs rewired, $registers register D pins moved"

# read-back of the hold bits
#
# read_data takes the register file's word in every engine state but PILOT and CORR, which the
# one-hot engine holds in pilot_req and engine[3], and CONTROL lies at address 0x100. Its bits
# 11:8 read 0 until now, so OR the hold bit, gated by that decode, into read_data[8 + r].
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [[[access_register addr $bit] findITerm Q] getNet]
}
set pilot_state [register_q {pilot_req$_DFF_PN0_}]
set corr_state [register_q {u_regs.engine[3]$_DFF_PN0_}]
lassign [[named Inst {u_regs.read_data[8]$_DFF_P_}] getLocation] x y
set low [new_cell sg13g2_nor4_1 [next_name] $x $y]
foreach pin_name {A B C D} bit {1 2 3 4} {
  connect $low $pin_name [lindex $address $bit]
}
set low_zero [new_net [next_net]]
connect $low Y $low_zero
set high [new_cell sg13g2_nor4_1 [next_name] $x $y]
foreach pin_name {A B C D} bit {5 6 7 9} {
  connect $high $pin_name [lindex $address $bit]
}
set high_zero [new_net [next_net]]
connect $high Y $high_zero
set rest [new_cell sg13g2_nor3_1 [next_name] $x $y]
foreach pin_name {A B C} net [list [lindex $address 0] $pilot_state $corr_state] {
  connect $rest $pin_name $net
}
set rest_zero [new_net [next_net]]
connect $rest Y $rest_zero
set decode [new_cell sg13g2_and4_1 [next_name] $x $y]
foreach pin_name {A B C D} net [list $low_zero $high_zero $rest_zero [lindex $address 8]] {
  connect $decode $pin_name $net
}
set control_read [new_net u_regs.control_read]
connect $decode X $control_read
note "added the CONTROL read decode: [$low getName], [$high getName], [$rest getName], [$decode getName]"
set read_register [named Inst {u_regs.read_data[8]$_DFF_P_}]
foreach gate [list $low $high $rest $decode] {
  lappend beside_register $gate $read_register
}
for {set r 0} {$r < 4} {incr r} {
  set register [named Inst "u_regs.read_data\[[expr {8 + $r}]\]\$_DFF_P_"]
  lassign [$register getLocation] x y
  set gate [new_cell sg13g2_a21o_1 [next_name] $x $y]
  connect $gate A1 $control_read
  connect $gate A2 [lindex $hold_nets $r]
  connect $gate B1 [[$register findITerm D] getNet]
  set net [new_net [escaped "u_regs.file_rdata\[[expr {8 + $r}]\]"]]
  connect $gate X $net
  connect $register D $net
  lappend beside_register $gate $register
  note "added [$gate getName] (sg13g2_a21o_1): [$register getName] reads hold\[$r\] in CONTROL"
}

# scan
#
# Stitch the four hold registers into the chain between pilot_set[0] and the register that
# it shifts into, on the same gated clock.
set next_register {}
foreach pin [sinks $template_q] {
  if {[[$pin getMTerm] getName] eq "SCD"} {
    lappend next_register [$pin getInst]
  }
}
if {[llength $next_register] != 1} {
  error "[$template getName] shifts into [llength $next_register] registers, not one"
}
set previous $template_q
foreach register $hold_registers net $hold_nets neighbour [list $template $template $next_register $next_register] {
  connect $register CLK [[$neighbour findITerm CLK] getNet]
  connect $register SCD $previous
  set previous $net
}
connect $next_register SCD $previous
note "scan: [$template getName] -> track_hold\[0..3\] -> [$next_register getName]"

# remove what lost its loads
set candidates {}
foreach inst [concat $strobe_cells $cone] {
  lappend candidates [$inst getName]
}
set removed_cells {}
set removed 1
while {$removed} {
  set removed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set net [output_net $inst]
    if {$net ne "NULL" && ([llength [sinks $net]] > 0 || [llength [$net getBTerms]] > 0)} continue
    note "removed $name ([master_name $inst]), which no longer drives a load"
    lappend removed_cells $name
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && $other ne $net} {
        touch $other
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      set index [lsearch -exact $touched_nets $net]
      if {$index >= 0} {
        set touched_nets [lreplace $touched_nets $index $index]
      }
      odb::dbNet_destroy $net
    }
    set removed 1
  }
}

# Place each new cell at the centre of its loads and sources, and the read-back gates at their
# registers. The read path into read_data has the least slack of the change, and the decode's
# engine-state inputs come from far off, which would pull it away from the address registers.
foreach inst $new_cells {
  place_at_loads $inst
}
foreach {gate register} $beside_register {
  $gate setLocation {*}[$register getLocation]
}
note "added [llength $new_cells] cells and [llength $new_nets] nets, removed [llength $removed_cells] cells"
