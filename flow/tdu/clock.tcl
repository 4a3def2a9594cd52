# Clock tree pre-routes

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc tech_layer {name} {
  return [[ord::get_db_tech] findLayer $name]
}

proc special_wire {net} {
  set wires [$net getSWires]
  if {[llength $wires]} {
    return [lindex $wires 0]
  }
  return [odb::dbSWire_create $net ROUTED]
}

# Draw a straight segment at the layer's own width, ends extended by half the width as a
# routed path would be, so that the shapes can later become an ordinary wire unchanged.
proc draw_segment {net layer_name x0 y0 x1 y1} {
  set layer [tech_layer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  lassign [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] x0 y0 x1 y1
  odb::dbSBox_create [special_wire $net] $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
    [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] NONE
}

proc draw_rect {net layer_name x0 y0 x1 y1} {
  odb::dbSBox_create [special_wire $net] [tech_layer $layer_name] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] NONE
}

proc draw_via {net via_name x y} {
  odb::dbSBox_create [special_wire $net] [[ord::get_db_tech] findVia $via_name] [dbu $x] [dbu $y] NONE
}

# Stack vias from a Metal1 pin at (x, y) up to a layer. Each plain metal between gets a pad of
# the layer's width and 0.76 um along its direction, because a single via leaves less than the
# kit's minimum area (0.144 um2) there.
set stack_vias {
  Metal1 {Via1_YY Via1_XY}
  Metal2 Via2_YX
  Metal3 Via3_XY
  Metal4 Via4_YX
  Metal5 TopVia1EWNS
}
proc draw_stack {net x y from to {metal1_via Via1_YY}} {
  global stack_vias
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set first [lsearch $layers $from]
  set last [lsearch $layers $to]
  for {set i $first} {$i < $last} {incr i} {
    set layer [lindex $layers $i]
    set via [dict get $stack_vias $layer]
    if {$layer eq "Metal1"} {
      set via $metal1_via
    }
    draw_via $net $via $x $y
    if {$i > $first && $layer in {Metal2 Metal3 Metal4}} {
      if {[[tech_layer $layer] getDirection] eq "VERTICAL"} {
        draw_rect $net $layer [expr {$x - 0.1}] [expr {$y - 0.38}] [expr {$x + 0.1}] [expr {$y + 0.38}]
      } else {
        draw_rect $net $layer [expr {$x - 0.38}] [expr {$y - 0.1}] [expr {$x + 0.38}] [expr {$y + 0.1}]
      }
    }
  }
}

# Turn a net's special wires into an ordinary routed wire, shape for shape, and make the net
# ordinary again, so that extraction and timing see it like any other net.
proc special_to_wire {net} {
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $encoder begin [odb::dbWire_create $net]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr count
      if {[$box isVia]} {
        set via [$box getTechVia]
        lassign [$box getViaXY] x y
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        continue
      }
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      set half [expr {$width / 2}]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      $encoder newPath $layer ROUTED
      if {[$box getDY] == $width && [$box getDX] > $width} {
        $encoder addPoint [expr {[$box xMin] + $half}] $cy
        $encoder addPoint [expr {[$box xMax] - $half}] $cy
      } elseif {[$box getDX] == $width && [$box getDY] > $width} {
        $encoder addPoint $cx [expr {[$box yMin] + $half}]
        $encoder addPoint $cx [expr {[$box yMax] - $half}]
      } else {
        $encoder addPoint $cx $cy
        $encoder addRect [expr {[$box xMin] - $cx}] [expr {[$box yMin] - $cy}] \
          [expr {[$box xMax] - $cx}] [expr {[$box yMax] - $cy}]
      }
    }
    odb::dbSWire_destroy $swire
  }
  $encoder end
  $net clearSpecial
  $net setWireOrdered 0
  puts "net [$net getName] now an ordinary wire of $count shapes"
}

# Centre of one Metal1 shape of a pin, picked by its index in the master's pin geometry
proc pin_shape_center {inst pin index} {
  set mterm [[$inst getMaster] findMTerm $pin]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] $index]
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  set cx [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
  if {[$inst getOrient] eq "MX"} {
    set cy [expr {$y + $height - ([$box yMin] + [$box yMax]) / 2}]
  } else {
    set cy [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [micron $cx] [micron $cy]]
}

# Index of the first shape of a pin whose size or edges (dbu, master coordinates) pass a test
proc pin_shape_index {inst pin test} {
  set mterm [[$inst getMaster] findMTerm $pin]
  set index 0
  foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
    set x0 [$box xMin]
    set x1 [$box xMax]
    set dx [$box getDX]
    set dy [$box getDY]
    if $test {
      return $index
    }
    incr index
  }
  error "no shape of [$inst getName]/$pin passes $test"
}

# Place a fixed cell with its lower left corner at (x, y), on the row there
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set orient R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [dbu $y] && [$box xMin] <= [dbu $x] && [$box xMax] > [dbu $x]} {
      set orient [$row getOrient]
    }
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Lower edge of the row nearest a height, among rows that cover x
proc row_near {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [dbu $x] || [$box xMax] < [dbu [expr {$x + 12.0}]]} continue
    set distance [expr {abs([micron [$box yMin]] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [micron [$box yMin]]]
    }
  }
  return [lindex $best 1]
}

# Rising clock arrival at a pin in one corner, early and late, from report_arrival
proc clock_arrival {pin corner} {
  global report_dir
  set path $report_dir/arrival.tmp
  tee -quiet -file $path [list report_arrival -scene $corner $pin]
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin in corner $corner"
  }
  return [list $early $late]
}

# Insertion of the partition from its timing view, rise edge, shortest and longest
proc partition_insertion {corner} {
  global view_dir partition
  set handle [open $view_dir/${partition}_$corner.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path on the partition's clk in its $corner view"
    }
    lappend values $value
  }
  return $values
}

# Clock pins of the spine's own registers and memories on a clock
proc spine_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    if {[string match u_rx* [get_full_name $pin]]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
    lappend pins $pin
  }
  return $pins
}

# Mean, least and greatest of a list
proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The legalizer's check counts the pre-routes' Metal1 via shapes on the tree cells as blocked
# layers, so it runs with the two nets ordinary for the moment. Every other cell is checked.
proc check_placement_with_tree {} {
  set nets {}
  foreach name {clk clk_taps} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net isSpecial]} {
      $net clearSpecial
      lappend nets $net
    }
  }
  set failed [catch {check_placement -verbose} message]
  foreach net $nets {
    $net setSpecial
  }
  if {$failed} {
    error $message
  }
}

# Reduce each pre-routed net to a pi model of its own shapes, because the placement estimate
# would time over a millimetre of TopMetal1 with the per-micron figures of thin clock wires.
# Each estimate of the parasitics drops this, so it follows every one.
proc annotate_pre_routes {} {
  set block [ord::get_db_block]
  foreach {name driver} {clk clk clk_taps clk_htree/X} {
    set net [$block findNet $name]
    set resistance 0.0
    set capacitance 0.0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        set long [micron [expr {max([$box getDX], [$box getDY])}]]
        set short [micron [expr {min([$box getDX], [$box getDY])}]]
        set resistance [expr {$resistance + [$layer getResistance] * $long / $short}]
        set capacitance [expr {$capacitance + ([$layer getCapacitance] * $short + 2 * [$layer getEdgeCapacitance]) * $long}]
      }
    }
    sta::set_pi_model $driver [expr {$capacitance / 2}] [expr {max(1e-4, $resistance / 2000.0)}] [expr {$capacitance / 2}]
    set ::pre_route_rc($name) [list $resistance $capacitance]
  }
}

# Entry of a spine clock sink into the tree: the clock gate's CLK pin above it, the input of
# the register tree's top buffer, or the sink itself for a memory
proc clock_entry {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      return "[$driver getName]/CLK"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    if {[$net getName] eq "clk_spine_regs" || [[$input getNet] getName] eq "clk_spine"} {
      return "[$driver getName]/A"
    }
    set net [$input getNet]
  }
  error "no tree entry above [[$iterm getInst] getName]"
}

# Mean slow-corner arrival of the spine's clk sinks, by their entry into the tree
proc entry_means {} {
  set groups {}
  foreach pin [spine_clock_pins clk] {
    set entry [clock_entry [sta::sta_to_db_pin $pin]]
    dict lappend groups $entry [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {entry values} $groups {
    dict set means $entry [spread $values]
  }
  return $means
}

# Move each clock gate to the centre of the cells it clocks, so that the tree under it starts
# among its registers rather than wherever its enable logic put it.
proc centre_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    incr moved
  }
  puts "moved $moved clock gates to the centres of their registers"
}
