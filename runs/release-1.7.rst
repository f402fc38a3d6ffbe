Release 1.7
===========

Release run of commit c2034e3
-----------------------------

``make -j3 -k signoff SIGNOFF_ARGS="--record -j 5"`` ran in a clean clone
of commit c2034e3, with an empty build folder and the locked limits beside
it, at 8 threads, from 16:17 to 17:44 UTC, without a stop. It built both
levels from the RTL (runs base-part-4 and base-top-7) and signed off both:

.. code-block:: text

   SIGNOFF PASS rmf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rmf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

DRC passed at both levels (1,545 s for the partition and 1,148 s for the
top), and LVS (10 of 10 and 11 of 11). ``make
base-check`` passed: both levels equal the development build base-part-m
and base-top-m byte for byte.

.. code-block:: text

   build/rmf_part/final.v: OK
   build/rmf_part/final.def: OK
   build/rmf_top/final.v: OK
   build/rmf_top/final.def: OK
   base-check: the altered record failed, as it must

The clock insertion check through the hierarchy, the reason for this
release (record "Clock skew through the hierarchy"), passed:

.. code-block:: text

   clock_insertion: PASS, insertion at most 3.037 ns (clk_core slow) against 5.1 ns, skew at most 0.591 ns (clk_core slow) against 0.7 ns (40 s)

Three steps failed, besides the known layer RC correlation (32.4% of 2,660
nets in the partition, 41.2% of 3,635 at the top, against 90%):

.. code-block:: text

   eco: stopped: spare_30_and2 lies 382 um from _25180_, beyond 300 um
   spare_check: spare_00_flop/Q drives more than the chain
   spare_check: FAIL, 1 faults in final.odb

ECO 2 ranked the spare groups by their distance from the centroid of the
pins that it joins, and group spare_30, 125.3 um from it, took the write
qualifier, whose driver now stands 382.4 um from the AND2. Release 1.6 had
taken the same group, with that wire at 296.3 um, 3.7 um short of the
stage's limit. Everything that needs the ECO top (its sign-off, the
project's checks on it and the strict antenna deck, which reads both tops)
did not run. The top's spare check failed on spare_00_flop, whose scan
output runs through four repeaters to scan_out[19]: the router had put two
antenna diodes (ANTENNA_1 and ANTENNA_2) on the repeated net, and the check
counted them as loads.

Commit ddad7b0 ranks the groups by their distance to the farthest joined
pin, and lets the spare check pass antenna cells on a chain. Neither
script is an input of any stage of the base.

The run continued at commit ddad7b0
-----------------------------------

The same clone was moved to ddad7b0 (``git pull``, ``signoff lock``
passed) and ``make -j3 -k signoff-eco2 eco2-checks antenna-strict
level-checks SIGNOFF_ARGS="--record -j 5"`` ran in it from 17:52 UTC. The
stamps compare content, so it redid ECO 2 from its net search on (run
eco2-y), its sign-off, the project's checks on the ECO top, the strict
antenna deck on both tops and the level checks, and nothing of the base.

.. code-block:: text

   eco: 5 spare cells taken, 5 new nets, 14 nets touched
   SIGNOFF PASS rmf_top_eco2: 31 passed; not applicable: rebuilt, faults, record

The ECO top's DRC took 1,423 s, and LVS passed 11 of 11. Sign-off counts
28 nets rerouted, against at most 30, and no cell added, removed, resized
or moved, and the frozen check (11 of 11) and the equivalence check (69
outputs and 3,395 registers) pass. ECO 2 took the five cells of group spare_31, 212.4 um from the farthest
joined pin. The longest of its 15 wires is 213.9 um and six exceed the
plan's 150 um, which the extracted timing allows (paths through the taken
cells keep at least 3.065 ns of setup and 0.411 ns of hold). The
stage routed its 14 touched nets with 28 nets rerouted and no router
violation.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_top, release 1.6 (base-top-6)
     - rmf_top, release 1.7 (base-top-7)
     - rmf_top_eco2, release 1.7 (eco2-y)
   * - func setup, slow / typ / fast (ns)
     - +0.148 / +1.443 / +2.157
     - +0.150 / +1.434 / +2.162
     - +0.150 / +1.433 / +2.163
   * - func hold, slow / typ / fast (ns)
     - +0.284 / +0.171 / +0.079
     - +0.290 / +0.167 / +0.080
     - +0.290 / +0.165 / +0.080
   * - shift setup, slow / typ / fast (ns)
     - +1.926 / +4.138 / +5.366
     - +2.657 / +4.522 / +5.565
     - +2.661 / +4.524 / +5.566
   * - port skew (ns)
     - 0.158
     - 0.130
     - 0.130
   * - static IR drop
     - 0.106% (1.27 mV)
     - 0.085% (1.02 mV)
     - 0.085% (1.02 mV)
   * - power
     - 256.68 mW
     - 256.86 mW
     - 256.86 mW
   * - placed cells, cell area
     - 27,361, 492,749 um^2
     - 27,475, 494,364 um^2
     - 27,475, 494,364 um^2

The partition's figures are base-part-4's: setup +0.276 ns (slow), hold
+0.074 ns (fast), against base-part-3's +0.207 ns and +0.067 ns.

The project's checks
--------------------

.. list-table:: clk_core sinks at the slow corner (ns), make clock-insertion
   :header-rows: 1

   * - region
     - release 1.6 (base-top-6)
     - release 1.7 (base-top-7)
   * - rmf_top SRAMs
     - 2.572 to 2.605
     - 2.573 to 2.582
   * - rmf_top registers
     - 2.541 to 3.062
     - 2.580 to 3.017
   * - u_part0 SRAMs
     - 2.549 to 2.682
     - 2.448 to 2.476
   * - u_part0 registers
     - 2.851 to 3.265
     - 2.635 to 3.037
   * - skew through the hierarchy, slow / typ / fast
     - 0.729 / 0.531 / 0.384
     - 0.591 / 0.403 / 0.287

Over the two runs every project check passed on the base and on the ECO
top, each with its bad input failing as it must: flat timing (worst setup
+0.150 ns, worst hold +0.077 ns, hold into a partition +0.154 ns and out
of one +0.126 ns on the base and +0.114 ns on the ECO top), the clock
insertion check on both tops, the scan shift of all 20 chains, the
four-state runs, the assertion run, the Liberty check (156 figures within
2 ps), the stage margins, the spare checks (every cell within 137.3 um of
a group in the partition and 134.4 um at the top), the antenna guard
checks, with 4 of 4 and 8 of 8 macro clock pins driven from within
20 um, and the strict antenna deck:

.. code-block:: text

   guard_check: PASS (build/rmf_top_eco2/reports/final_guards.txt)
   antenna-guards: the check failed with a macro clock pin's driver moved 100 um away, as it must
   Strict antenna deck, build/antenna/rmf_top.lyrdb: 0 items on 0 gates, 0 over 220 or on another rule, 0 marginal
   Strict antenna deck, build/antenna/rmf_top_eco2.lyrdb: 0 items on 0 gates, 0 over 220 or on another rule, 0 marginal

Only the layer RC correlation failed, the known open item, in both runs'
``make level-checks``.

The mutant draw of rmf_part is the one in the table of "Verification
scripts", section Mutant survivors: over all modules 26 of 30 caught with both
benches, 25 of 30 by rmf_tb alone (83.3%), which is what sign-off counts
at a release, so ``signoff run signoff/rmf_part.toml --release`` would fail
the mutant bar, as that section says. Release 1.6's draw set aside one
mutant more and read 90.0%.

Not checked
-----------

The continued run did not rebuild the base, so the release's figures come
from two runs of one clone; a single run of ddad7b0 from an empty folder
was not made. The partitions' clock pins' spread in the extraction was not
read. The covering spare groups' distance to the nearest spare flop was
not read.
