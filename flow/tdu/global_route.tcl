# Top level global route

source flow/tdu/setup.tcl
source flow/tdu/units.tcl
source flow/tdu/clock.tcl

open_top_stage $build_dir/clock_repair.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/global_route_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
constrain_partition_resets
set_dont_touch [get_nets {clk clk_taps}]
set block [ord::get_db_block]

# Put a diode beside each partition input and beside each gate that a partition drives. The
# partition's abstract carries no antenna figures, so neither the repair nor the checker sees
# the gates behind its pins or the charge that its outputs' wires collect.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "diodes $diodes beside partition pins and the gates they drive"
pull_into_spine
join_regions
global_connect
detailed_placement -max_displacement {2000 400}
check_placement_with_tree

# Route on Metal2 to TopMetal1. Every partition pin enters through the arms, and the router's
# layer assignment piled the arms' wires on Metal2 and Metal3 (133% and 114% of their room
# against 27% on Metal5), so the lower layers are derated hard to push wires up.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05
pin_access
global_route -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
annotate_pre_routes
report_stage_timing $report_dir global_route
report_hold $report_dir global_route
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing $report_dir global_route_func

# Antennas are repaired after detailed routing only. Here each round rerouted 800 nets through
# the arms' overflow and took over ten minutes.
check_placement_with_tree
global_connect
write_stage $build_dir/global_route.odb
