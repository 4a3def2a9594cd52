# Receive partition settings

set design tdu_rx
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set sdc_files {constraints/tdu_rx.func.sdc}
file mkdir $report_dir

source flow/lib/setup.tcl
source flow/lib/report.tcl

# cells that repair must not pick
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
