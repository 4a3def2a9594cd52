# Receive partition extraction of the routed layout

source flow/tdu_rx/setup.tcl

open_stage $macros $build_dir/route.odb

# Extraction changes the router's patches in the database, so it runs in a session of its own
# and the database is not written back.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/route.spef
puts "wrote $build_dir/route.spef"
