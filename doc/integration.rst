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

Take the views of release 1.5: the top's from
``build/rmf_top_eco2/handoff/`` and the partition's from
``build/rmf_part/handoff/``. Release 1.5 is release 1.4 with one change in
the top's spare stage. After the spare groups on the grid, the stage places
covering groups, which hold a group's gates and ties without the flop, on
every free row that no group reaches, so that every cell of the top lies
within 150 um of a spare group (:doc:`plan`, section Spare cells). The RTL
and the top's global placement are release 1.4's, the top is laid out again
from the spare stage on, and functional ECO 2 is made again in metal alone
on the new base's routed top (:doc:`eco`, section Metal-only ECO: ECO 2).
Each partition's clock pin is still driven through the chain of three
sg13g2_buf_8 of release 1.4, which delays the partitions' clock sinks so
that the clk_core skew through the hierarchy meets its limit (:doc:`plan`,
section Clock tree). The register port keeps the mend of release 1.3. A
request whose reg_ack a clk_reg edge has seen high is not captured again
across either reset until reg_req falls, and rdata_core has no reset. The
base takes ECO 1 of release 1.1 into its RTL, so it holds the register
LINES at 0x09 and reads ID as 0x524D4602. After ECO 2 a write to ID (0x00)
or LINES (0x09) is ignored and sets STATUS.ADDR_ERR, and ID reads
0x524D4603 (:doc:`interface`, section Registers). The ECO joins five spare
cells of the top with new wires, adds, removes and moves no cell, and does
not touch the partitions. The outline, the ports, the pins and their
order are those of release 1.1 (commit 8d25ca6) at both levels.

Every figure below names the run that made it. Runs base-part-2 and
base-top-5 are the base of both levels, built by the release run, one
``make -k signoff`` in a clean clone of commit 20104e8 (record "Release 1.5"
in ``runs/``). The partition did not change from release 1.2. Its final
netlist and DEF equal release 1.2's byte for byte, so its run keeps the name
base-part-2 and its figures stand. Run base-top-5 equals the development
build base-top-k byte for byte, which ``make base-check`` confirmed in the
release run. Run eco2-u is ECO 2 as the release run built it on base-top-5
in ``build/rmf_top_eco2/``, and its final DEF equals that of eco2-t, the
development build's ECO on base-top-k. Figures of the top come from eco2-u
and from the project's checks on it (``make eco2-checks``), and figures of
the partition from base-part-2, which the ECO does not touch. Run
base-top-5 is named where a figure was read on it. Section Differences from
release 1.4 lists the figures that changed.
When the design is rebuilt, only the tables change.

Outline and pins
----------------

The outline, the pin edges and the layers follow :doc:`plan`, section
Floorplan, and ``flow/config/rmf_top.tcl``. They are release 1.1's and did
not change. The positions below were read from the final DEF of run eco2-u,
whose die area, cells, partitions and SRAMs in their places, TopMetal2
supply straps and 194 pins with their shapes and layers are those of
base-top-5's final DEF. The pin comparison (``make pin-check``) found the
121 signal pins of rmf_part and the 192 of rmf_top equal to release 1.1's
floorplans on an earlier build of the same floorplan. The release run of
20104e8 did not run it, but the 194 pins of eco2-u, with their shapes and
layers, equal those of release 1.4's final DEF (eco2-s), and the
partition's DEF is release 1.2's. x runs east from the west edge and y
north from the south edge. The centre line of the die is x = 1,530 um.

.. list-table:: Outline, run eco2-u (unchanged from release 1.1)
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

.. list-table:: Pin map, run eco2-u (unchanged from release 1.1)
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

The first cell behind every data, reset and test port stands within 54 um
of its pin (cell centre, read from the final DEF of eco2-u), so your driver
sees a short wire. The farthest are the image output buffers, and every
other port has its cell within 36 um. The north port buffers stand in the
row strip between the north partitions and the die edge. The clocks are the
exception. clk_core drives a root buffer 13 um from its pin and a second
buffer 83 um down the channel, and the root buffer of clk_reg stands 912 um
south of its pin, in the band, so your clk_reg driver sees that wire. The
ECO moved no cell, so these distances are base-top-5's too. The ECO's
timing check found no slew, capacitance or fanout miss in eco2-u in any
mode and corner, with the sg13g2_buf_4 that the constraints put on every
input, so both clock inputs meet their slew limits. Note that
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
     - 0.074% (0.89 mV), limit 1.5%
     - eco2-u, sign-off
   * - static drop, rmf_top, VSS
     - 0.091% (1.10 mV), limit 1.5%
     - eco2-u, sign-off
   * - static drop, rmf_part, VDD
     - 0.101% (1.21 mV), limit 1.5%
     - base-part-2, sign-off
   * - static drop, rmf_part, VSS
     - 0.069% (0.83 mV), limit 1.5%
     - base-part-2, sign-off
   * - power of one partition, workload run, typical corner (estimate)
     - 52.74 mW
     - base-part-2, sign-off
   * - power of the block, workload run, typical corner (estimate)
     - 256.76 mW, of which 52.74 mW in each partition
     - eco2-u, sign-off

Both power figures are estimates, because the activity comes from a
simulation without cell delays, so glitch power is left out. The top's
sign-off counts each partition with the power of its own sign-off run
rather than from its netlist.

Clocks
------

clk_core (135 MHz) and clk_reg (25 MHz, asynchronous to clk_core) each have
one root, the pin at the north end of the channel. The tree of each clock
runs from that pin through the top to every register and SRAM of the top and
of the four partitions, so the figures below are the whole insertion delay
that you balance against the front end and the detector on the same root.
They come from the clock insertion check, which ``make eco2-checks`` runs on
the ECO top. It times the routed netlists of both levels flat with their
extracted parasitics and the functional constraints, and counts from the
block pin. Each arrival is the mean of its early and late arrival. Ahead of
each partition's clock pin, clk_core passes a chain of three sg13g2_buf_8
(cells named ``clkbuf_block_`` with a number), which sets the partitions' sinks
later than the top's own (:doc:`plan`, section Clock tree).

.. list-table:: Clock insertion delay in func mode, runs eco2-u and base-part-2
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
     - 14,672
     - 2.494
     - 2.934
     - 3.189
     - 0.695
   * - typ
     - clk_core
     - 14,672
     - 1.637
     - 1.923
     - 2.104
     - 0.468
   * - fast
     - clk_core
     - 14,672
     - 1.142
     - 1.356
     - 1.494
     - 0.352
   * - slow
     - clk_reg
     - 76
     - 0.815
     - 0.821
     - 0.830
     - 0.015
   * - typ
     - clk_reg
     - 76
     - 0.512
     - 0.516
     - 0.522
     - 0.010
   * - fast
     - clk_reg
     - 76
     - 0.343
     - 0.347
     - 0.351
     - 0.008

The specification's limits are 5.1 ns of insertion and 0.7 ns of skew, and
eco2-u meets both. The clk_core skew at the slow corner reads 0.695 ns, 5 ps
inside its limit. The earliest clk_core sinks are the partitions' ping
memories (2.494 ns to 2.592 ns at the slow corner), and the top's earliest
sink, the spare flop spare_06_flop, falls among them at 2.561 ns. The
latest, at every corner, is a spare flop of a partition
(u_part1/spare_29_flop, 3.189 ns at the slow corner). The partitions'
registers lie between 2.806 ns and 3.189 ns, and the top's between
2.561 ns and 3.034 ns, at the slow corner. At the typical and fast corners
the earliest sink is spare_06_flop. The clk_core sinks include the spare
flops, 44 at the top and 30 in each partition, which ECO 2 does not use
(the top's covering groups hold no flop), and the clk_reg sinks include the
lockup latch of chain 19. The means of the table are taken over every sink
in the list that the check writes.

The partitions set the 5 ps of margin. Each partition's sinks spread over
0.6845 ns at the slow corner, from its earliest ping memory to its latest
spare flop, and the four partitions lie 10.6 ps apart at their sinks in
eco2-u (u_part3 earliest, u_part1 latest), against 10.5 ps in base-top-5
and in eco2-s. By the clock tree stage's estimate the four clock pins of
base-top-5 arrive within 0.7 ps of each other, but the legalizer placed each
chain's three buffers in a different pattern (11.5 um of straight line from
buffer to buffer at u_part3, 24.9 um at u_part1, on the same sites as in
release 1.4), and the extraction of base-top-5 sets the pins 9.5 ps apart,
against 8.4 ps in base-top-4 (release 1.4). These pin figures are the late
arrival at each partition's first clock buffer at the slow corner. A change that moves
one partition's clock pin by 5 to 6 ps against another therefore fails the
limit.

The port budgets below count from the mean arrival at the top's own
registers, which sign-off gives as 2.823 ns (slow), 1.826 ns (typ) and
1.285 ns (fast) for clk_core and 0.821 ns (slow) for clk_reg in eco2-u.
The top's own registers in the list of the clock insertion check give the
same means. Balance your tree to that mean and not to the latest sink.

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
   register port is idle from the fifth clk_reg edge after rst_reg_n rises
   and from the fourth after rst_core_n rises, so a request raised earlier
   is seen acknowledged at the tenth or the ninth edge after the rise at the
   latest, and with both resets at the later of the two.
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
       values with CTRL.ENABLE = 0. reg_ack can still rise at the first or
       second clk_reg edge after rst_core_n falls, for an access that the
       core performed before the reset, with its read data. It is then
       cleared and stays low while the core is in reset. An access whose
       reg_ack had not risen is dropped, and a request that the host still
       holds when the core leaves reset is captured again, performed on the
       reset register file and acknowledged. A write whose reg_ack the host
       had seen is lost with the rest of the register file.
   * - rst_reg_n alone
     - reg_ack is low. A request that the core had already taken is
       performed completely and one that it had not taken is not performed.
       Focusing and both streams go on.

A request whose reg_ack a rising clk_reg edge has seen high is not captured
again, across either reset, until reg_req has fallen.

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

.. list-table:: Worst slack of the top, run eco2-u, in ns (estimates)
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - hold, sign-off
     - setup, flow
     - hold, flow
   * - func
     - slow
     - +0.058
     - +0.281
     - +0.053
     - +0.281
   * - func
     - typ
     - +1.436
     - +0.151
     - +1.445
     - +0.151
   * - func
     - fast
     - +2.168
     - +0.072
     - +2.177
     - +0.072
   * - shift
     - slow
     - +2.219
     - +0.281
     - +2.219
     - +0.281
   * - shift
     - typ
     - +4.313
     - +0.151
     - not timed
     - not timed
   * - shift
     - fast
     - +5.461
     - +0.072
     - +5.461
     - +0.072

The sign-off columns come from the sign-off run on eco2-u. The flow
columns come from the ECO's timing check (``reports/eco_timing.txt`` of
eco2-u), which times the ECO top on its own extraction in every mode and
corner that the flow times, and agree with the flow's routed timing report
of eco2-u. Both read the partitions through their timing models, which is
why the slacks are marked as estimates. The total negative slack is 0 in
every mode and corner. The worst setup path (func, slow) runs from the
img_ready input to img_data[17]_reg, on the image port's budget of 3.70 ns,
in both, and sign-off reads 5 ps more slack on it. Sign-off's worst hold
path (fast) runs from u_input.fifo[6][30]_reg to the scan input of the
spare flop spare_28_flop.

.. list-table:: Worst slack flat through the hierarchy, runs eco2-u and base-part-2, in ns
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.020
     - +0.281
   * - func
     - fast
     - +2.168
     - +0.072
   * - shift
     - slow
     - +2.219
     - +0.281
   * - shift
     - fast
     - +5.461
     - +0.072

The flat figures come from the flat timing check of ``make eco2-checks``,
and the total negative slack is 0 there too. Flat timing reads every
netlist with its extracted parasitics, so it also sees the partitions'
own paths. Its worst setup path (func, slow) lies inside a partition, from
u_part0/u_phase.delta[0]_reg to u_part0/phase[27]_reg, and is the
partition's own worst path in base-part-2's sign-off (+0.020 ns). Its worst
hold path (func, fast) is the top's own, from u_input.fifo[6][30]_reg to
the scan input of spare_28_flop, with the +0.072 ns that sign-off reads on
it.

The top's own paths agree with the ECO's timing check. At the fast corner
flat timing's worst setup path is the image port's, from img_ready to
img_data[3]_reg, at +2.168 ns against +2.177 ns in the ECO's timing check
and +2.168 ns in sign-off. The shift setup at the slow corner (+2.219 ns,
from u_regs.addr_capture[6]_reg to u_regs.rdata_core[19]_reg) and the func
hold at the slow corner (+0.281 ns) are the same figures in both.

The paths between the levels are another matter. Sign-off and the ECO's
timing check read each partition through its timing model, whose clock tree
path is a fixed delay that does not follow the clock slew at the partition's
pin. The chain ahead of each partition's clock pin sharpens that slew, which
shortens the tree inside the partition by about 0.06 ns at the slow corner
and 0.03 ns at the fast corner. Flat timing sees this, and the model does
not. The model therefore launches a path out of a partition later than flat
timing, and in release 1.4 sign-off read hold from a partition to the top
40 to 48 ps better than flat timing (eco2-s). For example, the path from
u_part2/bm_re[0] to u_accum.in_re[22]_reg read +0.265 ns of hold at the
fast corner in the sign-off of eco2-s and +0.223 ns flat. Flat timing reads
the same path at +0.222 ns in eco2-u (+0.219 ns on base-top-5), and it is
the worst hold path out of a partition there. Its sign-off figure in
release 1.5 was not read, because sign-off's reports list only the worst
paths of each group. Flat timing is the binding figure for the paths
between the levels.

.. list-table:: Other figures at the ports
   :header-rows: 1

   * - figure
     - value
     - run
   * - worst removal slack, shift mode, fast corner (estimate)
     - +0.097 ns in sign-off, +0.087 ns in the flow's routed timing report
     - eco2-u
   * - spread of the port registers' clock arrival (sign-off's port skew)
     - 0.165 ns, from the shift mode's clk_core registers at the slow
       corner. In func mode the clk_core port registers read 0.151 ns.
     - eco2-u, sign-off

Scan
----

Every flop is a scan flop. In shift mode scan_en = 1 and test_mode = 1,
both clocks run at 25 MHz in phase from the tester, and the reset pins reach
the registers directly. The budgets of the scan and reset pins in shift
mode are 25% of the 40 ns period, and every functional port keeps its func
mode budget. scan_out is 0 in the RTL and is connected only by the flow's
scan stitching.

.. list-table:: Scan chains, runs eco2-u and base-part-2
   :header-rows: 1

   * - chains
     - ports
     - flops each
     - clocks
   * - 0 to 15, four in each partition
     - scan_in[15:0] to scan_out[15:0]
     - 706, 706, 705 and 705 in each partition
     - clk_core
   * - 16, 17, 18
     - scan_in[18:16] to scan_out[18:16]
     - 860
     - clk_core
   * - 19
     - scan_in[19] to scan_out[19]
     - 859
     - 75 clk_reg flops, then a lockup latch, then 784 clk_core flops

The lockup latch of chain 19 (an sg13g2_dllrq_1, open while clk_reg is low)
lets the chain pass from clk_reg to clk_core, so its output is on clk_core.
A shift of every chain takes 860 cycles. The spare flops are on the chains
(44 on the top's four, 30 on each partition's four), and ECO 2 changed no
chain. The scan shift simulation of ``make eco2-checks`` shifted a pattern
of 1,244 cycles through all 20 chains of the routed netlists of eco2-u and
base-part-2 without a failure, and the floorplan check of the same target
found every one of the top's 3,439 scan flops on a chain. Capture is not
specified and is not timed.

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
For release 1.5 the release run wrote them into
``build/rmf_top_eco2/handoff/`` (from run eco2-u, ``make eco2-checks``) and
``build/rmf_part/handoff/`` (from run base-part-2, ``make handoff``). Each
folder holds a ``manifest.json`` that lists every file with its kind, corner
or mode, size and SHA-256, and records once the commit that wrote the
folder and whether its working tree was clean. The top's manifest and the
partition's both record commit 20104e8, with a clean working tree. You integrate rmf_top from
``build/rmf_top_eco2/handoff/``. The base's folder ``build/rmf_top/handoff/``
holds the top without ECO 2, which reads ID as 0x524D4602. The partition's
folder is there for a flat check of the partitions and is not needed to
place the block.

.. list-table:: Files of ``build/rmf_top_eco2/handoff/``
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

The sizes below are those that the two manifests record.

.. list-table:: Sizes of the views in bytes, runs eco2-u and base-part-2
   :header-rows: 1

   * - view
     - ``rmf_top.*`` (eco2-u)
     - ``rmf_part.*`` (base-part-2)
   * - ``.gds``
     - 60,789,700
     - 27,516,246
   * - ``.lef``
     - 44,744
     - 27,255
   * - ``.slow.lib``
     - 147,273
     - 86,550
   * - ``.typ.lib``
     - 147,273
     - 86,563
   * - ``.fast.lib``
     - 147,276
     - 86,574
   * - ``.pg.v``
     - 4,147,167
     - 3,734,377
   * - ``.v``
     - 3,322,607
     - 2,976,629
   * - ``.slow.spef``
     - 25,928,027
     - 22,631,063
   * - ``.typ.spef``
     - 25,928,026
     - 22,631,062
   * - ``.fast.spef``
     - 25,928,027
     - 22,631,063
   * - ``.func.sdc``
     - 77,844
     - 50,572
   * - ``.shift.sdc``
     - 78,372
     - 50,691

The top's GDS, netlist without supplies and SPEF have the SHA-256 of
eco2-u's final files, and the partition's those of base-part-2's final
files, which flat timing, clock insertion and the scan shift simulation
read. The partition's Liberty files are the files of
``build/rmf_part/abstract/``, with the same SHA-256. ``rmf_top.gds`` is the
GDS that the ECO's sign-off configuration names. In the sign-off of eco2-u
its DRC ran 862 KLayout rules with no violation, and LVS compared 96,586
instances, 30,764 nets and 194 ports with no fault. Both read rmf_part and
the kit's two-port SRAM as black boxes, and the partition passed its own
DRC and LVS in the sign-off of base-part-2. Density was not checked.

The top's LEF is byte for byte base-top-5's hand-off LEF, since the ECO
changes no pin, and byte for byte release 1.4's (eco2-s). Its obstructions
cover every layer from Metal1 to TopMetal2 from y = 6.93 um to the north
edge, so a strip of 6.93 um along the south edge is left open. Its 192
signal pins, with their layers and shapes, equal those of release 1.1's
floorplan (``make pin-check``, run on an earlier build of the same
floorplan).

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
through them is an estimate. The Liberty check, which ``make eco2-checks``
runs on the views of eco2-u, compares them with flat timing of the netlists
and SPEF at every corner, for named ports of each interface (sp_valid,
sp_sow, sp_data[0], sp_data[31], sp_ready, img_ready, img_valid, img_eol,
img_data[0], img_data[31], reg_req, reg_we, reg_addr[0], reg_wdata[0],
reg_ack, reg_rdata[0] and reg_rdata[31]). In runs eco2-u and base-part-2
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
  Liberty files in ``build/rmf_part/handoff/`` are the same files. The
  top's own models count the load once.
- The hand-off SDC files give internal clock pins of the block (for
  example ``u_coef.queue[0][61]_reg/CLK``) as reference pins of the port
  delays, so they must be read with the netlist of the block and cannot be
  applied to the Liberty model alone. Each names the register nearest the
  mean clock arrival in its own extraction, so eco2-u's SDC can name other
  reference pins than base-top-5's (``reg_rdata[28]_reg/CLK`` against
  ``reg_rdata[25]_reg/CLK`` for clk_reg).

Differences from release 1.4
----------------------------

These figures changed from release 1.4 to release 1.5. The release 1.4
figures are those of run eco2-s and the release 1.5 figures those of run
eco2-u, both with base-part-2, each read from its own release run. The
partition, the registers, the scan chains, the pins and the clock chains
did not change. Slacks are in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - spare groups and spare cells of the top
     - 44, 616
     - 74 (30 covering groups without the flop), 1,006
   * - top's cells beyond 150 um of every spare group
     - 10 of 26,481, the farthest 773.5 um
     - none of 26,470, the farthest 134.3 um
   * - placed cells and cell area of the top
     - 27,097, 492,018 um^2
     - 27,476, 495,640 um^2
   * - instances and nets of the top compared by LVS
     - 96,389 and 30,372
     - 96,586 and 30,764
   * - setup slack, func, slow, sign-off and flow (estimate)
     - +0.079 and +0.082
     - +0.058 and +0.053
   * - hold slack, func, fast, sign-off and flow (estimate)
     - +0.075
     - +0.072
   * - setup slack, shift, slow, sign-off, flow and flat
     - +2.355
     - +2.219
   * - removal slack, shift, fast, sign-off and flow (estimate)
     - +0.089 and +0.092
     - +0.097 and +0.087
   * - setup slack, func, fast, flat
     - +2.160
     - +2.168
   * - worst hold path, fast, flat (+0.072 in both)
     - u_part0/spare_01_flop to u_part0/u_fft.u_bf1.delay_re[215]_reg
     - u_input.fifo[6][30]_reg to spare_28_flop, in the top
   * - hold slack into and out of a partition, fast, flat
     - +0.225 and +0.223
     - +0.233 and +0.222
   * - clk_core earliest and latest sink and skew, slow corner
     - 2.484 ns, 3.179 ns, 0.695 ns
     - 2.494 ns, 3.189 ns, 0.695 ns
   * - clk_core skew, typical and fast corners
     - 0.462 ns and 0.348 ns
     - 0.468 ns and 0.352 ns
   * - clk_reg latest sink and skew, slow corner
     - 0.834 ns, 0.016 ns
     - 0.830 ns, 0.015 ns
   * - partitions' clock pins apart in the extraction, slow corner
     - 8.4 ps (base-top-4)
     - 9.5 ps (base-top-5)
   * - mean clk_core arrival at the top's registers, slow corner, sign-off
     - 2.817 ns
     - 2.823 ns
   * - port skew, sign-off
     - 0.171 ns
     - 0.165 ns
   * - power of the block (estimate)
     - 256.79 mW
     - 256.76 mW
   * - nets rerouted by ECO 2, ECO stage and sign-off
     - 26 (12 released) and 25
     - 25 (11 released) and 24

The spare figures come from the spare check of each release run, the flat
slacks from the flat timing check, the sinks from the clock insertion
check, the rerouted nets from the ECO's routing report and sign-off, and
the other figures from the sign-off runs of eco2-s and eco2-u. The top's
own cells in the synthesized netlist (19,012) did not change, and its
static drop stays at 0.074% on VDD and 0.091% on VSS.

The top's spare stage now covers every free row that no grid group reaches
with a group of 13 cells, the mix without the flop (:doc:`plan`, section
Spare cells). The top gains 30 such groups, in the strips along the die's
four edges and in the channel between the south partitions. The partition
gains none, and its spare cells are release 1.4's. In release 1.4 ten
cells that the flow added there after the spare stage lay beyond 150 um of
every group (wire11598 the farthest). In eco2-u the farthest cell of the
top (_33544_) lies 134.3 um from a group, and the spare check passes at
both levels and on the ECO top. Because the covering groups hold no
flop, a fix in the strips that needs a new register still takes its flop
from a grid group (record "Release 1.5" in ``runs/``).

The top was placed, given its clock tree and routed again from the spare
stage on, so its slacks moved, most by a few ps and the shift setup by
about 0.14 ns. The worst func setup path is still img_ready to
img_data[17]_reg, and the worst shift setup path still runs from
u_regs.addr_capture[6]_reg to u_regs.rdata_core[19]_reg. The clock tree
has the same 44 spare flops of the top as in release 1.4, and the chains
ahead of the partitions' clock pins stand on the same sites.

ECO 2 took the same five gates of group spare_31 (129.8 um from the
centroid of the joined pins) and released one neighbour fewer. The paths
through these gates keep more than 3.0 ns of setup and 0.35 ns of hold
(``reports/eco_timing.txt`` of eco2-u). Among the released nets is again
the spare flop clock net clknet_spare_1410510 (12.2 um). The typical SPEF
gives the root net of the clk_core tree (clknet_0_clk_core) 0.200 pF in
eco2-u against 0.195 pF in base-top-5. The partitions' sinks arrive 6 ps
later than in base-top-5 and the top's own 2 ps later on average, and the
skew stays 0.695 ns.

What is not signed off
----------------------

The release run of commit 20104e8, one ``make -k signoff`` in a clean clone
with the locked limits beside it, gave ``SIGNOFF PASS rmf_part`` (29
checks), ``SIGNOFF PASS rmf_top`` (30, the base top) and ``SIGNOFF PASS
rmf_top_eco2`` (31), on the runs whose figures this page gives. Flat timing,
the clock insertion check, the spare check at both levels and on the ECO
top, the scan shift simulation and the stage margins passed. The block is
still not signed off by the project's own rule, because one of its flow
targets misses. Each open item stands below with its row in
``signoff/pending`` where it has one.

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
       levels the partition reads 31.6% of 2,403 nets (part-route-15). The
       release base reads 32.8% of 2,436 nets (base-part-2) and 38.9% of
       3,685 nets (base-top-5). The ECO runs no global routing.
     - ``rc_correlation``
   * - the top's own cells against the plan
     - 19,012 in the synthesized netlist of base-top-5 (synthesis report,
       not sign-off's size check) against the planned 14,000. The plan is
       corrected to 19,000, see :doc:`plan`, section Size of the top.
     - none, within sign-off's ceiling of 42,000
   * - hold from the lockup latch of chain 19 into clk_core
     - cut with the other crossings, covered by the scan shift simulation
     - none
   * - dynamic drop and electromigration
     - not analysed. Sign-off checks the static drop only.
     - none
   * - the hand-off LEF, netlist with supplies and SDC
     - The hand-off step times the routed level with its hand-off SDC and
       with the flow's constraints, and the worst slacks agree in both
       modes at the slow and fast corners (eco2-u, base-top-5 and
       base-part-2). The LEF and
       the netlist with supplies are not compared with the views that
       sign-off read, and the top's Liberty is checked against flat timing
       only (see Hand-off views).
     - none

The figures of this page come from the flow's and the ECO's reports of the
routed databases, the project's checks on them and the sign-off runs of
base-part-2 and eco2-u. Of the views of the hand-off step, only the
manifests, the file sizes and SHA-256 figures, the reference pins of the
SDC files and the Liberty check were read for it, and the top's LEF was
compared with base-top-5's and release 1.4's.
