Release 1.4
===========

Release run of commit 0168e9d
-----------------------------

``make -j3 -k signoff SIGNOFF_ARGS="--record -j 5"`` ran in a clean clone
of commit 0168e9d, with an empty build folder and the locked limits beside
it, at 8 threads, from 04:45 to 06:05 UTC, without a stop. It built both
levels from the RTL (runs base-part-2, rebuilt, and base-top-4), ECO 2 on
the new base (run eco2-s) and signed off all three:

.. code-block:: text

   SIGNOFF PASS rmf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rmf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rmf_top_eco2: 31 passed; not applicable: rebuilt, faults, record

DRC passed at every level (975 s for the partition, 1,425 s and 1,369 s
for the two tops), and LVS (10 of 10, 11 of 11, 11 of 11). ``make
base-check`` passed: the top equals the development build base-top-j byte
for byte, and the partition equals release 1.2's. ECO 2's final DEF equals
that of the development build eco2-r.

.. code-block:: text

   build/rmf_part/final.v: OK
   build/rmf_part/final.def: OK
   build/rmf_top/final.v: OK
   build/rmf_top/final.def: OK
   base-check: the altered record failed, as it must

An earlier release run of commit 22392fa was stopped at the top's global
route, when a review of the change showed that the chain lengths were
chosen pin by pin (see below). Commit 0168e9d gives every chain the length
of the longest and stops on pins apart. It builds the same layout.

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_top, release 1.3 (base-top-3)
     - rmf_top, release 1.4 (base-top-4)
     - rmf_top_eco2, release 1.4 (eco2-s)
   * - func setup, slow / typ / fast (ns)
     - +0.129 / +1.470 / +2.179
     - +0.083 / +1.435 / +2.161
     - +0.079 / +1.432 / +2.160
   * - func hold, slow / typ / fast (ns)
     - +0.281 / +0.158 / +0.072
     - +0.279 / +0.160 / +0.074
     - +0.291 / +0.163 / +0.075
   * - shift setup, slow / typ / fast (ns)
     - +2.372 / +4.396 / +5.515
     - +2.354 / +4.386 / +5.510
     - +2.355 / +4.386 / +5.510
   * - clk_core mean arrival at the top's registers, slow (ns)
     - 2.823
     - 2.812
     - 2.817
   * - static IR drop
     - 0.091% (1.09 mV)
     - 0.091% (1.09 mV)
     - 0.091% (1.09 mV)
   * - power
     - 256.63 mW
     - 256.79 mW
     - 256.79 mW

The partition's figures are base-part-2's (setup +0.020 ns, hold +0.068
ns). ECO 2 took the five gates of group spare_31 again (129.8 um from the
centroid of the joined pins), routed 14 touched nets and released 12
neighbours with no router or antenna violation, and sign-off counts 25
nets rerouted (limit 30), 0 cells added, removed, resized or moved, frozen
11 of 11, and equivalence 6 of 6 (69 outputs, 3,395 registers).

The project's checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - clock insertion through the hierarchy, clk_core, slow (``make
       clock-insertion``, ``eco2-insertion``)
     - fail: skew 0.737 ns (base), 0.717 ns (ECO top)
     - pass: insertion 3.166 ns, skew 0.695 ns (base); 3.179 ns and
       0.695 ns (ECO top)
   * - flat timing
     - pass: setup +0.020 ns, hold +0.064 ns
     - pass: setup +0.020 ns (slow, in the partition), hold +0.072 ns
       (fast, in the partition)
   * - scan shift, four-state run, assertions, LINES bench, stage
       margins, Liberty check, base check
     - pass
     - pass (top chains 860, 860, 860, 859; Liberty within 2 ps)
   * - spare check (``spare-check``, ``eco2-spares``)
     - fail at the top: 9 of 26,455 cells beyond 150 um, worst 781.2 um
     - fail at the top: 10 of 26,481 cells beyond 150 um, worst wire11598
       at 773.5 um; the partition passes
   * - layer RC correlation
     - fail: 32.8% and 38.9% against 90%
     - fail: rmf_part 32.8% of 2,436 nets, rmf_top 39.9% of 3,670

``level-checks`` failed, since it runs the last two, which stand in
``signoff/pending``. The clock insertion row is taken out of it.

Cause and fix
-------------

In release 1.3 the clock insertion check read 0.737 ns of clk_core skew
at the slow corner. The partitions' own sinks spread over 0.685 ns (their
SRAMs 0.4 ns ahead of their registers), from 2.309 ns to 2.998 ns, so
every other sink had to lie between 2.298 ns and 3.009 ns. The top's sinks
ran from 2.568 ns to 3.046 ns: the leaf-buffered spare flop spare_41_flop
at 3.046 ns and the u_output registers up to 3.012 ns lay past the window.

Commit 22392fa delays each partition's clock pin by a chain of
sg13g2_buf_8 beside it, lengthened until the estimate reads the pin
``cts_block_clock_delay`` (0.15 ns) later. All four partition pins hang on
one tree net (clknet_leaf_8_clk_core, driven from x = 1,542 um, y =
1,022 um), and each pin's model load of 129 fF made that net slow, so the
first buffer of every chain goes in before any delay is measured.

.. list-table::
   :header-rows: 1

   * - run
     - chain
     - pins, estimate
     - partitions' sinks, extracted, slow
     - skew, slow
     - flow setup, slow
   * - base-top-3 (release 1.3)
     - none
     - 1.229 to 1.233 ns
     - 2.309 to 2.998 ns
     - 0.737 ns
     - +0.137 ns
   * - base-top-i
     - one buffer, each measured alone (up to +0.215 ns)
     - 1.268 ns
     - 2.284 to 2.974 ns
     - 0.763 ns
     - -0.016 ns (1 endpoint)
   * - base-top-j, base-top-4
     - three buffers a pin
     - 1.479 to 1.480 ns
     - 2.471 to 3.166 ns
     - 0.695 ns
     - +0.082 ns

In base-top-i each buffer was measured as it went in, while the later ones
still took load off the shared net, so the chains stopped at one buffer,
which moved the pins only 0.04 ns. The partitions' sinks then moved 0.024
ns earlier, because the sharper slew at the pin (0.12 ns against 0.28 ns)
shortens the partition's own tree by about 0.06 ns at the slow corner. In
base-top-j the three buffers moved the pins 0.240 ns in the estimate and
in the extraction alike, and the sinks 0.165 ns. The top's sinks (2.559
to 3.032 ns) then lie 93 ps inside the window's start and 139 ps inside its
end, and the skew is the partitions' own spread plus 10 ps between them.

A review of 22392fa worked cases through the change and found:

.. list-table::
   :header-rows: 1

   * - finding
     - severity
     - action
   * - Each chain was lengthened pin by pin, and two buffers read 18 to
       22 ps below the threshold. One partition with a buffer more or
       fewer (about 0.1 ns) would read 0.78 to 0.79 ns of skew.
     - medium
     - Commit 0168e9d gives every chain the length of the longest and
       stops when the estimated pins lie more than 10 ps apart (0.7 ps in
       base-top-4). With the limit set to 0.1 ps the stage stopped, as it
       must: ``cts: block clock pins 0.7 ps apart, more than 0.1 ps``.
   * - The skew margin is 5 ps. The partitions' clock pins lie 8.4 ps
       apart in the extraction (3.7 ps in release 1.3), because the
       legalizer scatters each chain's buffers, while the estimate reads
       them within 1 ps.
     - medium
     - Listed as a weakness. Fixed sites for the chains, or a smaller
       SRAM lead in the partition, would widen it. Neither is made in
       this release.
   * - The partition's timing model gives its clock tree path as a fixed
       delay, so the top's stages and sign-off place the partitions'
       sinks about 0.06 ns (slow) and 0.03 ns (fast) later than flat
       timing does, and read partition-to-top hold 41 to 48 ps better
       (u_part2/bm_re[0] to u_accum.in_re[22], fast: 0.258 ns against
       0.217 ns flat).
     - low
     - Documented. Flat timing, which passes, is the binding figure
       between the levels. A model written with the pin's own clock slew
       would close the gap.
   * - The plan, the flow guide and the partition budgets did not state
       the new offset between the levels' mean arrivals (0.088 to 0.133
       ns) or the chain length as the flow sets it.
     - low
     - Corrected in commit a168464 and after.

Development builds
------------------

The builds ran at 8 threads from the clock tree stage on release 1.3's
placement, whose database the release run rebuilds exactly. Sign-off of
base-top-j ran every group but the function, frozen, DRC, LVS and record
groups (20 of 20 passed, ``-j 3``). ECO 2 (eco2-r) and the project's checks
through the hierarchy ran on base-top-j, with the same results as in the
release run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow timing after extraction (ns)
     - checks
   * - base-top-i
     - one buffer at each partition clock pin, delays measured one pin at
       a time
     - setup -0.016 (slow, 1 endpoint), hold +0.073 (fast)
     - clock insertion failed, skew 0.763 ns; no sign-off run
   * - base-top-j
     - the chain of 22392fa: three buffers a pin
     - setup +0.082, hold +0.074
     - clock insertion passed (0.695 ns, ECO top 0.695 ns), sign-off 20 of
       20 groups, flat timing, scan shift and Liberty check passed; spare
       check and layer RC correlation failed as before
