# Antenna guard check
#
# Fails on any pin that flow/antenna.tcl guards without a diode or tie cell
# within reach, and on any clock pin of an SRAM or hardened block whose
# driver stands beyond that reach. CASE=unguarded takes one pin's diodes
# off first, in memory; CASE=far_clock moves the driver of one such clock
# pin 100 um away.
# Environment: LEVEL, CONFIG, DB, REPORT, CASE.

source flow/setup.tcl
read_db $::env(DB)
source flow/antenna.tcl

set case [expr {[info exists ::env(CASE)] ? $::env(CASE) : ""}]
if {$case eq "unguarded"} {
  # Take the guard off the first guarded pin that has one
  set block [ord::get_db_block]
  set taken {}
  foreach pin [antenna_guard_pins] {
    lassign $pin kind name net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend taken [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    if {$taken ne ""} {
      puts "guard_check: case unguarded: took $taken off the net of $kind $name"
      break
    }
  }
  if {$taken eq ""} {
    error "guard_check: case unguarded: no guarded pin has a diode"
  }
} elseif {$case eq "far_clock"} {
  # Move the driver of the first macro clock pin 100 um off
  set pins [antenna_clock_pins]
  if {[llength $pins] == 0} {
    error "guard_check: case far_clock: no macro clock pin"
  }
  lassign [lindex $pins 0] kind name net
  set moved ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 100 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
      set moved [$inst getName]
    }
  }
  if {$moved eq ""} {
    error "guard_check: case far_clock: no cell drives $name"
  }
  puts "guard_check: case far_clock: moved $moved, the driver of $name, 100 um"
} elseif {$case ne ""} {
  error "guard_check: unknown case $case"
}

set missing [antenna_guard_report $::env(REPORT)]
puts [read [open $::env(REPORT)]]
if {$missing > 0} {
  puts "guard_check: FAIL, $missing pins without a guard ($::env(REPORT))"
  exit 1
}
puts "guard_check: PASS ($::env(REPORT))"
