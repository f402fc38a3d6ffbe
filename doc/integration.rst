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

Every figure below names the run that made it. Runs part-route-14 and
top-route-2 are the routed partition and top of commit db7cb73, whose
records are in ``runs/`` (record "First full pass of both levels"). The
release run of commit 1e69a6f rebuilt both to the same netlists and GDS, so
its sign-off reports are quoted for the same build. When the design is
rebuilt, only the tables change.

Outline and pins
----------------

The outline, the pin edges and the layers follow :doc:`plan`, section
Floorplan, and ``flow/config/rmf_top.tcl``. The positions below are
read from the final DEF of run top-route-2, and the hand-off LEF is written
from the same final database. x runs east from the west edge and y north from the south
edge. The centre line of the die is x = 1,530 um.

.. list-table:: Outline, run top-route-2
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,060.00 um by 2,039.94 um (6.242 mm^2), long side east-west
   * - core margin
     - 5.04 um
   * - partitions
     - 1,395.84 um by 805.98 um, columns at x = 114.24 um and 1,549.92 um,
       with a channel of 39.84 um between them
   * - band
     - 330 um high, centred, between the two partition rows

.. list-table:: Pin map, run top-route-2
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
     - y = 1,012.62 um to 1,027.32 um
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

The first cell behind every data, reset and test port stands within 55 um
of its pin, so your driver sees a short wire. The north port buffers stand
in the row strip between the north partitions and the die edge. The clocks
are the exception. clk_core drives a root buffer at its pin and a second one
148 um down the channel, and the root buffer of clk_reg stands 928 um from its pin,
in the band, so your clk_reg driver sees that wire. Both met sign-off's
slew limit of 1.0 ns with the sg13g2_buf_4 that the constraints put on every
input.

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
     - 0.117% (1.41 mV), limit 1.5%
     - top-route-2, sign-off
   * - static drop, rmf_top, VSS
     - 0.094% (1.13 mV), limit 1.5%
     - top-route-2, sign-off
   * - static drop, rmf_part
     - 0.061% (0.73 mV), limit 1.5%
     - part-route-14, sign-off
   * - power of the block, workload run, typical corner (estimate)
     - 252.7 mW, of which 51.98 mW in each partition
     - top-route-2, sign-off of the release run of commit 1e69a6f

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
functional constraints, and counts from the block pin. Each arrival is the mean of its early and late
arrival.

.. list-table:: Clock insertion delay in func mode, run top-route-2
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
     - 2.318
     - 2.774
     - 2.949
     - 0.631
   * - typ
     - clk_core
     - 14,491
     - 1.481
     - 1.813
     - 1.923
     - 0.443
   * - fast
     - clk_core
     - 14,491
     - 1.033
     - 1.274
     - 1.353
     - 0.320
   * - slow
     - clk_reg
     - 75
     - 0.809
     - 0.816
     - 0.821
     - 0.012
   * - typ
     - clk_reg
     - 75
     - 0.508
     - 0.512
     - 0.515
     - 0.007
   * - fast
     - clk_reg
     - 75
     - 0.341
     - 0.344
     - 0.346
     - 0.006

The specification's limits are 5.1 ns of insertion and 0.7 ns of skew. The
earliest clk_core sinks are the top's two-port SRAMs, which the flow
clocks about 0.4 ns ahead of the registers on purpose, and the latest are
line FIFO registers of the top. The partitions' registers lie between
2.608 ns and 2.926 ns at the slow corner. The means are taken over every
sink in the list that ``make clock-insertion`` writes. The port budgets
below count from the mean arrival at the block's registers, so balance your
tree to that mean and not to the latest sink.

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
     - +0.032 ns, TNS 0
     - top-route-2, sign-off
   * - worst hold slack, func, fast corner (estimate)
     - +0.046 ns
     - top-route-2, sign-off
   * - worst setup and hold slack, flat through the hierarchy
     - +0.032 ns and +0.046 ns in func mode, +3.086 ns and +0.046 ns in
       shift mode
     - ``make flat-timing`` on top-route-2
   * - spread of the port registers' clock arrival (sign-off's port skew)
     - 0.250 ns
     - top-route-2, sign-off

The top's sign-off times the partitions through their timing models, which
is why its slacks are marked as estimates. Flat timing reads every
netlist with its extracted parasitics and finds the same worst slacks.

Scan
----

Every flop is a scan flop. In shift mode scan_en = 1 and test_mode = 1,
both clocks run at 25 MHz in phase from the tester, and the reset pins reach
the registers directly. The budgets of the scan and reset pins in shift
mode are 25% of the 40 ns period, and every functional port keeps its func
mode budget. scan_out is 0 in the RTL and is connected only by the flow's
scan stitching.

.. list-table:: Scan chains, run top-route-2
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
     - 75 clk_reg flops, then a lockup latch, then 769 clk_core flops

The lockup latch of chain 19 (an sg13g2_dllrq_1, open while clk_reg is low)
lets the chain pass from clk_reg to clk_core, so its output is on clk_core.
A shift of every chain takes 845 cycles. The scan shift simulation
(``make scan-shift-top``) shifted a pattern through all 20 chains of the
routed netlists of top-route-2 and part-route-14 without a failure.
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

``make handoff`` writes the views of each level into
``build/<level>/handoff/``, with a manifest that lists every file and its
size. You integrate rmf_top from these.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - use
   * - GDS
     - the routed top with the partitions', the SRAMs' and the standard
       cells' layouts merged in
     - chip assembly, chip DRC and LVS
   * - LEF
     - outline, pins, obstructions and antenna figures of every pin
     - chip placement, routing and antenna checks
   * - Liberty, slow, typ and fast
     - a timing model of each corner, each written with that corner alone
       loaded, from the extracted parasitics
     - chip timing with the block as one cell (slow for setup, fast for
       hold, typ for power)
   * - Verilog
     - the routed netlist with supply pins, and one without
     - LVS and power-aware simulation with supplies, timing and
       gate-level simulation without
   * - SPEF, slow, typ and fast
     - the extracted parasitics of each corner
     - chip timing flat through the block, with the Verilog without
       supplies
   * - SDC, func and shift
     - the block's constraints of each mode, standalone
     - timing the block alone, and the reference for its port budgets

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
-55 C. The Liberty models are abstracts of the routed block. Timing through
them is an estimate that flat timing on the netlists and SPEF confirms.

What is not signed off
----------------------

Both levels give ``SIGNOFF PASS`` (runs part-route-14 and top-route-2, and
again in the release run of commit 1e69a6f). The block is still not signed
off by the project's own rule, because one of its flow targets misses. Each
open item stands below with its row in ``signoff/pending`` where it has one.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - pending row
   * - layer R and C of global routing against extraction, nets of 100 um
       and more
     - 40.7% of 2,460 nets (rmf_part, part-route-14) and 35.0% of 3,551
       nets (rmf_top, top-route-2) within 10%, against 90%
     - ``rc_correlation``
   * - the top's own cells against the plan
     - 18,896 against the planned 14,000 (top-route-2). The plan is
       corrected to 19,000, see :doc:`plan`, section Size of the top.
     - none, within sign-off's ceiling of 28,000
   * - removal from the reset pins in shift mode
     - not timed by the flow, which cuts it in func mode. Sign-off times it
       and it passes in this floorplan.
     - none
   * - hold from the lockup latch of chain 19 into clk_core
     - cut with the other crossings, covered by the scan shift simulation
     - none
   * - dynamic drop and electromigration
     - not analysed. Sign-off checks the static drop only.
     - none
   * - hand-off views of ``make handoff``
     - not yet checked against the views that sign-off read
     - none

The figures of this page come from the flow's own views of the routed
databases. The views of ``make handoff`` were not read for it.
