# Cut the clocked reset register's clock-to-output arc, so that no gate is reached from it
set_disable_timing -from CLK -to Q [get_cells -filter "ref_name =~ sg13g2_*df*" {u_ctl_reset_sync.stage2*}]
