# Common setup of the OpenROAD stages

source flow/load_config.tcl
set_thread_count $threads
file mkdir $report_dir

# Views of a hardened block, written by its own level
proc block_lef {block} {
  return build/$block/abstract/$block.lef
}

proc block_lib {block corner} {
  return build/$block/abstract/$block.$corner.lib
}

# Load the Liberty views of every corner, or of one
proc load_libraries {{only {}}} {
  set corners $::tech(corners)
  if {$only ne ""} {
    set corners [list $only]
  }
  define_corners {*}$corners
  set ::scene_corners {}
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    dict set ::scene_corners $corner $corner
  }
}

proc corner_libraries {corner} {
  set libs $::tech(lib,$corner)
  foreach block $::blocks {
    lappend libs [block_lib $block $corner]
  }
  return $libs
}

# Define a scene for every mode and corner that the flow times
# The functional mode has a scene at every corner, named after the corner.
# Each mode of check_modes has one at each of its corners, named
# MODE_CORNER.
proc load_scenes {} {
  foreach corner $::tech(corners) {
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
  }
  set_mode func
  foreach entry $::check_modes {
    set_mode [lindex $entry 0]
  }
  set ::scene_corners {}
  foreach corner $::tech(corners) {
    define_scene $corner -mode func -liberty [corner_libraries $corner]
    dict set ::scene_corners $corner $corner
  }
  foreach entry $::check_modes {
    lassign $entry mode files corners
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      dict set ::scene_corners ${mode}_$corner $corner
    }
  }
}

# Scenes at a corner
proc corner_scenes {corner} {
  set scenes {}
  dict for {scene scene_corner} $::scene_corners {
    if {$scene_corner eq $corner} {
      lappend scenes $scene
    }
  }
  return $scenes
}

# Read parasitics into every scene of their corner
proc read_parasitics {prefix} {
  dict for {scene corner} $::scene_corners {
    read_spef -corner $scene $prefix.$corner.spef
  }
}

# Read the constraints, failing on any name that matches nothing
# OpenSTA only warns when a get_* query in an SDC finds no object, so the
# warning hook is wrapped for the read and every such warning is counted.
proc read_constraints {files {free_ports default}} {
  if {$free_ports eq "default"} {
    set free_ports $::flow_free_ports
  }
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {
    foreach file $files {
      puts "sdc: reading $file"
      read_sdc $file
    }
  } result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "sdc: $result"
  }
  if {[llength $::sdc_warnings] > 0} {
    error "sdc: [llength $::sdc_warnings] constraint warnings, first: [lindex $::sdc_warnings 0]"
  }

  # Free the test ports that the functional mode holds
  # With scan_en held at 0 the resizer neither buffers its net nor repairs
  # shift paths, so the flow times both and sign-off holds each mode apart.
  foreach port $free_ports {
    unset_case_analysis [get_ports $port]
  }
}

# Set the wire model for placement and global routing
proc load_layer_rc {} {
  if {$::layer_rc_file eq ""} {
    source $::build_dir/layer_rc.tcl
  } else {
    source $::layer_rc_file
  }
}

# Read the constraints of every mode into its scenes
# The functional constraints free the test ports as read_constraints does
# unless free_ports says otherwise. Each other mode is read as sign-off
# reads it. The sign-off helper refuses a second input delay with a
# reference pin on one port, which guards against a crash within one mode's
# constraints. Each mode keeps its own input delays, so its record starts
# empty for every other mode.
proc read_mode_constraints {{free_ports default}} {
  sta::set_cmd_scene [sta::find_scene [lindex $::tech(corners) 0]]
  read_constraints $::sdc_files $free_ports
  foreach entry $::check_modes {
    lassign $entry mode files corners
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced {}
    }
    sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $corners 0]]
    read_constraints $files {}
  }
  sta::set_cmd_scene [sta::find_scene [lindex $::tech(corners) 0]]
}

# Bar the cells that no stage may pick, and the delay cells until hold repair
proc load_dont_use {{allow_hold_cells 0}} {
  set cells $::tech(dont_use)
  if {!$allow_hold_cells} {
    lappend cells {*}$::tech(hold_cells)
  }
  set_dont_use $cells
}

# Join every supply pin to its net, cells added since included
# The SRAMs bring VDD!, VDDARRAY! and VSS!, the array supply on the core
# supply.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Append cell count, area and utilization to a report
proc report_area {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set area [expr {[rsz::design_area] * 1e12}]
  set buffers [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
  set handle [open $file a]
  puts $handle [format "%-28s %10d" instances [llength [get_cells *]]]
  puts $handle [format "%-28s %10d" buffers $buffers]
  puts $handle [format "%-28s %10.0f um2" "cell and macro area" $area]
  puts $handle [format "%-28s %10.1f %%" "utilization of the core" [expr {100.0 * $area / $core_area}]]
  close $handle
}

# Save a stage
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  puts "$stage: wrote $::build_dir/$stage.odb"
}
