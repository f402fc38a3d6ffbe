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
