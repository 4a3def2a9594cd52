# Netlist and parasitics read back in OpenSTA

source flow/lib/setup.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set report $::env(REPORT)
set level_macros {
  tdu {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
  tdu_rx {RM_IHPSG13_2P_512x32_c2_bm_bist}
}

proc result {args} {
  puts "@ [join $args { }]"
}

# read the views of one corner, the partition's model for the top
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
puts "linked $level from $netlist"

# Keep what read_spef says, because a net that the netlist lacks is only a warning.
sta::redirect_string_begin
set status [catch {read_spef $spef} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$status} {
  result fail "read_spef stopped: $message"
  result done
  return
}
set warnings [regexp -all -line {^Warning( \d+)?: .*} $said]
result spef_warnings $warnings
puts "read $spef with $warnings warnings"

# Count the drivers of loaded nets that have no parasitics, or only some. A driver whose net
# reaches no load (an unused memory output or input port) has nothing to annotate.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set net [sta::find_net $name]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}

proc unannotated_drivers {report} {
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set section ""
  set count 0
  set unloaded 0
  set sections 0
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> total partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      incr sections
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "none"} {
      if {[loaded $name]} {
        incr count
      } else {
        incr unloaded
      }
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
      incr count
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    } else {
      error "unparsed line in $report: $line"
    }
  }
  if {$sections != 2} {
    error "$report has $sections of its two sections"
  }
  return [list $count $unloaded]
}

lassign [unannotated_drivers $report] unannotated unloaded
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
