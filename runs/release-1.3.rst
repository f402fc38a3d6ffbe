Release 1.3
===========

Release run of commit 4e29a69
-----------------------------

``make -j3 -k signoff SIGNOFF_ARGS="--record -j 5"`` ran in a clean clone
of commit 4e29a69, with an empty build folder and the locked limits beside
it, at 8 threads, from 00:37 to 02:02 UTC, without a stop. It built both
levels from the RTL (runs base-part-2, rebuilt, and base-top-3), ECO 2 on
the new base (run eco2-q) and signed off all three:

.. code-block:: text

   SIGNOFF PASS rmf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rmf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rmf_top_eco2: 31 passed; not applicable: rebuilt, faults, record

DRC passed at every level (3 of 3; 986 s for the partition, 1,555 s and
1,600 s for the two tops). ``make base-check`` passed, so the base equals
the development build base-top-g byte for byte, and the partition equals
release 1.2's:

.. code-block:: text

   build/rmf_part/final.v: OK
   build/rmf_part/final.def: OK
   build/rmf_top/final.v: OK
   build/rmf_top/final.def: OK
   base-check: the altered record failed, as it must

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_top, release 1.2 (base-top-2)
     - rmf_top, release 1.3 (base-top-3)
     - rmf_top_eco2, release 1.3 (eco2-q)
   * - func setup, slow / typ / fast (ns)
     - +0.046 / +1.387 / +2.133
     - +0.129 / +1.470 / +2.179
     - +0.123 / +1.464 / +2.177
   * - func hold, slow / typ / fast (ns)
     - +0.283 / +0.174 / +0.077
     - +0.281 / +0.158 / +0.072
     - +0.301 / +0.158 / +0.072
   * - shift setup, slow / typ / fast (ns)
     - +2.569 / +4.502 / +5.580
     - +2.372 / +4.396 / +5.515
     - +2.368 / +4.394 / +5.514
   * - static IR drop
     - 0.088%
     - 0.091% (1.09 mV)
     - 0.091% (1.09 mV)
   * - power
     - 256.49 mW
     - 256.63 mW
     - 256.64 mW

The partition's figures are base-part-2's (setup +0.020 ns, hold +0.068
ns). The project's checks in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - pass: func setup +0.020 ns (slow), hold +0.064 ns (fast), both in
       the partition
   * - scan shift
     - pass at both levels: the top's own chains 860, 860, 860, 859 flops
   * - four-state run, assertions, LINES bench, stage margins, Liberty
       check, base check
     - pass
   * - clock insertion through the hierarchy (``make clock-insertion``,
       ``eco2-insertion``)
     - fail: clk_core skew 0.737 ns at the slow corner (base) and 0.717
       ns (ECO top) against 0.7; latest sink spare_41_flop/CLK at 3.046
       ns, earliest u_part1/u_ping.u_bank1_ram1.u_macro/A_CLK at 2.309 ns
   * - spare check (``spare-check``, ``eco2-spares``)
     - fail at the top: 9 of 26,455 cells beyond 150 um, worst wire11579
       at 781.2 um; the partition passes
   * - layer RC correlation
     - fail: rmf_part 32.8% of 2,436 nets, rmf_top 38.9% of 3,677, against
       90%

``level-checks`` failed, since it runs the last two. The three failing
checks stand in ``signoff/pending``. The skew miss is new in this release:
the leaf buffer that the clock tree stage gives spare_41_flop, on the tree
builder's level-6 net 1,069 um away, fixed its clock slew but made it the
latest sink, 48 ps after the partitions' latest registers (2.998 ns).
Release 1.2's base read 0.689 ns.

The register port mend as a new layout
--------------------------------------

Commit 5f4495e mends two faults of the register port (rmf_regs) in the
base's RTL: a request whose reg_ack had risen was captured again after
either reset while the host held reg_req, and a read acknowledged in the
first clk_reg cycles of a core reset returned cleared data. The mend adds
one clk_reg flop with no reset and takes the reset off the 32 rdata_core
flops. The top is built from ``rtl/``, so the change lays out the base's
top again; ECO 2's patches apply to the new base unchanged and its
metal-only stage finds its nets and spare cells by function, so release
1.3 is the new base with ECO 2 made on it again. An ECO on the routed top
of release 1.2 (``rmf_top_eco3`` in the lock) would have left the base's
layout with both faults, so none was made.

Development builds
------------------

The builds ran in the working tree at 8 threads, with the partition of
release 1.2 rebuilt first from an empty build folder: its final netlist
and DEF came out equal to ``runs/base.sha256`` of release 1.2, byte for
byte. Each top build ran from synthesis or from the clock tree stage to
the final database, then ECO 2 on it; sign-off ran every group but the
function, frozen, DRC, LVS and record groups, with ``-j 3`` or ``-j 4``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow timing after extraction (ns)
     - sign-off and ECO 2
   * - base-top-d
     - first version of the mend: the new flop set at the edge where
       reg_ack rises
     - setup +0.142 (slow), hold +0.068 (fast)
     - clocks failed: spare_42_flop/CLK 210.58 ps at the typical corner
       (limit 150), 1 of 3,440 pins; ECO 2 built
   * - base-top-e
     - the mend of 5f4495e: the flop set at each edge that sees reg_ack
       high
     - setup +0.046, hold +0.012
     - post-route repair left spare_41_flop/CLK at 0.238 ns; ECO 2
       (eco2-n) stopped with 1 antenna violation (net10122, Metal3 ratio
       234.17 against 200)
   * - base-top-f
     - 088ede1 without the capacitance buffer: leaf buffers for the spare
       flops that the tree builder clocks, clock repair by cluster, ECO
       antenna margin 30%
     - setup +0.137, hold +0.072
     - clocks passed, electrical failed: u_accum.u_ram_i.u_macro/A_DOUT[9]
       70.69 fF at the slow corner (limit 64); ECO 2 (eco2-o) routed with
       no antenna violation, its timing check stopped on the same pin
   * - base-top-g
     - 088ede1
     - setup +0.137, hold +0.072
     - 20 of 20 groups passed; ECO 2 (eco2-p): no miss in any mode and
       corner

The first version of the mend could leave a host waiting: if rst_reg_n
fell in the clk_reg cycle in which reg_ack rose, no edge saw reg_ack, the
flop was already set, and the held request was never taken again. Case
(d) of the bench run held_request shows it (no reg_ack for the write held
through the reset). The mend of 5f4495e sets the flop only at an edge
that sees reg_ack high, so that request counts as not acknowledged and is
taken again.

Spare flops on far tree nets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In base-top-e eight spare flops had no register within the 60 um clock
reach, in the north strip (y = 2,003 um) and the channel between the
partitions (x = 1,521 um). The tree builder hung them on level-6 tree nets
from the SRAM band, whose drivers stood 259 to 1,166 um away. Before the
post-route repair five read over the 130 ps target at the typical corner:

.. code-block:: text

   Clock pins over the clock slew target before the repair
     spare_43_flop/CLK                                0.1962 ns
     spare_41_flop/CLK                                0.2381 ns
     spare_40_flop/CLK                                0.2858 ns
     spare_39_flop/CLK                                0.2831 ns
     spare_38_flop/CLK                                0.2738 ns

   Clock pins over the clock slew target after the repair
     spare_41_flop/CLK                                0.2380 ns

The repair put one sg13g2_buf_16 at the centre of the five loads of
clknet_6_61_0_clk_core_regs (1510.7, 1463.3 um), 540 um from spare_41.
From 088ede1 the clock tree stage gives each such flop a leaf buffer beside
it before the hold repair (``cts: clkbuf_spare_28 at 1282.037 2005.035
drives spare_41_flop/CLK, 1069 um from clkbuf_6_31_0_clk_core_regs``, six
buffers in base-top-f), and the post-route repair buffers loads further
apart than a leaf cluster separately. base-top-f and base-top-g had no
clock pin over the target before the repair.

SRAM output over its capacitance limit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In base-top-f the read data bit 9 of the accumulator's I macro drove a
400 um net to a repeater (wire9804) that the global-route estimate put
under the 64 fF limit and the extraction at 70.7 fF. repair_design works on
the estimate and left it (1 miss before and after the repair). The
post-route repair now buffers a driver that the extraction reads over its
limit beside its pin: ``route_eco: eco_capbuf_0 at 755.23 1042.86 drives
the 1 loads of u_accum.u_ram_i.u_macro/A_DOUT[9]``, 1 miss to 0, with no
change to the worst slacks.

Spare reach
^^^^^^^^^^^

``make LEVEL=rmf_top CHECK_STAGE=final spare-check`` on base-top-g:
9 of 26,455 cells lie beyond 150 um of every group, the farthest wire11579
at 781.2 um; 44 groups, 616 spare cells, 8,382.5 um2, 105.4 nW. The
pending row stands.

Not checked in the development builds: DRC, LVS, the frozen check of ECO
2, the function groups on the netlists, and the project's checks through
the hierarchy. The release run above ran them, and found the skew miss.

Trial base-top-h: far spare flops hung on the tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

To take spare_41_flop back inside the register arrivals, a trial in the
working tree hung the spare flops with no register within 60 um on the
tree net whose arrival was nearest the mean register arrival less 0.15 ns
and the leaf buffer's 0.12 ns, with no weight on distance, before the hold
repair. It chose nets up to 2,180 um away (``cts: spare_41_flop/CLK on
clknet_5_21_1_clk_core_regs, 2.578 ns at the driver, 2180 um away``), and
after routing the post-route repair counted two fanout misses on
clkbuf_6_59_0_clk_core_regs (10 against 8), which it cannot mend. The
trial was stopped after the post-route repair; the change was not
committed, and no release run was made of it. A fix must keep the net's
fanout and a bounded wire, for example a chain of leaf buffers from an
earlier net.
