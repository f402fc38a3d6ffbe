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

Take the views of release 1.6: the top's from
``build/rmf_top_eco2/handoff/`` and the partition's from
``build/rmf_part/handoff/``. Release 1.6 is release 1.5 with antenna guards
behind the pins of the partitions and the SRAMs. Sign-off's antenna check
reads no metal or gate behind such a pin, and release 1.5 passed it while
three partition inputs broke the kit's antenna ratio in the top's GDS
(scan_in[1] of u_part3 at 549.0, cf_data[15] and cf_data[22] of u_part1 at
231.3 and 217.5 on Metal4, against the limit of 200, run r15-strict). Every
SRAM input, every partition input at the top and every gate that a
partition output drives, and in the partition every gate that an input port
drives, now has an sg13g2_antennanp or its own tie cell within 20 um. Clock
pins are left out. The guards of the SRAM and partition inputs are placed
and fixed before global placement, and the others at global routing
(:doc:`flow`, section Antenna guards). The RTL, the constraints, the
floorplans, the pins and the outline are release 1.5's. Both levels are
laid out again from global placement on, and functional ECO 2 is made again
in metal alone on the new base's routed top (:doc:`eco`, section Metal-only
ECO: ECO 2).

Release 1.6 misses the clk_core skew limit through the hierarchy by 29 ps:
0.729 ns at the slow corner against 0.7 ns (release 1.5 read 0.695 ns). The
partition, laid out again around the guards fixed in its SRAM channel,
spreads its own clock sinks over 0.716 ns, so the miss lies inside each
partition and cannot be mended at the top. It is an open item (see Clocks
and What is not signed off). Each partition's clock pin is still driven
through the chain of three sg13g2_buf_8 of release 1.4, which delays the
partitions' clock sinks against the top's (:doc:`plan`, section Clock
tree). The register port keeps the mend of release 1.3. A request whose
reg_ack a clk_reg edge has seen high is not captured again across either
reset until reg_req falls, and rdata_core has no reset. The base takes ECO 1
of release 1.1 into its RTL, so it holds the register LINES at 0x09 and
reads ID as 0x524D4602. After ECO 2 a write to ID (0x00) or LINES (0x09) is
ignored and sets STATUS.ADDR_ERR, and ID reads 0x524D4603 (:doc:`interface`,
section Registers). The ECO joins five spare cells of the top with new
wires, adds, removes and moves no cell, and does not touch the partitions.
The outline, the ports, the pins and their order are those of release 1.1
(commit 8d25ca6) at both levels.

Every figure below names the run that made it. Runs base-part-3 and
base-top-6 are the base of both levels, built by the release run, one
``make -k signoff`` in a clean clone of commit 17b33f1 (record "Release
1.6" in ``runs/``). Their final
netlists and DEFs equal those of the development build (runs base-part-l
and base-top-l, record "Antenna guards" in ``runs/``) byte for byte, which
``make base-check`` confirmed in the release run. Run eco2-w is ECO 2 as the
release run built it on base-top-6 in ``build/rmf_top_eco2/``, and its
final DEF equals that of eco2-v, the development build's ECO on base-top-l.
Figures of the top come from eco2-w and from the project's checks on it
(``make eco2-checks``), and figures of the partition from base-part-3,
which the ECO does not touch. Run base-top-6 is named where a figure was
read on it. Section Differences from release 1.5 lists the figures that
changed. When the design is rebuilt, only the tables change.

Outline and pins
----------------

The outline, the pin edges and the layers follow :doc:`plan`, section
Floorplan, and ``flow/config/rmf_top.tcl``. They are release 1.1's and did
not change. The positions below were read from the final DEF of run eco2-w,
whose die area, cells, partitions and SRAMs in their places, TopMetal2
supply straps and 194 pins with their shapes and layers are those of
base-top-6's final DEF. The pin comparison (``make pin-check``) found the
121 signal pins of rmf_part and the 192 of rmf_top equal to release 1.1's
floorplans on an earlier build of the same floorplan. The release run of
17b33f1 did not run it, but the 194 pins of eco2-w with their shapes and
layers, the die area and the places of the partitions and SRAMs equal
those of release 1.5's top (base-top-5, as run r15-top rebuilt it byte for
byte), and the partition's pins and SRAM places in base-part-3 equal those
of base-part-2. x runs east from the west edge and y north from the south
edge. The centre line of the die is x = 1,530 um.

.. list-table:: Outline, run eco2-w (unchanged from release 1.1)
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

.. list-table:: Pin map, run eco2-w (unchanged from release 1.1)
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

The first cell behind every data, reset and test port stands within 38 um
of its pin (cell centre, read from the final DEF of eco2-w), so your driver
sees a short wire. The farthest are the image output buffers (37.6 um at
img_data[4]), and every other port has its cell within 35 um (the delay
cell behind sp_data[3] at 34.1 um). The north port buffers stand in the
row strip between the north partitions and the die edge. The clocks are the
exception. clk_core drives a root buffer 13 um from its pin and a second
buffer 83 um down the channel, and the root buffer of clk_reg stands 908 um
south of its pin, in the band, so your clk_reg driver sees that wire. The
ECO moved no cell, so these distances are base-top-6's too. The ECO's
timing check found no slew, capacitance or fanout miss in eco2-w in any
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
     - 0.106% (1.27 mV), limit 1.5%
     - eco2-w, sign-off
   * - static drop, rmf_top, VSS
     - 0.083% (0.99 mV), limit 1.5%
     - eco2-w, sign-off
   * - static drop, rmf_part, VDD
     - 0.068% (0.81 mV), limit 1.5%
     - base-part-3, sign-off
   * - static drop, rmf_part, VSS
     - 0.061% (0.73 mV), limit 1.5%
     - base-part-3, sign-off
   * - power of one partition, workload run, typical corner (estimate)
     - 52.74 mW
     - base-part-3, sign-off
   * - power of the block, workload run, typical corner (estimate)
     - 256.68 mW, of which 52.74 mW in each partition
     - eco2-w, sign-off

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

.. list-table:: Clock insertion delay in func mode, runs eco2-w and base-part-3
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
     - 2.536
     - 2.997
     - 3.265
     - 0.729
   * - typ
     - clk_core
     - 14,672
     - 1.631
     - 1.966
     - 2.162
     - 0.531
   * - fast
     - clk_core
     - 14,672
     - 1.145
     - 1.387
     - 1.529
     - 0.384
   * - slow
     - clk_reg
     - 76
     - 0.917
     - 0.926
     - 0.939
     - 0.022
   * - typ
     - clk_reg
     - 76
     - 0.576
     - 0.583
     - 0.592
     - 0.016
   * - fast
     - clk_reg
     - 76
     - 0.388
     - 0.393
     - 0.400
     - 0.012

The specification's limits are 5.1 ns of insertion and 0.7 ns of skew.
Insertion meets its limit at 3.265 ns. The clk_core skew at the slow corner
reads 0.729 ns, 29 ps over its limit, so release 1.6 does not meet the
specification there. This is an open item, listed in ``signoff/pending``
(see What is not signed off). The typical and fast corners meet the limit.
The earliest clk_core sinks at the slow corner are the partitions' ping
memories (2.536 ns to 2.682 ns), and the top's earliest sink, the register
u_mag.x_q[0][9]_reg, falls among them at 2.541 ns. The latest, at every
corner, is a register of a partition (u_part0/u_ping.captured[16]_reg,
3.265 ns at the slow corner). The partitions' registers lie between
2.837 ns and 3.265 ns, and the top's between 2.541 ns and 3.062 ns, at the
slow corner. At the typical and fast corners the earliest sink is
u_mag.x_q[0][9]_reg. The clk_core sinks include the spare flops, 44 at the
top and 30 in each partition, which ECO 2 does not use (the top's covering
groups hold no flop), and the clk_reg sinks include the lockup latch of
chain 19. The means of the table are taken over every sink in the list that
the check writes. The ECO moves no sink by more than 1 ps against
base-top-6.

The partitions set the miss. Each partition's sinks spread over 0.715 ns to
0.716 ns at the slow corner, from its earliest ping memory to its latest
register (u_part0: SRAMs 2.549 ns to 2.682 ns, registers 2.851 ns to
3.265 ns), against 0.6845 ns in release 1.5. Its four SRAM clock pins now
lie 0.133 ns apart (0.088 ns in release 1.5) and its registers 0.414 ns
(0.372 ns), since the partition was laid out again around the antenna
guards fixed in its SRAM channel. The four partitions lie 13.4 ps apart at
their sinks in eco2-w (u_part3 earliest, u_part0 latest), against 10.6 ps
in eco2-u. By the clock tree stage's estimate the four clock pins of
base-top-6 arrive within 0.7 ps of each other, the chains taking them from
about 1.26 ns to 1.51 ns. The legalizer placed each chain's three buffers
in a different pattern, on other sites than in release 1.5 (33.8 um of
straight line from buffer to buffer at u_part0, 19.4 um at u_part2). The
arrival at each partition's clock pin in the extraction of base-top-6 was
not read. Because a single partition already spreads beyond 0.7 ns, no
change of the top's tree can meet the limit, and a change that moves one
partition's clock pin against another adds to the miss. :doc:`plan`,
section Clock tree, gives the window that the rule leaves.

The port budgets below count from the mean arrival at the top's own
registers, which sign-off gives as 2.813 ns (slow), 1.817 ns (typ) and
1.277 ns (fast) for clk_core and 0.926 ns (slow) for clk_reg in eco2-w.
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

.. list-table:: Worst slack of the top, run eco2-w, in ns (estimates)
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - hold, sign-off
     - setup, flow
     - hold, flow
   * - func
     - slow
     - +0.148
     - +0.284
     - +0.143
     - +0.284
   * - func
     - typ
     - +1.443
     - +0.171
     - +1.449
     - +0.171
   * - func
     - fast
     - +2.157
     - +0.079
     - +2.166
     - +0.079
   * - shift
     - slow
     - +1.918
     - +0.284
     - +1.918
     - +0.284
   * - shift
     - typ
     - +4.133
     - +0.171
     - not timed
     - not timed
   * - shift
     - fast
     - +5.364
     - +0.079
     - +5.364
     - +0.079

The sign-off columns come from the sign-off run on eco2-w. The flow
columns come from the ECO's timing check (``reports/eco_timing.txt`` of
eco2-w), which times the ECO top on its own extraction in every mode and
corner that the flow times, and agree with the flow's routed timing report
of eco2-w. Both read the partitions through their timing models, which is
why the slacks are marked as estimates. The total negative slack is 0 in
every mode and corner. The worst setup path (func, slow) runs from the
img_ready input to img_data[21]_reg, on the image port's budget of 3.70 ns,
in both, and sign-off reads 5 ps more slack on it. Sign-off's worst hold
path (fast) runs from u_coef.bin_q[32]_reg to the scan input of
u_coef.bin_q[34]_reg.

.. list-table:: Worst slack flat through the hierarchy, runs eco2-w and base-part-3, in ns
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.148
     - +0.284
   * - func
     - fast
     - +2.157
     - +0.069
   * - shift
     - slow
     - +1.918
     - +0.284
   * - shift
     - fast
     - +5.364
     - +0.069

The flat figures come from the flat timing check of ``make eco2-checks``,
and the total negative slack is 0 there too. Flat timing reads every
netlist with its extracted parasitics, so it also sees the partitions'
own paths. Its worst setup path (func, slow) is the top's own, from
img_ready to img_data[21]_reg, with the +0.148 ns that sign-off reads on
it. The partition's own worst setup path has +0.207 ns in base-part-3's
sign-off. Its worst hold path (func, fast) lies inside a partition, from
u_part0/focused_re[6]_reg to u_part0/u_fft.u_bf1.delay_re[347]_reg, at
+0.069 ns, and is the partition's own worst hold path in base-part-3's
sign-off (+0.067 ns).

The top's own paths agree with the ECO's timing check. At the fast corner
flat timing's worst setup path is the image port's, from img_ready to
img_data[21]_reg, at +2.157 ns against +2.166 ns in the ECO's timing check
and +2.157 ns in sign-off. The shift setup at the slow corner (+1.918 ns,
from u_regs.addr_capture[7]_reg to u_regs.rdata_core[19]_reg) and the func
hold at the slow corner (+0.284 ns) are the same figures in both.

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
fast corner in the sign-off of eco2-s and +0.223 ns flat. In eco2-w flat
timing's worst hold path out of a partition runs from u_part2/bm_re[1]_reg
to u_accum.in_re[23]_reg, at +0.214 ns at the fast corner (the same on
base-top-6). Its sign-off figure was not read, because sign-off's reports
list only the worst paths of each group. The worst hold path into a
partition reads +0.090 ns flat at the fast corner, from
u_input.wr_addr[8]_reg to u_part2/u_ping.write_address[8]_reg. It must
cover the 0.143 ns by which the partitions' registers now come after the
top's at that corner (:doc:`constraints`, section Partition budgets). Flat timing is the binding
figure for the paths between the levels.

.. list-table:: Other figures at the ports
   :header-rows: 1

   * - figure
     - value
     - run
   * - worst removal slack, shift mode, fast corner (estimate)
     - +0.148 ns in sign-off, +0.148 ns in the flow's routed timing report
     - eco2-w
   * - spread of the port registers' clock arrival (sign-off's port skew)
     - 0.158 ns, from the clk_core port registers at the slow corner, in
       func and shift mode alike (u_output.g_entry[29].word[8]_reg at
       2.971 ns against the mean of 2.813 ns)
     - eco2-w, sign-off

Scan
----

Every flop is a scan flop. In shift mode scan_en = 1 and test_mode = 1,
both clocks run at 25 MHz in phase from the tester, and the reset pins reach
the registers directly. The budgets of the scan and reset pins in shift
mode are 25% of the 40 ns period, and every functional port keeps its func
mode budget. scan_out is 0 in the RTL and is connected only by the flow's
scan stitching.

.. list-table:: Scan chains, runs eco2-w and base-part-3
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
of 1,244 cycles through all 20 chains of the routed netlists of eco2-w and
base-part-3 without a failure, and the floorplan check of the same target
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
For release 1.6 the release run wrote them into
``build/rmf_top_eco2/handoff/`` (from run eco2-w, ``make eco2-checks``) and
``build/rmf_part/handoff/`` (from run base-part-3, ``make handoff``). Each
folder holds a ``manifest.json`` that lists every file with its kind, corner
or mode, size and SHA-256, and records once the commit that wrote the
folder and whether its working tree was clean. Both manifests record commit
17b33f1. The partition's records a clean working tree and the top's a
modified one, because the partition's sign-off had by then rewritten
``runs/signoff.csv`` in the clone (``--record``), and the clone held no
other change. You integrate rmf_top from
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

.. list-table:: Sizes of the views in bytes, runs eco2-w and base-part-3
   :header-rows: 1

   * - view
     - ``rmf_top.*`` (eco2-w)
     - ``rmf_part.*`` (base-part-3)
   * - ``.gds``
     - 60,824,804
     - 27,778,472
   * - ``.lef``
     - 44,744
     - 29,691
   * - ``.slow.lib``
     - 147,267
     - 86,565
   * - ``.typ.lib``
     - 147,254
     - 86,568
   * - ``.fast.lib``
     - 147,240
     - 86,578
   * - ``.pg.v``
     - 4,133,016
     - 3,757,984
   * - ``.v``
     - 3,311,906
     - 2,991,386
   * - ``.slow.spef``
     - 25,614,091
     - 22,774,891
   * - ``.typ.spef``
     - 25,614,090
     - 22,774,890
   * - ``.fast.spef``
     - 25,614,091
     - 22,774,891
   * - ``.func.sdc``
     - 79,296
     - 50,100
   * - ``.shift.sdc``
     - 79,844
     - 50,219

The top's GDS, netlist without supplies and SPEF have the SHA-256 of
eco2-w's final files, and the partition's those of base-part-3's final
files, which flat timing, clock insertion and the scan shift simulation
read. The partition's Liberty files are the files of
``build/rmf_part/abstract/``, with the same SHA-256. ``rmf_top.gds`` is the
GDS that the ECO's sign-off configuration names. In the sign-off of eco2-w
its DRC ran 862 KLayout rules with no violation, and LVS compared 96,605
instances, 30,548 nets and 194 ports with no fault. Both read rmf_part and
the kit's two-port SRAM as black boxes, and the partition passed its own
DRC and LVS in the sign-off of base-part-3. Density was not checked.

The top's LEF is byte for byte base-top-6's hand-off LEF, since the ECO
changes no pin. It was not compared with release 1.5's LEF. Its
obstructions cover every layer from Metal1 to TopMetal2 from y = 6.93 um to
the north edge, so a strip of 6.93 um along the south edge is left open.
Its 192 signal pins, with their layers and shapes, equal those of release
1.1's floorplan (``make pin-check``, run on an earlier build of the same
floorplan).

The antenna guards cover the pins inside the block. Every input of a
partition or an SRAM and every gate behind a partition output has a diode
or its own tie cell within 20 um, and the guard check passes on eco2-w
(1,064 pins) and base-part-3 (694 pins). The strict antenna deck found no
gate over the kit's ratio in the GDS of eco2-w or base-top-6. The top's own
input ports are not guarded, and your antenna check must cover the wire
that your chip brings to them. The LEF gives it the figures: the gate area
behind each of the 95 inputs that reach a gate (ANTENNAGATEAREA, at most
2.9016 um^2) and the diffusion area of each of the 89 outputs
(ANTENNADIFFAREA, at most 2.8272 um^2). Fifty of the inputs also carry a
diffusion area. These are the register port's inputs and scan_in[15:0],
whose pins stand over a partition, so the place stage put their buffers in
the first row south of the pins with an sg13g2_antennanp beside each
(:doc:`flow`, section Placement and scan). The other 45 inputs have no
diode. reg_wdata[31:24] reach no gate and carry no figure.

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
runs on the views of eco2-w, compares them with flat timing of the netlists
and SPEF at every corner, for named ports of each interface (sp_valid,
sp_sow, sp_data[0], sp_data[31], sp_ready, img_ready, img_valid, img_eol,
img_data[0], img_data[31], reg_req, reg_we, reg_addr[0], reg_wdata[0],
reg_ack, reg_rdata[0] and reg_rdata[31]). In runs eco2-w and base-part-3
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
  example ``cfg_range_step[14]_reg/CLK``) as reference pins of the port
  delays, so they must be read with the netlist of the block and cannot be
  applied to the Liberty model alone. Each names the register nearest the
  mean clock arrival in its own extraction, so a rebuilt top can name other
  reference pins. In release 1.6 eco2-w's SDC files equal base-top-6's and
  name ``cfg_range_step[14]_reg/CLK`` for clk_core and
  ``u_regs.wdata_capture[10]_reg/CLK`` for clk_reg.

Differences from release 1.5
----------------------------

These figures changed from release 1.5 to release 1.6. The release 1.5
figures are those of runs eco2-u, base-top-5 and base-part-2, and the
release 1.6 figures those of runs eco2-w, base-top-6 and base-part-3, each
read from its own release run. Release 1.5's antenna figures were read on
its rebuild (runs r15-part, r15-top and r15-strict, record "Antenna guards"
in ``runs/``), whose final netlists and DEFs equal base-part-2's and
base-top-5's. The RTL, the registers, the scan chains, the pins and the
spare groups did not change. Slacks are in ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - guarded pins without a diode or tie cell within 20 um (guard check)
     - rmf_part 343 of 608 SRAM inputs and 84 of 85 port loads, rmf_top
       265 of 344 partition inputs, 11 of 112 partition output loads and
       169 of 608 SRAM inputs
     - none of 694 (rmf_part) and 1,064 (rmf_top, and the same on the ECO
       top)
   * - gates over the kit's antenna ratio in the top's GDS (strict deck)
     - 12, among them scan_in[1] of u_part3 at 549.0 on Metal4
     - none on either top
   * - diodes (sg13g2_antennanp) in the final database, rmf_part and rmf_top
     - 30 and 520
     - 306 and 621
   * - placed cells and cell area of the top
     - 27,476, 495,640 um^2
     - 27,361, 492,749 um^2
   * - cell area of the partition
     - 435,534 um^2
     - 436,501 um^2
   * - instances and nets of the top compared by LVS
     - 96,586 and 30,764
     - 96,605 and 30,548
   * - setup slack, func, slow, sign-off and flow (estimate)
     - +0.058 and +0.053
     - +0.148 and +0.143
   * - hold slack, func, fast, sign-off and flow (estimate)
     - +0.072
     - +0.079
   * - setup slack, shift, slow, sign-off, flow and flat
     - +2.219
     - +1.918
   * - removal slack, shift, fast, sign-off and flow (estimate)
     - +0.097 and +0.087
     - +0.148 and +0.148
   * - setup and hold slack of the partition, sign-off
     - +0.020 and +0.068
     - +0.207 and +0.067
   * - worst setup path, func, slow, flat
     - u_part0/u_phase.delta[0]_reg to u_part0/phase[27]_reg, +0.020
     - img_ready to img_data[21]_reg, in the top, +0.148
   * - setup slack, func, fast, flat
     - +2.168
     - +2.157
   * - worst hold path, fast, flat
     - u_input.fifo[6][30]_reg to spare_28_flop, in the top, +0.072
     - u_part0/focused_re[6]_reg to u_part0/u_fft.u_bf1.delay_re[347]_reg,
       in the partition, +0.069
   * - hold slack into and out of a partition, fast, flat
     - +0.233 and +0.222
     - +0.090 and +0.214
   * - clk_core earliest and latest sink and skew, slow corner
     - 2.494 ns, 3.189 ns, 0.695 ns
     - 2.536 ns, 3.265 ns, 0.729 ns (limit 0.7 ns)
   * - spread of one partition's own sinks, slow corner
     - 0.6845 ns
     - 0.716 ns
   * - partitions apart at their sinks, slow corner
     - 10.6 ps
     - 13.4 ps
   * - clk_core skew, typical and fast corners
     - 0.468 ns and 0.352 ns
     - 0.531 ns and 0.384 ns
   * - clk_reg latest sink and skew, slow corner
     - 0.830 ns, 0.015 ns
     - 0.939 ns, 0.022 ns
   * - partitions' mean register arrival after the top's, slow, typ and
       fast (base)
     - 0.140, 0.123 and 0.090 ns
     - 0.240, 0.194 and 0.143 ns
   * - mean clk_core arrival at the top's registers, slow corner, sign-off
     - 2.823 ns
     - 2.813 ns
   * - port skew, sign-off
     - 0.165 ns
     - 0.158 ns
   * - static drop of the top, VDD and VSS
     - 0.074% and 0.091%
     - 0.106% and 0.083%
   * - static drop of the partition, VDD and VSS
     - 0.101% and 0.069%
     - 0.068% and 0.061%
   * - power of the block (estimate)
     - 256.76 mW
     - 256.68 mW
   * - farthest cell from a spare group, top and partition
     - 134.3 um (of 26,470 cells) and 140.5 um
     - 134.4 um (of 26,355 cells) and 137.3 um
   * - spare group taken by ECO 2, distance from the joined pins
     - spare_31, 129.8 um
     - spare_30, 107.5 um
   * - nets rerouted by ECO 2, ECO stage and sign-off
     - 25 (11 released) and 24
     - 16 (2 released) and 15
   * - layer RC correlation, nets within 10%, rmf_part and rmf_top
     - 32.8% of 2,436 and 38.9% of 3,685
     - 32.4% of 2,656 and 41.2% of 3,559

The antenna figures come from the guard check and the strict antenna deck,
the spare figures from the spare check of each release run, the flat
slacks from the flat timing check, the sinks and arrival offsets from the
clock insertion check, the rerouted nets from the ECO's routing report and
sign-off, and the other figures from the sign-off runs. The top's own cells
in the synthesized netlist (19,012) did not change, and neither did the
spare groups (74 at the top with 1,006 cells, 30 in the partition with 420).

The flow now guards every SRAM input, every partition input and every gate
behind a partition output at the top, and every SRAM input and every gate
behind an input port in the partition (:doc:`flow`, section Antenna
guards). The guards of the SRAM and partition inputs are placed and fixed
before global placement, so both levels were placed, given their clock
trees and routed again from global placement on. The strict deck, which
counts a diode only for the layers that join it to the gate, found the
three partition inputs of release 1.5 and its five marginal gates within
the limit.

The new layouts moved the slacks. The worst func setup path of the top is
still the image port's, from img_ready, now to img_data[21]_reg, with 90 ps
more slack. The worst shift setup path still ends at
u_regs.rdata_core[19]_reg, now from u_regs.addr_capture[7]_reg, with
0.30 ns less. The partition's own worst setup path gained 0.187 ns, so
flat timing's worst setup path is now the top's image port, and its worst
hold path is now the partition's own.

The partition's new clock tree spreads its own sinks over 0.716 ns, and the
clk_core skew through the hierarchy misses its limit by 29 ps (see Clocks,
and :doc:`plan`, section Clock tree). The partitions' registers also come
later against the top's, by 0.240 ns at the slow corner and 0.143 ns at the
fast corner, and this offset counts against the hold of the paths into a
partition, whose worst reads +0.090 ns flat against +0.233 ns. The chains
ahead of the partitions' clock pins keep their three buffers, on other
sites. The clk_reg sinks arrive about 0.1 ns later than in release 1.5.

ECO 2 took the five gates of group spare_30 (107.5 um from the centroid of
the joined pins), where releases 1.3 to 1.5 took spare_31. It released two
neighbours from the start (_00470_ and spare_30_flop_scan_q) and routed in
one round. One of its 15 wires is 296.3 um long, from the driver of the
write qualifier to the AND2, close to the script's stop at 300 um. The paths
through these gates keep at least 2.47 ns of setup and 0.18 ns of hold
(``reports/eco_timing.txt`` of eco2-w), and no clock sink of the ECO top
moved by more than 1 ps against base-top-6.

What is not signed off
----------------------

The release run of commit 17b33f1, one ``make -k signoff`` in a clean clone
with the locked limits beside it, gave ``SIGNOFF PASS rmf_part`` (29
checks), ``SIGNOFF PASS rmf_top`` (30, the base top) and ``SIGNOFF PASS
rmf_top_eco2`` (31), on the runs whose figures this page gives. Flat timing,
the spare check at both levels and on the ECO top, the antenna guard check
at both levels and on the ECO top, the strict antenna deck on both tops,
the scan shift simulation, the Liberty check and the stage margins of both
levels passed. The clock insertion check failed on the base and on the ECO
top, with the clk_core skew of 0.729 ns against 0.7 ns. The block is
therefore not signed off by the project's own rule. Its clock skew misses
the specification, one of its flow targets misses, and sign-off's antenna
check cannot read the pins that the guards protect. Each open item stands
below with its row in ``signoff/pending`` where it has one.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - pending row
   * - clk_core skew through the hierarchy, slow corner
     - 0.729 ns against 0.7 ns, 29 ps over (eco2-w and base-top-6 with
       base-part-3). Each partition spreads its own sinks over 0.716 ns
       (see Clocks). Insertion, at most 3.265 ns, meets its limit of
       5.1 ns.
     - ``clock_insertion``
   * - antennas behind the partitions' and SRAMs' pins
     - Sign-off's antenna check reads no metal or gate behind these pins.
       The guard check passes at both levels and on the ECO top, and the
       strict antenna deck finds no gate over the limit on either top's
       GDS. Both are the project's checks, not sign-off's.
     - ``antenna_gds``
   * - layer R and C of global routing against extraction, nets of 100 um
       and more
     - best figures 40.7% of 2,460 nets (rmf_part, part-route-14, with the
       values fitted on the partition) and 40.2% of 3,613 nets (rmf_top,
       top-route-4) within 10%, against 90%. With the values fitted on both
       levels the partition reads 31.6% of 2,403 nets (part-route-15). The
       release base reads 32.4% of 2,656 nets (base-part-3) and 41.2% of
       3,559 nets (base-top-6). The ECO runs no global routing.
     - ``rc_correlation``
   * - the top's own cells against the plan
     - 19,012 in the synthesized netlist of base-top-6 (synthesis report,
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
       modes at the slow and fast corners (eco2-w, base-top-6 and
       base-part-3). The LEF and
       the netlist with supplies are not compared with the views that
       sign-off read, and the top's Liberty is checked against flat timing
       only (see Hand-off views).
     - none

The figures of this page come from the flow's and the ECO's reports of the
routed databases, the project's checks on them and the sign-off runs of
base-part-3, base-top-6 and eco2-w. The cell positions and the chains'
buffer sites were read from the final DEFs of eco2-w and base-top-6. Of the
views of the hand-off step, only the manifests, the file sizes and SHA-256
figures, the reference pins of the SDC files, the antenna figures of the
top's LEF and the Liberty check were read for it, and the top's LEF was
compared with base-top-6's.
