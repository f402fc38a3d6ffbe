# Configuration as JSON

package require json::write
set ::builtin_globals [info globals]
source flow/load_config.tcl

# Write every setting that the configuration and the technology setup made
proc config_fields {} {
  set fields {}
  foreach name [lsort [info globals]] {
    if {$name in $::builtin_globals || $name eq "builtin_globals"} {
      continue
    }
    if {[array exists ::$name]} {
      foreach key [lsort [array names ::$name]] {
        lappend fields "$name\($key\)" [json::write string [set ::${name}($key)]]
      }
    } else {
      lappend fields $name [json::write string [set ::$name]]
    }
  }
  return $fields
}
# Print single settings by name, or all of them as JSON
if {[llength $argv] > 0} {
  foreach name $argv {
    puts [set ::$name]
  }
} else {
  json::write indented 0
  puts [json::write object {*}[config_fields]]
}
