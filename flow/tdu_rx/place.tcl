# Receive partition placement

source flow/tdu_rx/setup.tcl

open_stage $macros $build_dir/global_place.odb
read_constraints $sdc_files $report_dir/place_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
estimate_parasitics -placement

# buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design -slew_margin 10 -cap_margin 10

# Fix a diode on the free row site nearest each signal input, before legalizing, so that the
# router joins it to the pin on the pin's own layer: a diode protects a gate only from the layer
# that joins them. The top's wires reach the gates behind these pins, and the partition's
# abstract carries no antenna figures for the top's router to repair.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set taken {}
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  # the free site nearest the pin, a diode's width at a time along the nearest rows
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set span [expr {[$box xMax] - $diode_width}]
    set x [expr {$pin_x - $diode_width / 2}]
    set x [expr {max([$box xMin], min($span, [$box xMin] + ($x - [$box xMin]) / $site * $site))}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
      set try [expr {$x + $step * $diode_width}]
      if {$try < [$box xMin] || $try > $span || [dict exists $taken $y,$try]} continue
      set distance [expr {abs($try + $diode_width / 2 - $pin_x) + abs(($y + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $try $y [$row getOrient]]
      }
      break
    }
  }
  if {$best eq ""} {
    error "no free site for the diode of input [$bterm getName]"
  }
  lassign $best distance x y orient
  dict set taken $y,$x 1
  add_diode [port_diode_name [$bterm getName]] $net $x $y FIRM $orient
  incr diodes
}
puts "port diodes $diodes"
global_connect

# legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $report_dir place

# report functional mode with the test inputs held as sign-off holds them
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing $report_dir place_func

write_stage $build_dir/place.odb
