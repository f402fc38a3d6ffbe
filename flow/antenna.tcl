# Antenna guards behind macro pins
#
# check_antennas reads no metal or gate behind a partition's or an SRAM's
# pin, so each such pin gets a diode or its own tie cell within
# antenna_guard_reach of it (Physical flow, section Antenna guards). Clock
# pins are left to the clock tree, whose buffer stands beside each one;
# the report fails a clock pin whose driver stands farther than that.

source flow/rows.tcl

proc antenna_diode {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE_ANTENNACELL"} {
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          return [list $master [$mterm getName]]
        }
      }
    }
  }
  error "antenna: the kit has no antenna cell"
}

# Tell whether an instance puts diffusion on its nets for antenna purposes
proc antenna_diffusion {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return 1
  }
  return [expr {[$master getName] in [list [lindex $::tech(tie_hi) 0] [lindex $::tech(tie_lo) 0]]}]
}

# Tell whether an instance pin is a gate that needs a guard
proc antenna_gate {iterm} {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return 0
  }
  return [expr {![antenna_diffusion [$iterm getInst]]}]
}

# Tell whether a net or pin is left out as a clock
proc antenna_clock {net {iterm NULL}} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  return [expr {$iterm ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# List the pins to guard, each as {kind name net x y inst}
proc antenna_guard_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set hardened [expr {[$master getName] in $::blocks}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [antenna_clock $net $iterm]} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$hardened} {
          lappend pins [list block_input $name $net $x $y $inst]
        } else {
          lappend pins [list sram_input $name $net $x $y $inst]
        }
      } elseif {$hardened && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[antenna_gate $load] && ![[[$load getInst] getMaster] isBlock]} {
            lassign [$load getAvgXY] found x y
            lappend pins [list block_load "[[$load getInst] getName]/[[$load getMTerm] getName]" $net $x $y \
              [$load getInst]]
          }
        }
      }
    }
  }
  if {$::antenna_guard_ports} {
    foreach term [$block getBTerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}
          || [antenna_clock $net]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[antenna_gate $load] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found x y
          lappend pins [list port_load "[[$load getInst] getName]/[[$load getMTerm] getName]" $net $x $y \
            [$load getInst]]
        }
      }
    }
  }
  return $pins
}

# Find the unguarded pins, each as {kind name net x y inst row_x row_y}
proc antenna_unguarded {} {
  set block [ord::get_db_block]
  set reach [expr {$::antenna_guard_reach * [$block getDbUnitsPerMicron]}]
  load_rows
  set unguarded {}
  foreach pin [antenna_guard_pins] {
    lassign $pin kind name net x y
    set target [nearest_row $x $y]
    if {$target eq ""} {
      error "antenna: no free row near $name"
    }
    lassign $target row_x row_y
    set guarded 0
    foreach iterm [$net getITerms] {
      if {![antenna_diffusion [$iterm getInst]]} {
        continue
      }
      lassign [$iterm getAvgXY] found diode_x diode_y
      if {$found && abs($diode_x - $row_x) + abs($diode_y - $row_y) <= $reach} {
        set guarded 1
        break
      }
    }
    if {!$guarded} {
      lappend unguarded [concat $pin [list $row_x $row_y]]
    }
  }
  return $unguarded
}

# Tell whether a tie cell drives a net
proc antenna_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [antenna_diffusion [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Find the tie cell that drives a net and nothing else, or NULL
proc antenna_own_tie {net} {
  set tie NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [antenna_diffusion [$iterm getInst]]} {
      set tie [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 ? $tie : "NULL"}]
}

# Place the diodes and ties of the pins that the floorplan fixes
# The pins of the SRAMs and of the hardened blocks stand where the floorplan
# put them, so their guards go in before global placement, FIRM, each on
# the free sites nearest its pin within antenna_preplace_rows rows of it,
# and the placer spreads the logic around them. Legalized after placement
# instead, diodes were pushed along the packed rows at the SRAMs' pin edges
# far out of reach, and global placement left the tie cells of many SRAM
# pins out of reach too (runs guard-a and guard-c). A pin that a tie cell
# of its own drives gets that tie here, whose diffusion serves as the
# diode; any other pin gets a new diode. A diode is joined to its pin's net
# only at global routing (antenna_join), since the repairs until then may
# split the net and leave the diode on the driver's side (run guard-b): it
# keeps the pin's name in the property antenna_pin.
proc antenna_preplace {prefix} {
  lassign [antenna_diode] master diode_pin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round($::tech(site_width) * $dbu)}]

  # Rows, and the placed cells over each
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  set count [llength $rows]
  for {set index 0} {$index < $count} {incr index} {
    set taken($index) {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $rows $index] x0 y0 x1 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
        lappend taken($index) [list [$box xMin] [$box xMax]]
      }
    }
  }

  set reach [expr {$::antenna_preplace_rows * round($::tech(row_height) * $dbu)}]
  set diodes 0
  set ties 0
  foreach pin [lsort -real -index 3 [antenna_guard_pins]] {
    lassign $pin kind name net x y
    if {$kind ni {block_input sram_input}} {
      continue
    }
    set tie [antenna_own_tie $net]
    set width [expr {$tie eq "NULL" ? [$master getWidth] : [[$tie getMaster] getWidth]}]

    # The free site nearest the pin in each row within reach
    set best {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $rows $index] x0 y0 x1 y1 orient
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      if {$dy > $reach} {
        continue
      }
      set start [expr {$x0 + round(double($x - $width / 2 - $x0) / $site) * $site}]
      for {set step 0} {$step * $site <= $reach} {incr step} {
        set found {}
        foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
          if {$left < $x0 || $left + $width > $x1} {
            continue
          }
          set free 1
          foreach span $taken($index) {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {$free} {
            set found $left
            break
          }
        }
        if {$found ne ""} {
          set distance [expr {abs($found + $width / 2 - $x) + $dy}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index $found $y0 $orient]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      error "antenna: no free site within reach of $kind $name"
    }
    lassign $best distance index left bottom orient
    if {$tie eq "NULL"} {
      set guard [odb::dbInst_create $block $master ${prefix}_$diodes]
      odb::dbStringProperty_create $guard antenna_pin $name
      incr diodes
    } else {
      set guard $tie
      incr ties
    }
    $guard setOrient $orient
    $guard setLocation $left $bottom
    $guard setPlacementStatus FIRM
    lappend taken($index) [list $left [expr {$left + $width}]]
  }
  puts "antenna: $diodes diodes ${prefix}_* and $ties tie cells placed beside the SRAM and block inputs"
  return [expr {$diodes + $ties}]
}

# Join each diode placed before global placement to its pin's net
# A diode whose pin a tie cell or the clock tree now drives, or whose pin
# is gone, is removed, since the tie, the tree's buffer or nothing needs
# it.
proc antenna_join {} {
  lassign [antenna_diode] master diode_pin
  set block [ord::get_db_block]
  set joined 0
  set removed 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst antenna_pin]
    if {$property eq "NULL" || [[$inst findITerm $diode_pin] getNet] ne "NULL"} {
      continue
    }
    set name [$property getValue]
    set slash [string last / $name]
    set owner [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net NULL
    if {$owner ne "NULL"} {
      set iterm [$owner findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [antenna_tied $net] || [antenna_clock $net]} {
      odb::dbInst_destroy $inst
      incr removed
      continue
    }
    [$inst findITerm $diode_pin] connect $net
    incr joined
  }
  puts "antenna: $joined diodes joined to their pins' nets, $removed removed"
  return $joined
}

# Index the placed cells of each row segment, left to right
# Each entry is {xMin xMax inst limit}, limit being the most that the cell
# may shift (dbu), or -1 for the shift of the call. Cells that are FIRM,
# FIXED or LOCKED, such as taps, spares and the guards placed before global
# placement, never move. The diodes already placed and the cells in held
# shift by antenna_held_shift at most, so that no guard placed earlier
# loses its reach.
proc antenna_row_index {{held {}}} {
  set block [ord::get_db_block]
  set ::antenna_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::antenna_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  array unset ::antenna_cells
  set site [expr {round($::tech(site_width) * [$block getDbUnitsPerMicron])}]
  set held_limit [expr {int($::antenna_held_shift * [$block getDbUnitsPerMicron] / $site) * $site}]
  foreach inst $held {
    set hold($inst) 1
  }
  set index 0
  foreach row $::antenna_rows {
    lappend by_y([lindex $row 1]) $index
    set ::antenna_cells($index) {}
    incr index
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![info exists by_y([$box yMin])]} {
      continue
    }
    foreach index $by_y([$box yMin]) {
      lassign [lindex $::antenna_rows $index] x0 y0 x1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
        if {[$inst getPlacementStatus] ne "PLACED"} {
          set limit 0
        } elseif {[antenna_diffusion $inst] || [info exists hold($inst)]} {
          set limit $held_limit
        } else {
          set limit -1
        }
        lappend ::antenna_cells($index) [list [$box xMin] [$box xMax] $inst $limit]
        break
      }
    }
  }
  foreach index [array names ::antenna_cells] {
    set ::antenna_cells($index) [lsort -integer -index 0 $::antenna_cells($index)]
  }
}

# Cost of opening [left, left + width) in a row segment
# Cells that overlap the span are pushed out of it to the side of their
# centre, and each pushes its neighbours on as far as needed. Returns
# {cost moves}, with moves as {inst new_xMin}, or {} where a cell's own
# limit, the segment's end or the shift limit stops it.
proc antenna_open_cost {index left width limit} {
  lassign [lindex $::antenna_rows $index] x0 y0 x1
  if {$left < $x0 || $left + $width > $x1} {
    return {}
  }
  set cells $::antenna_cells($index)
  set middle [expr {$left + $width / 2.0}]
  set cost 0
  set moves {}
  # Left side: cells whose centre is left of the span's centre
  set count [llength $cells]
  set near [lsearch -bisect -integer -index 0 $cells [expr {int($middle)}]]
  set edge $left
  for {set i [expr {min($near + 1, $count - 1)}]} {$i >= 0} {incr i -1} {
    lassign [lindex $cells $i] a b inst own
    if {($a + $b) / 2.0 >= $middle} {
      continue
    }
    if {$b <= $edge} {
      break
    }
    set shift [expr {$b - $edge}]
    if {$shift > ($own < 0 ? $limit : min($own, $limit)) || $a - $shift < $x0} {
      return {}
    }
    lappend moves [list $inst [expr {$a - $shift}]]
    set cost [expr {$cost + $shift}]
    set edge [expr {$a - $shift}]
  }
  # Right side
  set edge [expr {$left + $width}]
  for {set i [expr {max($near - 1, 0)}]} {$i < $count} {incr i} {
    lassign [lindex $cells $i] a b inst own
    if {($a + $b) / 2.0 < $middle} {
      continue
    }
    if {$a >= $edge} {
      break
    }
    set shift [expr {$edge - $a}]
    if {$shift > ($own < 0 ? $limit : min($own, $limit)) || $b + $shift > $x1} {
      return {}
    }
    lappend moves [list $inst [expr {$a + $shift}]]
    set cost [expr {$cost + $shift}]
    set edge [expr {$b + $shift}]
  }
  return [list $cost $moves]
}

# Place a new cell as near a point as the rows allow
# Every site-aligned span within antenna_guard_reach of the point, in each
# row segment within that reach, is tried, and the one with the least sum
# of distance and shift of the cells that it pushes aside wins. Where
# shifting is allowed (shift > 0), cells move along their row by at most
# that much, so that the new cell lands beside the point in a packed area,
# from which the legalizer pushed diodes far out of reach (run guard-d).
# Returns 0 where no span is found.
proc antenna_place_near {inst x y shift {keep {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round($::tech(site_width) * $dbu)}]
  set reach [expr {$::antenna_guard_reach * $dbu}]
  set width [[$inst getMaster] getWidth]
  # A quarter and a half of the reach first, so that later moves of the
  # gate keep it within reach
  set best {}
  foreach radius [list [expr {$reach / 4}] [expr {$reach / 2}] $reach] {
    set index 0
    foreach row $::antenna_rows {
      lassign $row x0 y0 x1 y1 orient
      set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
      if {$dy > $radius || $x + $radius < $x0 || $x - $radius > $x1} {
        incr index
        continue
      }
      set first [expr {$x0 + int(ceil(double(max($x0, $x - $radius) - $x0) / $site)) * $site}]
      for {set left $first} {$left + $width <= min($x1, $x + $radius)} {incr left $site} {
        set distance [expr {abs($left + $width / 2.0 - $x) + $dy}]
        if {$distance > $radius || ($best ne "" && $distance >= [lindex $best 0])} {
          continue
        }
        set opened [antenna_open_cost $index $left $width $shift]
        if {$opened eq ""} {
          continue
        }
        set score [expr {$distance + [lindex $opened 0]}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $index $left [lindex $opened 1]]
        }
      }
      incr index
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best score index left moves
  lassign [lindex $::antenna_rows $index] x0 y0 x1 y1 orient
  foreach move $moves {
    lassign $move other new_left
    set box [$other getBBox]
    $other setLocation $new_left [$box yMin]
  }
  $inst setOrient $orient
  $inst setLocation $left $y0
  $inst setPlacementStatus PLACED
  # Update the index of the segment
  # The cells in keep move no more in this round
  set cells {}
  foreach cell $::antenna_cells($index) {
    set other [lindex $cell 2]
    set box [$other getBBox]
    set limit [lindex $cell 3]
    if {$other in $keep} {
      set limit 0
    }
    lappend cells [list [$box xMin] [$box xMax] $other $limit]
  }
  lappend cells [list $left [expr {$left + $width}] $inst -1]
  set ::antenna_cells($index) [lsort -integer -index 0 $cells]
  foreach other $keep {
    set box [$other getBBox]
    foreach segment [array names ::antenna_cells] {
      if {[lindex $::antenna_rows $segment 1] != [$box yMin]} {
        continue
      }
      set position [lsearch -exact -index 2 $::antenna_cells($segment) $other]
      if {$position >= 0} {
        lset ::antenna_cells($segment) $position 3 0
      }
    }
  }
  return 1
}

# Put a diode beside each unguarded pin
# Each diode lands on the span nearest its pin that antenna_place_near
# finds, with cells shifted along their rows by up to shift um, or at the
# row point nearest the pin for the next legalization where none is free.
# A pin whose diode an earlier pin of the same net just got counts as
# guarded.
proc antenna_guard {prefix {shift 0}} {
  lassign [antenna_diode] master diode_pin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::antenna_guard_reach * $dbu}]
  # Hold the gates that are guarded already, and the diodes, which the
  # index holds anyway
  set unguarded [antenna_unguarded]
  foreach pin $unguarded {
    set open([lindex $pin 5]) 1
  }
  set held {}
  foreach pin [antenna_guard_pins] {
    set owner [lindex $pin 5]
    if {![[$owner getMaster] isBlock] && ![info exists open($owner)]} {
      lappend held $owner
    }
  }
  antenna_row_index $held
  set added 0
  set kinds {}
  set unplaced 0
  foreach pin $unguarded {
    lassign $pin kind name net x y owner row_x row_y
    set served 0
    foreach iterm [$net getITerms] {
      if {[string match ${prefix}_* [[$iterm getInst] getName]]} {
        lassign [$iterm getAvgXY] found diode_x diode_y
        if {abs($diode_x - $row_x) + abs($diode_y - $row_y) <= $reach} {
          set served 1
          break
        }
      }
    }
    if {$served} {
      continue
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$added]
    set keep [expr {[[$owner getMaster] isBlock] ? {} : [list $owner]}]
    if {![antenna_place_near $diode $row_x $row_y [expr {round($shift * $dbu)}] $keep]} {
      $diode setLocation [expr {round($row_x)}] [expr {round($row_y)}]
      $diode setPlacementStatus PLACED
      incr unplaced
    }
    [$diode findITerm $diode_pin] connect $net
    dict incr kinds $kind
    incr added
  }
  puts "antenna: $added diodes ${prefix}_* ([join [lmap {kind count} $kinds {list $kind $count}] {, }]),\
    $unplaced left to legalization"
  return $added
}

# List the clock pins of the SRAMs and hardened blocks that a clock
# drives, each as {kind name net x y inst}
# A clock pin that a tie cell holds (an SRAM's BIST clock) is left out.
proc antenna_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || ![antenna_clock $net $iterm] || [antenna_tied $net]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list clock_pin "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y $inst]
    }
  }
  return $pins
}

# Find the clock pins whose driver stands beyond reach, each as
# {kind name net x y inst row_x row_y}
# The driver's output pin counts from the pin's nearest row point, as a
# diode does, so a leaf buffer on that row passes.
proc antenna_clock_far {} {
  set block [ord::get_db_block]
  set reach [expr {$::antenna_guard_reach * [$block getDbUnitsPerMicron]}]
  load_rows
  set far {}
  foreach pin [antenna_clock_pins] {
    lassign $pin kind name net x y
    lassign [nearest_row $x $y] row_x row_y
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        lappend drivers [list $driver_x $driver_y]
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        lassign [$term getFirstPinLocation] found driver_x driver_y
        lappend drivers [list $driver_x $driver_y]
      }
    }
    if {[llength $drivers] != 1} {
      error "antenna: clock pin $name has [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] driver_x driver_y
    if {abs($driver_x - $row_x) + abs($driver_y - $row_y) > $reach} {
      lappend far [concat $pin [list $row_x $row_y]]
    }
  }
  return $far
}

# Write the pins that no diode guards, and return their count
proc antenna_guard_report {file} {
  set totals {}
  foreach kind {block_input block_load sram_input port_load clock_pin} {
    dict set totals $kind 0
  }
  foreach pin [concat [antenna_guard_pins] [antenna_clock_pins]] {
    dict incr totals [lindex $pin 0]
  }
  set unguarded [concat [antenna_unguarded] [antenna_clock_far]]
  set handle [open $file w]
  puts $handle "Antenna guards: pins that need a diode or tie cell within $::antenna_guard_reach um\
    of their nearest row point, and macro clock pins that need their driver as near"
  puts $handle ""
  dict for {kind total} $totals {
    set missing [llength [lsearch -all -index 0 $unguarded $kind]]
    puts $handle [format "%-12s %8d pins %6d unguarded" $kind $total $missing]
  }
  puts $handle ""
  foreach pin $unguarded {
    lassign $pin kind name net
    if {$kind eq "clock_pin"} {
      puts $handle [format "far driver %-12s %s (net %s)" $kind $name [$net getName]]
    } else {
      puts $handle [format "unguarded %-12s %s (net %s)" $kind $name [$net getName]]
    }
  }
  close $handle
  return [llength $unguarded]
}
