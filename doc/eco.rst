Functional ECO
==============

Release 1.1 of rmf_top is release 1.0 with one functional change, made as
an ECO on the routed top: the register LINES at 0x09 and the ID 0x524D4602
(:doc:`interface`, section Registers). This page is the plan of that ECO and
the guide for the next one. You make a functional ECO with this flow when
the routed database must stay as it is everywhere but in the changed logic,
so that the partitions, their views and the rest of the top keep their
sign-off.

Release 1.0 stays buildable. Its RTL in ``rtl/``, its testbench in ``tb/``
and its stage scripts are not edited. The change lives in ``eco/`` as
patches, and make applies them to a copy in ``build/rmf_top_eco1/src/``.

Files
-----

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
----------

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
------------------------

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
---------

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
---------------------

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
-----------------------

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
-------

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
--------------------

The copy takes the patched netlist's gates as they are, so a cone that
synthesis restructured elsewhere is not rebuilt smaller. A change that
reaches a partition pin, a macro or a constant is stopped by the script with
a message, because it handles none of them. Registers keep their names only
because the release's synthesis names each register after its signal, and
the ECO relies on that.
