# Top level detailed route

source flow/tdu/setup.tcl
source flow/tdu/clock.tcl

open_top_stage $build_dir/global_route.odb
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}

# The trunk and the H-tree are special nets here, so that the router takes their shapes as
# fixed obstructions and leaves them exactly as drawn.
# DROUTE_END_ITER bounds the passes. With the arms' global overflow the first pass alone takes
# about 35 minutes on five threads.
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 10}]
set route_args [list -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $end_iter -verbose 1]
detailed_route {*}$route_args

# Repair antennas and reroute, ANTENNA_ROUNDS times at most, because each round reruns the
# first passes.
set round 0
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 1}]
while {$round < $rounds && [check_antennas -report_file $report_dir/route_antennas_$round.txt]} {
  incr round
  puts "antenna repair round $round"
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $report_dir/route_antennas.txt]
puts "antenna violations $antennas"
set violations [detailed_route_num_drvs]
puts "router violations $violations"

write_stage $build_dir/route.odb
