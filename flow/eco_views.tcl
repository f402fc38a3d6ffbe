# DEF and netlist of the ECO's final database

source flow/setup.tcl
read_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $tech(fill_cells) $build_dir/final.v
puts "eco_views: wrote $build_dir/final.def and final.v"
