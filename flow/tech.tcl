# Technology setup generator

source flow/load_config.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2
set cells_dir $kit/libs.ref/sg13g2_stdcell
set sram_dir $kit/libs.ref/sg13g2_sram
puts "tech: $level from $kit"

# Name the kit's corners
# The SRAM views stop at -55 C where the cells stop at -40 C.
set corners {slow typ fast}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# Collect the views, and stop on any that is missing
set tech_lef $cells_dir/lef/sg13g2_tech.lef
set cell_lef $cells_dir/lef/sg13g2_stdcell.lef
set macro_lef {}
foreach macro $macros {
  lappend macro_lef $sram_dir/lef/$macro.lef
}
foreach corner $corners {
  set libs($corner) [list $cells_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach macro $macros {
    lappend libs($corner) $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
  set block_macro_libs($corner) {}
  foreach macro $block_macros {
    lappend block_macro_libs($corner) $sram_dir/lib/${macro}_$sram_corner($corner).lib
  }
}
set views [concat $tech_lef $cell_lef $macro_lef]
foreach corner $corners {
  lappend views {*}$libs($corner) {*}$block_macro_libs($corner)
}
foreach view $views {
  if {![file readable $view]} {
    error "tech: missing kit view $view"
  }
}

# Load the kit
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set db [ord::get_db]
set tech_db [$db getTech]

# Find the core site and row height
set site {}
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getClass] eq "CORE"} {
      set site $candidate
    }
  }
}
if {$site eq ""} {
  error "tech: no core site in $cell_lef"
}
set dbu [$tech_db getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sort the cells by kind
set cell_names {}
set kit_dont_use {}
set buffers {}
set delay_cells {}
set tie_cells {}
set fill_cells {}
foreach cell [get_lib_cells sg13g2_stdcell_$cell_corner(slow)/*] {
  set name [get_name $cell]
  lappend cell_names $name
  if {[get_property $cell dont_use]} {
    lappend kit_dont_use $name
  }
  set master [$db findMaster $name]
  if {[$master getType] eq "CORE_SPACER" && ![string match *decap* $name]} {
    lappend fill_cells $name
    continue
  }
  if {[get_property $cell is_buffer]} {
    if {[string match *dlygate* $name]} {
      lappend delay_cells $name
    } else {
      lappend buffers $name
    }
    continue
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr inputs
    }
  }
  if {$inputs == 0 && $outputs == 1} {
    lappend tie_cells $name
  }
}

# Bar what the flow must not pick
# Clock gates enter only through rmf_clock_gate, and every flop is
# sg13g2_dfrbp_1 until scan replacement makes it sg13g2_sdfrbp_1. The
# tri-state cells, latches and the other flops have no use in this design.
set policy_dont_use {}
foreach name $cell_names {
  foreach pattern {*lgcp* *sighold* *ebufn* *einvn* *dlh* *dll* *dfrbp_2 *dfrbpq* *sdfrbp_2 *sdfrbpq* *sdfbbp* *antenna* *decap* *fill*} {
    if {[string match $pattern $name]} {
      lappend policy_dont_use $name
      break
    }
  }
}
set dont_use [lsort -unique [concat $kit_dont_use $policy_dont_use]]

# Pick clock-tree buffers
# Drive 4 and up, because the fanout limit of 8 binds the tree too.
set cts_buffers {}
foreach name $buffers {
  if {[regexp {_(\d+)$} $name -> drive] && $drive >= 4 && $name ni $dont_use} {
    lappend cts_buffers $name
  }
}
set cts_buffers [lsort -command {apply {{a b} {
  regexp {_(\d+)$} $a -> x
  regexp {_(\d+)$} $b -> y
  expr {$x - $y}
}}} $cts_buffers]

# Split the tie cells
set tie_hi {}
set tie_lo {}
foreach name $tie_cells {
  set master [$db findMaster $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set port [$mterm getName]
    }
  }
  if {[string match *hi* $name]} {
    set tie_hi [list $name $port]
  } elseif {[string match *lo* $name]} {
    set tie_lo [list $name $port]
  }
}
if {$tie_hi eq "" || $tie_lo eq ""} {
  error "tech: no tie cells found"
}

# Lay out tracks
# Metal1 to Metal5 run on the site width across and a ninth of the row
# height along, which matches the cell pins better than the LEF pitches.
# The top metals keep their LEF pitch and offset.
set tracks {}
set pin_vertical {}
set pin_horizontal {}
set routing_layers {}
foreach layer [$tech_db getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  lappend routing_layers $name
  if {[string match Metal* $name]} {
    lappend tracks [list $name 0 $site_width 0 [expr {$row_height / 9}]]
    if {$name ne "Metal1"} {
      if {[$layer getDirection] eq "VERTICAL"} {
        lappend pin_vertical $name
      } else {
        lappend pin_horizontal $name
      }
    }
  } else {
    set pitch [expr {double([$layer getPitch]) / $dbu}]
    set offset [expr {double([$layer getOffset]) / $dbu}]
    lappend tracks [list $name $offset $pitch $offset $pitch]
  }
}

# Write the setup
file mkdir $build_dir $report_dir
set out [open $build_dir/tech.tcl w]
puts $out "# Generated by flow/tech.tcl from $kit, do not edit"
puts $out ""
puts $out "# Views"
puts $out [list set tech(kit) $kit]
puts $out [list set tech(lef) $tech_lef]
puts $out [list set tech(cell_lef) $cell_lef]
puts $out [list set tech(macro_lef) $macro_lef]
puts $out [list set tech(corners) $corners]
foreach corner $corners {
  puts $out [list set tech(corner,$corner) $cell_corner($corner)]
  puts $out [list set tech(lib,$corner) $libs($corner)]
  puts $out [list set tech(block_macro_lib,$corner) $block_macro_libs($corner)]
}
puts $out ""
puts $out "# Rows and tracks"
puts $out [list set tech(site) [$site getName]]
puts $out [list set tech(site_width) $site_width]
puts $out [list set tech(row_height) $row_height]
puts $out [list set tech(tracks) $tracks]
puts $out [list set tech(routing_layers) $routing_layers]
puts $out [list set tech(pin_layers,vertical) $pin_vertical]
puts $out [list set tech(pin_layers,horizontal) $pin_horizontal]
puts $out ""
puts $out "# Cell lists"
puts $out [list set tech(dont_use) $dont_use]
puts $out [list set tech(buffers) [lmap name $buffers {if {$name in $dont_use} continue; set name}]]
puts $out [list set tech(cts_buffers) $cts_buffers]
puts $out [list set tech(cts_root_buffer) [lindex $cts_buffers end]]
puts $out [list set tech(hold_cells) $delay_cells]
puts $out [list set tech(tie_hi) $tie_hi]
puts $out [list set tech(tie_lo) $tie_lo]
puts $out [list set tech(fill_cells) [lsort -decreasing -dictionary $fill_cells]]
puts $out [list set tech(flop) sg13g2_dfrbp_1]
puts $out [list set tech(scan_flop) sg13g2_sdfrbp_1]
puts $out [list set tech(lockup_latch) sg13g2_dllrq_1]
puts $out [list set tech(clock_gate) sg13g2_slgcp_1]
close $out

# Write per-layer R and C from the technology LEF
# Resistance is sheet resistance over the minimum width, capacitance the
# area term at that width plus both edges, in kohm and pF per micron.
set out [open $build_dir/layer_rc.tcl w]
puts $out "# Generated by flow/tech.tcl from $tech_lef, do not edit"
puts $out ""
foreach layer [$tech_db getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    set width [expr {double([$layer getWidth]) / $dbu}]
    set resistance [expr {[$layer getResistance] / $width / 1000.0}]
    set capacitance [expr {[$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]}]
    puts $out [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e" $name $resistance $capacitance]
  } elseif {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    puts $out [format "set_layer_rc -via %s -resistance %.4e" $name [expr {[$layer getResistance] / 1000.0}]]
  }
}
puts $out "set_wire_rc -signal -layers {Metal2 Metal3}"
puts $out "set_wire_rc -clock -layers {Metal4 Metal5}"
close $out

# Save the technology database
write_db $build_dir/tech.odb

# Report
set out [open $report_dir/tech.txt w]
puts $out "Technology setup for $level"
puts $out ""
puts $out [format "%-18s %s" site "[$site getName] $site_width x $row_height um"]
foreach corner $corners {
  puts $out [format "%-18s %s" "corner $corner" "$cell_corner($corner), SRAM $sram_corner($corner)"]
}
puts $out [format "%-18s %d of %d cells" "do not use" [llength $dont_use] [llength $cell_names]]
puts $out [format "%-18s %s" "clock buffers" $cts_buffers]
puts $out [format "%-18s %s" "hold cells" $delay_cells]
puts $out [format "%-18s %s" "tie cells" "$tie_hi $tie_lo"]
puts $out [format "%-18s %s" "fill cells" $fill_cells]
foreach track $tracks {
  puts $out [format "%-18s %s" "tracks [lindex $track 0]" "x [lindex $track 2] y [lindex $track 4]"]
}
close $out
puts "tech: wrote $build_dir/tech.tcl, $build_dir/layer_rc.tcl and $build_dir/tech.odb"
