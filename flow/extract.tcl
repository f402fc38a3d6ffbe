# Parasitics of the routed design

source flow/setup.tcl
set stage final
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
read_db $build_dir/$stage.odb

# Extract with the kit's pattern rules
set rules $tech(kit)/$rcx_rules
if {![file readable $rules]} {
  error "extract: missing extraction rules $rules"
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
set nominal $build_dir/$stage.nominal.spef
write_spef $nominal

# Scale the capacitance of each corner through the SPEF's unit
set handle [open $nominal]
set text [read $handle]
close $handle
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT @scale@ PF" text]} {
  error "extract: $nominal has no capacitance unit of 1 pF"
}
foreach corner $tech(corners) {
  set spef $build_dir/$stage.$corner.spef
  set handle [open $spef w]
  puts -nonewline $handle [string map [list @scale@ $rcx_capacitance_scale($corner)] $text]
  close $handle
  puts "extract: wrote $spef, capacitance times $rcx_capacitance_scale($corner)"
}
file delete $nominal
