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

Take the views of release 1.7: the top's from
``build/rmf_top_eco2/handoff/`` and the partition's from
``build/rmf_part/handoff/``. Release 1.7 is release 1.6 with one change of
the layout, in the clock tree stage. Each SRAM clock pin, in the partition
and at the top, now has a leaf buffer of its own (an sg13g2_buf_8), placed
and fixed on the free span nearest the pin, within 20 um. The buffer hangs
on the tree net whose arrival, with the buffer's delay, lies nearest the
SRAMs' target. At the top each partition clock pin is now driven through a
chain of one sg13g2_buf_8 instead of three (``cts_block_clock_delay``
0.01 ns instead of 0.15 ns). The antenna guard check now also fails on any
clock pin of an SRAM or partition whose driver stands more than 20 um from the
pin's row point. Release 1.7 meets the clk_core skew limit through the
hierarchy, which release 1.6 missed (see Clocks). The RTL, the constraints,
the floorplans, the pins, the outline and the antenna guards are release
1.6's. Both levels are laid out again from the clock tree stage on, and the
partition's database up to global placement is release 1.6's byte for byte.

Functional ECO 2 is made again in metal alone on the new base's routed top
(:doc:`eco`, section Metal-only ECO: ECO 2). Its script now ranks the spare
groups by their distance to the farthest pin that the change joins, and it
takes group spare_31, as releases 1.3 to 1.5 did. The ECO joins five spare
cells of the top with new wires, adds, removes and moves no cell, and does
not touch the partitions. The spare check no longer counts an antenna diode
on a spare flop's scan chain as a load. No stage of the base reads either
script, so the base is that of commit c2034e3.

The register port keeps the mend of release 1.3. A request whose reg_ack a
clk_reg edge has seen high is not captured again across either reset until
reg_req falls, and rdata_core has no reset. The base takes ECO 1 of release
1.1 into its RTL, so it holds the register LINES at 0x09 and reads ID as
0x524D4602. After ECO 2 a write to ID (0x00) or LINES (0x09) is ignored and
sets STATUS.ADDR_ERR, and ID reads 0x524D4603 (:doc:`interface`, section
Registers).

Every SRAM input, every partition input at the top and every gate that a
partition output drives, and in the partition every gate that an input port
drives, has an sg13g2_antennanp or its own tie cell within 20 um. The
guards of the SRAM and partition inputs are placed and fixed before global
placement, and the others at global routing (:doc:`flow`, section Antenna
guards). Sign-off's antenna check reads no metal or gate behind the pins of
the partitions and the SRAMs, so the project's own checks stand in for it
(see What is not signed off). The outline, the ports, the pins and their
order are those of release 1.1 (commit 8d25ca6) at both levels.

Every figure below names the run that made it. Runs base-part-4 and
base-top-7 are the base of both levels, built by the release run, one
``make -k signoff`` in a clean clone of commit c2034e3 (record "Release
1.7" in ``runs/``). Their final netlists and DEFs equal those of the
development build (runs base-part-m and base-top-m, record "Clock skew
through the hierarchy" in ``runs/``) byte for byte, which ``make
base-check`` confirmed in the release run. The same clone was then moved to
commit ddad7b0, release 1.7, and ``make -k signoff-eco2 eco2-checks
antenna-strict level-checks`` made ECO 2 on base-top-7 in
``build/rmf_top_eco2/`` (run eco2-y), signed it off and ran the project's
checks. Make compares the content of each stage's inputs, so this redid the
ECO from its first stage on and rebuilt nothing of the base. Figures of the
top come from eco2-y and from the project's checks on it (``make
eco2-checks``), and figures of the partition from base-part-4, which the
ECO does not touch. Run base-top-7 is named where a figure was read on it.
Section Differences from release 1.6 lists the figures that changed. When
the design is rebuilt, only the tables change.

Outline and pins
----------------

The outline, the pin edges and the layers follow :doc:`plan`, section
Floorplan, and ``flow/config/rmf_top.tcl``. They are release 1.1's and did
not change. The positions below were read from the final DEF of run
base-top-7, whose die area, partitions and SRAMs in their places and 194
pins with their shapes and layers are those of base-top-6's final DEF. The
final DEF of eco2-y has the die area, pins and components of base-top-7's,
and its sign-off found no change of ports, pins, outline or placement
([frozen] table). The pin comparison (``make pin-check``) found the 121
signal pins of rmf_part and the 192 of rmf_top equal to release 1.1's
floorplans on an earlier build of the same floorplan. The release run did
not run it, and the partition's pins and SRAM places in base-part-4 equal
those of base-part-3. x runs east from the west edge and y north from the south
edge. The centre line of the die is x = 1,530 um.

.. list-table:: Outline, runs base-top-7 and eco2-y (unchanged from release 1.1)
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

.. list-table:: Pin map, runs base-top-7 and eco2-y (unchanged from release 1.1)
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
of its pin (cell centre, read from the final DEF of base-top-7), so your
driver sees a short wire. The farthest are the delay cells behind the
spectral data inputs (37.8 um at sp_data[4]), and every other port has its
cell within 32 um (the output buffers of sp_ready and img_data[7] at
31.4 um). The north port buffers stand in the row strip between the north
partitions and the die edge. The clocks are the exception. clk_core drives
a root buffer 13 um from its pin and a second buffer 83 um down the
channel, and the root buffer of clk_reg stands 915 um south of its pin, in
the band, so your clk_reg driver sees that wire. The ECO moved no cell, so
these distances are eco2-y's too. The ECO's timing check and sign-off found
no slew, capacitance or fanout miss in eco2-y in any mode and corner, with
the sg13g2_buf_4 that the constraints put on every input, so both clock
inputs meet their slew limits. Note that reg_wdata[31:24] drive no cell.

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
     - 0.079% (0.95 mV), limit 1.5%
     - eco2-y, sign-off
   * - static drop, rmf_top, VSS
     - 0.085% (1.02 mV), limit 1.5%
     - eco2-y, sign-off
   * - static drop, rmf_part, VDD
     - 0.068% (0.81 mV), limit 1.5%
     - base-part-4, sign-off
   * - static drop, rmf_part, VSS
     - 0.061% (0.73 mV), limit 1.5%
     - base-part-4, sign-off
   * - power of one partition, workload run, typical corner (estimate)
     - 52.78 mW
     - base-part-4, sign-off
   * - power of the block, workload run, typical corner (estimate)
     - 256.86 mW, of which 52.78 mW in each partition
     - eco2-y, sign-off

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
block pin. Each arrival is the mean of its early and late arrival. Ahead of each
partition's clock pin, clk_core passes a chain of one sg13g2_buf_8 (a cell
named ``clkbuf_block_`` with a number), which sets the partitions' sinks a
little later than the top's own, and every SRAM clock pin, at both levels,
is driven by a leaf buffer of its own (cells named ``clkbuf_macro_`` with a
number, :doc:`plan`, section Clock tree).

.. list-table:: Clock insertion delay in func mode, runs eco2-y and base-part-4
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
     - 2.446
     - 2.833
     - 3.037
     - 0.591
   * - typ
     - clk_core
     - 14,672
     - 1.621
     - 1.865
     - 2.024
     - 0.403
   * - fast
     - clk_core
     - 14,672
     - 1.150
     - 1.319
     - 1.436
     - 0.287
   * - slow
     - clk_reg
     - 76
     - 0.927
     - 0.938
     - 0.946
     - 0.019
   * - typ
     - clk_reg
     - 76
     - 0.582
     - 0.589
     - 0.594
     - 0.012
   * - fast
     - clk_reg
     - 76
     - 0.392
     - 0.397
     - 0.400
     - 0.008

The specification's limits are 5.1 ns of insertion and 0.7 ns of skew, and
eco2-y meets both. The clk_core skew at the slow corner reads
0.591 ns, 109 ps inside its limit, and insertion reaches at most 3.037 ns.
The earliest clk_core sinks at the slow corner are the partitions' ping
memories (2.446 ns to 2.476 ns), and the latest, at every corner, is a
register of a partition (u_part0/u_ping.captured[16]_reg, 3.037 ns at the
slow corner). The partitions' registers lie between 2.632 ns and 3.037 ns
at the slow corner. The top's own sinks lie between 2.574 ns and 3.017 ns
there, the earliest being the clock pins of its SRAMs (2.574 ns to
2.582 ns) and its earliest register u_output.even_mag[11]_reg (2.580 ns).
At the fast corner the earliest sink is the A_CLK pin of the top's SRAM
u_accum.u_ram_i. The clk_core sinks include the spare flops, 44 at the top
and 30 in each partition, and the clk_reg sinks include the lockup latch of
chain 19. The means of the table are taken over every sink in the list that
the check writes. The ECO's router released and rerouted one clock net of
the top, clknet_6_52_0_clk_core_regs, so the 26 registers behind it arrive
up to 18 ps later in eco2-y than in base-top-7. No other sink moves by more
than 2.4 ps, and the skew and the latest sink do not change.

The partitions set the skew. Each partition's sinks spread over 0.589 ns at
the slow corner, from its earliest ping memory to its latest register
(u_part0: SRAMs 2.448 ns to 2.476 ns, registers 2.635 ns to 3.037 ns). The
leaf buffers bring a partition's four SRAM clock pins within 28 ps of each
other, and its registers spread over 0.402 ns. The four partitions lie
2.7 ps apart at their sinks (u_part3 earliest, u_part0 latest). By the
clock tree stage's estimate the four clock pins of base-top-7 read 1.268 ns
to 1.273 ns before the chain's buffer and 1.313 ns after it, within 0.9 ps
of each other, and each chain's buffer has its output pin 13.5 um to
16.6 um from its partition's clock pin (straight line, final DEF of
base-top-7). The clock tree stage placed the SRAMs' leaf buffers with their
output pins 9.8 um to 17.9 um from their pins' row points in the partition
and 5.9 um to 17.4 um at the top. The top's sinks lie inside the window
that the partitions' sinks leave within the skew limit (:doc:`plan`,
section Clock tree).

The port budgets below count from the mean arrival at the top's own
registers, which sign-off gives as 2.817 ns (slow), 1.821 ns (typ) and
1.281 ns (fast) for clk_core and 0.938 ns (slow) for clk_reg in eco2-y.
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

.. list-table:: Worst slack of the top, run eco2-y, in ns (estimates)
   :header-rows: 1

   * - mode
     - corner
     - setup, sign-off
     - hold, sign-off
     - setup, flow
     - hold, flow
   * - func
     - slow
     - +0.150
     - +0.290
     - +0.150
     - +0.290
   * - func
     - typ
     - +1.433
     - +0.165
     - +1.442
     - +0.165
   * - func
     - fast
     - +2.163
     - +0.080
     - +2.172
     - +0.080
   * - shift
     - slow
     - +2.661
     - +0.290
     - +2.661
     - +0.290
   * - shift
     - typ
     - +4.524
     - +0.165
     - not timed
     - not timed
   * - shift
     - fast
     - +5.566
     - +0.080
     - +5.566
     - +0.080

The sign-off columns come from the sign-off run on eco2-y. The flow
columns come from the ECO's timing check (``reports/eco_timing.txt`` of
eco2-y), which times the ECO top on its own extraction in every mode and
corner that the flow times, and agree with the flow's routed timing report
of eco2-y. Both read the partitions through their timing models, which is
why the slacks are marked as estimates. The total negative slack is 0 in every mode and corner. The
worst setup path (func, slow) runs inside the top, from
u_coef.part_q[32]_reg to cf_data[20]_reg, with +0.150 ns in both. At the
typical and fast corners sign-off's worst setup path is the image port's,
from the img_ready input to img_data[10]_reg, on its budget of 3.70 ns.
Sign-off's worst hold path (fast) runs from u_input.fifo[6][28]_reg to the
scan input of the spare flop spare_28_flop.

.. list-table:: Worst slack flat through the hierarchy, runs eco2-y and base-part-4, in ns
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.150
     - +0.290
   * - func
     - fast
     - +2.163
     - +0.077
   * - shift
     - slow
     - +2.661
     - +0.290
   * - shift
     - fast
     - +5.566
     - +0.077

The flat figures come from the flat timing check of ``make eco2-checks``,
and the total negative slack is 0 there too. Flat timing reads every
netlist with its extracted parasitics, so it also sees the partitions'
own paths. Its worst setup path (func, slow) is the top's own, from
u_coef.part_q[32]_reg to cf_data[20]_reg, with the +0.150 ns that sign-off
reads on it. The partition's own worst setup path has +0.276 ns in
base-part-4's sign-off. Flat timing's worst hold path (func, fast) lies
inside a partition, from u_part0/u_fft.u_tw1.product_ac[8]_reg to the scan
input of u_part0/u_fft.u_tw1.product_ac[7]_reg, at +0.077 ns. The
partition's own sign-off of base-part-4 reads its worst hold at the fast
corner on another path, at +0.074 ns.

The top's own paths agree with the ECO's timing check. At the fast corner
flat timing's worst setup path is the image port's, from img_ready to
img_data[10]_reg, at +2.163 ns against +2.172 ns in the ECO's timing check
and +2.163 ns in sign-off. The shift setup at the slow corner (+2.661 ns,
from u_regs.addr_capture[6]_reg to cfg_range_step[2]_reg) and the func hold
at the slow corner (+0.290 ns) are the same figures in all three.

The paths between the levels are another matter. Sign-off and the flow read
each partition through its timing model, whose clock tree path is a fixed
delay that does not follow the clock slew at the partition's pin. The
buffer ahead of each partition's clock pin sharpens that slew, which
shortens the tree inside the partition. Flat timing sees this, and the
model does not. The model therefore launches a path out of a partition
later than flat timing, and in release 1.4, with chains of three buffers,
sign-off read hold from a partition to the top 40 to 48 ps better than flat
timing (eco2-s). For example, the path from u_part2/bm_re[0] to
u_accum.in_re[22]_reg read +0.265 ns of hold at the fast corner in the
sign-off of eco2-s and +0.223 ns flat. In eco2-y flat timing's worst hold
path out of a partition runs from u_part1/bm_re[1]_reg to
u_accum.in_re[12]_reg, at +0.114 ns at the fast corner. It read +0.126 ns
in base-top-7, and its capture register is one of the 26 behind the clock
net that the ECO rerouted (see Clocks). Its sign-off figure
was not read, because sign-off's reports list only the worst paths of each
group. The worst hold path into a partition reads +0.154 ns flat at the
fast corner, from u_input.wr_addr[6]_reg to
u_part3/u_ping.write_address[6]_reg. It must cover the 0.050 ns by which
the partitions' registers come after the top's at that corner
(:doc:`constraints`, section Partition budgets). Flat timing is the binding
figure for the paths between the levels.

.. list-table:: Other figures at the ports
   :header-rows: 1

   * - figure
     - value
     - run
   * - worst removal slack, shift mode, fast corner (estimate)
     - +0.318 ns in sign-off, +0.310 ns in the flow's routed timing report
     - eco2-y
   * - spread of the port registers' clock arrival (sign-off's port skew)
     - 0.130 ns, from the clk_core port registers at the slow corner, in
       func and shift mode alike (u_output.g_entry[27].word[7]_reg at
       2.946 ns against the mean of 2.817 ns)
     - eco2-y, sign-off

Scan
----

Every flop is a scan flop. In shift mode scan_en = 1 and test_mode = 1,
both clocks run at 25 MHz in phase from the tester, and the reset pins reach
the registers directly. The budgets of the scan and reset pins in shift
mode are 25% of the 40 ns period, and every functional port keeps its func
mode budget. scan_out is 0 in the RTL and is connected only by the flow's
scan stitching.

.. list-table:: Scan chains, runs eco2-y and base-part-4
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
of 1,244 cycles through all 20 chains of the routed netlists of eco2-y and
base-part-4 without a failure, and the floorplan check of the same target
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
For release 1.7 the release run wrote them into
``build/rmf_top_eco2/handoff/`` (from run eco2-y, ``make eco2-checks``) and
``build/rmf_part/handoff/`` (from run base-part-4, ``make handoff``). Each
folder holds a ``manifest.json`` that lists every file with its kind,
corner or mode, size and SHA-256, and records once the commit that wrote the
folder and whether its working tree was clean. The partition's manifest
records commit c2034e3 with a clean working tree, and the top's records
commit ddad7b0 with a modified one, because the sign-offs had by then
rewritten ``runs/signoff.csv`` in the clone (``--record``), and the clone
held no other change. You integrate rmf_top from
``build/rmf_top_eco2/handoff/``. The base's folder ``build/rmf_top/handoff/``
(from base-top-7, commit c2034e3) holds the top without ECO 2, which reads
ID as 0x524D4602. The partition's folder is there for a flat check of the
partitions and is not needed to place the block.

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

.. list-table:: Sizes of the views in bytes, runs eco2-y and base-part-4
   :header-rows: 1

   * - view
     - ``rmf_top.*`` (eco2-y)
     - ``rmf_part.*`` (base-part-4)
   * - ``.gds``
     - 60,856,434
     - 27,757,220
   * - ``.lef``
     - 44,744
     - 29,691
   * - ``.slow.lib``
     - 147,260
     - 86,567
   * - ``.typ.lib``
     - 147,250
     - 86,565
   * - ``.fast.lib``
     - 147,237
     - 86,578
   * - ``.pg.v``
     - 4,145,120
     - 3,759,464
   * - ``.v``
     - 3,320,590
     - 2,992,506
   * - ``.slow.spef``
     - 25,718,603
     - 22,765,794
   * - ``.typ.spef``
     - 25,718,602
     - 22,765,793
   * - ``.fast.spef``
     - 25,718,603
     - 22,765,794
   * - ``.func.sdc``
     - 76,712
     - 52,460
   * - ``.shift.sdc``
     - 77,226
     - 52,579

The top's GDS, netlist without supplies and SPEF have the SHA-256 of
eco2-y's final files, and the partition's those of base-part-4's final
files, which flat timing, clock insertion and the scan shift simulation
read. The partition's Liberty files are the files of
``build/rmf_part/abstract/``, with the same SHA-256. ``rmf_top.gds`` is the
GDS that the ECO's sign-off configuration names. In the sign-off of eco2-y
its DRC ran 862 KLayout rules with no violation, and LVS compared 96,645
instances, 30,648 nets and 194 ports with no fault. Both
read rmf_part and the kit's two-port SRAM as black boxes, and the partition
passed its own DRC and LVS in the sign-off of base-part-4. Density was not
checked.

The top's LEF is byte for byte base-top-7's hand-off LEF, since the ECO
changes no pin. It was compared with release 1.6's LEF (base-top-6). Its
pins, their shapes and its obstructions are the same, and only the gate
areas of three inputs differ (rst_reg_n, scan_in[16] and scan_in[19]). Its obstructions
cover every layer from Metal1 to TopMetal2 from y = 6.93 um to the north
edge, so a strip of 6.93 um along the south edge is left open. Its 192
signal pins, with their layers and shapes, equal those of release 1.1's
floorplan (``make pin-check``, run on an earlier build of the same
floorplan).

The antenna guards cover the pins inside the block. Every input of a
partition or an SRAM and every gate behind a partition output has a diode
or its own tie cell within 20 um, and every clock pin of a partition or an
SRAM has its driver within 20 um. The guard check passes on eco2-y and
base-top-7 (1,064 guarded pins and 8 clock pins) and on base-part-4 (694
and 4). The strict antenna deck (``make antenna-strict``) found no item in
the GDS of eco2-y or base-top-7. The top's
own input ports are not guarded, and your antenna check must cover the wire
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
runs on the views of eco2-y, compares them with flat timing of the netlists
and SPEF at every corner, for named ports of each interface (sp_valid,
sp_sow, sp_data[0], sp_data[31], sp_ready, img_ready, img_valid, img_eol,
img_data[0], img_data[31], reg_req, reg_we, reg_addr[0], reg_wdata[0],
reg_ack, reg_rdata[0] and reg_rdata[31]). In runs eco2-y and base-part-4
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
  example ``cfg_range_start[0]_reg/CLK``) as reference pins of the port
  delays, so they must be read with the netlist of the block and cannot be
  applied to the Liberty model alone. Each names the register nearest the
  mean clock arrival in its own extraction, so a rebuilt top can name other
  reference pins. In release 1.7 eco2-y's SDC files equal base-top-7's and
  name ``cfg_range_start[0]_reg/CLK`` for clk_core and ``reg_ack_reg/CLK``
  for clk_reg.

Differences from release 1.6
----------------------------

These figures changed from release 1.6 to release 1.7. The release 1.6
figures are those of runs eco2-w, base-top-6 and base-part-3, and the
release 1.7 figures those of runs eco2-y, base-top-7 and base-part-4, each
read from its own release run. The layer RC correlation is the base's, since
the ECO runs no global routing. The RTL, the registers, the scan chains, the
pins, the antenna guards and the spare groups did not change. Slacks are in
ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - clk_core earliest and latest sink and skew, slow corner
     - 2.536 ns, 3.265 ns, 0.729 ns (limit 0.7 ns)
     - 2.446 ns, 3.037 ns, 0.591 ns
   * - clk_core skew, typical and fast corners
     - 0.531 ns and 0.384 ns
     - 0.403 ns and 0.287 ns
   * - spread of one partition's own sinks, slow corner
     - 0.716 ns
     - 0.589 ns
   * - a partition's SRAM clock pins and its registers apart, slow
       corner (u_part0)
     - 0.133 ns and 0.414 ns
     - 0.028 ns and 0.402 ns
   * - partitions apart at their sinks, slow corner
     - 13.4 ps
     - 2.7 ps
   * - partitions' mean register arrival after the top's, slow, typ and
       fast
     - 0.240, 0.194 and 0.143 ns
     - 0.022, 0.058 and 0.050 ns
   * - clk_reg latest sink and skew, slow corner
     - 0.939 ns, 0.022 ns
     - 0.946 ns, 0.019 ns
   * - mean clk_core arrival at the top's registers, slow corner, sign-off
     - 2.813 ns
     - 2.817 ns
   * - port skew, sign-off
     - 0.158 ns
     - 0.130 ns
   * - buffers ahead of each partition clock pin
     - 3
     - 1
   * - macro clock pins whose driver stands beyond 20 um (guard check)
     - not checked
     - none of 4 (rmf_part) and 8 (rmf_top)
   * - placed cells and cell area of the top
     - 27,361, 492,749 um^2
     - 27,475, 494,364 um^2
   * - cell area of the partition
     - 436,501 um^2
     - 436,688 um^2
   * - instances and nets of the top compared by LVS
     - 96,605 and 30,548
     - 96,645 and 30,648
   * - setup slack, func, slow, sign-off and flow (estimate)
     - +0.148 and +0.143
     - +0.150 and +0.150
   * - hold slack, func, fast, sign-off and flow (estimate)
     - +0.079
     - +0.080
   * - setup slack, shift, slow, sign-off, flow and flat
     - +1.918
     - +2.661
   * - removal slack, shift, fast, sign-off and flow (estimate)
     - +0.148 and +0.148
     - +0.318 and +0.310
   * - setup and hold slack of the partition, sign-off
     - +0.207 and +0.067
     - +0.276 and +0.074
   * - worst setup path, func, slow, flat
     - img_ready to img_data[21]_reg, in the top, +0.148
     - u_coef.part_q[32]_reg to cf_data[20]_reg, in the top, +0.150
   * - setup slack, func, fast, flat
     - +2.157
     - +2.163
   * - worst hold path, fast, flat
     - u_part0/focused_re[6]_reg to u_part0/u_fft.u_bf1.delay_re[347]_reg,
       in the partition, +0.069
     - u_part0/u_fft.u_tw1.product_ac[8]_reg to
       u_part0/u_fft.u_tw1.product_ac[7]_reg, in the partition, +0.077
   * - hold slack into and out of a partition, fast, flat
     - +0.090 and +0.214
     - +0.154 and +0.114
   * - static drop of the top, VDD and VSS
     - 0.106% and 0.083%
     - 0.079% and 0.085%
   * - power of the partition and of the block (estimate)
     - 52.74 mW and 256.68 mW
     - 52.78 mW and 256.86 mW
   * - spare group taken by ECO 2, and its distance as the script ranks it
     - spare_30, 107.5 um from the centroid of the joined pins
     - spare_31, 212.4 um from the farthest joined pin
   * - longest wire of ECO 2, and wires over 150 um
     - 296.3 um, 1 of 15
     - 213.9 um, 6 of 15
   * - nets rerouted by ECO 2, ECO stage and sign-off
     - 16 (2 released) and 15
     - 28 (14 released, in three rounds) and 28
   * - least setup and hold slack through the taken cells
     - +2.471 and +0.184
     - +3.065 and +0.411
   * - layer RC correlation, nets within 10%, rmf_part and rmf_top
     - 32.4% of 2,656 and 41.2% of 3,559
     - 32.4% of 2,660 and 41.2% of 3,635

The sinks and arrival offsets come from the clock insertion check, the
flat slacks from the flat timing check, the ECO's figures from its reports
and sign-off, and the other figures from the sign-off runs and the flow's
reports. The top's own cells in the synthesized netlist (19,012) did not
change, and neither did the static drop of the partition (0.068% and
0.061%) or the farthest cell from a spare group (134.4 um at the top,
137.3 um in the partition).

The clock tree stage now gives each SRAM clock pin a leaf buffer of its own
beside the pin, so a partition's four SRAM clock pins arrive within 28 ps
of each other instead of 0.133 ns, and its own sinks spread over 0.589 ns
instead of 0.716 ns. The top drives each partition clock pin through one
buffer instead of three, and the partitions' mean register arrival now
comes 0.022 ns to 0.058 ns after the top's, against 0.143 ns to 0.240 ns.
The clk_core skew through the hierarchy falls from 0.729 ns to 0.591 ns and
meets the limit of 0.7 ns (see Clocks, and :doc:`plan`, section Clock
tree). Both levels were laid out again from the clock tree stage on, so the
slacks moved. The worst func setup path of the top is now inside the top,
from u_coef.part_q[32]_reg to cf_data[20]_reg, and the shift setup at the
slow corner gained 0.74 ns. The partition's own worst setup path gained
69 ps. Because the partitions' registers now come only 0.050 ns after the
top's at the fast corner, the hold of the paths into a partition grew from
+0.090 ns to +0.154 ns flat. That of the paths out of a partition fell from
+0.214 ns to +0.126 ns on the base, and to +0.114 ns on the ECO top, whose
rerouted clock net delays the capture register (see Port timing).

ECO 2 now takes group spare_31, where release 1.6 took spare_30, because
its script ranks the groups by their distance to the farthest joined pin
(:doc:`eco`, section Metal-only ECO: ECO 2). Six of its wires exceed
150 um, but the longest is 82 um shorter than in release 1.6, and the paths
through the taken cells gained slack. The router released 14 neighbours in
three rounds, among them the clock net clknet_6_52_0_clk_core_regs, so
sign-off counts 28 rerouted nets against its limit of 30.

What is not signed off
----------------------

The release run of commit c2034e3, one ``make -k signoff`` in a clean clone
with the locked limits beside it, gave ``SIGNOFF PASS rmf_part`` (29
checks) and ``SIGNOFF PASS rmf_top`` (30, the base top). In the same clone
at commit ddad7b0, ``make -k signoff-eco2 eco2-checks antenna-strict
level-checks`` gave ``SIGNOFF PASS rmf_top_eco2`` (31), on the runs whose
figures this page gives. Flat timing, the clock insertion check, the scan
shift simulation and the Liberty check passed on the base and on the ECO
top. The antenna guard check and the spare check passed at both levels and
on the ECO top, the strict antenna deck passed on both tops, and the
floorplan checks and the stage margins of both levels passed. Every bad
input that these targets run failed as it must. The layer RC correlation
(``make rc-correlation``, part of ``make level-checks``) failed at both
levels, so ``make level-checks`` failed, and this alone ended the second
make run with exit status 2. The block is therefore not signed off by the project's own rule. One of
its flow targets misses, and sign-off's antenna check cannot read the pins
that the guards protect. Each open item stands below with its row in
``signoff/pending`` where it has one.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - pending row
   * - antennas behind the partitions' and SRAMs' pins
     - Sign-off's antenna check reads no metal or gate behind these pins.
       The guard check passes at both levels and on the ECO top, clock pins
       included, and both of its bad inputs fail it. The strict antenna
       deck finds no item in the GDS of either top (eco2-y and base-top-7).
       Both are the project's checks, not sign-off's.
     - ``antenna_gds``
   * - layer R and C of global routing against extraction, nets of 100 um
       and more
     - best figures 40.7% of 2,460 nets (rmf_part, part-route-14, with the
       values fitted on the partition) and 40.2% of 3,613 nets (rmf_top,
       top-route-4) within 10%, against 90%. With the values fitted on both
       levels the partition reads 31.6% of 2,403 nets (part-route-15). The
       release base reads 32.4% of 2,660 nets (base-part-4) and 41.2% of
       3,635 nets (base-top-7). The ECO runs no global routing.
     - ``rc_correlation``
   * - the top's own cells against the plan
     - 19,012 in the synthesized netlist of base-top-7 (synthesis report,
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
       modes at the slow and fast corners (eco2-y, base-top-7 and
       base-part-4). The LEF and the netlist with supplies are not compared
       with the views that sign-off read, and the top's Liberty is checked
       against flat timing only (see Hand-off views).
     - none

The figures of this page come from the flow's and the ECO's reports of the
routed databases, the project's checks on them and the sign-off runs of
base-part-4, base-top-7 and eco2-y. The cell positions and the chains'
buffer positions were read from the final DEF of base-top-7, whose pins and
components eco2-y keeps. Of the views of the hand-off step, only the
manifests, the file sizes and SHA-256 figures, the reference pins of the
SDC files, the antenna figures of the top's LEF and the Liberty check were
read for it, and the top's LEF was compared with base-top-6's.
