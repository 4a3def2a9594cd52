# Unannotated nets in OpenSTA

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
