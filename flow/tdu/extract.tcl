# Top level extraction for the ECO

source flow/tdu/setup.tcl

read_top_views
read_db $::env(ROUTED_DB)

# Extract the pre-routed trunk and H-tree too, which extraction skips as special nets. The
# partitions' registers read 0.54 ns early in flat timing without them (run tdu_signoff_6).
# The database is not written here, so they stay special for the router.
source flow/tdu/clock.tcl
set block [ord::get_db_block]
foreach name {clk clk_taps} {
  special_to_wire [$block findNet $name]
}

# Extract on the kit's nominal rules and scale them as sign-off does, capacitance times 1.12
# at the slow corner and 0.88 at the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build_dir/eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/eco_fast.spef
puts "wrote $build_dir/eco_slow.spef and $build_dir/eco_fast.spef"
