# Parasitics of the final database

source flow/views/setup.tcl

open_level typ

# extract once on the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set nominal $log_dir/${level}_nominal.spef
write_spef $nominal

# Write each corner with its capacitance spread, which sign-off applies through the SPEF's
# capacitance unit as well.
set input [open $nominal]
set text [read $input]
close $input
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  error "$nominal has no *C_UNIT 1 PF line"
}
dict for {corner factor} $spread {
  set spef $view_dir/${level}_$corner.spef
  set output [open $spef.partial w]
  puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
  close $output
  file rename -force $spef.partial $spef
  puts "wrote $spef"
}
file delete $nominal
