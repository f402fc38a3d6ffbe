# Placement repair and legalization

source flow/setup.tcl
read_db $build_dir/scan.odb
load_libraries
load_dont_use
read_constraints $sdc_files
load_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
connect_supplies

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every cell reaches both rails
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing at the slow corner, worst endpoints first
estimate_parasitics -placement
set timing $report_dir/place_timing.txt
report_checks -scenes slow -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -sort_by_slack -format end > $timing
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 >> $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $timing
set summary $report_dir/place.txt
report_wns -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_area $summary
puts [read [open $summary]]

save_stage place
write_def $build_dir/place.def
