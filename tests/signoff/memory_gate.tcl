# Clocked reset to the memory enables

source tests/signoff/flat_design.tcl
file mkdir $::env(REPORT_DIR)

# The flop's name also begins the name of the tie cell on its reset pin.
set source [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" {u_ctl_reset_sync.stage2*}]
if {[llength $source] != 1} {
  error "expected one clocked reset register, found [llength $source]"
}
puts "clocked reset from [get_full_name $source]"
set memories [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_256x16_c2_bm_bist || ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"]
if {[llength $memories] != 2} {
  error "expected the top's two memories, found [llength $memories]"
}

# worst setup and hold slack from the clocked reset to each enable pin, clear arcs left out
foreach memory $memories {
  set name [get_full_name $memory]
  foreach pin_name {A_MEN A_WEN} {
    set pin [get_pins $name/$pin_name]
    foreach side {max min} {
      set paths [find_timing_paths -from $source -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        result gate $name/$pin_name $side none
        puts "$name/$pin_name: no $side path from the clocked reset"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      result gate $name/$pin_name $side $slack
      puts [format "%s/%s: %s slack %.3f ns" $name $pin_name $side $slack]
    }
  }
}
set pins [get_pins -of_objects $memories -filter "name == A_MEN || name == A_WEN"]
report_checks -from $source -to $pins -path_delay max -group_path_count 4 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/setup.txt
report_checks -from $source -to $pins -path_delay min -group_path_count 4 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/hold.txt
result done
