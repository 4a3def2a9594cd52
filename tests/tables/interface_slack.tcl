# Slack across the partitions' pins by interface

source tests/signoff/flat_design.tcl

# partition pin groups, with the side that drives them
set groups {
  ring_in   {ring_in_valid ring_in_last ring_in_data[*]}
  ring_out  {ring_out_valid ring_out_last ring_out_data[*]}
  broadcast {pl_start pl_valid pl_chip[*]}
  settings  {ip_load ip_offset[*] ip_phase[*]}
  samples_in {rx_valid rx_i[*] rx_q[*]}
  samples_out {eq_valid eq_i[*] eq_q[*]}
}

# report the worst setup and hold path through each group over the four placements
foreach {group names} $groups {
  set pins {}
  foreach instance $partitions {
    foreach name $names {
      lappend pins {*}[get_pins $instance/$name]
    }
  }
  if {![llength $pins]} {
    error "no pins in group $group"
  }
  set values {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    if {![llength $paths]} {
      lappend values none none
      continue
    }
    set path [lindex $paths 0]
    lappend values [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
  }
  result $group [llength $pins] {*}$values
  puts [format "%-11s %4d pins  setup %s at %s  hold %s at %s" $group [llength $pins] {*}$values]
}
result done
