# Power grid

source flow/setup.tcl
read_db $build_dir/floorplan.odb

# Clear rows under macros, blocks and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Join every supply pin to its net
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails follow the rows, straps on the strap layer feed them through
# stacked vias and carry the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer $pdn_strap_layer -width $pdn_strap_width -pitch $pdn_strap_pitch \
  -offset [expr {$pdn_strap_pitch / 2}]
add_pdn_connect -grid core -layers [list Metal1 $pdn_strap_layer]
if {$pdn_die_straps ne ""} {
  lassign $pdn_die_straps die_layer die_width die_pitch
  add_pdn_stripe -grid core -layer $die_layer -width $die_width -pitch $die_pitch \
    -offset [expr {$die_pitch / 2}]
  add_pdn_connect -grid core -layers [list $pdn_strap_layer $die_layer]
}

# Reach the SRAMs
# Their supply pins run upright on Metal4, which the core grid never
# touches, so Metal5 stripes cross them and join the straps above.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_stripe_width -pitch $pdn_macro_stripe_pitch \
  -offset [expr {$pdn_macro_stripe_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $pdn_strap_layer]

# Join the blocks' supply pins from the die straps
if {$blocks ne ""} {
  define_pdn_grid -name blocks -macro -cells $blocks -grid_over_boundary
  add_pdn_connect -grid blocks -layers [list $pdn_strap_layer [lindex $pdn_die_straps 0]]
}

# Keep the core straps off the blocks
# A block's abstract leaves its upper layers open for the top's signals, so
# pdngen would lay core straps across it. Obstructions on the strap layer
# hold them off for the build and are removed after it.
set block_db [ord::get_db_block]
set strap_obstructions {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  set box [$inst getBBox]
  lappend strap_obstructions [odb::dbObstruction_create $block_db [[ord::get_db_tech] findLayer $pdn_strap_layer] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach obstruction $strap_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Check the grid and the fixed instances on it
# Standard cells join the check once they are placed.
set handle [open $report_dir/pdn.txt w]
puts $handle "Power grid of $design"
puts $handle ""
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    puts $handle [format "%-6s %s" $net "unconnected ($result)"]
    close $handle
    error "pdn: $net fails check_power_grid: $result"
  }
  puts $handle [format "%-6s %s" $net "connected"]
}
close $handle

save_stage pdn
