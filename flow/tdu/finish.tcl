# Top level fill and outputs

source flow/tdu/setup.tcl
source flow/tdu/clock.tcl
source flow/tdu/outputs.tcl

open_top_stage $build_dir/eco_2.odb
set block [ord::get_db_block]

# The legs of two partitions leave the Metal5 run at one point, and each drew its own TopVia1
# there. Keep one of each, because two equal cuts read as a cut short at sign-off (run
# tdu_route_6).
foreach swire [[$block findNet clk_taps] getSWires] {
  set seen {}
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set key [list [[$box getTechVia] getName] {*}[$box getViaXY]]
    if {$key in $seen} {
      odb::dbSBox_destroy $box
      puts "removed a second [lindex $key 0] at [micron [lindex $key 1]] [micron [lindex $key 2]]"
    } else {
      lappend seen $key
    }
  }
}

# The H-tree buffer's output finger lies on the line of the Metal5 run, so the Metal4 piece
# between them is shorter than the kit's minimum area of 0.144 um2 (one marker at sign-off,
# run tdu_signoff_2). Stretch each such piece to 0.76 um along Metal4, centred on the
# manufacturing grid.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach swire [[$block findNet clk_taps] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $metal4} continue
    if {[$box getDX] * [$box getDY] >= 144000} continue
    set middle [expr {(([$box yMin] + [$box yMax]) / 20) * 10}]
    odb::dbSBox_create $swire $metal4 [$box xMin] [expr {$middle - 380}] [$box xMax] \
      [expr {$middle + 380}] NONE
    puts "stretched a Metal4 piece at [micron [$box xMin]] [micron $middle]"
    odb::dbSBox_destroy $box
  }
}

# make the pre-routed nets ordinary routed wires for extraction
foreach name {clk clk_taps} {
  special_to_wire [$block findNet $name]
}

# fill and write the outputs
write_final_outputs
