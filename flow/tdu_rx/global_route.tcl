# Receive partition global route

source flow/tdu_rx/setup.tcl

open_stage $macros $build_dir/cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/global_route_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30

# Put a diode beside the clock input, which the tree builder would take for a sink if it stood
# there before the tree. The diodes of the other inputs are fixed beside their pins at placement.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} continue
  set pin [$bterm getBBox]
  add_diode [port_diode_name [$bterm getName]] $net [expr {([$pin xMin] + [$pin xMax]) / 2}] \
    [expr {([$pin yMin] + [$pin yMax]) / 2}] PLACED
  puts "clock port diode beside [$bterm getName]"
}

# Put a diode beside every SRAM input whose net a logic cell drives, because the SRAM's own
# Metal2 wire takes up to 82 of the ratio of 200 behind its pin, and the driver's diffusion
# protects the gate only from the layer that joins them. Legalized a halo's width or more from
# the pin, the diode is joined to it on the lower layers, which the stricter antenna deck checks.
# Tie cells stand beside their pins and need none.
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue
    set pin [$iterm getBBox]
    add_diode [sram_diode_name [$inst getName]/[[$iterm getMTerm] getName]] $net \
      [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] PLACED
    incr sram_diodes
  }
}
puts "sram diodes $sram_diodes"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# route on Metal2 to Metal5
# Metal2 carries most pin escapes, so it is derated hardest to keep detailed routing short.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $report_dir global_route_first
report_hold $report_dir global_route_first

# repair on routed estimates, then legalize and reroute what moved
# Hold is repaired to 0.1 ns, because the estimates read the short paths into the SRAMs about
# 0.12 ns slower than extraction does.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# protect gates against long wires
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $report_dir/global_route_antennas.txt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing $report_dir global_route
report_hold $report_dir global_route
report_hold_buffers $report_dir/global_route_hold_buffers.txt
write_stage $build_dir/global_route.odb
