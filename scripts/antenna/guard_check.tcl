# Antenna guard check of a level's database
#
# Every pin whose antenna check_antennas cannot read (flow/antenna.tcl)
# must have a diode or tie cell on its net within antenna_guard_reach of
# the free row point nearest the pin. The report lists each kind of pin
# with its count and each pin without a guard, and the check fails on any.
# With CASE=unguarded, the diodes beside one guarded pin are taken off the
# database first (in memory only), and the check must then fail.
#
# Environment: LEVEL, CONFIG, DB (the database), REPORT (the report file)
# and CASE (optional).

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
