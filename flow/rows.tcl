# Row queries for cells placed by hand

# Collect the rows, and the blocks and hard placement blockages over them
proc load_rows {} {
  set block [ord::get_db_block]
  set ::rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc on_obstacle {x y} {
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc on_row {x y} {
  if {[on_obstacle $x $y]} {
    return 0
  }
  foreach box $::rows {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Find the point of a free row nearest to a point
proc nearest_row {x y} {
  set best {}
  set best_distance {}
  foreach box $::rows {
    lassign $box x0 y0 x1 y1
    set near_x [expr {min(max($x, $x0), $x1)}]
    set near_y [expr {min(max($y, $y0), $y1)}]
    if {[on_obstacle $near_x $near_y]} {
      continue
    }
    set distance [expr {hypot($near_x - $x, $near_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $near_x $near_y]
      set best_distance $distance
    }
  }
  return $best
}

# Walk from a point towards another, and beyond it by ten steps
proc first_row {x y target_x target_y step} {
  set distance [expr {hypot($target_x - $x, $target_y - $y)}]
  if {$distance == 0} {
    return {}
  }
  set reach [expr {$distance + 10 * $step}]
  for {set travelled $step} {$travelled < $reach} {incr travelled $step} {
    set new_x [expr {round($x + ($target_x - $x) * $travelled / $distance)}]
    set new_y [expr {round($y + ($target_y - $y) * $travelled / $distance)}]
    if {[on_row $new_x $new_y]} {
      return [list $new_x $new_y]
    }
  }
  return {}
}

# Tell whether a pin stands over a block, beyond the block's edge
# This holds for a pin of the top on the edge next to a partition, within
# the partition's span along that edge.
proc pin_over_block {term} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [expr {100 * [$block getDbUnitsPerMicron]}]
  lassign [$term getFirstPinLocation] found x y
  if {!$found} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax]} {
      if {$y >= [$box yMax] && [$die yMax] - [$box yMax] < $reach} {
        return 1
      }
      if {$y <= [$box yMin] && [$box yMin] - [$die yMin] < $reach} {
        return 1
      }
    }
    if {$y > [$box yMin] && $y < [$box yMax]} {
      if {$x >= [$box xMax] && [$die xMax] - [$box xMax] < $reach} {
        return 1
      }
      if {$x <= [$box xMin] && [$box xMin] - [$die xMin] < $reach} {
        return 1
      }
    }
  }
  return 0
}

# Tell whether the straight line between two points crosses a block
proc line_crosses_block {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set step [expr {10 * [$block getDbUnitsPerMicron]}]
  set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]
  for {set travelled 0} {$travelled < $distance} {incr travelled $step} {
    set x [expr {$x0 + ($x1 - $x0) * $travelled / $distance}]
    set y [expr {$y0 + ($y1 - $y0) * $travelled / $distance}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}
