# Clock arrival at every register of the block

source tests/signoff/flat_design.tcl
set table $::env(TABLE)

# list flip-flops and memories on clk, the partitions' included
set registers [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
set handle [open $table w]
foreach pin $registers {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $handle [join [list [get_full_name $pin] $cell [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]] "\t"]
}
close $handle
result registers [llength $registers] $table
puts "wrote [llength $registers] clock pins to $table"
result done
