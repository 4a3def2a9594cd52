# Mode constraints read back in OpenSTA

source flow/lib/setup.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc $::env(SDC)
set level_macros {
  tdu {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
  tdu_rx {RM_IHPSG13_2P_512x32_c2_bm_bist}
}
set level_clocks {tdu {clk reg_clk} tdu_rx {clk}}

proc result {args} {
  puts "@ [join $args { }]"
}

# read the netlist and parasitics of one corner
lassign [dict get $corner_views $corner] cell_view memory_view
read_liberty $platform_dir/lib/$cell_view.lib
foreach memory [dict get $level_macros $level] {
  read_liberty $sram_dir/lib/${memory}_$memory_view.lib
}
if {$level eq "tdu"} {
  read_liberty $::env(RX_VIEW_DIR)/tdu_rx_$corner.lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Keep what read_sdc says, because a name that matches nothing is only a warning.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$status} {
  result fail "read_sdc stopped: $message"
  result done
  return
}
set warnings [regexp -all -line {^Warning( \d+)?: .*} $said]
result sdc_warnings $warnings
puts "read $sdc with $warnings warnings"
if {$warnings > 0} {
  result fail "$warnings warnings from read_sdc"
}

# report the clocks and the worst slack as constrained
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
result clocks {*}$clocks
if {$clocks ne [lsort [dict get $level_clocks $level]]} {
  result fail "clocks $clocks"
}
foreach side {max min} check {setup hold} {
  result $check [format %.3f [sta::worst_slack -$side]]
}
puts "clocks $clocks, setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
result done
