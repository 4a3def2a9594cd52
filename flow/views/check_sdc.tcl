# Mode constraints read back in OpenSTA

source flow/views/readback.tcl

set level $::env(LEVEL)

# read the netlist and parasitics of one corner
read_level_netlist $level $::env(CORNER) $::env(NETLIST)
read_spef $::env(SPEF)

# Keep what read_sdc says, because a name that matches nothing is only a warning.
set warnings [counted_read read_sdc $::env(SDC)]
if {$warnings > 0} {
  result fail "$warnings warnings from read_sdc"
}

# report the clocks and the worst slack as constrained
set level_clocks {tdu {clk reg_clk} tdu_rx {clk}}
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
