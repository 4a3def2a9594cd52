# Flat block with both levels' parasitics

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file $::env(SDC)
set top_netlist $::env(TOP_NETLIST)
set rx_netlist $::env(RX_NETLIST)
set top_spef $::env(TOP_SPEF)
set rx_spef $::env(RX_SPEF)
set partitions {u_rx0 u_rx1 u_rx2 u_rx3}
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
              RM_IHPSG13_1P_256x48_c2_bm_bist}

# take the kit's folders and Liberty names by corner from the flow
source flow/lib/setup.tcl
source flow/lib/annotation.tcl

proc result {args} {
  puts "@ [join $args { }]"
}

proc require_file {path} {
  if {![file isfile $path]} {
    result missing $path
    error "missing input $path"
  }
}

# check every input before the long reads
lassign [dict get $corner_views $corner] cell_view memory_view
set cell_lib $platform_dir/lib/$cell_view.lib
set memory_libs {}
foreach memory $memories {
  lappend memory_libs $sram_dir/lib/${memory}_$memory_view.lib
}
foreach path [list $cell_lib {*}$memory_libs $top_netlist $rx_netlist $top_spef $rx_spef $sdc_file] {
  require_file $path
}
puts "flat block, $mode mode, $corner corner"

# read the views of one corner
read_liberty $cell_lib
foreach path $memory_libs {
  read_liberty $path
}

# link the top with the partitions as netlists
read_verilog $rx_netlist
read_verilog $top_netlist
link_design tdu
set found {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "tdu_rx"} {
    lappend found [get_full_name $cell]
  }
}
if {[lsort $found] ne $partitions} {
  result partitions {*}[lsort $found]
  error "expected partitions $partitions, found [lsort $found]"
}
puts "linked tdu with [llength $found] partitions as netlists"

proc read_parasitics {} {
  global top_spef rx_spef partitions
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $rx_spef
  }
}

# The SDC picks its port reference pins from the clock arrivals, so the parasitics come first.
# They are read again after it, because a load set after read_spef is timed wrongly until then.
puts "reading parasitics"
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics
puts "read $sdc_file"

# apply a damage case, to show that a check catches it
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  require_file $::env(DAMAGE)
  puts "applying $::env(DAMAGE)"
  source $::env(DAMAGE)
}
