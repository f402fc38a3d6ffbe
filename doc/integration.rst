Integration notes
=================

rmf_top is a hard block of 3,060 um by 2,039.94 um that holds four copies of
the partition rmf_part, the top's own logic in the band between them and 18
SRAMs. It takes spectra on its west edge, sends image lines from its east
edge, and has its clocks, resets, register port and scan ports on its north
edge. Its supplies come in on TopMetal2 only. This page gives you what you
need to place it in the sonar chip, connect it and time it against the
front end and the detector. The ports and registers themselves are
specified in :doc:`interface`.

Take the views of release 1.1: the top's from ``build/rmf_top_eco1/handoff/``
and the partition's from ``build/rmf_part/handoff/``. Release 1.1 is release
1.0 with functional ECO 1 alone, which adds the register LINES at 0x09 and
changes the ID to 0x524D4602 (:doc:`interface`, section Registers). The ECO
is a script on release 1.0's routed top and is described in :doc:`eco`. The
ports, the pins and their order and the outline are those of release 1.0,
and the partition's views are written from the same routed partition
(run part-route-15). The ECO's sign-off check of the frozen design found
no change to ports, pins, pin order, outline, placement or clock tree
beyond the ECO's own exceptions (105 removed cells, 17 new clock sinks and
3 new clock buffers).

Every figure below names the run that made it. Figures of the top come from
run eco1-d, the ECO's build in ``build/rmf_top_eco1/`` (record "ECO 1 on the
routed top" in ``runs/``), and from the project's checks on it. The release
run of commit 8d25ca6 (record "Release 1.1") rebuilt eco1-d to the same
netlist, DEF and reports, ran every project check on it again with the same
results, and gave ``SIGNOFF PASS rmf_top_eco1``; sign-off figures below come
from that run. Figures of the partition come from run part-route-15, the routed
partition of ``make -k signoff`` at commit b643279 (record "Closure of both
levels"), which the ECO does not touch. Run top-route-4 is release 1.0's top
from the same ``make -k signoff``. It is named below where a figure was read
on it and found unchanged in eco1-d, and where eco1-d was not measured.
Section Differences from release 1.0 lists the figures that the ECO
changed. When the design is rebuilt, only the tables change.

Outline and pins
----------------

The outline, the pin edges and the layers follow :doc:`plan`, section
Floorplan, and ``flow/config/rmf_top.tcl``. The positions below were
read from the final DEF of run top-route-4. The final DEF of run eco1-d has
the same die area, rows, partition and SRAM placements and TopMetal2 supply
straps, the same 194 pins with their shapes and layers, and the same cells
on every port net. Its hand-off LEF is identical to release 1.0's, byte for
byte. x runs east from the west edge and y north from the south edge. The
centre line of the die is x = 1,530 um.

.. list-table:: Outline, runs top-route-4 and eco1-d
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,060.00 um by 2,039.94 um (6.242 mm^2), long side east-west
   * - core margin
     - 5.04 um, with the rows snapped to the site grid from x = 5.28 um to
       3,054.72 um and y = 7.56 um to 2,029.86 um
   * - partitions
     - 1,395.84 um by 805.98 um, columns at x = 114.24 um and 1,549.92 um,
       with a channel of 39.84 um between them
   * - band
     - 330 um high, centred, between the two partition rows

.. list-table:: Pin map, runs top-route-4 and eco1-d
   :header-rows: 1

   * - interface
     - pins
     - edge
     - layers
     - window
   * - spectral input (sp_valid, sp_sow, sp_data, sp_ready)
     - 35
     - west
     - Metal3 and Metal5, alternating
     - y = 1,012.62 um to 1,026.90 um
   * - image output (img_valid, img_sow, img_eol, img_data, img_ready)
     - 36
     - east
     - Metal3 and Metal5, alternating
     - y = 1,012.62 um to 1,027.32 um
   * - clk_reg, rst_reg_n, clk_core, rst_core_n, scan_en, test_mode
     - 6
     - north
     - Metal4 and Metal2, alternating
     - x = 1,528.80 um to 1,531.20 um
   * - top's scan chains (scan_in[19:16], scan_out[19:16])
     - 8
     - north
     - Metal4 and Metal2, alternating
     - x = 1,526.88 um to 1,528.32 um (inputs), 1,531.68 um to
       1,533.12 um (outputs)
   * - partitions' scan inputs (scan_in[15:0])
     - 16
     - north
     - TopMetal1
     - x = 1,228.36 um to 1,307.08 um
   * - register port (reg_req, reg_we, reg_addr, reg_wdata, reg_ack,
       reg_rdata)
     - 75
     - north
     - TopMetal1
     - x = 1,310.36 um to 1,749.88 um
   * - partitions' scan outputs (scan_out[15:0])
     - 16
     - north
     - TopMetal1
     - x = 1,753.16 um to 1,831.88 um
   * - VDD, VSS
     - 35 and 34 straps
     - whole die
     - TopMetal2
     - see Supplies

The pins on Metal2 to Metal5 are 0.2 um by 0.8 um, one every 0.42 um on the
west and east edges and one every 0.48 um on the north edge. The TopMetal1
pins are 1.64 um square and stand between the partitions' TopMetal1 straps,
within 302 um of the centre line.

The first cell behind every data, reset and test port stands within 46 um
of its pin, so your driver sees a short wire. The north port buffers stand
in the row strip between the north partitions and the die edge. The clocks
are the exception. clk_core drives a root buffer at its pin and a second one
146 um down the channel, and the root buffer of clk_reg stands 917 um south
of its pin, in the band, so your clk_reg driver sees that wire. No cell of
release 1.0 moved in the ECO, so these distances hold in run eco1-d. Both
clock inputs met sign-off's slew limits at every corner in run eco1-d with
the sg13g2_buf_4 that the constraints put on every input. Note that
reg_wdata[31:24] drive no cell.

Supplies
--------

The block has two supply nets, VDD and VSS. The SRAMs' VDD!, VDDARRAY! and
VSS! join them inside, so there is no separate array supply. Both
nets are brought out as TopMetal2 straps 6 um wide that run east-west over
the whole die from x = 5.28 um to 3,054.72 um, one net every 30 um, so each
net repeats every 60 um. The VDD straps are centred at y = 67.56 um + k x
60 um and the VSS straps at y = 37.56 um + k x 60 um, and two shorter VDD
straps run along the south and north edges. TopMetal2 is the kit's top
metal, so the chip grid joins these straps in TopMetal2 at their west and
east ends, or runs its own east-west straps over them on the same
positions. TopMetal2 carries nothing else over the block.

The specification allows 3% static drop per rail and shares it out between
the levels, 1.5% to the top and 1.5% to the partition, because their drops
add. Sign-off measures each level with ideal supplies at its own pins (the
top's TopMetal2 straps, the partition's TopMetal1 pins), so the figures
below leave out the drop of your own grid up to the TopMetal2 straps.

.. list-table:: Static drop and power at 1.2 V
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop, rmf_top, VDD
     - 0.075% (0.90 mV), limit 1.5%
     - top-route-4 (release 1.0), sign-off
   * - static drop, rmf_top, VSS
     - 0.100% (1.20 mV), limit 1.5%
     - top-route-4 (release 1.0), sign-off
   * - static drop, rmf_part, VDD
     - 0.109% (1.31 mV), limit 1.5%
     - part-route-15, sign-off
   * - static drop, rmf_part, VSS
     - 0.054% (0.65 mV), limit 1.5%
     - part-route-15, sign-off
   * - power of the block, workload run, typical corner (estimate)
     - 254.3 mW, of which 52.37 mW in each partition
     - top-route-4 (release 1.0), sign-off

The figures of the top above are release 1.0's. The release 1.1 top reads
a static drop of 0.100% (1.20 mV) and 254.42 mW in the release run of
8d25ca6. The ECO adds 271 cells to the top and removes 105.

The power figure is an estimate. The top counts each partition with the
power of its own sign-off run rather than from its netlist, and the
activity comes from a simulation without cell delays, so glitch power is
left out.

Clocks
------

clk_core (135 MHz) and clk_reg (25 MHz, asynchronous to clk_core) each have
one root, the pin at the north end of the channel. The tree of each clock
runs from that pin through the top to every register and SRAM of the top and
of the four partitions, so the figures below are the whole insertion delay
that you balance against the front end and the detector on the same root.
They come from the clock insertion check, which ``make clock-insertion``
runs for release 1.0 and ``make eco1-checks`` for the ECO. It times the
routed netlists of both levels flat with their extracted parasitics and the
functional constraints, and counts from the block pin. Each arrival is the
mean of its early and late arrival.

.. list-table:: Clock insertion delay in func mode, runs eco1-d and part-route-15
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - skew (ns)
   * - slow
     - clk_core
     - 14,508
     - 2.354
     - 2.853
     - 2.984
     - 0.629
   * - typ
     - clk_core
     - 14,508
     - 1.504
     - 1.877
     - 1.974
     - 0.470
   * - fast
     - clk_core
     - 14,508
     - 1.049
     - 1.330
     - 1.397
     - 0.349
   * - slow
     - clk_reg
     - 75
     - 0.830
     - 0.834
     - 0.839
     - 0.009
   * - typ
     - clk_reg
     - 75
     - 0.520
     - 0.523
     - 0.527
     - 0.006
   * - fast
     - clk_reg
     - 75
     - 0.348
     - 0.350
     - 0.353
     - 0.005

The specification's limits are 5.1 ns of insertion and 0.7 ns of skew. The
earliest clk_core sinks are the top's two-port SRAMs, which the flow
clocks about 0.35 ns ahead of the top's registers on purpose, and the
latest are ping memory capture registers of the partitions. The
partitions' registers lie between 2.707 ns and 2.984 ns at the slow corner.
The clk_core sinks include the ECO's 17 new registers, which take copies of
the nearest leaf buffers of the tree. The means of the table are taken
over every sink in the list that the check writes, and the
clk_reg sinks include the lockup latch of chain 19. The port budgets below
count from the mean arrival at the top's own registers, which sign-off gives
as 2.720 ns (slow), 1.754 ns (typ) and 1.229 ns (fast) for clk_core and
0.834 ns (slow) for clk_reg in eco1-d. Balance your tree to that mean and
not to the latest sink.

Resets
------

Each clock domain has its own active-low reset, rst_core_n and rst_reg_n.
Each is asserted asynchronously and released through a two-flop
synchronizer of its own domain (rmf_reset_sync). rst_core_n also reaches the
clk_reg domain through a second two-flop synchronizer, which clears the
register port's request and acknowledge flops through their D inputs.

To bring the block up:

1. Run both clocks and hold rst_core_n and rst_reg_n low together.
2. Keep rst_core_n low for at least 3 clk_reg cycles (120 ns), so that the
   clk_reg side sees it. The interface sets no minimum for rst_reg_n beyond
   the minimum pulse width of the scan flop's RESET_B in the kit's Liberty
   (0.85 ns at 0.52 ns of input slew, slow corner), but the same 120 ns is
   the safe choice.
3. Release both, in either order. The core leaves reset two clk_core cycles
   after rst_core_n rises, and sp_ready rises within 4 clk_core cycles. The
   register port takes a request from the first clk_reg cycle after
   rst_reg_n rises.
4. Write the configuration registers and set CTRL.ENABLE, then send
   windows.

A reset of one domain alone leaves the other running. No port takes a
transfer while the logic behind it is in reset:

.. list-table:: One domain in reset
   :header-rows: 1

   * - reset
     - at the ports
   * - rst_core_n alone
     - sp_ready and img_valid are low. Every window in flight and every word
       in the line FIFO is lost, and the registers return to their reset
       values with CTRL.ENABLE = 0. reg_ack stays low while the core is in
       reset. An access whose reg_ack had not risen is dropped, and a
       request that the host still holds when the core leaves reset is
       performed on the reset register file.
   * - rst_reg_n alone
     - reg_ack is low. A request that the core had already taken is
       performed completely and one that it had not taken is not performed.
       Focusing and both streams go on.

The full outcome of each case, with the error flags, is in
:doc:`interface`, section Resets. In test mode (test_mode = 1) both
synchronizers are bypassed and the reset pins drive the registers
directly.

Port timing
-----------

Every figure counts from the mean clock arrival at the block's registers
(see Clocks). The port environment is an sg13g2_buf_4 driving every input
and 25 fF on every output. Every minimum delay is 0 ns. The budgets are set
in ``constraints/rmf_top.common.sdc`` and derived in :doc:`constraints`.

.. list-table:: Port budgets outside the block, func mode
   :header-rows: 1

   * - interface
     - clock
     - inputs
     - outputs
   * - spectral input
     - clk_core
     - 2.95 ns
     - 2.95 ns (sp_ready)
   * - image output
     - clk_core
     - 3.70 ns (img_ready)
     - 3.70 ns
   * - register port
     - clk_reg
     - 18 ns of 40 ns
     - 18 ns of 40 ns
   * - scan_in, scan_out
     - clk_core, clk_reg for scan_in[19]
     - 25% of the period
     - 25% of the period

The register port crosses into clk_core inside the block through its own
synchronizers, so you need not relate clk_reg to clk_core. The reset pins
are asynchronous in func mode.

.. list-table:: Worst slack of the top, run eco1-d, in ns (estimates)
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - hold, sign-off
     - setup, flow
     - hold, flow
   * - func
     - slow
     - +0.074
     - +0.264
     - +0.074
     - +0.252
   * - func
     - typ
     - +1.554
     - +0.164
     - +1.571
     - +0.147
   * - func
     - fast
     - +2.266
     - +0.077
     - +2.277
     - +0.076
   * - shift
     - slow
     - +2.531
     - +0.264
     - +2.531
     - +0.252
   * - shift
     - typ
     - +4.513
     - +0.164
     - not timed
     - not timed
   * - shift
     - fast
     - +5.609
     - +0.077
     - +5.609
     - +0.076

The sign-off columns come from the sign-off run on eco1-d and the flow
columns from the flow's routed timing report of eco1-d. The total negative
slack is 0 in every mode and corner. Sign-off's worst setup path (func,
slow) runs from u_coef.part_q[27]_reg to cf_data[27]_reg, and its worst
hold path (fast) from u_mag.x_last[15]_reg to the scan input of
u_mag.x_last[13]_reg.

.. list-table:: Worst slack flat through the hierarchy, runs eco1-d and part-route-15, in ns
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.074
     - +0.264
   * - func
     - fast
     - +2.266
     - +0.077
   * - shift
     - slow
     - +2.531
     - +0.264
   * - shift
     - fast
     - +5.609
     - +0.077

The flat figures come from the flat timing check of ``make eco1-checks``,
and the total negative slack is 0 there too.

.. list-table:: Other figures at the ports
   :header-rows: 1

   * - figure
     - value
     - run
   * - worst removal slack, shift mode, fast corner (estimate)
     - +0.126 ns
     - eco1-d, sign-off and the flow's routed timing report
   * - spread of the port registers' clock arrival (sign-off's port skew)
     - 0.147 ns
     - eco1-d, sign-off

The top's sign-off times the partitions through their timing models, which
is why its slacks are marked as estimates. Flat timing reads every
netlist with its extracted parasitics. In eco1-d it finds the same worst
setup and hold paths as sign-off, and the slacks agree within 1 ps. Flat
timing's port budgets now count from the mean clock arrival at the top's
own registers, as sign-off's do. Until this release they counted from the
mean over every register and SRAM of the hierarchy, so release 1.0's
flat figures are given here as the corrected check read them on release
1.0's top, rebuilt exactly in the release run of 8d25ca6 (+0.075 ns setup
and +0.078 ns hold).

Scan
----

Every flop is a scan flop. In shift mode scan_en = 1 and test_mode = 1,
both clocks run at 25 MHz in phase from the tester, and the reset pins reach
the registers directly. The budgets of the scan and reset pins in shift
mode are 25% of the 40 ns period, and every functional port keeps its func
mode budget. scan_out is 0 in the RTL and is connected only by the flow's
scan stitching.

.. list-table:: Scan chains, runs eco1-d and part-route-15
   :header-rows: 1

   * - chains
     - ports
     - flops each
     - clocks
   * - 0 to 15, four in each partition
     - scan_in[15:0] to scan_out[15:0]
     - 698
     - clk_core
   * - 16, 17
     - scan_in[16], scan_in[17] to scan_out[16], scan_out[17]
     - 849
     - clk_core
   * - 18
     - scan_in[18] to scan_out[18]
     - 848
     - clk_core
   * - 19
     - scan_in[19] to scan_out[19]
     - 848
     - 74 clk_reg flops, then a lockup latch, then 774 clk_core flops

The lockup latch of chain 19 (an sg13g2_dllrq_1, open while clk_reg is low)
lets the chain pass from clk_reg to clk_core, so its output is on clk_core.
A shift of every chain takes 849 cycles. The ECO's 17 registers were shared
out over the top's four chains and joined only their clk_core parts. The
scan shift simulation of ``make eco1-checks`` shifted a pattern through all
20 chains of the routed netlists of eco1-d and part-route-15 without a
failure, and the floorplan check of the same target found every one of the
top's 3,394 scan flops on a chain. Capture is not specified and is not
timed.

Keep-outs
---------

The block uses every routing layer from Metal1 to TopMetal1 over its whole
area and TopMetal2 for its supply straps, so chip signals must not be
routed over it. Reach the north pins from north of the block, the
spectral pins from the west and the image pins from the east. The block
reserves no space outside its die.

Hand-off views
--------------

The hand-off step writes the views of each level from its final database.
For release 1.1 ``make eco1-checks`` runs it and writes them into
``build/rmf_top_eco1/handoff/`` (from run eco1-d) and
``build/rmf_part/handoff/`` (from run part-route-15). Each folder holds a
``manifest.json`` that lists every file with its kind, corner or mode,
size, SHA-256 and the commit that wrote it. Both manifests record commit
8d25ca6 with a modified working tree. You integrate rmf_top from
``build/rmf_top_eco1/handoff/``. Release 1.0's folder
``build/rmf_top/handoff/`` holds the top without ECO 1. The
partition's folder is there for a flat check of the partitions and is not
needed to place the block.

.. list-table:: Files of ``build/rmf_top_eco1/handoff/``
   :header-rows: 1

   * - view
     - file
     - content
     - use
   * - GDS
     - ``rmf_top.gds``
     - the routed top with the partitions', the SRAMs' and the standard
       cells' layouts merged in
     - chip assembly, chip DRC and LVS
   * - LEF
     - ``rmf_top.lef``
     - outline, pins, obstructions and antenna figures of every pin
     - chip placement, routing and antenna checks
   * - Liberty
     - ``rmf_top.slow.lib``, ``rmf_top.typ.lib``, ``rmf_top.fast.lib``
     - a timing model of each corner, each written with that corner alone
       loaded, from the extracted parasitics
     - chip timing with the block as one cell (slow for setup, fast for
       hold, typ for power)
   * - Verilog
     - ``rmf_top.pg.v`` (with supply pins), ``rmf_top.v`` (without)
     - the routed netlist
     - LVS and power-aware simulation with supplies, timing and
       gate-level simulation without
   * - SPEF
     - ``rmf_top.slow.spef``, ``rmf_top.typ.spef``, ``rmf_top.fast.spef``
     - the extracted parasitics of each corner
     - chip timing flat through the block, with ``rmf_top.v``
   * - SDC
     - ``rmf_top.func.sdc``, ``rmf_top.shift.sdc``
     - the block's constraints of each mode
     - timing the block alone, and the reference for its port budgets

The sizes below are those that the manifest records for run eco1-d, and
``ls -l`` gives the same.

.. list-table:: Sizes of the top's views, run eco1-d
   :header-rows: 1

   * - file
     - bytes
   * - ``rmf_top.gds``
     - 59,862,266
   * - ``rmf_top.lef``
     - 44,744
   * - ``rmf_top.slow.lib``
     - 147,273
   * - ``rmf_top.typ.lib``
     - 147,274
   * - ``rmf_top.fast.lib``
     - 147,275
   * - ``rmf_top.pg.v``
     - 3,995,864
   * - ``rmf_top.v``
     - 3,210,604
   * - ``rmf_top.slow.spef``
     - 25,242,176
   * - ``rmf_top.typ.spef``
     - 25,242,175
   * - ``rmf_top.fast.spef``
     - 25,242,176
   * - ``rmf_top.func.sdc``
     - 79,296
   * - ``rmf_top.shift.sdc``
     - 79,844

``build/rmf_part/handoff/`` holds the same set for the partition, named
``rmf_part.*``. The top's GDS, netlist without supplies and SPEF, and the
partition's, are the files that flat timing, clock insertion and the scan
shift simulation read, which their SHA-256 figures show. ``rmf_top.gds`` is
the GDS that the ECO's sign-off configuration names, but DRC and LVS have
not been run on it (see What is not signed off). The partition's views were
written again from the unchanged database of part-route-15. Their GDS,
netlist without supplies and SPEF are identical to that run's final files,
and their Liberty files to those in ``build/rmf_part/abstract/``. They were
not compared with the files of release 1.0's partition folder, whose
manifest the new one replaced.

Each corner's views use the kit's SRAM Liberty of that corner, as
``flow/tech.tcl`` names them and each build's ``tech.tcl`` records them.
No corner uses a typical-only SRAM model.

.. list-table:: Corners of the views
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs (1P and 2P 256x32)
     - capacitance scale of the SPEF
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - 1.12
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
     - 1.0
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - 0.88

The kit has no SRAM view at -40 C, so the fast corner times the SRAMs at
-55 C.

The Liberty models of the top are abstracts of the routed block, so timing
through them is an estimate. The Liberty check, which ``make eco1-checks``
runs on the views of eco1-d, compares them with flat timing of the netlists
and SPEF at every corner, for named ports of each interface (sp_valid,
sp_sow, sp_data[0], sp_data[31], sp_ready, img_ready, img_valid, img_eol,
img_data[0], img_data[31], reg_req, reg_we, reg_addr[0], reg_wdata[0],
reg_ack, reg_rdata[0] and reg_rdata[31]). In runs eco1-d and part-route-15
all 156 setup, hold and clock-to-output figures agree within 20 ps, and the
largest difference is 2 ps (reg_ack and reg_rdata, model faster than flat).
The scan ports are not compared.

Note these weaknesses of the views:

- The Liberty models carry no OCV derate. The SDC files apply 5% early and
  late, so you must apply the derate to the block's arcs in your own
  chip timing.
- The partition's own models (``build/rmf_part/abstract/``, which the top
  was built and signed off with) still count the 0.025 pF port load twice
  on their outputs, so their clock-to-output figures are pessimistic. The
  Liberty files in ``build/rmf_part/handoff/`` are the same files, with
  the same SHA-256. The top's own models count the load once.
- The hand-off SDC files give internal clock pins of the block (for
  example ``u_coef.queue[1][1]_reg/CLK``) as reference pins of the port
  delays, so they must be read with the netlist of the block and cannot
  be applied to the Liberty model alone.

Differences from release 1.0
----------------------------

These figures changed with ECO 1. The release 1.0 figures are those of run
top-route-4 (and part-route-15 for flat timing and clock insertion), and
the release 1.1 figures those of run eco1-d. Slacks are in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, func, slow, sign-off (estimate)
     - +0.075
     - +0.074
   * - hold slack, func, fast, sign-off (estimate)
     - +0.078
     - +0.077
   * - setup slack, shift, slow, sign-off (estimate)
     - +2.914
     - +2.531
   * - hold slack, shift, fast, sign-off (estimate)
     - +0.078
     - +0.077
   * - removal slack, shift, fast, sign-off (estimate)
     - +0.127
     - +0.126
   * - setup and hold slack, func, flat
     - +0.075 and +0.078
     - +0.074 and +0.077
   * - setup and hold slack, shift, flat
     - +2.914 and +0.078
     - +2.531 and +0.077
   * - clk_core sinks, latest sink and skew, slow corner
     - 14,491, 2.982 ns, 0.627 ns
     - 14,508, 2.984 ns, 0.629 ns
   * - clk_reg latest sink and skew, slow corner
     - 0.835 ns, 0.007 ns
     - 0.839 ns, 0.009 ns
   * - mean clk_core arrival at the top's registers, slow corner
     - 2.718 ns
     - 2.720 ns
   * - port skew, sign-off
     - 0.148 ns
     - 0.147 ns
   * - top's scan chains 16 to 19
     - 845, 844, 844, 844 flops
     - 849, 849, 848, 848 flops
   * - top's own cells in the synthesized netlist
     - 18,896
     - 18,843

The worst setup path in shift mode runs from u_regs.addr_capture[6]_reg to
the read data register u_regs.rdata_core (bit 9 in release 1.0, bit 2 in
release 1.1), through the read logic that the ECO rebuilt, so its slack
fell. The cell counts are those of the synthesized netlists without the
SRAMs and partitions (sign-off of top-route-4, synthesis report of
eco1-d). Synthesis of the patched RTL gives fewer cells, but the routed top
is release 1.0's with 105 cells removed and 271 added (sign-off's frozen
check on eco1-d).

What is not signed off
----------------------

Release 1.0 gives ``SIGNOFF PASS`` at both levels, and release 1.1 gives
``SIGNOFF PASS rmf_top_eco1`` (31 checks, frozen and equivalence among
them) beside ``SIGNOFF PASS`` for the partition and release 1.0's top, all
in the release run of commit 8d25ca6. The block is still not signed off by
the project's own rule, because one of its flow targets misses. Each open
item stands below with its row in ``signoff/pending`` where it has one.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - pending row
   * - layer R and C of global routing against extraction, nets of 100 um
       and more
     - best figures 40.7% of 2,460 nets (rmf_part, part-route-14, with the
       values fitted on the partition) and 40.2% of 3,613 nets (rmf_top,
       top-route-4) within 10%, against 90%. With the values fitted on both
       levels the partition reads 31.6% of 2,403 nets (part-route-15). Not
       measured again on eco1-d.
     - ``rc_correlation``
   * - the top's own cells against the plan
     - 18,843 in the synthesized netlist of eco1-d (synthesis report, not
       sign-off's size check) against the planned 14,000. The plan is
       corrected to 19,000, see :doc:`plan`, section Size of the top.
     - none, within sign-off's ceiling of 42,000
   * - hold from the lockup latch of chain 19 into clk_core
     - cut with the other crossings, covered by the scan shift simulation
     - none
   * - static drop and power of the top of release 1.1
     - not measured on eco1-d, see Supplies
     - none
   * - dynamic drop and electromigration
     - not analysed. Sign-off checks the static drop only.
     - none
   * - the hand-off LEF, netlist with supplies and SDC
     - not compared with the views that sign-off read. The top's Liberty
       is checked against flat timing only (see Hand-off views).
     - none

The figures of this page come from sign-off, the flow's reports of the
routed databases and the project's checks on them. Of the views of the
hand-off step, only the manifests, the file sizes and the Liberty check
were read for it, and the top's LEF was compared with release 1.0's.
