# Partition abstract

source flow/lib/setup.tcl

set view_dir $::env(BUILD_DIR)/views
file mkdir $view_dir

read_views {RM_IHPSG13_2P_512x32_c2_bm_bist} slow
read_db $::env(PARTITION_DB)

# Every layer that the partition uses is taken as blocked over its whole area.
write_abstract_lef -bloat_occupied_layers $view_dir/tdu_rx.lef
puts "wrote $view_dir/tdu_rx.lef"
