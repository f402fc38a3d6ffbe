# Hand-off views of a routed level

source flow/setup.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set_thread_count $::env(THREADS)
}
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set view $::env(VIEW)

# Find a block's views beside this level's build folder
# The flow takes them from build/BLOCK, which is the same place for a
# default build folder, and this lets a copy of the build be read.
proc block_lef {block} {
  return [file dirname $::build_dir]/$block/abstract/$block.lef
}

proc block_lib {block corner} {
  return [file dirname $::build_dir]/$block/abstract/$block.$corner.lib
}

read_db $build_dir/final.odb

# Load every corner with its parasitics
proc load_timing {} {
  load_libraries
  foreach corner $::tech(corners) {
    read_spef -corner $corner $::build_dir/final.$corner.spef
  }
}

# Read a mode's own constraints as sign-off reads them, test ports held
proc read_mode {file} {
  set ::flow_free_ports {}
  set ::clock_tree_built 1
  read_constraints [list $file]
}

if {$view eq "lef"} {
  # Write the LEF abstract of the level
  # Only a level that no other level is built from writes a new one. A
  # partition hands off the abstract that its parent was built with.
  set lef_file $handoff_dir/$design.abstract.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "handoff: wrote $lef_file"

} elseif {$view eq "connections"} {
  # List the instance pins on the net of every signal port
  set connection_file $handoff_dir/connections.txt
  set handle [open $connection_file w]
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $handle "port [$bterm getName] [$bterm getIoType]"
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        puts $handle "pin [[$mterm getMaster] getName] [$mterm getName] [$mterm getIoType]\
          [[$iterm getInst] getName]"
      }
    }
    incr count
  }

  # List the size and pin shapes of every block master
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] ni $blocks} {
        continue
      }
      puts $handle "master [$master getName] [expr {double([$master getWidth]) / $dbu}]\
        [expr {double([$master getHeight]) / $dbu}]"
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            puts $handle "shape [$master getName] [$mterm getName] [[$box getTechLayer] getName]\
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]\
              [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
          }
        }
      }
    }
  }
  close $handle
  puts "handoff: wrote $connection_file for $count ports"

} elseif {$view in $tech(corners)} {
  # Load the corner alone with its parasitics
  # With several corners loaded, every model takes the slow corner's
  # clock-to-output.
  set corner $view
  load_libraries $corner
  read_spef $build_dir/final.$corner.spef

  # Read the functional constraints without their driving cells
  # write_timing_model counts a port's driving cell into every arc from it,
  # and the integrator's netlist brings its own drivers.
  # A level that no other level is built from also drops the output loads.
  # The delay calculator keeps the port load in a net's reduced parasitics
  # after write_timing_model takes it off, so the model would count it twice.
  # flow/handoff.py then adds the net's own load to each output table. A
  # partition keeps the models that its parent was built with.
  set drop_loads [expr {![info exists abstract_source]}]
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  if {$drop_loads} {
    rename set_load set_load_kept
    proc set_load {args} {}
  }
  set failed [catch {read_mode [lindex $sdc_files 0]} result]
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
  if {$drop_loads} {
    rename set_load {}
    rename set_load_kept set_load
  }
  if {$failed} {
    error $result
  }

  # Write the timing model
  set lib_file $handoff_dir/$design.$corner.lib
  write_timing_model -library_name ${design}_$tech(corner,$corner) -cell_name $design $lib_file
  puts "handoff: wrote $lib_file"

} elseif {$view eq "verilog"} {
  # Write the netlist without fill, with and without supplies
  set netlist $handoff_dir/$design.v
  write_verilog -remove_cells $tech(fill_cells) $netlist
  puts "handoff: wrote $netlist"
  set netlist $handoff_dir/$design.pg.v
  write_verilog -include_pwr_gnd -remove_cells $tech(fill_cells) $netlist
  puts "handoff: wrote $netlist"

} elseif {$view eq "sdc"} {
  # Write the mode's constraints with every value resolved
  # The port delays keep their reference pins, which write_sdc gives as
  # the register clock pin that the sign-off helper chose.
  set mode $::env(MODE)
  load_timing
  read_mode constraints/$design.$mode.sdc
  set sdc_file $handoff_dir/$design.$mode.sdc
  write_sdc -no_timestamp -digits 6 $sdc_file
  puts "handoff: wrote $sdc_file"

} elseif {$view eq "timing"} {
  # Time the level on one SDC
  # A hand-off SDC is read alone, with no helper loaded and no flag set.
  set sdc_file $::env(SDC)
  load_timing
  if {[info exists ::env(STANDALONE)] && $::env(STANDALONE)} {
    read_constraints [list $sdc_file]
    if {[info commands at_mean_arrival] ne ""} {
      error "handoff: $sdc_file loaded the sign-off helper"
    }
  } else {
    read_mode $sdc_file
  }
  sta::set_recovery_removal_checks_enabled 1

  # Write the worst slacks, in all and from the inputs and to the outputs
  set result_file $::env(TIMING_OUT)
  set handle [open $result_file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {delay check} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
      puts $handle [format "%s %s all %.6f" $corner $check $worst]
      foreach {label filter} {inputs -from outputs -to} {
        set ports [expr {$label eq "inputs" ? [all_inputs -no_clocks] : [all_outputs]}]
        set ends [find_timing_paths -scenes $corner $filter $ports -path_delay $delay \
          -group_path_count 1 -sort_by_slack]
        if {$ends eq ""} {
          puts $handle "$corner $check $label none"
        } else {
          puts $handle [format "%s %s %s %.6f" $corner $check $label \
            [get_property [lindex $ends 0] slack]]
        }
      }
    }
  }
  puts $handle end
  close $handle
  puts "handoff: wrote $result_file"

} else {
  error "handoff: unknown view $view"
}
