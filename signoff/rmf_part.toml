# rmf_part sign-off configuration
include = ["signoff/rmf_part.limits.toml", "signoff/rmf_part.timing.toml"]
design = "designs/rmf_part.json"

[files]
synth = "build/rmf_part/synth.v"
odb = "build/rmf_part/final.odb"
gds = "build/rmf_part/final.gds"

# Kit SRAMs: the ping memories, and the top's beam-sum macro that the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Testbench of the partition alone, which sees the partition's own ports
[[extra_bench]]
top = "rmf_part_tb"
files = ["tb/rmf_part_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# Cell views of the kit, as the flow reads them
# By default sign-off reads an older copy of the cell Liberty and LEF
# (revision 0.1.3, where the kit has 0.1.4). The two differ in input pin
# capacitances, and in the technology LEF in the TopMetal1 pitch, the
# TopMetal2 spacing table and the top via rules.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Test interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; test_mode stays a port so that the partition and the top have the same test interface"
