# rmf_top_eco1 sign-off configuration
include = ["signoff/rmf_top_eco1.limits.toml", "signoff/rmf_top.timing.toml"]
design = "designs/rmf_top_eco1.json"

[files]
synth = "build/rmf_top_eco1/synth.v"
odb = "build/rmf_top_eco1/final.odb"
gds = "build/rmf_top_eco1/final.gds"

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

# ECO 1 on release 1.0's routed top
# The ECO may add, remove and move only what its plan names (Canal-RMF ECO
# guide, sections "The change at gate level" and "Clock, reset and scan").
[frozen]
start = "build/rmf_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "u_regs.lines* and u_regs.line_seen* are the new registers, new sinks of the clock tree; eco1_clkbuf_* are the copies of the nearest leaf buffers that clock them; every other name is a gate of the old fan-in of the read data, address error or count registers that the ECO removes, as its report lists them"
# begin except, written by flow/eco_frozen.py from the ECO's report
except = [
  "u_regs.lines*",
  "u_regs.line_seen*",
  "eco1_clkbuf_*",
  "_25383_",
  "_25384_",
  "_25385_",
  "_25386_",
  "_25387_",
  "_25388_",
  "_25389_",
  "_25390_",
  "_25391_",
  "_25392_",
  "_25393_",
  "_25394_",
  "_25396_",
  "_25397_",
  "_25398_",
  "_25399_",
  "_25400_",
  "_25401_",
  "_25402_",
  "_25403_",
  "_25404_",
  "_25405_",
  "_25406_",
  "_25407_",
  "_25408_",
  "_25409_",
  "_25410_",
  "_25411_",
  "_25412_",
  "_25413_",
  "_25414_",
  "_25415_",
  "_25416_",
  "_25417_",
  "_25418_",
  "_25419_",
  "_25420_",
  "_25421_",
  "_25422_",
  "_25423_",
  "_25425_",
  "_25426_",
  "_25427_",
  "_25428_",
  "_25429_",
  "_25430_",
  "_25431_",
  "_25432_",
  "_25433_",
  "_25434_",
  "_25435_",
  "_25436_",
  "_25437_",
  "_25438_",
  "_25439_",
  "_25440_",
  "_25441_",
  "_25442_",
  "_25443_",
  "_25444_",
  "_25445_",
  "_25446_",
  "_25447_",
  "_25448_",
  "_25449_",
  "_25450_",
  "_25451_",
  "_25452_",
  "_25453_",
  "_25454_",
  "_25455_",
  "_25456_",
  "_25457_",
  "_25458_",
  "_25459_",
  "_25460_",
  "_25461_",
  "_25462_",
  "_25463_",
  "_25464_",
  "_25466_",
  "_25467_",
  "_25468_",
  "_25469_",
  "_25470_",
  "_25471_",
  "_25472_",
  "_25473_",
  "_25474_",
  "_25475_",
  "_25476_",
  "_25477_",
  "_25478_",
  "_25479_",
  "_25480_",
  "_25481_",
  "_25482_",
  "_25483_",
  "_25484_",
  "_25485_",
  "_25486_",
  "_34067_",
  "_34068_",
  "place8549",
  "place8550",
]
# end except

# The ECO's own targets (Canal-RMF ECO guide, section Targets)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.050
