# Netlist and estimated parasitics of a placed level

source flow/setup.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $build_dir/place.odb

# Read the slow views of the kit's cells and SRAMs
# A block inside the level stays a LEF master here. Its own nets come from
# its own placed database.
define_corners slow
foreach lib [concat $tech(lib,slow) $tech(block_macro_lib,slow)] {
  read_liberty -corner slow $lib
}
set scene_corners {slow slow}

# Estimate the wires from placement with the flow's layer model
load_layer_rc
set spef $out_dir/$design.spef
estimate_parasitics -placement -spef_file $spef
puts "placed_views: wrote $spef"

set netlist $out_dir/$design.v
write_verilog $netlist
puts "placed_views: wrote $netlist"
