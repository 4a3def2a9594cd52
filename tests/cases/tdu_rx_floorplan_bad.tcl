# Damaged receive partition floorplan

set block [ord::get_db_block]

# turn bank 1 back upright, so its pins face south
set bank [$block findInst u_buffer.u_bank1.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# move a scan output to the north edge
set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
place_pin -pin_name {scan_out[2]} -layer Metal2 -location [list 500 $top] -pin_size {0.3 1.0} \
  -force_to_die_boundary

# cut one chain at a register's scan input
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}
