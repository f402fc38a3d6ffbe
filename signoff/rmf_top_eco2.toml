# rmf_top_eco2 sign-off configuration
include = ["signoff/rmf_top_eco2.limits.toml", "signoff/rmf_top.timing.toml"]
design = "designs/rmf_top_eco2.json"

[files]
synth = "build/rmf_top_eco2/synth.v"
odb = "build/rmf_top_eco2/final.odb"
gds = "build/rmf_top_eco2/final.gds"

# Kit SRAMs: ping memories in the partitions, beam sums at the top
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Partition views from its own flow run, untouched by the ECO
[[macro]]
name = "rmf_part"
lef = "build/rmf_part/abstract/rmf_part.lef"
gds = "build/rmf_part/final.gds"
lib = { slow = "build/rmf_part/abstract/rmf_part.slow.lib", typical = "build/rmf_part/abstract/rmf_part.typ.lib", fast = "build/rmf_part/abstract/rmf_part.fast.lib" }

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

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register field is at most 24 bits wide (Canal-RMF interface, section Registers), so write data bits 31 to 24 are read by no register"

# ECO 2 on the routed top of the new base, in metal on its spare cells
[frozen]
start = "build/rmf_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
# The check compares the wires, vias and fill of each listed layer with the
# start, and fails on any change there (run so-eco2-a, which listed the
# rewired layers, failed on the ECO's own wires). It therefore lists the
# layers that the plan leaves alone: everything above Metal5 (Canal-RMF
# ECOs, section Layers touched).
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 is a metal-only change on the spare cells placed in the base, rewired on Metal1 to Metal5 alone, so no cell, place, base layer or top metal may change"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
