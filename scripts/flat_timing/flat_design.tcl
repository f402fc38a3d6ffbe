# Flat design across the levels

# Read the cell and SRAM views of the corner
foreach lib $flat(liberty) {
  puts "flat: reading $lib"
  read_liberty $lib
}

# Read every level's netlist and link the top through them
foreach netlist $flat(netlists) {
  puts "flat: reading $netlist"
  read_verilog $netlist
}
link_design $flat(top)

# Refuse a black box, which a netlist missing from the list leaves behind
set library_cells {}
foreach cell [get_lib_cells */*] {
  dict set library_cells [get_name $cell] 1
}
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set black_boxes {}
foreach cell $leaf_cells {
  set reference [get_property $cell ref_name]
  if {![dict exists $library_cells $reference]} {
    lappend black_boxes "[get_full_name $cell] ($reference)"
  }
}
if {[llength $black_boxes] > 0} {
  error "flat: [llength $black_boxes] instances have no netlist or Liberty view, first [lindex $black_boxes 0]"
}
set blocks [get_cells -hierarchical -filter "is_hierarchical == 1" *]
puts "flat: linked $flat(top), [llength $leaf_cells] cells, [llength $blocks] hierarchical instances"

# Read each level's parasitics, a block's once for every instance of it
set annotated [expr {[llength $flat(spef)] > 0}]
foreach {module spef} $flat(spef) {
  if {$module eq $flat(top)} {
    puts "flat: reading $spef"
    read_spef $spef
    continue
  }
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $module" *]
  if {$instances eq ""} {
    error "flat: $module has parasitics but no instance in $flat(top)"
  }
  foreach instance $instances {
    puts "flat: reading $spef into [get_full_name $instance]"
    read_spef -path [get_full_name $instance] $spef
  }
}

# Check that every driver with a load has parasitics
# A driver that no SPEF covers would be timed with no wire at all. Tie
# cells are left out, since their nets carry no timing.
if {$annotated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  set partial {}
  set section {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set pins_with_load 2
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
          continue
        }
      } else {
        set net [get_nets -quiet $name]
        set pins_with_load 1
      }
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < $pins_with_load} {
        continue
      }
      lappend $section $name
    }
  }
  puts "flat: [llength $missing] loaded drivers without parasitics, [llength $partial] partly annotated"
  if {[llength $missing] > 0} {
    error "flat: [llength $missing] drivers with loads have no parasitics, first [lindex $missing 0]"
  }
  if {[llength $partial] > 0} {
    error "flat: [llength $partial] drivers have loads outside their parasitics, first [lindex $partial 0]"
  }
} else {
  puts "flat: no parasitics read, every wire is timed as zero delay and load"
}

# Read the mode's constraints with the clock tree built
# The port delays count from the mean clock arrival, which the SDC takes
# from the propagated clocks once ::clock_tree_built is set. Sign-off takes
# that mean over the top's own registers, with the partitions as Liberty
# models and the SRAMs as macros, so the helper's register list leaves out
# the partitions' registers and the SRAMs while the SDC is read.
set ::clock_tree_built 1
set ::flat_blocks [lmap block $blocks {get_full_name $block}]
rename ::sta::all_registers ::sta::all_registers_of_hierarchy
proc ::sta::all_registers {args} {
  set registers [::sta::all_registers_of_hierarchy {*}$args]
  if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $registers
  }
  lmap pin $registers {
    set instance [$pin instance]
    if {[get_property [$instance liberty_cell] is_memory]
        || [lsearch -exact $::flat_blocks [lindex [split [get_full_name $instance] /] 0]] >= 0} {
      continue
    }
    set pin
  }
}
puts "flat: reading $flat(sdc)"
read_sdc $flat(sdc)
rename ::sta::all_registers {}
rename ::sta::all_registers_of_hierarchy ::sta::all_registers
set_propagated_clock [all_clocks]
