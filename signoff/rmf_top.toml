# rmf_top sign-off configuration
include = ["signoff/rmf_top.limits.toml", "signoff/rmf_top.timing.toml"]
design = "designs/rmf_top.json"

[files]
synth = "build/rmf_top/synth.v"
odb = "build/rmf_top/final.odb"
gds = "build/rmf_top/final.gds"

# Kit SRAMs: ping memories in the partitions, beam sums at the top
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Partition views from its own flow run
[[macro]]
name = "rmf_part"
lef = "build/rmf_part/rmf_part.lef"
gds = "build/rmf_part/final.gds"
lib = { slow = "build/rmf_part/rmf_part_slow.lib", typical = "build/rmf_part/rmf_part_typ.lib", fast = "build/rmf_part/rmf_part_fast.lib" }
