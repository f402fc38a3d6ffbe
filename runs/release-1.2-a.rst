Release 1.2, first run
======================

``make -j3 -k signoff SIGNOFF_ARGS="--record -j 5"`` ran in a clean clone of
commit dc2b34c with an empty build folder and the locked limits beside it,
at 8 threads, from 21:13. Before the top's sign-off started, the clone moved
to commit bb2f5ff, which drops the record rows from ``signoff/pending`` and
adds ``make eco2-bad``; no input of the base's stages changed. The run was
stopped at about 23:10, with the top's sign-off unfinished, so it is not a
release. A second clean clone built ``make final`` beside it at a lower
priority to show the exact rebuild, and was stopped in the top's post-route
repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - rmf_part sign-off
     - failed only on the record row that nothing failed under; run again
       with the row gone: ``SIGNOFF PASS rmf_part: 29 passed``, figures
       written to ``runs/signoff.csv``
   * - rmf_part flow timing
     - setup +0.020 ns (slow), hold +0.068 ns (fast), shift hold +0.068 ns
   * - rmf_top flow timing
     - setup +0.078 ns (slow), hold +0.062 ns (fast), shift hold +0.062 ns
   * - rmf_top sign-off (stopped)
     - 26 checks passed through IR drop; clocks failed (spare_43_flop/CLK
       151.71 ps against 150 ps at typ, both modes); crossings failed
       (rst_core_n: u_reg_reset.sync_meta_reg feeds scan_lockup_3_1 beside
       its second stage); DRC, LVS and mutants not reached
   * - spare cells
     - rmf_part 30 groups, 420 cells; rmf_top 44 groups, 616 cells, 8,382.5
       um^2, with groups at the four channel nodes between the north
       partitions; the final spare check was not reached
   * - clock insertion through the hierarchy
     - pass: 3.048 ns, skew 0.695 ns (clk_core, slow), against 5.1 and
       0.7 ns; the partitions' SRAMs (2.353 ns) are now the earliest sinks
   * - flat timing, Liberty check
     - pass: setup +0.020 ns (func slow), hold +0.064 ns (func fast);
       156 figures within 2 ps
   * - pins against release 1.1 (``scripts/pins/pin_compare.py``)
     - equal: 121 pins of rmf_part and 192 of rmf_top, final databases and
       hand-off LEFs
   * - four-state runs, assertions, LINES bench, hand-off
     - pass, bad inputs fail
   * - ECO 2
     - net search and spares as in the trials (group spare_31, 14 touched
       nets); the route left two Metal2 shorts with net9869 in three rounds,
       since that net has a Metal5 wire and the route was held to Metal4
   * - base-check
     - failed, as expected: ``runs/base.sha256`` still holds base-top-1's
       hashes

Commit 61c53a4 answers the clock slew (repair target 0.13 ns) and the ECO
route (Metal1 to Metal5); neither has run. The crossing needs a change of
the scan stitch, which is not made.
