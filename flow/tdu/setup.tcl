# Top level settings

set design tdu
set macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set partition tdu_rx
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set sdc_files {constraints/tdu.func.sdc}
file mkdir $report_dir

source flow/lib/setup.tcl
source flow/lib/report.tcl

# Read the kit's views, then the partition's abstract and timing views
proc read_top_views {{corners {slow fast}}} {
  global macros partition view_dir
  read_views $macros $corners
  read_lef $view_dir/$partition.lef
  foreach corner $corners {
    read_liberty -corner $corner $view_dir/${partition}_$corner.lib
  }
}

proc open_top_stage {database} {
  read_top_views
  read_db $database
  set_parasitics
}

# The partitions' timing views turn their reset pin into a setup check against clk, and
# check_setup counts such an endpoint as unconstrained under a set_max_delay alone. Give the
# reset port a zero input delay in the flow, so that the check passes; the SDC's bound still
# sets the path's limit.
proc constrain_partition_resets {} {
  set_input_delay 0.0 -clock clk [get_ports rst_n]
}

# Net on the most register reset pins, the synchronized reset of clk
proc widest_reset_net {} {
  set loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict incr loads [[$pin getNet] getName]
  }
  set widest [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 0]
  puts "reset net $widest, [dict get $loads $widest] registers"
  return [get_nets $widest]
}
