# Flat timing of one mode and corner

source [file join [file dirname [info script]] flat_design.tcl]

# Format a slack, or "none" where no path is timed
proc slack_text {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# Give the slack, start and end of the first of a list of path ends
proc worst_end {ends} {
  if {$ends eq ""} {
    return {none - -}
  }
  set end [lindex $ends 0]
  return [list [slack_text [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set report $flat(out)/report.txt
set result $flat(out)/result.txt
file delete -force $report $result

# Report the worst endpoints and paths of the whole hierarchy
puts "flat: timing every path"
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count $flat(paths) -endpoint_path_count 1 -sort_by_slack \
  -format end > $report
report_checks -path_delay min -group_path_count $flat(paths) -endpoint_path_count 1 -sort_by_slack \
  -format end >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
set setup_path [worst_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]]
set hold_path [worst_end [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]]

# Report the worst paths that cross each block's edge, into it and out of it
set crossing {}
set handle [open $report a]
puts $handle "\nPaths across block edges"
puts $handle [format "%-12s %-6s %-6s %10s  %s" block edge check slack path]
close $handle
foreach block [get_cells -hierarchical -filter "is_hierarchical == 1" *] {
  set name [get_full_name $block]
  foreach {label direction} {into input out output} {
    set pins [get_pins -of_objects $block -filter "direction == $direction"]
    foreach {delay check} {max setup min hold} {
      puts "flat: timing paths [expr {$label eq "into" ? "into" : "out of"}] $name, $check"
      set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      lassign [worst_end $ends] slack start end
      set handle [open $report a]
      puts $handle [format "%-12s %-6s %-6s %10s  %s -> %s" $name $label $check $slack $start $end]
      close $handle
      if {$slack eq "none"} {
        continue
      }
      if {![dict exists $crossing $label $check]
          || $slack < [lindex [dict get $crossing $label $check] 0]} {
        dict set crossing $label $check [list $slack $start $end]
        set worst_pins($label,$check) $pins
      }
    }
  }
}

# Report the worst crossing path of each kind in full
foreach label {into out} {
  foreach {delay check} {max setup min hold} {
    if {![dict exists $crossing $label $check]} {
      dict set crossing $label $check {none - -}
      continue
    }
    report_checks -through $worst_pins($label,$check) -path_delay $delay -group_path_count 1 \
      -fields {slew cap fanout} -digits 3 >> $report
  }
}

# Report the clock latency for reference
report_clock_latency -digits 3 >> $report

# Write the figures for the driver, closed by a line "end"
set handle [open $result w]
puts $handle "setup_wns [slack_text $setup_wns]"
puts $handle "setup_tns [format %.3f $setup_tns]"
puts $handle "hold_wns [slack_text $hold_wns]"
puts $handle "hold_tns [format %.3f $hold_tns]"
puts $handle "setup_path [join $setup_path]"
puts $handle "hold_path [join $hold_path]"
foreach label {into out} {
  foreach check {setup hold} {
    puts $handle "${label}_$check [join [dict get $crossing $label $check]]"
  }
}
puts $handle "end"
close $handle
puts "flat: wrote $report and $result"
