# Constraint, macro and supply checks after global placement

source flow/setup.tcl
read_db $build_dir/scan.odb
load_libraries

# Damage the database in memory where a bad input asks for it
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

# Read one mode's constraints as sign-off reads them
# Unlike the flow stages, nothing is freed here, so that every endpoint
# must be constrained in the mode as written.
set mode $::env(MODE)
set sdc_file constraints/$design.$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
set flow_free_ports {}
read_constraints [list $sdc_file]
set misses {}
set handle [open $report_dir/check_setup.$mode.txt w]
puts $handle "Checks of $design in mode $mode ($sdc_file) after global placement and scan stitching"
puts $handle ""

# Check that the constraints reach every endpoint
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_report -> count]} {
  lappend misses "$count unconstrained endpoints"
}
puts $handle "check_setup:"
puts $handle [expr {[string trim $setup_report] eq "" ? "clean" : $setup_report}]

# Check that every macro and block is fixed, on the grid, in the core and alone
set block_db [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block_db getCoreArea]
set fixed {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "macro $name is not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend misses "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro $name leaves the core"
  }
  foreach other $fixed {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend misses "macro $name overlaps $other_name"
    }
  }
  lappend fixed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $handle "macros and blocks: [llength $fixed] checked"

# Check that every supply pin is on a net and the grid reaches the macros
set open_supplies 0
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend misses "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    lappend misses "$net fails check_power_grid: $result"
  }
}
puts $handle "supply pins on no net: $open_supplies"

# Report and fail on any miss
puts $handle ""
foreach miss $misses {
  puts $handle "MISS: $miss"
}
puts $handle [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]
close $handle
puts [read [open $report_dir/check_setup.$mode.txt]]
if {[llength $misses] > 0} {
  error "check_setup: [llength $misses] misses"
}
