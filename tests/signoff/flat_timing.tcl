# Flat timing of one corner and mode

source tests/signoff/flat_design.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# count unannotated nets
lassign [unannotated_drivers $report_dir/unannotated.txt] unannotated unloaded
result unannotated $unannotated
result unloaded $unloaded
puts "$unannotated loaded nets without parasitics, $unloaded drivers without a load"

# read slack and failing endpoints, setup then hold
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  result $check [format "%.4f %.4f %d" $worst $total $failing]
  puts [format "%s: worst %.3f ns, total %.3f ns, %d endpoints failing" $check $worst $total $failing]
}

# write the worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report_dir/hold.txt
puts "wrote $report_dir/setup.txt and $report_dir/hold.txt"
result done
