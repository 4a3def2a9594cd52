# Receive partition power grid

source flow/tdu_rx/setup.tcl

open_stage $macros $build_dir/floorplan.odb
set block [ord::get_db_block]

# supply nets, the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid with its supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros by master and orientation
set upright {}
set turned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] eq "R0"} {
    lappend upright [$inst getName]
  } else {
    lappend turned [$inst getName]
  }
}

# Bank 0 keeps its Metal4 supply pins upright, so Metal5 stripes cross them.
define_pdn_grid -name bank_upright -macro -instances $upright -halo 2.0 -voltage_domains Core
add_pdn_stripe -grid bank_upright -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid bank_upright -layers {Metal4 Metal5}
add_pdn_connect -grid bank_upright -layers {Metal5 TopMetal1}

# Bank 1 is turned, so its Metal4 supply pins run along Metal5 and are reached from TopMetal1
# by via stacks.
define_pdn_grid -name bank_turned -macro -instances $turned -halo 2.0 -voltage_domains Core
add_pdn_connect -grid bank_turned -layers {Metal4 TopMetal1}

pdngen
check_supplies 0
write_stage $build_dir/pdn.odb
