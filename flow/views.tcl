# Views of the routed partition

source flow/setup.tcl
read_db $build_dir/final.odb
set view $::env(VIEW)

# Write the LEF abstract
# Every layer that the partition uses is blocked over its whole area, but
# for the open layers, where only its own pins stand in the way. The top's
# signals run north-south on TopMetal1 between the partition's straps.
if {$view eq "lef"} {
  set lef_file [block_lef $design]
  file mkdir [file dirname $lef_file]
  write_abstract_lef -bloat_occupied_layers $lef_file.full
  set handle [open $lef_file.full]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set skipping 0
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skipping [expr {$layer in $abstract_open_layers}]
    }
    if {!$in_obstruction || !$skipping} {
      lappend kept $line
    }
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file delete $lef_file.full
  puts "views: wrote $lef_file, open on $abstract_open_layers"
} else {
  # Load the corner's views and parasitics
  # Only this corner is loaded, because with several every model takes the
  # slow corner's clock-to-output.
  set corner $view
  load_libraries $corner
  read_spef $build_dir/final.$corner.spef

  # Read the functional constraints without their driving cells
  # write_timing_model counts a port's driving cell into every arc from it,
  # and the top brings its own drivers.
  set flow_free_ports {}
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints $sdc_files
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell

  # Write the timing model
  set lib_file [block_lib $design $corner]
  file mkdir [file dirname $lib_file]
  write_timing_model -library_name ${design}_$tech(corner,$corner) -cell_name $design $lib_file
  puts "views: wrote $lib_file from the routed $design"
}
