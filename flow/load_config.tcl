# Level configuration

# Pick the level and its configuration
set level $::env(LEVEL)
if {[info exists ::env(CONFIG)] && $::env(CONFIG) ne ""} {
  set config_file $::env(CONFIG)
} else {
  set config_file flow/config/$level.tcl
}
source $config_file
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports

# Read the generated technology setup once the tech stage has written it
if {[file exists $build_dir/tech.tcl]} {
  source $build_dir/tech.tcl
}
