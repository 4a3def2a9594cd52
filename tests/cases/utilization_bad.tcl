# Damaged partition: 4,000 more sg13g2_buf_16 cells, about 18 points of the core

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 4000} {incr index} {
  odb::dbInst_create $block $master extra_buffer_$index
}
puts "damage: 4000 sg13g2_buf_16 added"
