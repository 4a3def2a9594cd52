# Slew and fanout repair on the routed top

source flow/tdu/setup.tcl
source flow/lib/eco_netlist.tcl

open_top_stage $::env(START_DB)
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/slew_sdc.log
constrain_partition_resets
read_spef -corner slow $::env(START_DIR)/eco_slow.spef
read_spef -corner fast $::env(START_DIR)/eco_fast.spef
set block [ord::get_db_block]
set db [ord::get_db]

# list the pins over the slew limit on the extracted wires
report_check_types -max_slew -violators > $report_dir/slew_before.txt
set handle [open $report_dir/slew_before.txt]
set text [read $handle]
close $handle
set drivers {}
foreach {line name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 0} {
      error "unparsed slew violator $name"
    }
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  set source [driver $net]
  if {$source eq "NULL"} {
    error "no driver for [$net getName]"
  }
  set inst [$source getInst]
  if {[lsearch -exact $drivers $inst] < 0} {
    lappend drivers $inst
  }
}
puts "slew violators [regexp -all -line {\(VIOLATED\)$} $text], drivers [llength $drivers]"

# Each driver is a repair buffer. Take the next size up, which leaves its pins where they are.
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend start_cells [$inst getName]
  }
}
remove_fillers
global_route -start_incremental
set touched {}
foreach inst $drivers {
  set master [[$inst getMaster] getName]
  if {![dict exists $next_size $master]} {
    error "driver [$inst getName] is a $master, which has no larger size here"
  }
  set larger [$db findMaster [dict get $next_size $master]]
  $inst swapMaster $larger
  puts "resized [$inst getName] from $master to [$larger getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}

# Split each buffer over the fanout limit in two, the new one taking the loads on the side away
# from the old one, so that a clock buffer keeps its own master and no wire grows.
report_check_types -max_fanout -violators > $report_dir/fanout_before.txt
set handle [open $report_dir/fanout_before.txt]
set text [read $handle]
close $handle
set split_cells {}
foreach {line name} [regexp -all -line -inline {^(\S+)\s+[0-9]+\s+[0-9]+\s+-[0-9]+ \(VIOLATED\)$} $text] {
  lassign [split $name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![is_buffer $inst]} {
    error "fanout violator $name is not a buffer's output"
  }
  set output [[$inst findITerm $pin_name] getNet]
  set input [[$inst findITerm A] getNet]
  set pins {}
  foreach pin [$output getITerms] {
    if {[[$pin getMTerm] getIoType] eq "INPUT"} {
      lappend pins $pin
    }
  }
  set loads [lsort -integer -index 1 [lmap pin $pins {
    list $pin [lindex [[$pin getInst] getLocation] 1]
  }]]
  set middle [expr {[llength $loads] / 2}]
  set own_y [lindex [$inst getLocation] 1]
  set lower [lrange $loads 0 [expr {$middle - 1}]]
  set upper [lrange $loads $middle end]
  set moved [expr {abs([lindex $lower end 1] - $own_y) > abs([lindex $upper 0 1] - $own_y) ? $lower : $upper}]
  set x 0
  set y 0
  foreach entry $moved {
    lassign [[[lindex $entry 0] getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set clone [odb::dbInst_create $block [$inst getMaster] ${inst_name}_split]
  $clone setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block [$output getName]_split]
  $new_net setSigType [$output getSigType]
  if {[$output getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$output getNonDefaultRule]
  }
  [$clone findITerm A] connect $input
  [$clone findITerm X] connect $new_net
  foreach entry $moved {
    set pin [lindex $entry 0]
    $pin disconnect
    $pin connect $new_net
  }
  lappend split_cells $clone
  foreach net [list $input $output $new_net] {
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
  puts "split $inst_name: [llength $moved] of [llength $loads] loads to [$clone getName]"
}
global_connect

# legalize the resized and new cells alone
foreach name $start_cells {
  set inst [$block findInst $name]
  if {[lsearch -exact $drivers $inst] < 0 && [lsearch -exact $split_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {40 10}
foreach name $start_cells {
  [$block findInst $name] setPlacementStatus PLACED
}

# route the touched nets again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route [llength $touched]"
global_connect
global_route -end_incremental -allow_congestion
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $report_dir/slew_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "antenna violations [check_antennas -report_file $report_dir/slew_antennas.txt]"
puts "router violations [detailed_route_num_drvs]"
write_stage $build_dir/routed.odb
