# Stage timing reports

# Write the summary and the path report of a stage
# The summary holds setup, hold and removal slack in every scene, the clock
# latency and the design rule misses, the path report the worst endpoints
# at the slow corner and the worst hold paths at the fast one.
proc report_stage_timing {stage} {
  set summary $::report_dir/$stage.txt
  set handle [open $summary w]
  puts $handle "Timing of $::design after $stage"
  puts $handle ""
  puts $handle [format "%-12s %-8s %10s %10s %10s %10s %10s" scene corner "setup wns" "setup tns" "hold wns" \
    "hold tns" "removal"]
  dict for {name corner} $::scene_corners {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts $handle [format "%-12s %-8s %10.3f %10.3f %10.3f %10.3f %10s" $name $corner $setup $setup_total $hold \
      $hold_total [worst_removal $name]]
  }
  close $handle

  # Clock latency and design rules
  foreach corner $::tech(corners) {
    report_clock_latency -scenes $corner -digits 3 >> $summary
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
  report_area $summary
  puts [read [open $summary]]

  # Worst paths
  set paths $::report_dir/${stage}_timing.txt
  report_checks -scenes slow -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -sort_by_slack -format end > $paths
  report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 >> $paths
  report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 >> $paths
  foreach scene [corner_scenes fast] {
    if {$scene ne "fast"} {
      report_checks -scenes $scene -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -digits 3 >> $paths
    }
  }

  # Endpoints within 2 ns of failing at the slow corner, for the stage margins
  report_checks -scenes slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 2.0 -format end -digits 3 > $::report_dir/${stage}_endpoints.txt
}

# Worst removal slack of a scene at the asynchronous reset pins
proc worst_removal {scene} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -to [all_registers -async_pins] \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format %.3f $worst]
}
