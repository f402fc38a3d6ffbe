# Global placement

source flow/setup.tcl
read_db $build_dir/pdn.odb
load_libraries
load_dont_use
read_constraints $sdc_files
load_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# Place
set place_args [list -density $place_density -routability_driven]
if {$place_timing_driven} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args
connect_supplies

# Report
estimate_parasitics -placement
set handle [open $report_dir/place_global.txt w]
puts $handle "Global placement of $design"
puts $handle ""
close $handle
report_area $report_dir/place_global.txt
save_stage place_global
