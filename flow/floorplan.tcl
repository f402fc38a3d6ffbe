# Outline, scan replacement and tie cells

source flow/setup.tcl

# Load the netlist
read_db $build_dir/tech.odb
foreach block $blocks {
  read_lef [block_lef $block]
}
load_libraries
read_verilog $build_dir/synth.v
link_design $design
load_dont_use
read_constraints $sdc_files

# Remove the buffers that logic mapping left
# The resizer buffers again where timing needs it, from placement on.
set buffer_count [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers
puts "floorplan: removed [expr {$buffer_count - [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]}] of $buffer_count buffers"

# Replace every flop by its scan twin
# This must come before the power grid, after which scan_replace fails on
# this kit.
scan_replace
set flops [get_cells -filter "ref_name == $tech(flop)"]
if {[llength $flops] > 0} {
  error "floorplan: [llength $flops] flops kept no scan twin"
}

# Give each constant its own tie cell
repair_tie_fanout -separation 5 [lindex $tech(tie_hi) 0]/[lindex $tech(tie_hi) 1]
repair_tie_fanout -separation 5 [lindex $tech(tie_lo) 0]/[lindex $tech(tie_lo) 1]

# Sum the area that the core must hold
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] in $blocks} {
    set block_area [expr {$block_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the die
# Width snaps to the site and height to the track pitch along the rows,
# so that mirrored copies of a block keep their pins on the tracks.
set x_grid $tech(site_width)
set y_grid [expr {$tech(row_height) / 9}]
set plan_width [lindex $die_size 0]
set plan_height [lindex $die_size 1]
set aspect [expr {double($plan_height) / $plan_width}]
set core_needed [expr {($cell_area + $macro_area) / $utilization + $block_area}]
set core_width [expr {sqrt($core_needed / $aspect)}]
set fit_width [expr {$core_width + 2 * $core_margin}]
set fit_height [expr {$core_width * $aspect + 2 * $core_margin}]
if {$outline_from_utilization} {
  set die_width $fit_width
  set die_height $fit_height
} else {
  set die_width $plan_width
  set die_height $plan_height
}
set die_width [expr {round($die_width / $x_grid) * $x_grid}]
set die_height [expr {round($die_height / $y_grid) * $y_grid}]
set margin_x [expr {ceil($core_margin / $tech(site_width)) * $tech(site_width)}]
set margin_y [expr {ceil($core_margin / $tech(row_height)) * $tech(row_height)}]
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $tech(site)

# Lay out the tracks
foreach track $tech(tracks) {
  lassign $track layer x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Report the outline
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
set handle [open $report_dir/outline.txt w]
puts $handle "Outline of $design"
puts $handle ""
puts $handle [format "%-34s %.2f x %.2f um" die $die_width $die_height]
puts $handle [format "%-34s %.2f x %.2f um" "core margin" $margin_x $margin_y]
puts $handle [format "%-34s %.0f um2" "cell area after scan" $cell_area]
puts $handle [format "%-34s %.0f um2" "macro area" $macro_area]
puts $handle [format "%-34s %.0f um2" "block area" $block_area]
puts $handle [format "%-34s %.1f %%" "starting utilization" [expr {100.0 * ($cell_area + $macro_area + $block_area) / $core_area}]]
if {$block_area > 0} {
  puts $handle [format "%-34s %.1f %%" "outside the blocks" [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $block_area)}]]
}
puts $handle [format "%-34s %.2f x %.2f um" "die at [expr {100 * $utilization}] % utilization" $fit_width $fit_height]
puts $handle [format "%-34s %s" "outline from" [expr {$outline_from_utilization ? "utilization" : "plan"}]]
close $handle
puts [read [open $report_dir/outline.txt]]

save_stage outline
