# Global placement

source flow/setup.tcl
read_db $build_dir/pdn.odb
load_libraries
load_dont_use
read_constraints $sdc_files
load_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# Show the placer the pins above blocks at the blocks' far edges
# A pin over a block would draw its logic onto the block's edge, where no
# row is. Global placement takes it at the block's far edge instead, so that
# the logic stays in the band, and the pin goes back to the die edge after.
proc move_pin {term layer x0 y0 x1 y1} {
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

set block [ord::get_db_block]
set die [$block getDieArea]
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
set landed {}
foreach term [$block getBTerms] {
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    if {$x <= [$other xMin] || $x >= [$other xMax]} {
      continue
    }
    if {[$box yMin] >= [$other yMax] && [$die yMax] - [$other yMax] < $reach} {
      set landing [expr {[$other yMin] - $height}]
    } elseif {[$box yMax] <= [$other yMin] && [$other yMin] - [$die yMin] < $reach} {
      set landing [$other yMax]
    } else {
      continue
    }
    set layer [$box getTechLayer]
    lappend landed [list $term $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    move_pin $term $layer [$box xMin] $landing [$box xMax] [expr {$landing + $height}]
    break
  }
}
puts "place_global: [llength $landed] pins taken at the far edge of a block"

# Place the diodes of the SRAM and block inputs (flow/antenna.tcl)
source flow/antenna.tcl
antenna_preplace guard_antenna_pin

# Place
set place_args [list -density $place_density -routability_driven]
if {$place_timing_driven} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args
connect_supplies

foreach entry $landed {
  move_pin {*}$entry
}

# Report
estimate_parasitics -placement
set handle [open $report_dir/place_global.txt w]
puts $handle "Global placement of $design"
puts $handle ""
close $handle
report_area $report_dir/place_global.txt
save_stage place_global
