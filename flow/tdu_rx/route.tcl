# Receive partition detailed route

source flow/tdu_rx/setup.tcl

open_stage $macros $build_dir/global_route.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}

# route with the router's checker on every fifth pass
set route_args [list -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair antennas with a margin once, because the kit's deck adds the ratios of the layers
# below and read 212 on a net whose Metal3 ratio of 188 the router's own check passed (run
# tdu_rx_signoff_5, stricter antenna deck).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
detailed_route {*}$route_args

# Repair antennas and reroute, at most three rounds, because each round reruns the first passes.
set round 0
while {[check_antennas -report_file $report_dir/route_antennas_$round.txt] && $round < 3} {
  incr round
  puts "antenna repair round $round"
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $report_dir/route_antennas.txt]
puts "antenna violations $antennas"

set violations [detailed_route_num_drvs]
puts "router violations $violations"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_stage $build_dir/route.odb
