# Synthesis

yosys -import
source flow/load_config.tcl
package require json

# Read the design list
set handle [open $design_json]
set design_info [json::json2dict [read $handle]]
close $handle
set top [dict get $design_info top]
set files [dict get $design_info files]
set include_dirs {}
if {[dict exists $design_info inc]} {
  set include_dirs [dict get $design_info inc]
}
set defines {}
if {[dict exists $design_info defines]} {
  set defines [dict get $design_info defines]
}
puts "synth: $top from [llength $files] files"

# Load cells and macros as black boxes
# The macros of a hardened block are loaded too, because the RTL of the
# block is read even where the block stays a black box.
foreach lib [concat $tech(lib,slow) $tech(block_macro_lib,slow)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
set slang_args [list --top $top --threads $threads --ignore-assertions]
foreach dir $include_dirs {
  lappend slang_args -I $dir
}
foreach define $defines {
  lappend slang_args -D $define
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# Synthesize flat
# The generic ABC pass is skipped, because it turns adders into slow ripple
# chains, and the mapping pass below maps all logic.
synth -top $top -flatten -booth -noabc
opt_clean -purge

# Strip the parameters that a black box import carries onto its instances
# The block is built once with its package constants, so its instances
# must name no parameter.
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Name each register after the signal it holds
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to the one flop that has a scan twin
set liberty_args [list -liberty [lindex $tech(lib,slow) 0]]
set dont_use_args {}
foreach cell [concat $tech(dont_use) $tech(hold_cells)] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# Map logic
# The area script (map -B with sizing) gives faster logic on this kit than
# the default delay script, for a few percent more area. Choices are
# computed in the fast mode of dch, because ABC crashes in map after the
# full dch on the top's netlist.
setundef -zero
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set abc_script "+strash;dch -f;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_period_ps -script $abc_script
opt_clean -purge

# Tie constants and check the mapping
hilomap -singleton -hicell {*}$tech(tie_hi) -locell {*}$tech(tie_lo)
opt_clean -purge
check -assert -mapped

# Count cells, cells without buffers, and flops
set stat_args {}
foreach lib $tech(lib,slow) {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $build_dir/synth_stat.json stat -json {*}$stat_args
set handle [open $build_dir/synth_stat.json]
set stat [dict get [json::json2dict [read $handle]] design]
close $handle
set by_type [dict get $stat num_cells_by_type]
set total [dict get $stat num_cells]
set buffers 0
set flops 0
set macro_count 0
set block_count 0
dict for {type count} $by_type {
  if {$type in $tech(buffers)} {
    incr buffers $count
  }
  if {$type eq $tech(flop)} {
    incr flops $count
  }
  if {$type in $macros} {
    incr macro_count $count
  }
  if {$type in $synth_blackboxes} {
    incr block_count $count
  }
}
set handle [open $report_dir/synth.txt w]
puts $handle "Synthesis of $top"
puts $handle ""
puts $handle [format "%-28s %8d" "cells" $total]
puts $handle [format "%-28s %8d" "cells without buffers" [expr {$total - $buffers}]]
puts $handle [format "%-28s %8d" "buffers" $buffers]
puts $handle [format "%-28s %8d" "flops ($tech(flop))" $flops]
puts $handle [format "%-28s %8d" "macros" $macro_count]
puts $handle [format "%-28s %8d" "blocks" $block_count]
puts $handle [format "%-28s %12.1f" "area, um2 (blocks excluded)" [dict get $stat area]]
close $handle
puts [read [open $report_dir/synth.txt]]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
puts "synth: wrote $build_dir/synth.v"
