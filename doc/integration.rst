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

Every figure below names the run that made it. Runs part-route-15 and
top-route-4 are the routed partition and top of ``make -k signoff`` at
commit b643279, whose hand-off step ran the scripts of commit bea2df6. Their
records are in ``runs/`` (record "Closure of both levels"). When the design
is rebuilt, only the tables change.

Outline and pins
----------------

The outline, the pin edges and the layers follow :doc:`plan`, section
Floorplan, and ``flow/config/rmf_top.tcl``. The positions below are
read from the final DEF of run top-route-4, and the hand-off LEF is written
from the same final database. x runs east from the west edge and y north from the south
edge. The centre line of the die is x = 1,530 um.

.. list-table:: Outline, run top-route-4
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

.. list-table:: Pin map, run top-route-4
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
of its pin, in the band, so your clk_reg driver sees that wire. Both met
sign-off's slew limits at every corner with the sg13g2_buf_4 that the
constraints put on every input. Note that reg_wdata[31:24] drive no cell.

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
     - top-route-4, sign-off
   * - static drop, rmf_top, VSS
     - 0.100% (1.20 mV), limit 1.5%
     - top-route-4, sign-off
   * - static drop, rmf_part, VDD
     - 0.109% (1.31 mV), limit 1.5%
     - part-route-15, sign-off
   * - static drop, rmf_part, VSS
     - 0.054% (0.65 mV), limit 1.5%
     - part-route-15, sign-off
   * - power of the block, workload run, typical corner (estimate)
     - 254.3 mW, of which 52.37 mW in each partition
     - top-route-4, sign-off

The power figure is an estimate. The top counts each partition with the
power of its own sign-off run rather than from its netlist, and the
activity comes from a simulation without cell delays, so glitch power is
left out.

Clocks
------

clk_core (135 MHz) and clk_reg (25 MHz, asynchronous to clk_core) each have
one root, the pin at the north end of the channel. The tree of each clock
runs from that pin through the top to every register and SRAM of the top
and of the four partitions, so the figures below are the whole insertion
delay that you balance against the front end and the detector on the same
root. They come from ``make clock-insertion``, which times the routed
netlists of both levels flat with their extracted parasitics and the
functional constraints, and counts from the block pin. Each arrival is the
mean of its early and late arrival.

.. list-table:: Clock insertion delay in func mode, runs top-route-4 and part-route-15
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
     - 14,491
     - 2.354
     - 2.851
     - 2.982
     - 0.627
   * - typ
     - clk_core
     - 14,491
     - 1.504
     - 1.876
     - 1.973
     - 0.469
   * - fast
     - clk_core
     - 14,491
     - 1.048
     - 1.329
     - 1.396
     - 0.348
   * - slow
     - clk_reg
     - 75
     - 0.828
     - 0.832
     - 0.835
     - 0.007
   * - typ
     - clk_reg
     - 75
     - 0.519
     - 0.522
     - 0.524
     - 0.005
   * - fast
     - clk_reg
     - 75
     - 0.348
     - 0.350
     - 0.352
     - 0.005

The specification's limits are 5.1 ns of insertion and 0.7 ns of skew. The
earliest clk_core sinks are the top's two-port SRAMs, which the flow
clocks about 0.35 ns ahead of the top's registers on purpose, and the
latest are ping memory capture registers of the partitions. The
partitions' registers lie between 2.705 ns and 2.982 ns at the slow corner.
The means of the table are taken over every sink in the list that
``make clock-insertion`` writes, and the clk_reg sinks include the lockup
latch of chain 19. The port budgets below count from the mean arrival at
the top's own registers, which sign-off gives as 2.718 ns (slow),
1.752 ns (typ) and 1.228 ns (fast) for clk_core and 0.832 ns (slow) for
clk_reg in top-route-4. Balance your tree to that mean and not to the
latest sink.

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

.. list-table:: Timing at the ports and through the block
   :header-rows: 1

   * - figure
     - value
     - run
   * - worst setup slack, func, slow corner (estimate)
     - +0.075 ns, TNS 0
     - top-route-4, sign-off and the flow's routed timing report
   * - worst hold slack, func, fast corner (estimate)
     - +0.078 ns
     - top-route-4, sign-off
   * - worst removal slack, shift mode, fast corner (estimate)
     - +0.127 ns
     - top-route-4, sign-off and the flow's routed timing report
   * - worst setup and hold slack, flat through the hierarchy
     - +0.066 ns and +0.063 ns in func mode, +2.914 ns and +0.063 ns in
       shift mode, TNS 0
     - ``make flat-timing`` on top-route-4 and part-route-15
   * - spread of the port registers' clock arrival (sign-off's port skew)
     - 0.148 ns
     - top-route-4, sign-off

The top's sign-off times the partitions through their timing models, which
is why its slacks are marked as estimates. Flat timing reads every
netlist with its extracted parasitics. Its worst paths are at the image
port (img_ready to img_data[30] for setup, img_data[5] to its pin for
hold), and it finds them 9 ps and 15 ps below sign-off's worst slacks,
which lie elsewhere. The cause of that difference has not been analysed,
so take the lower figures.

Scan
----

Every flop is a scan flop. In shift mode scan_en = 1 and test_mode = 1,
both clocks run at 25 MHz in phase from the tester, and the reset pins reach
the registers directly. The budgets of the scan and reset pins in shift
mode are 25% of the 40 ns period, and every functional port keeps its func
mode budget. scan_out is 0 in the RTL and is connected only by the flow's
scan stitching.

.. list-table:: Scan chains, runs top-route-4 and part-route-15
   :header-rows: 1

   * - chains
     - ports
     - flops each
     - clocks
   * - 0 to 15, four in each partition
     - scan_in[15:0] to scan_out[15:0]
     - 698
     - clk_core
   * - 16
     - scan_in[16] to scan_out[16]
     - 845
     - clk_core
   * - 17, 18
     - scan_in[17], scan_in[18] to scan_out[17], scan_out[18]
     - 844
     - clk_core
   * - 19
     - scan_in[19] to scan_out[19]
     - 844
     - 74 clk_reg flops, then a lockup latch, then 770 clk_core flops

The lockup latch of chain 19 (an sg13g2_dllrq_1, open while clk_reg is low)
lets the chain pass from clk_reg to clk_core, so its output is on clk_core.
A shift of every chain takes 845 cycles. The scan shift simulation
(``make scan-shift-top``) shifted a pattern through all 20 chains of the
routed netlists of top-route-4 and part-route-15 without a failure.
Capture is not specified and is not timed.

Keep-outs
---------

The block uses every routing layer from Metal1 to TopMetal1 over its whole
area and TopMetal2 for its supply straps, so chip signals must not be
routed over it. Reach the north pins from north of the block, the
spectral pins from the west and the image pins from the east. The block
reserves no space outside its die.

Hand-off views
--------------

``make handoff`` writes the views of each level from its final database
into ``build/rmf_top/handoff/`` and ``build/rmf_part/handoff/``. Each folder
holds a ``manifest.json`` that lists every file with its kind, corner or
mode, size, SHA-256 and the commit that wrote it. The folders described
here come from runs top-route-4 and part-route-15, and their manifests
record commit bea2df6 with a modified working tree. You integrate rmf_top
from ``build/rmf_top/handoff/``. The partition's folder is there for a
flat check of the partitions and is not needed to place the block.

.. list-table:: Files of ``build/rmf_top/handoff/``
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

``build/rmf_part/handoff/`` holds the same set for the partition, named
``rmf_part.*``. Its GDS, netlist without supplies and SPEF are the files
that flat timing, clock insertion and the scan shift simulation read
(``rmf_top.gds`` and ``rmf_part.gds`` also match the GDS that sign-off
read), which the manifests' SHA-256 figures show.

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
through them is an estimate. ``make liberty-check`` compares them with flat
timing of the netlists and SPEF at every corner, for named ports of each
interface (sp_valid, sp_sow, sp_data[0], sp_data[31], sp_ready, img_ready,
img_valid, img_eol, img_data[0], img_data[31], reg_req, reg_we,
reg_addr[0], reg_wdata[0], reg_ack, reg_rdata[0] and reg_rdata[31]).
In runs top-route-4 and part-route-15 all 156 setup, hold and
clock-to-output figures agree within 20 ps, and the largest difference is
2 ps (reg_ack and reg_rdata, model faster than flat). The scan ports are
not compared.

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

What is not signed off
----------------------

Both levels give ``SIGNOFF PASS`` (runs part-route-15 and top-route-4 in
``make -k signoff`` of commit b643279). The block is still not signed off
by the project's own rule, because one of its flow targets misses. Each
open item stands below with its row in ``signoff/pending`` where it has one.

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
       levels the partition reads 31.6% of 2,403 nets (part-route-15).
     - ``rc_correlation``
   * - the top's own cells against the plan
     - 18,896 against the planned 14,000 (top-route-4). The plan is
       corrected to 19,000, see :doc:`plan`, section Size of the top.
     - none, within sign-off's ceiling of 42,000
   * - hold from the lockup latch of chain 19 into clk_core
     - cut with the other crossings, covered by the scan shift simulation
     - none
   * - dynamic drop and electromigration
     - not analysed. Sign-off checks the static drop only.
     - none
   * - the hand-off LEF, netlist with supplies and SDC
     - not compared with the views that sign-off read. The top's Liberty
       is checked against flat timing only (see Hand-off views).
     - none

The figures of this page come from sign-off, the flow's reports of the
routed databases and the project's checks on them. Of the views of
``make handoff``, only the manifests and the Liberty check were read for
it.
