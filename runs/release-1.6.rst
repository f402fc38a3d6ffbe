Release 1.6
===========

Release run of commit 17b33f1
-----------------------------

``make -j3 -k signoff SIGNOFF_ARGS="--record -j 5"`` ran in a clean clone
of commit 17b33f1, with an empty build folder and the locked limits beside
it, at 8 threads, from 09:58 to 11:22 UTC, without a stop. It built both
levels from the RTL (runs base-part-3 and base-top-6), ECO 2 on the new
base (run eco2-w) and signed off all three:

.. code-block:: text

   SIGNOFF PASS rmf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rmf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rmf_top_eco2: 31 passed; not applicable: rebuilt, faults, record

DRC passed at every level (839 s for the partition, 1,288 s and 1,485 s
for the two tops), and LVS (10 of 10, 11 of 11, 11 of 11). ``make
base-check`` passed: both levels equal the development build base-part-l
and base-top-l byte for byte.

.. code-block:: text

   build/rmf_part/final.v: OK
   build/rmf_part/final.def: OK
   build/rmf_top/final.v: OK
   build/rmf_top/final.def: OK
   base-check: the altered record failed, as it must

The run's ``--record`` wrote the figures of the three levels into
``runs/signoff.csv``.

The antenna checks
------------------

The release's reason, the antenna guards behind the macro pins (record
"Antenna guards"), passed both of the project's checks:

.. code-block:: text

   guard_check: PASS (build/rmf_part/reports/final_guards.txt)
   antenna-guards: the check failed with the diodes of a guarded pin taken off, as it must
   guard_check: PASS (build/rmf_top/reports/final_guards.txt)
   Strict antenna deck, build/antenna/rmf_top.lyrdb: 0 items on 0 gates, 0 over 220 or on another rule, 0 marginal
   Strict antenna deck, build/antenna/rmf_top_eco2.lyrdb: 0 items on 0 gates, 0 over 220 or on another rule, 0 marginal
   antenna-strict-bad: the deck flagged the plate case's unprotected gate alone, as it must

The guard check of the ECO top (``make eco2-guards``) passed as well. The
same deck found 12 gates over the limit on release 1.5's rebuilt top,
scan_in[1] of u_part3 at 549.0 among them (run r15-strict).

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_top, release 1.5 (base-top-5)
     - rmf_top, release 1.6 (base-top-6)
     - rmf_top_eco2, release 1.6 (eco2-w)
   * - func setup, slow / typ / fast (ns)
     - +0.060 / +1.439 / +2.168
     - +0.148 / +1.443 / +2.157
     - +0.148 / +1.443 / +2.157
   * - func hold, slow / typ / fast (ns)
     - +0.281 / +0.151 / +0.072
     - +0.284 / +0.171 / +0.079
     - +0.284 / +0.171 / +0.079
   * - shift setup, slow / typ / fast (ns)
     - +2.248 / +4.328 / +5.475
     - +1.926 / +4.138 / +5.366
     - +1.918 / +4.133 / +5.364
   * - clk_core mean arrival at the top's registers, slow (ns)
     - 2.821
     - 2.813
     - 2.813
   * - port skew (ns)
     - 0.165
     - 0.158
     - 0.158
   * - static IR drop
     - 0.092% (1.10 mV)
     - 0.106% (1.27 mV)
     - 0.106% (1.27 mV)
   * - power
     - 256.76 mW
     - 256.68 mW
     - 256.68 mW
   * - placed cells, cell area
     - 27,476, 495,640 um^2
     - 27,361, 492,749 um^2
     - 27,361, 492,749 um^2

The partition's figures are base-part-3's: setup +0.207 ns (slow), hold
+0.067 ns (fast), against base-part-2's +0.020 ns and +0.068 ns. ECO 2 took
five cells of group spare_30, 107.5 um from the centroid of its joined
pins, routed its 14 touched nets and released 2 neighbours; sign-off
counts 15 nets rerouted and no cell added, removed, resized or moved.

The project's checks
--------------------

Flat timing, the scan shift of all 20 chains, the four-state runs, the
assertion run, the Liberty check of both tops' models (156 figures within
2 ps), the stage margins, the spare checks (every cell within 137.3 um of
a group in the partition and 134.4 um at the top) and the antenna checks
passed, each with its bad input failing as it must. Three make targets
failed:

.. code-block:: text

   clock_insertion: FAIL, 1 over the limits: clk_core slow skew 0.729 ns (42 s)
   clock_insertion: FAIL, 1 over the limits: clk_core slow skew 0.729 ns (48 s)
   rc_correlation: 32.4% within 10%, against 90% required
   rc_correlation: 41.2% within 10%, against 90% required

The first two are ``make clock-insertion`` and ``make eco2-insertion``,
the last two ``make level-checks`` (partition, then top). The RC
correlation is the known open item. The skew is new:

.. list-table:: clk_core sinks at the slow corner (ns), make clock-insertion
   :header-rows: 1

   * - region
     - release 1.5 rebuilt (r15-top)
     - release 1.6 (base-top-6)
   * - rmf_top registers
     - 2.561 to 3.034
     - 2.541 to 3.062
   * - u_part0 SRAMs
     - 2.496 to 2.584
     - 2.549 to 2.682
   * - u_part0 registers
     - 2.808 to 3.180
     - 2.851 to 3.265
   * - skew through the hierarchy
     - 0.695
     - 0.729

A partition's own sinks now spread over 0.716 ns (u_part0), more than the
limit by themselves, so no delay at the partition's clock pin can bring
the skew back. The partition was laid out again around the guards fixed in
its SRAM channel (172 diodes and 436 tie cells), and its tree, built on
that placement, clocks the four SRAMs 0.133 ns apart (0.088 ns before) and
the registers 0.414 ns apart (0.372 ns). Its setup margin grew from 20 ps
to 207 ps, which leaves room for a smaller SRAM clock lead than the
0.4 ns of ``cts_macro_clock_lead``. That change was not made in this
release; trial lead-a below shows that the setting alone does not move the
SRAMs.

Trial lead-a
------------

A copy of the development build (base-part-l, base-top-l) ran the
partition again from the clock tree with ``cts_macro_clock_lead`` at
0.35 ns, then the top, and ``make clock-insertion`` (working tree on
commit effb7df, 8 threads). The skew read 0.729 ns again, every region's
figures to the picosecond as in base-top-6. The clock tree stage hangs each
SRAM clock pin on the existing tree net whose arrival is nearest its
target, and the same two nets won at both leads:

.. code-block:: text

   cts: mean register arrival 1.860 ns, SRAM clock target 1.510 ns
   cts: u_ping.u_bank0_ram0.u_macro/A_CLK on clknet_3_3_0_clk_core_regs, 1.467 ns at the driver, 391 um away
   cts: u_ping.u_bank0_ram1.u_macro/A_CLK on clknet_2_3_1_clk_core_regs, 1.320 ns at the driver, 210 um away
   cts: u_ping.u_bank1_ram0.u_macro/A_CLK on clknet_3_3_0_clk_core_regs, 1.467 ns at the driver, 340 um away
   cts: u_ping.u_bank1_ram1.u_macro/A_CLK on clknet_2_3_1_clk_core_regs, 1.320 ns at the driver, 160 um away

Release 1.5 (r15-part) hung them on the same two nets (1.471 ns and
1.330 ns, 181 um to 398 um away). The SRAMs' spread comes from those two
nets 0.147 ns apart and their long wires, so a mend needs its own SRAM
clock branch, or a choice among nets that weighs the wire, rather than a
new lead.

Not checked
-----------

The partitions' clock pins' spread in the extraction (9.5 ps in release
1.5) was not read. The covering spare groups' distance to the nearest
spare flop was not read.
