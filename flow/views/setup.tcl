# View session settings

source flow/lib/setup.tcl

set level $::env(LEVEL)
set view_dir $::env(VIEW_DIR)
set log_dir $::env(LOG_DIR)
file mkdir $view_dir $log_dir

set level_macros {
  tdu {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
  tdu_rx {RM_IHPSG13_2P_512x32_c2_bm_bist}
}
set macros [dict get $level_macros $level]
set spread {slow 1.12 typ 1.0 fast 0.88}

# Read the kit's views and, for the top, the partition's abstract and timing views
proc read_level_views {corners} {
  global level macros
  read_views $macros $corners
  if {$level eq "tdu"} {
    set rx_views $::env(RX_VIEWS)
    read_lef $rx_views/tdu_rx.lef
    foreach corner $corners {
      read_liberty -corner $corner $rx_views/tdu_rx_$corner.lib
    }
  }
}

proc open_level {corners} {
  read_level_views $corners
  read_db $::env(DATABASE)
}

# read the extracted wires of each corner
proc read_level_parasitics {corners} {
  global level view_dir
  foreach corner $corners {
    read_spef -corner $corner $view_dir/${level}_$corner.spef
  }
}
