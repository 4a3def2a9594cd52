# Kit views and corners

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Liberty names by corner: standard cells, then the SRAM views
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

proc read_views {macros {corners {slow fast}}} {
  global platform_dir sram_dir corner_views

  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_views $corner] cell_view macro_view
    read_liberty -corner $corner $platform_dir/lib/$cell_view.lib
    foreach macro $macros {
      read_liberty -corner $corner $sram_dir/lib/${macro}_$macro_view.lib
    }
  }
}

# Read the views, then a stage's database
proc open_stage {macros database} {
  read_views $macros
  read_db $database
  set_parasitics
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Read constraints and stop on any name that matches nothing
proc read_constraints {files log} {
  foreach file $files {
    tee -quiet -file $log [list read_sdc $file]
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects).*$} $text line]} {
      error "constraint in $file matches nothing: $line"
    }
  }
}

proc write_stage {path} {
  file mkdir [file dirname $path]
  write_db $path
  puts "wrote $path"
}

# Free the test inputs from case analysis, so that repair buffers their nets and the flow times
# shift paths too. Sign-off holds them again in each mode.
proc free_test_inputs {ports clock fraction} {
  set period [get_property [get_clocks $clock] period]
  unset_case_analysis [get_ports $ports]
  set_input_delay -clock $clock [expr {$fraction * $period}] [get_ports $ports]
}

# port names of each pattern in turn, each group in bus order
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
