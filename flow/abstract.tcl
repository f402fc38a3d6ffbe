# Abstract views of a partition

source flow/setup.tcl
set view_dir $build_dir/abstract
file mkdir $view_dir

# Write the LEF abstract, or one corner's timing model
# Each corner is written in a session of its own. With several corners
# loaded, every view would take the slow corner's clock-to-output.
if {$::env(VIEW) eq "lef"} {
  read_db $build_dir/$abstract_source.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "abstract: wrote $view_dir/$design.lef from $abstract_source"
} else {
  set corner $::env(VIEW)
  read_db $build_dir/$abstract_timing_source.odb
  load_libraries $corner
  read_constraints $sdc_files
  load_layer_rc

  # Drop the input driving cells
  # write_timing_model counts the driver of the clock port into every arc,
  # and the top brings its own drivers.
  set_drive 0 [all_inputs]

  # Estimate the clock tree of a partition that has none yet
  # A model of the unbuffered clock net has a clock pin of several pF and
  # gives the top negative clock-to-output delays. The tree is built in this
  # session only and never saved.
  if {$abstract_clock_estimate} {
    clock_tree_synthesis -buf_list $tech(cts_buffers) -root_buf $tech(cts_root_buffer) \
      -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
    detailed_placement
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  set lib_file [block_lib $design $corner]
  write_timing_model -library_name ${design}_$tech(corner,$corner) -cell_name $design $lib_file
  puts "abstract: wrote $lib_file from $abstract_timing_source"
}
