Release 1.0
===========

``make -k signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
d0559f2, with an empty build folder and the locked limits beside it, at 8
threads. It rebuilt both levels from the RTL to the same netlists, DEF and
timing reports as runs part-route-15 and top-route-4 (equal files:
``final.v``, ``final.def``, ``route_eco.txt`` and ``route_detail_timing.txt``
of both levels, and the partition's LEF and Liberty views), wrote the
hand-off views of both levels and ran every project check. It wrote the
figures of ``runs/signoff.csv``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rmf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rmf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check has nothing to compare in a run that writes the record.
`signoff lock` passed in the clone (LOCK PASS). CI (``.ci/run`` with an
empty HOME) passed 14 of 14 steps on the same commit.

Project checks
--------------

Every project check passed but the layer RC correlation, which the pending
row lists, so ``make -k signoff`` ended with an error after it. The run took
1 h 31 min.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset simulation, assertion run
     - pass, each with its bad input failing (``make xcheck``, ``make assertions``)
   * - scan shift
     - 4 chains of 698 flops (rmf_part), 20 chains of 698 to 845 (rmf_top), 0 failures
   * - flat timing
     - setup +0.066 ns (func slow), hold +0.063 ns (func fast), TNS 0
   * - clock insertion through the hierarchy
     - clk_core 2.982 ns, skew 0.627 ns (slow), against 5.1 and 0.7 ns
   * - hand-off views
     - both levels written, every check of ``flow/handoff.py`` passed
   * - Liberty check
     - 156 figures within 20 ps of flat timing, largest difference 2 ps
   * - floorplan check, final databases
     - pass at both levels, and fails on the swapped pin edge
   * - stage margins
     - 0 of 2,284 (rmf_part) and 0 of 545 (rmf_top)
   * - worst paths
     - rmf_part setup +0.163 ns (u_phase.delta[0] to phase[27]), rmf_top
       setup +0.075 ns (u_coef.part_q[27] to cf_data[27])
   * - layer RC correlation
     - rmf_part 31.6% of 2,403 nets, rmf_top 40.2% of 3,613, against 90% (open)

Figures
-------

Every figure equals the one that the record "Closure of both levels" gives
for runs part-route-15 and top-route-4, since the netlists and parasitics
are the same. The main figures of sign-off are in ``runs/signoff.csv``: setup
+0.163 ns and hold +0.079 ns (rmf_part), setup +0.075 ns and hold +0.078 ns
(rmf_top), static IR drop 0.109% and 0.100%, DRC 0 and LVS clean at both
levels.

Hand-off views, in bytes (``build/<level>/handoff/manifest.json``):

.. list-table::
   :header-rows: 1

   * - view
     - rmf_part
     - rmf_top
   * - GDS (the top's with the partitions)
     - 27,232,598
     - 59,511,498
   * - LEF
     - 27,308
     - 44,744
   * - Liberty slow, typ, fast
     - 86,542, 86,568, 86,576
     - 147,273, 147,273, 147,274
   * - Verilog, without and with supply pins
     - 2,937,529, 3,681,987
     - 3,189,975, 3,970,225
   * - SPEF, each corner
     - 22,369,790
     - 24,913,832
   * - SDC func, shift
     - 49,392, 49,511
     - 77,624, 78,150

Both manifests give commit d0559f2 with the tree marked modified, because
the run's own ``--record`` had rewritten ``runs/signoff.csv`` before the
hand-off step.
