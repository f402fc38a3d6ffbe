# Clock insertion delay through the hierarchy

source [file join [file dirname [info script]] .. flat_timing flat_design.tcl]

# Name the partition instances and the SRAM cells
set block_names {}
foreach block [get_cells -hierarchical -filter "is_hierarchical == 1" *] {
  dict set block_names [get_full_name $block] 1
}
set memories {}
foreach cell [get_lib_cells */*] {
  dict set memories [get_name $cell] [get_property $cell is_memory]
}

# Measure the rising edge at every register and SRAM clock pin
# The latency is the mean of the early and the late arrival, so the 5%
# derate of the SDC cancels. A latch counts with its rising gate edge,
# which is the edge that it closes on.
set sinks_file $flat(out)/sinks.csv
set result $flat(out)/result.txt
file delete -force $sinks_file $result
set handle [open $sinks_file w]
puts $handle "pin,clock,region,kind,early_ns,late_ns,latency_ns"
set unclocked 0
set shared {}
set latencies {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  if {[llength $clocks] > 1} {
    lappend shared $name
    continue
  }
  set clock [get_name $clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    incr unclocked
    continue
  }
  set latency [expr {($early + $late) / 2.0}]
  set region $flat(top)
  set first [lindex [split $name /] 0]
  if {[dict exists $block_names $first]} {
    set region $first
  }
  set kind register
  if {[dict get $memories [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind SRAM
  }
  puts $handle [format "%s,%s,%s,%s,%.4f,%.4f,%.4f" $name $clock $region $kind $early $late $latency]
  dict lappend latencies $clock [list $latency $name $region $kind]
}
close $handle
puts "flat: [dict size $latencies] clocks, $unclocked register clock pins without a rising clock edge"
if {[llength $shared] > 0} {
  error "flat: [llength $shared] clock pins are reached by more than one clock, first [lindex $shared 0]"
}

# Write the earliest and latest sink of each clock, and of each region and kind
set handle [open $result w]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
puts $handle "clocks [lsort $clock_names]"
puts $handle "unclocked $unclocked"
foreach clock [lsort [dict keys $latencies]] {
  set ranked [lsort -real -index 0 [dict get $latencies $clock]]
  lassign [lindex $ranked 0] first first_pin
  lassign [lindex $ranked end] last last_pin
  puts $handle [format "clock %s %d %.4f %s %.4f %s" $clock [llength $ranked] $first $first_pin $last $last_pin]
  set groups {}
  foreach sink $ranked {
    lassign $sink latency name region kind
    dict lappend groups "$region $kind" $latency
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts $handle [format "group %s %s %d %.4f %.4f" $clock $group [llength $values] [lindex $values 0] \
      [lindex $values end]]
  }
}
puts $handle "end"
close $handle

# Report the latest sinks and OpenSTA's own latency summary for reference
set report $flat(out)/report.txt
set handle [open $report w]
foreach clock [lsort [dict keys $latencies]] {
  puts $handle "Latest sinks of $clock"
  foreach sink [lrange [lsort -real -decreasing -index 0 [dict get $latencies $clock]] 0 [expr {$flat(paths) - 1}]] {
    puts $handle [format "%8.3f  %s" {*}[lrange $sink 0 1]]
  }
  puts $handle "\nEarliest sinks of $clock"
  foreach sink [lrange [lsort -real -index 0 [dict get $latencies $clock]] 0 [expr {$flat(paths) - 1}]] {
    puts $handle [format "%8.3f  %s" {*}[lrange $sink 0 1]]
  }
  puts $handle ""
}
close $handle
report_clock_latency -digits 3 >> $report
puts "flat: wrote $sinks_file, $report and $result"
