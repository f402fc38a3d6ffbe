# ECO 2 on rmf_top

# The top's settings, with the patched design list
source flow/config/rmf_top.tcl
set design_json designs/rmf_top_eco2.json

# Metal-only ECO
# The change is made on the base's routed top with its spare cells and new
# wires alone (Canal-RMF ECOs, section Metal-only ECO: ECO 2). The variables
# are the register outputs that the register file's decode reads; the terms
# are the functions of them that the change reuses, found by evaluating the
# cone in every state; the edits put a chain of spare gates in front of
# each changed register's D pin. A gate's sources are a term, the old D net
# ("old"), its group's high tie ("high") or an earlier gate ("gateN").
set eco_start build/rmf_top/final.odb
set eco_spares build/rmf_top/spares.json
set eco_tech build/rmf_top/tech.odb
set eco_max_fanout 8
# A wire that the change joins may exceed the spare reach only where the
# extracted timing meets; at twice the reach it would need repeaters.
set eco_max_wire 300
set eco_variables {
  {u_regs.addr_capture[0]_reg a0} {u_regs.addr_capture[1]_reg a1} {u_regs.addr_capture[2]_reg a2}
  {u_regs.addr_capture[3]_reg a3} {u_regs.addr_capture[4]_reg a4} {u_regs.addr_capture[5]_reg a5}
  {u_regs.addr_capture[6]_reg a6} {u_regs.addr_capture[7]_reg a7} {u_regs.we_capture_reg we}
  {u_regs.req_seen_reg req} {u_regs.done_core_reg done}
}
set eco_terms {
  {access {req & ~done}}
  {write {req & ~done & we}}
  {addr_id {equals(vector('a0', 'a1', 'a2', 'a3', 'a4', 'a5', 'a6', 'a7'), 0x00)}}
  {addr_lines {equals(vector('a0', 'a1', 'a2', 'a3', 'a4', 'a5', 'a6', 'a7'), 0x09)}}
}
# rdata_core[0]: D = old or (access and addr_id), through an AOI21 and an
# inverter. status_flags[4]: D = old or (write and (addr_id or addr_lines)),
# through an OR2, an AND2 and a mux whose data 1 input is the high tie.
set eco_edits {
  {u_regs.rdata_core[0]_reg D {{a21oi {{A1 access} {A2 addr_id} {B1 old}}} {inv {{A gate0}}}}}
  {u_regs.status_flags[4]_reg D {{or2 {{A addr_id} {B addr_lines}}} {and2 {{A gate0} {B write}}}
    {mux2 {{A0 old} {A1 high} {S gate1}}}}}
}
# Routing of the touched nets, with every other net held
# A held net may be released up to Metal5, and the new wires are held to
# Metal4, so that a long released net keeps no Metal5 bridge that leaves
# its lower metal on a gate alone while Metal4 is etched
set eco_release_layers {Metal1 Metal5}
set eco_route_layers {Metal1 Metal4}
# A held net whose wires stand within the margin of a touched pin is
# rerouted with the touched nets, and so is a held net in a violation with
# them after a round of routing.
set eco_release_margin 0.3
set eco_route_rounds 3
set eco_route_iterations 20
# Antenna repair of the new wires, by jumpers alone, with the margin in
# percent of the kit's ratio. The routed wires run longer than the global
# routes that the repair reads: at a margin of 10% a released 1,188 um net
# read a Metal3 ratio of 234 against 200 after detailed routing.
set eco_antenna_iterations 5
set eco_antenna_margin 30
