Routed partitions and their sign-off
====================================

Runs part-route-1 to part-route-11 took the partition of commit f3e6284
(synthesized with the fast mode of dch, see below) from placement through the
clock tree, global and detailed routing, extraction and its views, each with
``make part-abstract part-gds part-route_timing``. Every run routed without
overflow, left no router violation after four or five iterations, and needed
one round of antenna repair after detailed routing (24 to 55 diodes). What
changed between the runs was the timing and the electrical rules after
extraction.

part-route-1, with fitted wire values of one value for all corners (see
:doc:`layer-rc-a`), missed setup by 0.225 ns at the slow corner. Its whole
sign-off run failed on five checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.22517 ns (at least 0), phasor_sin[1]_reg/Q to u_cmul.product_is[24]_reg/D
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 39 pins over; worst u_phase.g_shadow_gate[0].u_gate.u_cell/GATE 1.479 ns (at most 1)
                      fail slew/func/typ_1p20V_25C: 6 pins over; worst u_ping.u_bank0_ram1.u_macro/A_DIN[23] 0.5294 ns (at most 0.476)
   FAIL  gatesim      fail synth/test=workload: fails from seed2, ones: ... partition 1 beam or last differs from partition 0
   ERROR record       runs/signoff.csv has no row for rmf_part

Setup came right with the corner scaling of the wire values (part-route-2).
The slew misses lie on long nets out of the 50 um channel between the SRAM
rows, which global routing reads 30% to 90% low: the read register
u_ping.captured[68] drives a gate 440 um away, 0.87 ns of slew at global
route and 1.34 ns after extraction. Repair of slew and capacitance therefore
aims 50% below the limits (``cts_slew_margin``, ``grt_slew_margin``), which
took the misses from 44 (part-route-2) to 2 (part-route-3, 40%) and 0
(part-route-4, 50%). part-route-6 had 10 again: hold repair had put delay
cells on such nets after the slew repair. part-route-7 repaired slew once
more after timing repair, at both stages, and still had 8 misses. The worst,
a sg13g2_nand2_1 with 2.11 ns of slew, was already over the limit at the end
of global routing (1.80 ns): antenna repair, which ran last there, reroutes
about 7,500 nets and had lengthened it. part-route-8 moved antenna repair
ahead of timing repair and stopped at global route with EST-0104
(inconsistent parasitics state). part-route-9 keeps it last and repairs
slew once more on the new routes.

part-route-9 met setup and hold in the flow's own timing (+0.001 ns at the
fast corner), but sign-off, which holds scan_en and test_mode by case
analysis where the flow had freed them, read -0.0086 ns of hold on four
wr_data inputs. ``flow/route_timing.tcl`` now reads the constraints as
sign-off does, and part-route-10 repairs hold to 0.1 ns, which kept 0.084 ns.
Its two slew misses sit on one net, a sg13g2_nand2_1 in the channel between
the SRAM rows whose wire each incremental route after a repair lengthened
again: 1.56 ns at the end of global routing, 2.01 ns after extraction.
part-route-11 repairs slew after the antenna repair until the estimate shows
no miss (5 misses, then 2, then none), which took that net to 1.22 ns after
extraction, still over the limit: the detailed router detours it further
than global routing does. It stays open. Its margins against extraction
grew to 0.823 ns after the tree and 0.423 ns at global route, both on the
phase recurrence, and the written margins follow.

part-route-4 passed every check of sign-off but structure, where test_mode
is the partition's unread input by design (it keeps the test interface of
both levels alike). The lockstep assertion of gate simulation passed there on
the RTL of f3e6284. part-route-5 aimed setup repair at the stage margins
(0.5 ns after the tree, 0.2 ns at global route) in a scratch folder: 0.242 ns
of setup slack and 4 slew misses, for 0.1% more area.

.. list-table:: rmf_part after extraction, worst slack in ns
   :header-rows: 1

   * - run
     - change
     - setup, slow
     - hold, fast
     - slew misses, slow
   * - part-route-1
     - fitted wire values, one for all corners
     - -0.225
     - +0.041
     - 39
   * - part-route-2
     - capacitance scaled by corner
     - +0.034
     - +0.022
     - 44
   * - part-route-3
     - slew repaired 40% below the limit
     - +0.059
     - +0.018
     - 2
   * - part-route-4
     - slew repaired 50% below the limit
     - +0.016
     - +0.025
     - 0
   * - part-route-5
     - repair aimed at the stage margins
     - +0.242
     - +0.037
     - 4
   * - part-route-6
     - wire values fitted on part-route-4
     - +0.112
     - +0.003
     - 10
   * - part-route-7
     - slew repaired again after timing repair
     - +0.123
     - +0.004
     - 8
   * - part-route-9
     - slew repaired again after antenna repair
     - +0.087
     - +0.001
     - 2
   * - part-route-10
     - hold repaired to 0.1 ns
     - +0.064
     - +0.084
     - 2
   * - part-route-11
     - slew repaired until the estimate is clean, up to 3 times
     - +0.069
     - +0.086
     - 2

Synthesis of the top stopped with ``ERROR: ABC failed with status B`` on the
RTL of f3e6284: ABC crashed with a segmentation fault in ``map -B 0.9`` after
``dch``. With ``dch -f`` it completes (18,902 cells against 18,861 before the
crash), and both levels now map with it.
