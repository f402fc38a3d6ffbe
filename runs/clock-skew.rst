Clock skew through the hierarchy
================================

The question
------------

Release 1.6 missed the clk_core skew limit through the hierarchy: 0.729 ns
at the slow corner against 0.7 ns (``make clock-insertion`` and ``make
eco2-insertion`` in its release run, base-part-3, base-top-6 and eco2-w).
Its earliest sink was an SRAM clock pin of u_part3 (2.536 ns), its latest
a register of u_part0 (u_ping.captured[16], 3.265 ns). Release 1.5 had read
0.695 ns.

What the partition's tree did
-----------------------------

``flow/cts.tcl`` took the four ping SRAMs' clock pins off their net before
the tree was built and hung each afterwards on the tree net whose arrival
lay nearest the mean register arrival less 0.4 ns, with distance counted
at 1 ps/um. The tree nets near the SRAM channel are few, and all four pins
went on two sg13g2_buf_16 nets whose drivers stood 160 to 391 um away
(``build/rmf_part/logs/cts.log`` of base-part-3):

.. code-block:: text

   cts: mean register arrival 1.860 ns, SRAM clock target 1.460 ns
   cts: u_ping.u_bank0_ram0.u_macro/A_CLK on clknet_3_3_0_clk_core_regs, 1.467 ns at the driver, 391 um away
   cts: u_ping.u_bank0_ram1.u_macro/A_CLK on clknet_2_3_1_clk_core_regs, 1.320 ns at the driver, 210 um away
   cts: u_ping.u_bank1_ram0.u_macro/A_CLK on clknet_3_3_0_clk_core_regs, 1.467 ns at the driver, 340 um away
   cts: u_ping.u_bank1_ram1.u_macro/A_CLK on clknet_2_3_1_clk_core_regs, 1.320 ns at the driver, 160 um away

Read with the partition's extracted parasitics at the slow corner (an
OpenSTA session on base-part-3's final database, its slow SPEF and its
hand-off SDC, from the partition's clock pin), its sinks lay as follows.
The SRAMs sat 0.30 ns before the earliest register, while the target put
them 0.4 ns before the mean.

.. list-table::
   :header-rows: 1

   * - sinks
     - base-part-3
   * - SRAM clock pins (bank0/bank1 ram1, ram0)
     - 1.245 ns, 1.378 ns
   * - registers on the ungated tree (1,038)
     - 1.547 to 1.813 ns
   * - registers behind the 17 clock gates
     - 1.620 to 1.959 ns
   * - latest branch: u_ping.g_capture[3] (32 registers)
     - 1.876 to 1.959 ns
   * - spread of the partition's own sinks
     - 0.714 ns

The gated branches of u_ping.g_capture[0], [2] and [3] and of the FFT's
first delay line ended 0.06 to 0.16 ns later after extraction than the
tree stage's estimate had put them (u_ping.g_capture[3]: 1.758 ns by the
estimate, 1.915 ns mean after extraction), because their long wires in the
SRAM channel read low in the estimate; that part is not changed here.

Trials on the partition's tree
------------------------------

Each trial ran ``flow/cts.tcl`` from the working tree at 4 threads on a
copy of base-part-3's placed database (which the development build below
reproduces byte for byte up to global placement), and was read from the
stage's log.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - sram-buf-a
     - each SRAM clock pin gets a leaf buffer (sg13g2_buf_8) at its row
       point, and the buffer's input moves to the net chosen with the
       stage's distance weight of 1 ps/um for the target less the
       buffer's delay as the estimate reads it (0.123 ns)
     - bank0_ram0's buffer went on delaynet_11_clk_core (1.039 ns at its
       driver, 76 um away): its pin read 1.145 ns against 1.460 ns, the
       others 1.468 to 1.489 ns. The weight keeps the wire short but
       takes a net 0.3 ns early.
   * - sram-buf-b
     - the wire to the buffer counted as delay at 0.12 ps/um (read off
       sram-buf-a: 0.025 ns at 160 to 210 um, 0.04 ns at 339 um), no
       other weight
     - all four pins on target, 1.465 to 1.469 ns, but both ram0 buffers
       on delaynet_2_clk_core, 1,062 and 1,012 um away
   * - sram-buf-c
     - the wire counted once more at that rate in the choice, so that of
       two nets that reach the target alike the nearer wins
     - the ram0 buffers on clknet_2_1_1_clk_core_regs (390 and 339 um),
       the ram1 buffers on clknet_2_3_1_clk_core_regs (210 and 160 um);
       pins 1.468 to 1.498 ns. The flow keeps this choice.
   * - sram-buf-d
     - as sram-buf-c, each buffer then placed by the diode placer of
       ``flow/antenna.tcl`` on the free span nearest its pin's row point
       (cells shifted by up to 10 um) and fixed, aimed so that its
       output pin lands within 20 um less one row
     - buffers' output pins 9.8 to 17.9 um from their pins' row points;
       arrivals as in sram-buf-c. In the development build m1, which had
       sram-buf-c's stage, the legalizer had pushed bank0_ram0's buffer
       to 28.7 um.

Trial bist-tie: guarding the BIST clock pins
--------------------------------------------

The guard check's new clock rule (a macro clock pin's driver within
20 um of its row point) also listed the SRAMs' BIST clock pins, which tie
cells hold low. Treated as tied inputs, so that the flow places their ties
beside them before global placement like any other SRAM input's, they
would have been four more fixed cells in the partition. On base-part-3's
final database this variant of the check found two of the four BIST ties
beyond 20 um (u_ping.u_bank0_ram1 and u_ping.u_bank1_ram1). The partition
was then built from global placement with it (development build m0, at 8
threads): global placement differed from base-part-3, the wire length at
global route grew from 1,480,233 um to 1,558,123 um, and global route
stopped with 110 overflows (Metal2 25, Metal3 19, Metal4 53, Metal5 13),
all in the SRAM channel between y = 633 and 700 um (GRT-0116). The BIST
clock pins were therefore left as they were: a tied clock pin is neither
guarded nor measured by the guard check, and only the strict deck reads it.

Development build m1
--------------------

Both levels from the working tree with sram-buf-c's tree stage and the
top's chain asked for 0.01 ns instead of 0.15 ns (one buffer a pin instead
of three; ``flow/config/rmf_top.tcl`` gives the window that led to it), at
8 threads in the development folder, partition from global placement
(equal to base-part-3 byte for byte up to there) and top from its
placement. The clock insertion check on its routed levels:

.. code-block:: text

   corner  clock     sinks  min ns  max ns  skew ns  latest sink                          earliest sink
   slow    clk_core  14672   2.450   3.071    0.620  u_part2/u_ping.captured[16]_reg/CLK  u_part1/u_ping.u_bank1_ram0.u_macro/A_CLK
   typ     clk_core  14672   1.620   2.039    0.419  u_part2/u_ping.captured[16]_reg/CLK  u_part1/u_ping.u_bank1_ram0.u_macro/A_CLK
   fast    clk_core  14672   1.141   1.442    0.300  u_part2/u_ping.captured[16]_reg/CLK  u_accum.u_ram_i.u_macro/B_CLK

The partition's SRAM clock pins read 1.357 to 1.385 ns from its pin after
extraction, 0.11 ns earlier than the tree stage's estimate (1.468 to
1.498 ns), and its registers 1.543 to 1.972 ns: its own spread fell from
0.714 ns to 0.615 ns. The chain's one buffer put the pins at 1.309 ns by
the estimate (1.262 to 1.267 ns before it), and the partitions' sinks
0.208 ns earlier than in base-top-6. Flat timing passed (setup +0.150 ns,
hold +0.049 ns at the fast corner inside u_part1, hold into a partition
+0.113 ns). The partition's post-route timing read setup +0.279 ns and
hold +0.045 ns at the fast corner. The guard check's clock rule failed on
bank0_ram0's buffer, which the legalizer had pushed to 28.7 um (trial
sram-buf-d mends that); at the top it passed on all eight macro clock
pins.

Development build m
-------------------

The flow of commit c2034e3 (sram-buf-d's tree stage, one chain buffer a
partition clock pin, the guard check's clock rule), both levels at 8
threads in the development folder: the partition from global placement,
whose database equalled base-part-3's byte for byte, and the top from its
placement (runs base-part-m and base-top-m). ``runs/base.sha256`` holds
their final netlists' and DEFs' hashes.

The partition's tree stage put the four SRAM clock buffers 9.8 to 17.9 um
from their pins' row points, and the top's 5.9 to 17.4 um; the estimate
read the partition's SRAM pins at 1.468 to 1.498 ns against a target of
1.460 ns, and the top's at 2.690 to 2.706 ns against 2.710 ns. The top's
chain of one buffer read the partition pins at 1.313 ns (1.268 to 1.273 ns
before it). After extraction, from the partition's own pin at the slow
corner, the SRAMs read 1.363 to 1.391 ns and the registers 1.550 to
1.950 ns, a spread of 0.587 ns (u_ping.g_capture[3], 1.867 to 1.950 ns,
is still the latest branch). Hold repair after the tree inserted 509
delay cells, as in base-part-3.

.. code-block:: text

   clock_insertion: PASS, insertion at most 3.037 ns (clk_core slow) against 5.1 ns, skew at most 0.591 ns (clk_core slow) against 0.7 ns (37 s)
   slow    clk_core  14672   2.446   3.037    0.591  u_part0/u_ping.captured[16]_reg/CLK  u_part3/u_ping.u_bank1_ram0.u_macro/A_CLK
   typ     clk_core  14672   1.621   2.024    0.403  u_part0/u_ping.captured[16]_reg/CLK  u_part3/u_ping.u_bank1_ram0.u_macro/A_CLK
   fast    clk_core  14672   1.149   1.436    0.287  u_part0/u_ping.captured[16]_reg/CLK  u_accum.u_ram_i.u_macro/A_CLK

The top's sinks lie from 2.573 ns to 3.017 ns at the slow corner, inside
the window from 2.337 ns to 3.146 ns that the partitions' sinks (SRAMs
from 2.446 ns, registers to 3.037 ns) leave. The partitions' mean register
arrival comes 0.022 ns (slow), 0.058 ns (typ) and 0.050 ns (fast) after
the top's, against 0.240, 0.194 and 0.143 ns in base-top-6. Post-route
timing: partition setup +0.276 ns (slow), hold +0.074 ns (fast); top
setup +0.150 ns, hold +0.080 ns. The guard check passed on both levels,
clock pins included (4 of 4 and 8 of 8), and its two bad inputs failed it
on the partition (``make antenna-guards``; at the top the check alone
ran).
On the first try the clock-driver bad input failed for the wrong reason
(the fixed buffer could not be moved, ODB-0359) and the target's check
that the report names the pin caught it; the case now releases the
buffer before moving it.

Release run
-----------

The release run of c2034e3 rebuilt both levels from an empty folder equal
to base-part-m and base-top-m (``make base-check``), as runs base-part-4
and base-top-7, and its clock insertion check read the same figures. Its
ECO 2 stopped at the choice of spare cells on the new top, which commit
ddad7b0 mends (record "Release 1.7").
