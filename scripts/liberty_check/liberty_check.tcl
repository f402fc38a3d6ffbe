# Port figures of the flat design, as the timing model counts them

# Drop the input driving cells while the SDC is read
# The model of the top is written without them, so the port sees an ideal
# edge in both.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. flat_timing flat_design.tcl]
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Give a time of the session in ns
proc ns {value} {
  return [sta::time_sta_ui $value]
}

# Time from the port to the end of a path, without the input delay
proc data_delay {end} {
  set points [get_property $end points]
  set start [lindex $points 0]
  return [expr {[ns [$end data_arrival_time]] - [get_property $start arrival]}]
}

set result $flat(out)/result.txt
file delete -force $result
set handle [open $result w]

# Write the figures of every named port under a label
proc port_figures {handle derate} {
  # Find the setup and hold figure of each input against each capture clock
  # Setup is the data delay less the capture clock delay plus the register's
  # setup time, hold the capture clock delay less the data delay plus the
  # hold time, each the largest over the registers that the port reaches.
  foreach port $::flat(inputs) {
    foreach {transition option} {rise -rise_from fall -fall_from} {
      foreach {delay check} {max setup min hold} {
        puts "liberty_check: $derate $port $transition $check"
        set ends [find_timing_paths $option [get_ports $port] -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1]
        set worst {}
        foreach end $ends {
          if {![$end is_check]} {
            continue
          }
          set clock [get_name [$end target_clk]]
          set clock_delay [ns [$end target_clk_delay]]
          set margin [ns [$end margin]]
          set data [data_delay $end]
          if {$check eq "setup"} {
            set figure [expr {$data - $clock_delay + $margin}]
          } else {
            set figure [expr {$clock_delay - $data + $margin}]
          }
          if {![dict exists $worst $clock] || $figure > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $figure [get_full_name [get_property $end endpoint]]]
          }
        }
        if {[dict size $worst] == 0} {
          puts $handle "$port $derate $check $transition - none -"
        }
        dict for {clock entry} $worst {
          lassign $entry figure endpoint
          puts $handle [format "%s %s %s %s %s %.6f %s" $port $derate $check $transition $clock $figure $endpoint]
        }
      }
    }
  }

  # Find the clock-to-output delay of each output, from the rising clock edge
  foreach port $::flat(outputs) {
    foreach {transition option} {rise -rise_to fall -fall_to} {
      puts "liberty_check: $derate $port $transition clock to output"
      set ends [find_timing_paths $option [get_ports $port] -path_delay max -group_path_count 1]
      if {$ends eq ""} {
        puts $handle "$port $derate clock_to_output $transition - none -"
        continue
      }
      set end [lindex $ends 0]
      set clock [get_name [get_property $end startpoint_clock]]
      puts $handle [format "%s %s clock_to_output %s %s %.6f %s" $port $derate $transition $clock \
        [ns [$end data_arrival_time]] [get_full_name [get_property $end startpoint]]]
    }
  }
}

# Time the ports with the constraints' derates and without them
# write_timing_model leaves out set_timing_derate, so the model is held to
# the flat figures without derates. Those with them are listed beside.
port_figures $handle ocv
unset_timing_derate
port_figures $handle nominal
puts $handle end
close $handle
puts "liberty_check: wrote $result"
