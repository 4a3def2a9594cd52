# Constraints of one mode as read on the final database

source flow/views/setup.tcl

set mode $::env(MODE)
set corners {slow typ fast}

# The port budgets take their reference registers from the clock arrivals of every corner, so
# the parasitics of all three are read before the constraints.
open_level $corners
read_level_parasitics $corners

set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc $log_dir/${level}_${mode}_constraints.log

set sdc $view_dir/$level.$mode.sdc
write_sdc -digits 4 $sdc.partial
file rename -force $sdc.partial $sdc
puts "wrote $sdc"
