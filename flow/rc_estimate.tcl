# Wire parasitics as global routing estimates them

source flow/setup.tcl
read_db $build_dir/route_global.odb
load_libraries typ
load_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -global_routing -spef_file $build_dir/route_global.typ.spef
puts "rc_estimate: wrote $build_dir/route_global.typ.spef"
