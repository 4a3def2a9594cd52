# View read-back sessions

source flow/lib/setup.tcl

set level_macros {
  tdu {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
  tdu_rx {RM_IHPSG13_2P_512x32_c2_bm_bist}
}

proc result {args} {
  puts "@ [join $args { }]"
}

# Read a level's netlist with one corner's cells, memories and, for the top, the partition's model
proc read_level_netlist {level corner netlist} {
  global corner_views platform_dir sram_dir level_macros
  lassign [dict get $corner_views $corner] cell_view memory_view
  read_liberty $platform_dir/lib/$cell_view.lib
  foreach memory [dict get $level_macros $level] {
    read_liberty $sram_dir/lib/${memory}_$memory_view.lib
  }
  if {$level eq "tdu"} {
    read_liberty $::env(RX_VIEW_DIR)/tdu_rx_$corner.lib
  }
  read_verilog $netlist
  link_design $level
}

# Run a read and count the warnings it prints, as NAME_warnings for read_NAME. A read that
# stops is reported as failed and ends the session, with a clean exit so that the reader of the
# results sees the reason.
proc counted_read {command path} {
  sta::redirect_string_begin
  set status [catch {$command $path} message]
  set said [sta::redirect_string_end]
  puts -nonewline $said
  if {$status} {
    result fail "$command stopped: $message"
    result done
    exit 0
  }
  set warnings [regexp -all -line {^Warning( \d+)?: .*} $said]
  result [regsub {^read_} $command {}]_warnings $warnings
  puts "read $path with $warnings warnings"
  return $warnings
}
