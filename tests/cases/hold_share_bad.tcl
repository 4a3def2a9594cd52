# Damaged partition: 2,000 more delay cells named as hold repair names them

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
puts "damage: 2000 sg13g2_dlygate4sd3_1 added"
