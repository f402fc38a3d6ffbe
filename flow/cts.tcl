# Clock tree and timing repair

source flow/setup.tcl
source flow/report.tcl
source flow/antenna.tcl
read_db $build_dir/place.odb
load_scenes
load_dont_use

# Read the functional constraints alone until the tree is built
# The tree builder would otherwise see every clock once for each mode.
sta::set_cmd_scene [sta::find_scene [lindex $tech(corners) 0]]
read_constraints $sdc_files

# Time recovery and removal at the asynchronous resets, as sign-off does
sta::set_recovery_removal_checks_enabled 1

load_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Take the SRAM clock pins off their nets
# The tree builder gives macros a tree of their own and delays it to match
# the flops behind the clock gates. The SRAMs are better clocked ahead of
# the flops, because their read data take 5.4 ns and their inputs need
# about 1 ns of hold at the slow corner, so they rejoin the tree below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $cts_early_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    lappend early_pins [list $iterm $net $cts_macro_clock_lead sram]
    disconnect_pin [sta::find_net [$net getName]] $pin
  }
}
puts "cts: [llength $early_pins] SRAM clock pins join the tree after it is built"

# Take the spare flops' clock pins off their net as well
# A spare flop stands where the grid puts it, and the tree builder would
# give it a branch of its own that ends later than every register. A flop
# with a register within the clock reach rejoins the built tree on the net
# whose arrival is nearest the mean register arrival, so that it adds no
# skew, and an ECO that uses it finds it clocked and in its chain; if that
# net's driver lies beyond the reach, the flop gets a leaf buffer beside
# it, so that the long wire drives one buffer input and the flop's clock
# slew stays that of a leaf, and its net is chosen for the mean arrival
# less the buffer's delay. A flop in a channel or strip with no register
# near it stays on clk_core for the tree builder, since no tree net passes
# near it: hung on the far tree, one such flop read 0.275 ns of clock slew
# at the typical corner (against 0.15 ns) or needed a wire of 966 um.
set register_points {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend register_points [$inst getLocation]
  }
}
set spare_flops 0
set spare_far 0
set builder_spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  # A flop with no register within the clock reach, in a channel or a
  # strip, stays for the tree builder, since no tree net will pass near it
  lassign [$inst getLocation] x y
  set near 0
  foreach point $register_points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $cts_spare_clock_reach * $dbu} {
      set near 1
      break
    }
  }
  if {!$near} {
    incr spare_far
    lappend builder_spares $inst
    continue
  }
  set net [$iterm getNet]
  lappend early_pins [list $iterm $net 0.0 spare]
  disconnect_pin [sta::find_net [$net getName]] [sta::find_pin [$inst getName]/CLK]
  incr spare_flops
}
puts "cts: $spare_flops spare flop clock pins join the tree after it is built, $spare_far far from any register stay"

# Build the tree
# Leaf clusters hold at most 8 sinks, because the Liberty fanout limit of 8
# binds the tree too. Buffers at short branch points keep the upper levels
# of a compact tree within that limit as well.
clock_tree_synthesis -buf_list $tech(cts_buffers) -root_buf $tech(cts_root_buffer) \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -branching_point_buffers_distance $cts_branch_buffer_distance {*}$cts_extra_args

# Repair long clock wires and legalize the tree
repair_clock_nets

# Bring the root buffers to their clock pins
# The tree builder puts a root buffer among its sinks. Where a block stands
# between it and the pin, the driver outside the block would see the whole
# wire around the block, so the root buffer moves to the row nearest the pin
# and drives that wire itself.
source flow/rows.tcl
load_rows
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    lassign [$term getFirstPinLocation] found pin_x pin_y
    foreach iterm [[$term getNet] getITerms] {
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      if {[[$inst getMaster] isBlock] || ![line_crosses_block $pin_x $pin_y $x $y]} {
        continue
      }
      $inst setLocation {*}[nearest_row $pin_x $pin_y]
      puts "cts: moved [$inst getName] to its clock pin [$term getName]"
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Delay the clock pins of the hardened blocks
# A partition clocks its SRAMs ahead of its registers, so its own sinks
# spread over 0.69 ns at the slow corner, and every other sink must fall
# inside that window to keep the skew within 0.7 ns. The tree builder
# balances the partitions' registers with the top's, which put the top's
# latest registers and far spare flops up to 37 ps beyond the window's end
# (release 1.3). A chain of buffers beside each block's clock pin moves the
# window later. The first buffer of every chain goes in before any delay is
# measured, because it takes the block's pin load off the shared tree net
# and so makes that net faster.
set block_pins {}
foreach inst [$block getInsts] {
  if {$cts_block_clock_delay <= 0 || ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength [get_property $pin clocks]] > 0} {
      lappend block_pins [list $iterm $pin [get_property $pin arrival_max_rise]]
    }
  }
}
set block_buffers 0
foreach entry $block_pins {
  lassign $entry iterm pin start
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [nearest_row $pin_x $pin_y] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  insert_buffer -buffer_cell $cts_block_clock_buffer -net [[$iterm getNet] getName] \
    -load_pins [list $pin] -location $location -buffer_name clkbuf_block_$block_buffers
  incr block_buffers
}
estimate_parasitics -placement

# Lengthen each chain until its pin is late enough
set chains {}
foreach entry $block_pins {
  lassign $entry iterm pin start
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [nearest_row $pin_x $pin_y] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set chain 1
  while {[get_property $pin arrival_max_rise] - $start < $cts_block_clock_delay} {
    if {$chain == 8} {
      error "cts: 8 buffers delay [get_full_name $pin] by less than $cts_block_clock_delay ns"
    }
    insert_buffer -buffer_cell $cts_block_clock_buffer -net [[$iterm getNet] getName] \
      -load_pins [list $pin] -location $location -buffer_name clkbuf_block_$block_buffers
    estimate_parasitics -placement
    incr block_buffers
    incr chain
  }
  lappend chains $chain
}

# Give every chain the length of the longest
# One buffer is worth about 0.1 ns at the slow corner, so chains of
# different lengths would put the partitions that far apart, while their
# own spread leaves them about 15 ps of the skew limit.
if {[llength $chains] > 0} {
  set longest [tcl::mathfunc::max {*}$chains]
  foreach entry $block_pins chain $chains {
    lassign $entry iterm pin start
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [nearest_row $pin_x $pin_y] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {} {$chain < $longest} {incr chain} {
      insert_buffer -buffer_cell $cts_block_clock_buffer -net [[$iterm getNet] getName] \
        -load_pins [list $pin] -location $location -buffer_name clkbuf_block_$block_buffers
      incr block_buffers
    }
  }
  estimate_parasitics -placement
}

# Report the chains and stop on pins that lie apart
set arrivals {}
foreach entry $block_pins {
  lassign $entry iterm pin start
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  puts [format "cts: %d buffers delay %s from %.3f to %.3f ns" $longest [get_full_name $pin] $start $arrival]
}
if {[llength $arrivals] > 1} {
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "cts: block clock pins within %.1f ps" [expr {1000 * $spread}]]
  if {$spread > $cts_block_clock_spread} {
    error [format "cts: block clock pins %.1f ps apart, more than %.1f ps" [expr {1000 * $spread}] \
      [expr {1000 * $cts_block_clock_spread}]]
  }
}
if {$block_buffers > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# Find the mean register arrival at the slow corner
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: mean register arrival %.3f ns, SRAM clock target %.3f ns" $mean_arrival \
  [expr {$mean_arrival - $cts_macro_clock_lead}]]

# Hang each SRAM clock pin and spare flop on the tree net nearest its target
# Only the buffered nets of its own clock, ahead of any clock gate, qualify,
# and only while they drive fewer than 8 pins. Distance counts at 1 ps/um.
# The tree net whose arrival is nearest the target; distance counts at
# 1 ps/um
proc best_candidate {candidates target} {
  set best {}
  set best_cost {}
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    set cost [expr {abs($arrival - $target) + 0.001 * $distance}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

set far_flops {}
set macro_pins {}
foreach entry $early_pins {
  lassign $entry iterm old_net lead kind
  set target [expr {$mean_arrival - $lead}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  set frontier [list $old_net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] getName] ni $tech(cts_buffers)} {
          continue
        }
        set output [$inst getFirstOutput]
        set out_net [$output getNet]
        if {$out_net eq "NULL"} {
          continue
        }
        lappend next $out_net
        set fanout [llength [$out_net getITerms]]
        if {$fanout > 8} {
          continue
        }
        set arrival [get_property [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        lappend candidates [list $out_net $arrival $distance]
      }
    }
    set frontier $next
  }
  if {[llength $candidates] == 0} {
    error "cts: no tree net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign [best_candidate $candidates $target] net arrival distance
  set buffered [expr {$kind eq "spare" && $distance > $cts_spare_clock_reach}]
  if {$buffered} {
    lassign [best_candidate $candidates [expr {$target - $cts_spare_buffer_delay}]] net arrival distance
  }
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  connect_pin [sta::find_net [$net getName]] $pin
  puts [format "cts: %s/%s on %s, %.3f ns at the driver, %.0f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] $arrival $distance]
  if {$buffered} {
    lappend far_flops [list $net $pin [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]]
  }
  if {$kind eq "sram"} {
    lappend macro_pins [list $iterm $net $pin $target $candidates [nearest_row $pin_x $pin_y]]
  }
}

# Give each SRAM clock pin a leaf buffer of its own beside it
# The tree nets near the SRAMs are few, and the one nearest an SRAM's
# target can stand a few hundred microns from its pin (160 to 391 um in
# the partition). A buffer on the row nearest the pin takes that wire on
# its input and keeps the pin's own net short. Once the buffer stands, its
# input moves to the tree net whose arrival, with the buffer's delay as
# the estimate reads it and the wire at cts_macro_wire_delay, is nearest
# the target, so that each pin lands on it.

# The tree net whose arrival, with the wire to the buffer at
# cts_macro_wire_delay, is nearest the target; the wire counts once more at
# that rate, so that of two nets that reach the target alike the nearer
# wins (without it a net 1 mm away won, trial sram-buf-b)
proc macro_candidate {candidates target} {
  set best {}
  set best_cost {}
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    set wire [expr {$::cts_macro_wire_delay * $distance}]
    set cost [expr {abs($arrival + $wire - $target) + $wire}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

estimate_parasitics -placement
set macro_buffers {}
foreach entry $macro_pins {
  lassign $entry iterm net pin target candidates location
  lassign $location x y
  insert_buffer -buffer_cell $cts_macro_clock_buffer -net [$net getName] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_macro_[llength $macro_buffers] -net_name clknet_macro_[llength $macro_buffers]
  set buffer NULL
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} {
      set buffer [$load getInst]
    }
  }
  lappend macro_buffers [list $buffer $pin $target $candidates $location]
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer pin target candidates
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  set input [sta::find_pin [$buffer getName]/A]
  set delay [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
  lassign [macro_candidate $candidates [expr {$target - $delay}]] net arrival distance
  if {$net ne $old_net} {
    disconnect_pin [sta::find_net [$old_net getName]] $input
    connect_pin [sta::find_net [$net getName]] $input
  }
  puts [format "cts: %s before %s on %s, %.3f ns at the driver, %.0f um away, %.3f ns to the pin" \
    [$buffer getName] [get_full_name $pin] [$net getName] $arrival $distance $delay]
}

# Put each buffer on the free span nearest its pin and fix it there
# The rows beside the SRAM pins hold the antenna guards, fixed before
# global placement, and the legalizer had pushed one buffer 28.7 um from its
# pin's row point (development build base-part-m1). The cells of a row shift
# aside by up to antenna_shift, as for a diode (flow/antenna.tcl). The
# span is sought for the buffer's centre, so the point is offset by the
# output pin's place in the cell, and within the reach less a row, so that
# the output pin itself lands within the reach that the guard check reads.
set offsets {}
foreach entry $macro_buffers {
  set buffer [lindex $entry 0]
  set box [$buffer getBBox]
  lassign [[$buffer findITerm X] getAvgXY] found x y
  lappend offsets [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
  $buffer setPlacementStatus UNPLACED
}
antenna_row_index
set guard_reach $antenna_guard_reach
set antenna_guard_reach [expr {$guard_reach - $tech(row_height)}]
foreach entry $macro_buffers offset $offsets {
  lassign $entry buffer pin target candidates location
  lassign $location x y
  if {![antenna_place_near $buffer [expr {$x - $offset}] $y [expr {round($antenna_shift * $dbu)}]]} {
    error "cts: no free span within $antenna_guard_reach um of [get_full_name $pin]"
  }
  $buffer setPlacementStatus FIRM
}
set antenna_guard_reach $guard_reach
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer pin target candidates location
  lassign [[$buffer findITerm X] getAvgXY] found x y
  set distance [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu)}]
  puts [format "cts: %s at %.3f ns, target %.3f ns, its buffer %.1f um from the pin's row point" \
    [get_full_name $pin] [get_property $pin arrival_max_rise] $target $distance]
  if {$distance > $antenna_guard_reach} {
    error "cts: the buffer of [get_full_name $pin] stands beyond $antenna_guard_reach um"
  }
}

# Buffer the hung spare flops far from their net's driver
# The buffer goes in once the tree's parasitics are estimated again, since
# insert_buffer stops on the state that the reconnections left (EST-0104).
estimate_parasitics -placement
set spare_buffers 0
foreach far $far_flops {
  lassign $far net pin location
  insert_buffer -buffer_cell [lindex $tech(cts_buffers) 0] -net [$net getName] -load_pins [list $pin] \
    -location $location -buffer_name clkbuf_spare_$spare_buffers -net_name clknet_spare_$spare_buffers
  puts "cts: clkbuf_spare_$spare_buffers at $location drives [get_full_name $pin]"
  incr spare_buffers
}

# Buffer the spare flops that the tree builder left far from their driver
# In a strip with no register the builder hangs a spare flop on a tree net
# whose driver can stand 800 um away, where its clock slew read up to
# 0.29 ns at the typical corner. A leaf buffer beside the flop takes that
# wire on its input, and the hold repair below sees its delay.
if {$cts_spare_builder_buffer} {
  foreach inst $builder_spares {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set driver NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance <= $cts_spare_clock_reach} {
      continue
    }
    set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    insert_buffer -buffer_cell [lindex $tech(cts_buffers) 0] -net [$net getName] \
      -load_pins [list [sta::find_pin [$inst getName]/CLK]] -location $location \
      -buffer_name clkbuf_spare_$spare_buffers -net_name clknet_spare_$spare_buffers
    puts [format "cts: clkbuf_spare_%d at %s drives %s/CLK, %.0f um from %s" $spare_buffers $location \
      [$inst getName] $distance [$driver getName]]
    incr spare_buffers
  }
}
puts "cts: $spare_buffers leaf buffers for far spare flops"

connect_supplies

# Time the port budgets from the tree's mean arrival, in every mode
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_stage_timing cts_tree

# Repair slew, capacitance and fanout, then setup, then hold with the
# delay cells freed
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
unset_dont_use $tech(hold_cells)
repair_timing -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin
load_dont_use

# Repair the slews that timing repair left
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_cap_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Report
estimate_parasitics -placement
report_stage_timing cts
save_stage cts
