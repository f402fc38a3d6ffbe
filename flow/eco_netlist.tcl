# Netlist of the patched RTL for the ECO

yosys -import
source flow/load_config.tcl

# Read the cells for their pin directions, then the netlist
foreach lib [concat $tech(lib,slow) $tech(block_macro_lib,slow)] {
  read_liberty -lib $lib
}
read_verilog $build_dir/synth.v
write_json $build_dir/synth.json
