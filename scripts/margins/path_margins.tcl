# Worst paths of a routed level

source flow/setup.tcl
read_db $build_dir/final.odb
load_scenes
read_parasitics $build_dir/final
set ::clock_tree_built 1
read_mode_constraints {}
sta::set_recovery_removal_checks_enabled 1

# Write the worst setup path at the slow corner and the worst hold path of
# every scene at the fast corner, pin by pin
set out $::env(OUT_FILE)
report_checks -scenes slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin} -digits 3 > $out
foreach scene [corner_scenes fast] {
  report_checks -scenes $scene -path_delay min -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin} -digits 3 >> $out
}
puts "path_margins: wrote $out"
