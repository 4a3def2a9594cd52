# Netlist and parasitics read back in OpenSTA

source flow/views/readback.tcl
source flow/lib/annotation.tcl

set level $::env(LEVEL)
set netlist $::env(NETLIST)

# read the views of one corner, the partition's model for the top
read_level_netlist $level $::env(CORNER) $netlist
puts "linked $level from $netlist"

# Keep what read_spef says, because a net that the netlist lacks is only a warning.
set warnings [counted_read read_spef $::env(SPEF)]

# count the loaded nets without parasitics
lassign [unannotated_drivers $::env(REPORT)] unannotated unloaded
result unannotated $unannotated
result unloaded $unloaded
puts "$unannotated loaded nets without parasitics, $unloaded drivers without a load"
if {$unannotated > 0} {
  result fail "$unannotated loaded nets without parasitics"
}
if {$warnings > 0} {
  result fail "$warnings warnings from read_spef"
}
result done
