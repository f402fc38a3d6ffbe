Post-route repair of the partition
==================================

Run part-route-12 took the partition of part-route-11 through the new
post-route repair stage (route_eco), then through extraction, its timing, the
four views and the GDS, with ``make part-route_timing``, the LEF and Liberty
views and ``build/rmf_part/final.gds``, on the flow of commit 38aab8a with the
stage added. The detailed route stage now saves ``routed.odb``, which came out
identical to the final database of part-route-11, so the repair started from
the database that had failed sign-off.

Cause
-----

Part-route-11 failed sign-off's electrical check on one net, _11063_, from the
sg13g2_nand2_2 _39298_ in the channel between the SRAM rows to the repair
buffer wire7669. Its two pins lie 70 um apart, but its route runs 130 um
north, 420 um west along the top of the macro block and back east along the
channel. The extraction gives the net 246 fF of wire, the estimate of its
global route 159 fF and a Steiner tree between its pins 11 fF. Its slew at the
slow corner is 1.216 ns at the driver and 1.232 ns at the buffer, against
1.0 ns. The global route stage stops repairing slew once its estimate shows
no pin over the limit, and that estimate reads the net at 0.80 ns.

Fix
---

``flow/route_eco.tcl`` counts the misses on the extraction of the routed
database and, with any miss, runs one repair round on it. Three ways of
repairing the net in that session were tried on a copy first:

.. list-table::
   :header-rows: 1

   * - parasitics during repair_design
     - result
   * - the extraction alone
     - ``EST-0027 no estimated parasitics. Using wire load models.``, four
       nets counted at a 20% margin and no buffer inserted
   * - the placement estimate, then the extraction read over it
     - ``ERROR EST-0104 inconsistent parasitics state``
   * - the estimate of the routed guides
     - the net found, two buffers inserted

The round therefore repairs slew, capacitance and fanout on the estimate of
the routed guides. On the 346 pins that the extraction puts above half the
slew limit, the extraction reads 1.31 times that estimate at the median and
1.86 times at most (_39499_/A, 0.764 ns against 0.411 ns), so the slew margin
of the repair (``eco_slew_margin``) is 50%. At that margin repair_design found
four nets and put two sg13g2_buf_4 on _11063_ along its global route. The
legalizer moved the first, wire7671, 192 um from above the macro block to a
free row beside the driver, while every other cell stayed locked. The second,
wire7670, stands halfway along the detour. The three nets of the new buffers
lost their wires and were routed again.

Timing repair runs only when timing misses. A copy with ``eco_hold_margin``
raised to 0.1 ns ran that branch. With hold repaired on the extraction ahead
of repair_design, repair_design stopped on a net that hold repair had
changed, whose global route had not followed::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_32192_/Y'
   and net '_04493_' at grid (176400, 399600): found route to 1 pins, expected 2

Repaired on the estimate instead, hold found no miss (``RSZ-0033 No hold
violations found``) and the 8 endpoints under 0.1 ns stayed. The stage now
repairs timing after the design rules, on the extraction read again over the
estimate, and on the copy this took the 8 endpoints to none with 7 hold
buffers, from 0.086 ns to 0.101 ns at the fast corner.

From the stage's log and ``route_eco.txt``:

.. code-block:: text

   route_eco: 2 design rule misses, 0 timing misses
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 4 nets.
   route_eco: 2 cells added, 0 resized, 0 removed, 3 nets to reroute
   [INFO DRT-0199]   Number of violations = 135.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 48074 filler instances.

   misses and worst slack           before      after
   max slew                              2          0
   setup wns slow                    0.069      0.064
   hold wns fast                     0.086      0.086

The detailed router needed five iterations for the three nets, and
check_antennas found no violation, so no antenna round ran. The stage's own
extraction reads 1 ps less setup slack than the extract stage's. The stage took
about five minutes on 8 threads. A second run of the finished stage gave
bit-identical ``final.odb``, ``final.def`` and ``final.v``.

Results
-------

.. list-table:: rmf_part after extraction, slow corner unless named
   :header-rows: 1

   * - figure
     - part-route-11
     - part-route-12
   * - setup WNS, flow
     - +0.069 ns
     - +0.065 ns
   * - setup TNS, flow
     - 0
     - 0
   * - hold WNS at the fast corner, flow
     - +0.086 ns
     - +0.086 ns
   * - pins over the slew limit
     - 2
     - 0
   * - worst slew against its limit
     - wire7669/A, 1.232 ns of 1.0 ns
     - u_ping.u_bank0_ram0.u_macro/A_DIN[19], 0.547 ns of 0.595 ns
   * - slew on the repaired path
     - 1.232 ns
     - 0.209 ns (wire7671/X)
   * - router and antenna violations
     - 0, 0
     - 0, 0
   * - buffers, cell and macro area
     - 3,278, 626,501 um^2
     - 3,280, 626,530 um^2
   * - setup and hold slack, sign-off
     - +0.072 ns, +0.086 ns
     - +0.076 ns, +0.086 ns
   * - sign-off verdict
     - SIGNOFF OPEN, electrical on the slew row of the pending list
     - SIGNOFF FAIL, electrical on the same row, under which nothing fails

The whole sign-off of part-route-12 passed every check but electrical, and
electrical failed only on its pending row::

   FAIL  electrical   19 of 20 items passed, 55 s
           fail pending/slew/*: nothing fails under the pending row rmf_part:electrical:slew/*: remove the row

Every slew, capacitance and fanout item passed at every corner in both modes,
and DRC, LVS, antennas, routing and the power checks passed. With the row
removed from the pending list, electrical has no failing item left. The flow's
setup slack at the slow corner (+0.065 ns) is 11 ps below sign-off's
(+0.076 ns) on this database. ``make stage-margins`` passes (0 of 3,415
listed endpoints failing).

Not checked
-----------

The timing branch ran on a copy of the routed database with a raised hold
margin, not on a build that misses timing, and no setup repair has been seen
in it. The round runs once, so a miss left after it stays in the report and
goes to sign-off. The slew margin rests on the estimate of this partition's
guides, and the top has not run the stage, because it does not route yet. The
views were written again from the repaired database, but the top has not been
built from them.

Rebuild at commit a50e14e
-------------------------

Run part-route-13 rebuilt the partition with the flow of commit a50e14e,
whose placement, clock tree and global route changes leave the partition's
placement and global route unchanged. Its post-route repair, with the setup
margin raised to 20 ps and recovery timed, found 14 endpoints below the
margin at the slow corner and left 6, all above zero (+0.013 ns). The whole
sign-off run then failed slack on one recovery path that the flow reads at
+0.013 ns:

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -0.002472 ns (at least 0), rst_core_n to cf_en_q_reg/RESET_B; 4 of 2792 endpoints miss, by 0.005294 ns in all

Every other check passed, electrical included. The path starts at the
partition's reset input, whose budget the constraints set, so the repair
can only resize the cells on the reset net. The miss is listed in
signoff/pending. Fixing it was not attempted in this run.
