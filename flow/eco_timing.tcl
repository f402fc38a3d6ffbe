# Timing of the metal-only ECO on its extraction, and its misses
#
# The ECO adds, removes and resizes no cell, so a miss cannot be repaired
# by the flow's commands. This check reads the ECO's extraction in every
# mode and corner and stops on any setup or hold miss, any slew,
# capacitance or fanout miss, and it reports the paths through the taken
# spare cells, the new paths of the change.

source flow/setup.tcl
source flow/report.tcl
read_db $build_dir/final.odb
load_scenes
read_parasitics $build_dir/final
set ::clock_tree_built 1
read_mode_constraints {}
sta::set_recovery_removal_checks_enabled 1

# Bad input: 7 ns of setup uncertainty, which every clk_core path misses,
# so the check must fail; the stage report is then not written
set bad_case [expr {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) eq "tight"}]
if {$bad_case} {
  set_clock_uncertainty -setup 7.0 [get_clocks clk_core]
  set report_dir [file join $build_dir bad_case]
  file mkdir $report_dir
  puts "eco_timing: case tight, 7 ns of setup uncertainty on clk_core"
} else {
  # The stage report, as for the top
  report_stage_timing route_detail_timing
}

# Misses
set misses 0
set report $report_dir/eco_timing.txt
set handle [open $report w]
puts $handle "Timing of the ECO of $design on its extraction"
puts $handle ""
puts $handle [format "%-12s %10s %10s %10s" scene "setup wns" "hold wns" misses]
dict for {name corner} $::scene_corners {
  set scene [sta::find_scene $name]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set count [expr {[llength [find_timing_paths -path_delay max -scenes $name -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]] + [llength [find_timing_paths -path_delay min \
    -scenes $name -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]}]
  incr misses $count
  puts $handle [format "%-12s %10.3f %10.3f %10d" $name $setup $hold $count]
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set rules [sta::redirect_string_end]
set rule_misses [regexp -all {VIOLATED} $rules]
incr misses $rule_misses
puts $handle ""
puts $handle "design rule misses (slew, capacitance, fanout): $rule_misses"

# The new paths: every path through a taken spare cell, at the slow corner
# for setup and at the fast corner for hold
set eco [open $build_dir/eco.json]
set text [read $eco]
close $eco
regexp {"spares": \[([^\]]*)\]} $text -> spare_list
set spares [regsub -all {[",\s]+} $spare_list " "]
puts $handle ""
puts $handle "Paths through the taken spare cells"
foreach spare $spares {
  set pins [get_pins -quiet $spare/*]
  set outputs [get_pins -quiet -filter "direction == output" $spare/*]
  if {[llength $outputs] == 0} {
    error "eco_timing: no spare cell $spare"
  }
  foreach {scene delay} {slow max fast min} {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -through $outputs \
        -group_path_count 1 -endpoint_path_count 1] {
      puts $handle [format "  %-22s %-4s %-5s slack %7.3f  %s -> %s" $spare $scene $delay \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $handle
report_checks -scenes slow -path_delay max -through [get_pins -filter "direction == output" \
  [lmap spare $spares {set spare $spare/*}]] -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} \
  -digits 3 >> $report
report_checks -scenes fast -path_delay min -through [get_pins -filter "direction == output" \
  [lmap spare $spares {set spare $spare/*}]] -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} \
  -digits 3 >> $report
puts [read [open $report]]
if {$misses > 0} {
  error "eco_timing: $misses misses"
}
puts "eco_timing: no miss in any mode and corner"
