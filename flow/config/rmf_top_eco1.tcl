# Top rmf_top, functional ECO 1

# Design
# The ECO keeps every setting of the top and takes its RTL from the patched
# copy that make writes under its build folder.
source flow/config/rmf_top.tcl
set design_json designs/rmf_top_eco1.json

# ECO
# The ECO starts from the routed top of release 1.0. The registers matched
# here take their next state from the patched netlist, with the gates that
# feed them: every read data bit that LINES or the new ID reaches, the
# address error flag, and the two new registers. New cells and nets take
# the prefix.
set eco_start build/rmf_top/final.odb
set eco_registers {
  {u_regs\.rdata_core\[([0-9]|1[0-5])\]_reg}
  {u_regs\.status_flags\[4\]_reg}
  {u_regs\.line_seen_reg}
  {u_regs\.lines\[[0-9]+\]_reg}
}
set eco_prefix eco1
set eco_max_fanout 8

# Route ECO
# The ECO's repair aims at its own setup target, 50 ps at every corner,
# because a path that the change slows is repaired only below the margin.
set eco_setup_margin 0.05
