# Placed netlist and estimated parasitics

source flow/lib/setup.tcl

set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set macros $::env(MACROS)
file mkdir $out_dir

# read the kit's views, any block views, then the database
read_views $macros $corner
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
  read_liberty -corner $corner $::env(BLOCK_LIB)
}
read_db $database
set_parasitics
puts "read $database"

# write the netlist and the DEF once, at the slow corner
if {$corner eq "slow"} {
  write_verilog $out_dir/final.v
  write_def $out_dir/final.def
  puts "wrote $out_dir/final.v and final.def"
}

# The estimate stands in for extraction until the layout is routed. A database with global
# routes can be estimated from them instead.
set estimate placement
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""} {
  set estimate $::env(ESTIMATE)
}
if {$estimate eq "global_routing"} {
  global_route -start_incremental
  global_route -end_incremental
}
estimate_parasitics -$estimate -spef_file $out_dir/$corner.spef
puts "wrote $out_dir/$corner.spef"
