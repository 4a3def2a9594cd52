# Mean reg_clk arrival at the register port's flops, flat, one corner

source tests/signoff/flat_design.tcl

# read the late arrival at the clock pin of every reg_clk register
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "reg_clk"} continue
  if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
  error "no register on reg_clk"
}
set sum 0.0
foreach value $arrivals {
  set sum [expr {$sum + $value}]
}
puts [format "reg_clk %s: %d registers, mean arrival %.3f ns, %.3f to %.3f ns" $corner [llength $arrivals] \
  [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
