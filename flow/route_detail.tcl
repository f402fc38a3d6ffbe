# Detailed route and fill

source flow/setup.tcl
read_db $build_dir/route_global.odb
load_libraries
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route
set drc_report $report_dir/route_detail_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $drt_end_iteration -verbose 1

# Repair antennas that the wires still break, and route again
# Each round reroutes only what the new diodes touched.
set diode_name {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set diode_name [$master getName]
    }
  }
}
set round 0
while {[check_antennas] > 0 && $round < $drt_antenna_rounds} {
  repair_antennas $diode_name -iterations 1
  detailed_route -output_drc $drc_report -droute_end_iter $drt_end_iteration -verbose 1
  incr round
}
check_antennas -report_file $report_dir/route_detail_antennas.txt

# Fix the spare cells again
# Antenna repair legalizes the cells beside its diodes and leaves them
# PLACED, the spare flop among them. None of them moves.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Fill the rows
# Plain fill cells only. The kit's decap cells break rule M1.b of its deck.
filler_placement $tech(fill_cells)
connect_supplies
check_placement -verbose

# Save the routed database for the post-route repair
# Its DEF gives the routed wire lengths against which the wire model of
# global routing is measured.
save_stage routed
write_def $build_dir/routed.def

# Report
set handle [open $report_dir/route_detail.txt w]
puts $handle "Detailed route of $design"
puts $handle ""
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
}
puts $handle [format "%-28s %10d" "router violations" $markers]
puts $handle [format "%-28s %10d" "antenna violations" [check_antennas]]
puts $handle [format "%-28s %10d" "antenna repair rounds" $round]
puts $handle [format "%-28s %10d" "diodes" [llength [get_cells -quiet -filter "ref_name == $diode_name"]]]
close $handle
report_area $report_dir/route_detail.txt
puts [read [open $report_dir/route_detail.txt]]
