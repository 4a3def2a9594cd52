# Receive partition settings

set design tdu_rx
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set sdc_files {constraints/tdu_rx.func.sdc}
file mkdir $report_dir

source flow/lib/setup.tcl
source flow/lib/report.tcl

# cells that repair must not pick
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Antenna diodes: the names that the stages share, and one diode on a net at a location in
# database units, turned first when an orientation is given
proc port_diode_name {pin_name} {
  regsub -all {[^A-Za-z0-9_]} $pin_name _ name
  return port_diode_$name
}

proc sram_diode_name {pin_name} {
  regsub -all {[^A-Za-z0-9_]} $pin_name _ name
  return sram_diode_$name
}

proc add_diode {name net x y status {orient ""}} {
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$diode findITerm A] connect $net
  if {$orient ne ""} {
    $diode setOrient $orient
  }
  $diode setLocation $x $y
  $diode setPlacementStatus $status
  return $diode
}
