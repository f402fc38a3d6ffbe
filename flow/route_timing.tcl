# Timing of the routed design

source flow/setup.tcl
source flow/report.tcl
read_db $build_dir/final.odb
load_scenes
read_parasitics $build_dir/final

# Read the constraints as sign-off reads them, test ports held
set ::clock_tree_built 1
read_mode_constraints {}

# Time recovery and removal at the asynchronous resets, as sign-off does
sta::set_recovery_removal_checks_enabled 1

# Report
report_stage_timing route_detail_timing
