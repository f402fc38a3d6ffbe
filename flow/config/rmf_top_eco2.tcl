# ECO 2 on rmf_top

# The top's settings, with the patched design list
source flow/config/rmf_top.tcl
set design_json designs/rmf_top_eco2.json
