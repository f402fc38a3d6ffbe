Release 1.5
===========

Release run of commit 20104e8
-----------------------------

``make -j3 -k signoff SIGNOFF_ARGS="--record -j 5"`` ran in a clean clone
of commit 20104e8, with an empty build folder and the locked limits beside
it, at 8 threads, from 08:27 to 09:49 UTC, without a stop. It built both
levels from the RTL (runs base-part-2, rebuilt, and base-top-5), ECO 2 on
the new base (run eco2-u) and signed off all three:

.. code-block:: text

   SIGNOFF PASS rmf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rmf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rmf_top_eco2: 31 passed; not applicable: rebuilt, faults, record

DRC passed at every level (794 s for the partition, 1,237 s and 1,355 s
for the two tops), and LVS (10 of 10, 11 of 11, 11 of 11). ``make
base-check`` passed: the top equals the development build base-top-k byte
for byte, and the partition equals release 1.2's. ECO 2's final DEF equals
that of the development build eco2-t.

.. code-block:: text

   build/rmf_part/final.v: OK
   build/rmf_part/final.def: OK
   build/rmf_top/final.v: OK
   build/rmf_top/final.def: OK
   base-check: the altered record failed, as it must

The run's ``--record`` wrote the figures of the three levels into
``runs/signoff.csv``.

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_top, release 1.4 (base-top-4)
     - rmf_top, release 1.5 (base-top-5)
     - rmf_top_eco2, release 1.5 (eco2-u)
   * - func setup, slow / typ / fast (ns)
     - +0.083 / +1.435 / +2.161
     - +0.060 / +1.439 / +2.168
     - +0.058 / +1.436 / +2.168
   * - func hold, slow / typ / fast (ns)
     - +0.279 / +0.160 / +0.074
     - +0.281 / +0.151 / +0.072
     - +0.281 / +0.151 / +0.072
   * - shift setup, slow / typ / fast (ns)
     - +2.354 / +4.386 / +5.510
     - +2.248 / +4.328 / +5.475
     - +2.219 / +4.313 / +5.461
   * - clk_core mean arrival at the top's registers, slow (ns)
     - 2.812
     - 2.821
     - 2.823
   * - port skew (ns)
     - 0.171
     - 0.165
     - 0.165
   * - static IR drop
     - 0.091% (1.09 mV)
     - 0.092% (1.10 mV)
     - 0.091% (1.10 mV)
   * - power
     - 256.79 mW
     - 256.76 mW
     - 256.76 mW
   * - placed cells, cell area
     - not read
     - 27,476, 495,640 um^2
     - 27,476, 495,640 um^2

The worst func setup path is still img_ready to img_data[17]_reg, an
input whose budget counts from the port registers' clock. The partition's
figures are base-part-2's (setup +0.020 ns, hold +0.068 ns). ECO 2 took the
five gates of group spare_31 again (129.8 um from the centroid of the
joined pins), routed 14 touched nets and released 11 neighbours with no
router or antenna violation, and sign-off counts 24 nets rerouted (limit
30), 0 cells added, removed, resized or moved, frozen 11 of 11, and
equivalence 6 of 6 (3,395 registers).

The project's checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4
     - release 1.5
   * - spare check (``spare-check``, ``eco2-spares``)
     - fail at the top: 10 of 26,481 cells beyond 150 um, worst wire11598
       at 773.5 um; the partition passes
     - pass at both levels and on the ECO top: the top's farthest cell
       (_33544_) 134.3 um from a group, 74 groups, 1,006 spare cells
       (3.80% of 26,470 cells, 12,029.5 um^2, 152.5 nW typical leakage);
       the partition's 140.5 um as before
   * - clock insertion through the hierarchy, clk_core, slow (``make
       clock-insertion``, ``eco2-insertion``)
     - pass: insertion 3.166 ns, skew 0.695 ns (base); 3.179 ns and
       0.695 ns (ECO top)
     - pass: insertion 3.183 ns, skew 0.695 ns (base); 3.189 ns and
       0.695 ns (ECO top)
   * - flat timing
     - pass: setup +0.020 ns, hold +0.072 ns; between the levels hold
       +0.232 ns into and +0.217 ns out of a partition (fast)
     - pass: setup +0.020 ns (slow, in the partition), hold +0.072 ns
       (fast, u_input.fifo[6][30] to spare_28_flop/SCD, the top's); between
       the levels +0.236 ns into and +0.219 ns out of a partition (ECO top
       +0.233 ns and +0.222 ns)
   * - scan shift, four-state run, assertions, LINES bench, stage
       margins, Liberty check, base check
     - pass
     - pass (top chains 860, 860, 860, 859; Liberty within 2 ps)
   * - layer RC correlation
     - fail: rmf_part 32.8% of 2,436 nets, rmf_top 39.9% of 3,670
     - fail: rmf_part 32.8% of 2,436 nets, rmf_top 38.9% of 3,685

``level-checks`` failed, since it runs the layer RC correlation, which
stands in ``signoff/pending``. The spare check row is taken out of it.

Clock sinks at the slow corner (``make clock-insertion``, base-top-5):

.. list-table::
   :header-rows: 1

   * - sinks
     - release 1.4 (base-top-4)
     - release 1.5 (base-top-5)
   * - the top's registers and SRAMs
     - 2.559 to 3.032 ns
     - 2.561 to 3.034 ns
   * - the partitions' SRAMs and registers
     - 2.471 to 3.166 ns
     - 2.488 to 3.183 ns
   * - skew, the top's sinks inside the window's start and end
     - 0.695 ns, 93 ps and 139 ps
     - 0.695 ns, 78 ps and 154 ps

Cause and fix
-------------

The spare stage placed groups at the grid nodes that saw a cell, port,
block pin or long net at global placement. Repair buffers on nets along
the strip north of the partitions and at the east edge, an antenna diode
there and a clock buffer in the channel between the south partitions came
later, where no node had seen a cell, and ten of them lay beyond 150 um of
every group (release 1.4, worst wire11598 at 773.5 um, a repeater on
the net from an input buffer at the north edge to the scan input of
u_coef.step_q[54]_reg).

Commit 20104e8 brings back the covering pass of trial base-top-c (commit
70e72ba): the free rows are sampled every 10 um and, from the lowest open
sample, a group goes where it closes most samples, until every sample lies
within 145 um of a group. The covering groups now hold the gates and ties
without the flop (13 cells). In base-top-c the 37 covering flops in
strips with no register stood on late branches of the tree builder with
up to 0.721 ns of clock slew, and the post-route repair then broke hold
(-0.229 ns) and the skew limit (0.915 ns). Without them the tree of
base-top-5 has the same 36 hung and 8 far spare flops as release 1.4 and
32 leaf buffers for them, the chains delay the partition pins from 1.24
ns to 1.48 ns as before (pins within 0.7 ps in the estimate), and the skew
stays 0.695 ns.

The partition's grid groups already cover its rows, so the pass adds no
group there and its spares.odb is byte for byte release 1.4's. The top
gains 30 covering groups: along the south edge (9), the north strip (7),
the west and east edges (12, corners included) and the channel between
the south partitions (2). The repair buffers that were beyond the reach
stand within a few um of where they stood (wire11598 at x = 492 um against
497 um), since the covering groups take free rows, and they now lie within
150 um of a group. Every register of the top lies within 136.5 um of a spare
flop; nine repair buffers in the strips lie up to 778.8 um from one
(a script run on base-top-k's final database, not committed).

Func setup at the slow corner fell from +0.083 ns to +0.060 ns on the same
path from img_ready to img_data[17]_reg, which the top's routing after the
new spare stage sets; shift setup fell from +2.354 ns to +2.248 ns, on the
path from u_regs.addr_capture[6]_reg to u_regs.rdata_core[19]_reg. Both
paths lie away from the covering groups.

Development build
-----------------

base-top-k ran the top at 8 threads from the spare stage on release 1.4's
global placement, whose database the release run rebuilds exactly. The
project's spare, clock insertion and flat timing checks passed on it, and
ECO 2 with its checks (eco2-t) passed, with the release run's results. Its
sign-off (``-j 6``) was stopped during DRC, once the release run had
started. Every other group passed but LVS, which stopped with an error
because the development folder held no sign-off of the partition.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow timing after extraction (ns)
     - checks
   * - base-top-k
     - covering groups without the flop (commit 20104e8)
     - setup +0.054 (slow), hold +0.072 (fast)
     - spare check passed (134.3 um), clock insertion passed (0.695 ns,
       ECO top 0.695 ns), flat timing, scan shift and Liberty check
       passed; layer RC correlation not run
