Functional ECO
==============

You make a functional ECO when a routed level must keep its sign-off
everywhere but in the changed logic. The frozen design's RTL, testbench and
stage scripts stay as they are, so that make still rebuilds its database.
The change lives in ``eco/`` as patches, which make applies to a copy, and
the ECO is a scripted stage on the routed database with a build folder and
a sign-off configuration of its own.

There are two methods. An all-layer ECO adds, removes and places cells and
reroutes on every layer, so every mask of the level changes. ECO 1 (release
1.1, commit 8d25ca6) was made so, on release 1.0's routed top, and is kept
below as the worked example. A metal-only ECO uses the spare cells of the
base (:doc:`plan`, section Spare cells) and changes only wires and vias on
the layers that the rewire needs, so the base's cells and the masks below
and above those layers stay as they are. ECO 2 (release 1.2, made again in
releases 1.3 to 1.7) is planned so, on the new base that took ECO 1 into
its RTL.

All-layer ECO: ECO 1
--------------------

Release 1.1 of rmf_top is release 1.0 with one functional change, made as
an ECO on the routed top: the register LINES at 0x09 and the ID 0x524D4602
(:doc:`interface`, section Registers). The files, targets and scripts named
in this section are those of commit 8d25ca6, which builds release 1.1 with
``make eco1``. The new base took ECO 1 into ``rtl/`` and ``tb/``, so these
files are no longer in the head.

Files
^^^^^

.. list-table::
   :header-rows: 1

   * - file
     - holds
   * - ``eco/rtl.patch``
     - the RTL change, against ``rtl/``
   * - ``eco/tb.patch``
     - the testbench change, against ``tb/``, and the register file's unit
       bench
   * - ``flow/config/rmf_top_eco1.tcl``
     - the ECO's configuration: the top's settings, the patched design list,
       the start database and the registers that take new logic
   * - ``flow/eco_netlist.tcl``
     - writes the patched netlist as JSON for the ECO script
   * - ``flow/eco.py``
     - the ECO stage: netlist change, placement, clock, scan and route
   * - ``designs/rmf_top_eco1.json``
     - the patched RTL and testbench, for synthesis and sign-off
   * - ``signoff/rmf_top_eco1.toml``
     - the ECO's sign-off configuration, with its [frozen] table and targets

Running it
^^^^^^^^^^

``make eco1`` builds the ECO from release 1.0's routed top,
``build/rmf_top/final.odb``, which it builds first if needed. The stages
and their outputs in ``build/rmf_top_eco1/`` are:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - patch
     - make (``cp``, ``patch -p1``)
     - ``src/rtl/``, ``src/tb/``
   * - synthesis
     - ``flow/synth.tcl``, then ``flow/eco_netlist.tcl``
     - ``synth.v``, ``synth.json``
   * - ECO
     - ``flow/eco.py``
     - ``routed.odb``, ``reports/eco.txt``, ``eco.json``
   * - post-route repair
     - ``flow/extract.tcl``, ``flow/route_eco.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``reports/route_eco.txt``
   * - GDS, extraction, timing
     - ``flow/gds.py``, ``flow/extract.tcl``, ``flow/route_timing.tcl``
     - ``final.gds``, ``final.{slow,typ,fast}.spef``,
       ``reports/route_detail_timing.txt``

Synthesis runs the release's script, unchanged, on the patched RTL. The
synthesized netlist is ``files.synth`` of the ECO's sign-off, so the
equivalence check proves the ECO's netlist against the patched RTL.

The change at gate level
^^^^^^^^^^^^^^^^^^^^^^^^

No tool computes a functional patch, so the ECO script copies logic from
the patched netlist. The configuration names the registers whose next
state changes (``eco_registers``), by their names in the synthesized
netlist, which the routed database keeps:

.. list-table::
   :header-rows: 1

   * - registers
     - why their logic changes
   * - ``u_regs.rdata_core[15:0]``
     - read data: LINES feeds bits 15 to 0, the new ID bits 1 and 0
   * - ``u_regs.status_flags[4]``
     - ADDR_ERR: 0x09 is now a valid address
   * - ``u_regs.line_seen``
     - new: the last word of a line moved at the image port
   * - ``u_regs.lines[15:0]``
     - new: the count

Read data bits 31 to 16 are not listed, because LINES reads 0 there, as
0x09 read before. A register that is missing from the list shows as a
failed point of the equivalence check.

For each listed register, the script walks the fan-in of its D input in the
patched netlist back to register outputs, ports and macro pins, and copies
the gates into the database. A copied gate whose cell and input nets match a
gate of the database is that gate, so the copy reuses the address decode
and the multiplexer terms that did not change. The D pin is then moved to
the copy's output, and the old gates that drive nothing any more are
removed. An input port maps to its port buffer's output, so that the port
keeps its single buffer.

The estimate from synthesis, before the first run: the patched netlist's
fan-in of these registers has 236 gates, and that of the 17 kept registers
in release 1.0's netlist has 180. In the routed database the old fan-in has
183 cells, buffers of the repair steps included. With the address decode
reused, about 200 gates are added and about 100 removed, with 17 new
registers and a few clock, reset and scan-enable buffers.

Placement
^^^^^^^^^

The new cells are placed among the start cells, which are locked for the
legalization, so that no start cell moves. The script finds the locations by
query:

- A new register that samples start cells stands at the mean of their
  locations. line_seen therefore stands beside the image port's registers
  (img_valid, img_eol and the img_ready port buffer, at the east edge), and
  the long wire to the register file lies on its output, a path from
  register to register with a whole period, not on the port's budget.
- A register that samples only new cells (the count) and every new gate go
  to the mean of the pins that they join, iterated. They gather beside the
  read path of the register file, whose cells the query finds between x =
  1,292 and 1,702 um and y = 1,051 and 1,164 um.

``detailed_placement`` then legalizes the new cells alone. The report lists
any start cell that moved, and the target is none.

Clock, reset and scan
^^^^^^^^^^^^^^^^^^^^^

The new registers are grouped by location, at most eight a group (the leaf
cluster size of the clock tree), and a group takes only registers within
the tree's cluster diameter of 60 um of its first one. line_seen, at the
image port, therefore forms a group of its own, and the count registers
form two groups beside the read path.

Clock. Every clk_core leaf net near the register file already drives eight
sinks, the Liberty fanout limit. A group therefore gets a copy of the
nearest leaf buffer (sg13g2_buf_16), on that leaf's parent net, which has
four or five loads. The new leaf has the depth, the buffer and nearly the
load of the one it copies, so the new registers get its insertion delay
within a few picoseconds, and the skew of the tree does not grow. The
parent net carries one more buffer input, which delays the leaves beside it
by about a picosecond. ``make clock-insertion`` measures both on the ECO
database.

Reset and scan enable. Each group joins the net of its nearest register on
the same reset (the synchronized core reset), and each group of new
registers stitched into a chain joins the scan enable net of the scan flop
nearest to it. Those nets too drive eight pins, so a copy of their buffer
on the buffer's input net, placed beside the group, drives the new pins.

Scan. The top's four chains have 845, 844, 844 and 844 flops in release
1.0, and the project's target is a difference of one flop at most. The
chains are traced back from their scan outputs, and the 17 new registers
are shared out so that each chain reaches the mean: 4, 5, 4 and 4, for 849,
849, 848 and 848 flops (each register goes to the shortest chain, the first
of equals, until all are placed). Each register, the most remote first, goes to the
chain with room whose clk_core flop is nearest, and each chain's share goes
in ahead of that chain's flop nearest to it, in a path of nearest
neighbours. Chain 19 starts on clk_reg and passes to clk_core behind its
lockup latch; the new registers join only clk_core parts of the chains.
The stage stops if a chain no longer reaches its scan input.

``make eco1-checks`` measures the result on the ECO's netlist and
parasitics: insertion delay and skew through the hierarchy, a shift through
every chain, and the floorplan and scan targets.

Repair, route and views
^^^^^^^^^^^^^^^^^^^^^^^

The script removes the fill, starts the incremental global route before the
change, and takes the wires off every net whose pins changed: the nets of
new and removed cells, the moved D and scan inputs, and the clock, reset and
enable nets that gained a buffer. The incremental global route and the
detailed route then route those nets alone, antennas are repaired, and the
rows are filled again.

The release's post-route stage (``flow/route_eco.tcl``) then runs on the ECO
database as on a level: extraction, slew, capacitance and fanout repair,
setup repair at 50 ps (the ECO's own target, where the release uses 20 ps)
and hold repair at 50 ps in every mode and corner
(func slow, typ and fast, shift slow and fast), the clock slew repair, the
incremental route of what it changed, antennas and fill. Extraction, the
GDS with the partitions merged, and the timing report follow as for the top.
The partitions and their views are not touched.

Targets
^^^^^^^

The ECO's sign-off holds it to these targets, as [[goal]] entries in
``signoff/rmf_top_eco1.toml``:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - cells added
     - at most 300
     - about 200 gates, 17 registers and the buffers of the repair
   * - cells removed
     - at most 150
     - the old fan-in has 183 cells, of which the reuse keeps part
   * - cells resized
     - at most 20
     - only where the new loads slow a start cell's net
   * - cells moved
     - 0
     - start cells are locked
   * - nets rerouted
     - at most 1,000
     - about 400 touched nets of the ECO and 100 of its repair; the
       detailed router also rips up and reroutes neighbours of the touched
       nets, which sign-off counts too (771 in the ECO's trial run, where a
       first target of 600 had counted only the touched nets)
   * - setup slack, func slow
     - at least +0.050 ns
     - the repair's setup margin; release 1.0 has +0.075 ns on a path that
       the ECO does not touch, so the ECO may cost 25 ps there, and a path
       that it slows (the image port's, which shares img_ready with
       line_seen) is repaired to 50 ps
   * - hold slack, every corner
     - at least +0.050 ns
     - the hold margin of the repair

The [frozen] table starts from ``build/rmf_top/final.odb`` and keeps ports,
pins, pin order, outline, placement and clock tree. Its exceptions are the
cells that the plan removes (listed by name, as the ECO report gives them),
the new registers as new sinks of the tree, and the new clock buffers.

Limits of the method
^^^^^^^^^^^^^^^^^^^^

The copy takes the patched netlist's gates as they are, so a cone that
synthesis restructured elsewhere is not rebuilt smaller. A change that
reaches a partition pin, a macro or a constant is stopped by the script with
a message, because it handles none of them. Registers keep their names only
because the release's synthesis names each register after its signal, and
the ECO relies on that.

Metal-only ECO: ECO 2
---------------------

ECO 2 makes a write to ID (0x00) or LINES (0x09) set STATUS.ADDR_ERR, and
ID reads 0x524D4603 (:doc:`interface`, section Registers). This section is
the plan of the ECO and the description of its stage, ``make eco2``
(``flow/eco_metal.py``, ``flow/eco_route.py`` and ``flow/eco_timing.tcl``,
with the settings in ``flow/config/rmf_top_eco2.tcl``). It is made on
the new base's routed top, ``build/rmf_top/final.odb``, with the base's spare
cells and new wires alone: no cell is added, removed, resized or moved, and
the partitions are not touched. The patches are ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to a copy in
``build/rmf_top_eco2/src/``. Synthesis of the patched copy with the release's
script gives ``build/rmf_top_eco2/synth.v``, the ``files.synth`` of
``signoff/rmf_top_eco2.toml``, so the equivalence check proves the rewired
netlist against the patched RTL.

The change at gate level
^^^^^^^^^^^^^^^^^^^^^^^^

Both changes add a term to the next state of one register, and neither
term can meet a clear of the same register:

.. list-table::
   :header-rows: 1

   * - register
     - next state after the ECO
   * - ``u_regs.status_flags[4]`` (ADDR_ERR)
     - the base's next state, or ``access and we_capture and (addr_capture
       is 0x00 or 0x09)``. A clear needs a write to STATUS (0x02), so it
       never meets the new term.
   * - ``u_regs.rdata_core[0]``
     - the base's next state, or ``access and addr_capture is 0x00``. The
       base loads read_value[0] = 0 at address 0x00, so the term changes
       exactly that load.

The ECO script therefore breaks only the D input of these two registers. It
joins each D pin to a spare gate whose output is the old D net or the new
term. The terms need access, the write qualifier and the decode of the two
addresses. Their nets are found by query rather than by name: the script
evaluates the fan-in cone of the register file from its register outputs
(addr_capture[7:0], we_capture, req_seen and done_core) in all 2,048 of
their states, using the Liberty functions of the cells, and takes the nets
whose values equal the wanted function in every state. Of the nets that
match and drive fewer than 8 loads, it takes the one with the fewest loads
and then the first by name, because a net at the fanout limit of 8 cannot
take another load without a buffer; the slew that the new load adds is
judged by the timing check below rather than at the choice. In the synthesized base, the decode of 0x00 and 0x09 and
the write qualifier each appear on a gate output with one load, ahead of a
buffer that drives eight.

The change takes five gates of one group: an AOI21 and the inverter for
``rdata_core[0]`` (access and the 0x00 decode, or the old D), an OR2 of the
two decodes, an AND2 of it with the write qualifier, and the 2-to-1
multiplexer for ``status_flags[4]``, which selects its data 1 input, held
on the group's high tie, when the AND2 is high. Access or the write
qualifier is the last gate ahead of each OR into D, so that the new term is
0 while no access is under way (see Timing repair). Reuse of the decode,
access and write nets is a precondition of the metal-only method here. A
change that finds no such net, which would need up to 14 gates and at
least four groups at 165 um and more apart, is made by the all-layer method
instead, and the script stops with a message.

Spare cells taken
^^^^^^^^^^^^^^^^^

The script measures the distance from the centre of each spare group to
every pin that the change joins (the two D pins and the drivers of the nets
that it reuses), and queries the groups by the largest of these distances,
nearest first. Ranked by their distance from the centroid of the joined
pins instead, the group beside the registers can take a term whose driver
stands beyond ``eco_max_wire``, while a group between the pins serves them
all (record "Release 1.7" in ``runs/``). Each gate of the change takes the
nearest unused spare cell of its type. Every group has one cell of each
type, so a change of five distinct types fits one group, and a change that
needs two of a type spills into the next group.

The script reports the straight length of every wire that the change
joins, from each source net's driver to the spare gate and from the gate to
its loads. The plan's wire budget (:doc:`plan`, section Spare cells) holds
a wire of 150 um unbuffered on a clk_core path. A longer one stands only if
the extracted timing below meets every check, and the script stops at
300 um (``eco_max_wire``), beyond which the change would need repeaters that
a metal-only ECO does not have. The register file's D pins need not lie
beside its decode. In the base of run base-top-1 the rdata_core[0] register
stood about 190 um west of the decode gates, so whichever group served the
decode left one wire near 200 um.

In release 1.7 (run eco2-y, on base-top-7) the change took the five cells
of group spare_31, whose centre lies 212.4 um from the farthest joined pin.
Six of its 15 wires exceed 150 um, and the longest runs 213.9 um from the
inverter to the D pin of rdata_core[0] (``reports/eco.txt``):

.. code-block:: text

   spare_31_a21oi/A2 to _25422_/Y: 205.2 um
   spare_31_a21oi/B1 to _25662_/Y: 200.6 um
   spare_31_inv/Y to u_regs.rdata_core\[0\]_reg/D: 213.9 um
   spare_31_or2/B to _25438_/Y: 211.5 um
   spare_31_or2/A to _25422_/Y: 205.8 um
   spare_31_and2/B to _25180_/Y: 161.5 um
   6 of 15 wires exceed the reach of 150 um

The extracted timing meets every check (see Timing repair). The paths
through the taken cells keep at least 3.065 ns of setup (from
u_regs.req_seen_reg through the AOI21 and the inverter to
rdata_core[0]) and 0.411 ns of hold (``reports/eco_timing.txt``).

.. list-table:: Worst paths through the taken cells, run eco2-y
   :header-rows: 1

   * - cell
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - spare_31_a21oi, spare_31_inv
     - +3.065 (clk_core), +3.196 (maximum delay from addr_capture)
     - +0.411
   * - spare_31_or2
     - +3.879 (maximum delay from addr_capture)
     - none, its inputs come from the clk_reg crossing, whose hold is cut
   * - spare_31_and2
     - +3.879 (maximum delay), +4.612 (clk_core)
     - +0.413
   * - spare_31_mux2
     - +3.314 (maximum delay), +3.250 (clk_core)
     - +0.413

Nets broken and joined
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - net
     - change
   * - each input of a taken spare gate
     - leaves the group's tie net and joins its source net
   * - each output of a taken spare gate
     - a new net to its load (a D pin or the next spare gate)
   * - the old D nets of the two registers
     - lose the register's D pin and gain the spare gate's input
   * - the reused decode, access and write nets
     - gain one spare gate input each
   * - the tie nets of the taken cells
     - lose the inputs that were rewired

That is 13 or 14 nets: five new outputs, the two old D nets, the two decode
nets and the write and access nets, and the tie nets of the group whose
loads change (two or three, as the base put the mux's data 1 input on a
low or the high tie). Run eco2-y touched 14, with three tie nets of group
spare_31. Neighbours that the router must move to reach the
new pins are rerouted as well (see below); every other net keeps its wires
exactly, which ``flow/eco_route.py`` checks shape by shape against the
base.

Layers touched
^^^^^^^^^^^^^^

Spare cell pins are on Metal1. The base routes its tie nets within their
groups on Metal1 to Metal3 (one partition tie net also on Metal4), so a
break cuts a Metal2 or Metal3 wire and its via. The new connections run on
Metal2 to Metal4. A neighbour that must move off a new pin is rerouted
whole, and some of those reach Metal5: in the release run of release 1.2,
the top's
scan-in net of a partition (net9869) crossed the pins of group spare_31 on
Metal2 and had one Metal5 wire, and with the route held to Metal4 three
rounds left the same two shorts. A net with shapes up to Metal5 can
therefore be released, and the [frozen] table keeps TopVia1, TopMetal1,
TopVia2 and TopMetal2, with the base layers (every cell in its place,
filler cells included).

The new wires themselves stay on Metal1 to Metal4 (Metal1 to Metal4 and
Via1 to Via3 in run eco2-y). In the second release run of release 1.2,
three released input nets of about 1,000 um each (net9840, net9846,
net9852), rerouted up to Metal5, came back with a Metal5 bridge between
their driver and a long Metal4 run on a NOR2 input, and broke the
cumulative antenna ratio on Metal4 (701 and 657 against 200). A diode would
be a new cell, and the kit's jumper repair found no place for one, since
the long runs are upright and Metal5 runs across. With nothing routed
above Metal4, every piece of a rerouted wire joins its driver's diffusion
by the time Metal4 is etched; the released nets' Metal5 wires are removed,
so Metal5 counts among the layers that the ECO touches.

Routing with every other wire held
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

OpenROAD's detailed router rips up and reroutes the neighbours of a net
that it routes, and moves clock trunks, whatever the wire type, so an
incremental route on the full database changes nets that the ECO did not
touch. The script therefore routes in a scratch session, started from the
rewired DEF on the level's technology and libraries (from the database,
the router's access point update stopped with a segmentation fault in
dbITerm::setAccessPoint). It makes every untouched signal net special with
a copy of its shapes as special wires, which the router keeps as fixed
shapes, takes the wires and old guides off the touched nets, and routes
those alone between Metal1 and Metal4. The antenna repair after global
routing may insert jumpers only, and any antenna violation left after the
detailed route stops the stage. The repair aims 30% below the kit's ratio
(``eco_antenna_margin``), because the detailed routes run longer than the
global ones that it reads: at 10% a released neighbour of 1,188 um read a
Metal3 ratio of 234 against 200 on a development build of release 1.3's
base. Run eco2-y left no antenna violation and no router violation.

A spare cell's pins were free in the base, and a neighbour's Metal2 wire
may run over them. Such a net is released from the start: every held net
with a shape on a pin's layer or the two layers above it, within 0.3 um of
a pin whose connection the change makes, is rerouted with the touched nets.
A held net that the router reports in a violation with a rerouted net is
released for the next round, which starts again from the DEF (a second
global route in the same session left guides unconnected, DRT-0218), up to
three rounds. Run eco2-y released 10 nets at the start. Its first and
second rounds each left 2 violations with held nets, which released 2 more
nets each, and its third round, the last that the script allows, left none.
Of its 28 rerouted nets, 14 are touched and 14 released
(``reports/eco_route.txt``). One released net is a clock net of the top,
clknet_6_52_0_clk_core_regs (352.9 um), and the 26 registers behind it
arrive up to 18 ps later than in base-top-7 in the clock insertion check,
while no other sink moves by more than 2.4 ps. The script then copies the
new wires of the rerouted nets into the rewired database, whose other wires
were never removed, and checks that every other signal net has the base's
shapes. No fill is redrawn,
because the base has no metal fill (the rows hold filler cells, which
stay).

Timing repair
^^^^^^^^^^^^^

The flow's repair commands add or resize cells, so they are not run.
``flow/eco_timing.tcl`` times the ECO's database on its own extraction in
every mode and corner, and ``make eco2`` stops on any setup, hold, slew,
capacitance or fanout miss. It lists the worst setup and hold path through
each taken spare cell in ``reports/eco_timing.txt``. A miss would be
answered only by spare cells and wiring (a buffer or inverter pair from a
spare group on the long net, or a spare gate of the same function nearer to
the load), by a change of the ECO's edits; the script makes none by itself.

The decode paths start at addr_capture and we_capture, which clk_reg
loads, and end at clk_core registers. They are the register file's
qualified crossing, bounded by ``set_max_delay 7.407 -ignore_clock_latency``
with hold cut (:doc:`constraints`), so a hold check never sees them. The
crossing is safe because the captured request is stable while access is
high, and access or the write qualifier is the last gate of each new term.
The run record reports the new paths against the maximum delay, and the
paths from req_seen and done_core as clk_core paths.

Extraction, GDS and targets
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Extraction, the GDS with the partitions merged, and the timing report run
as for the top, in ``build/rmf_top_eco2/``. ``signoff/rmf_top_eco2.toml``
includes the locked limits, reads the patched design, and holds the ECO to
these targets:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - cells added, removed, resized, moved
     - 0
     - a metal-only change
   * - nets rerouted
     - at most 30
     - 13 or 14 touched nets and the neighbours released beside the new
       pins: 28 in release 1.7 (run eco2-y, 14 touched and 14 released, in
       three rounds), and sign-off counts 28
   * - [frozen] keeps
     - ports, pins, pin order, outline, placement, clock tree and base
       layers, with no exception
     - the start is the base's routed top; only wires and vias on Metal1 to
       Metal5 change

The sign-off of run eco2-y passed its 31 checks. The [frozen] check found
no change in ports, pins, pin order, outline, placement, clock tree, base
layers or TopVia1 to TopMetal2, and the goals read 0 cells added, removed,
resized or moved and 28 nets rerouted against the limit of 30. The
equivalence check proved the rewired netlist equal to the synthesized
netlist of the patched RTL in its 69 outputs, in the next state, clock and
reset of all 3,395 registers and in the 972 macro inputs. It compares with
scan_en = 0 and leaves the 20 scan outputs out.

Limits of the metal-only method
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A metal-only ECO can use only the spare cells of the base. It cannot add a
register beyond the spare flops (one a group, on clk_core; a clk_reg
register cannot be made), nor a change wider than the groups near the logic
that it joins, nor one that needs a cell type that the mix lacks or a drive
stronger than the spare cell's. A cone that reaches a partition pin changes
the partition and is not a top ECO at all. The all-layer method of ECO 1
has its own limit: its script stops on a cone that reaches a partition
pin, a macro or a constant, because it handles none of them.
