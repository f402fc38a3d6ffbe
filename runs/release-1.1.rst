Release 1.1
===========

``make -k signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
8d25ca6, with an empty build folder and the locked limits beside it, at 8
threads, from 03:40 to 06:01 (2 h 21 min, with a CI run beside it for part
of the time). It rebuilt release 1.0 and then ECO 1 on release 1.0's routed
top, ran the sign-off command on the partition, the top and the ECO top,
wrote the hand-off views and ran every project check. It wrote the figures
of ``runs/signoff.csv``.

Release 1.0 rebuilt exactly
---------------------------

``make release-1.0-check`` in the run::

    build/rmf_part/final.v: OK
    build/rmf_part/final.def: OK
    build/rmf_top/final.v: OK
    build/rmf_top/final.def: OK
    release-1.0-check: the altered record failed, as it must

The ECO's build equals trial eco1-d of the record "ECO 1 on the routed top":
``final.v``, ``final.def``, ``reports/eco.txt``, ``reports/route_eco.txt`` and
``reports/route_detail_timing.txt`` are the same files, and the SPEF differ
only in their date line.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rmf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rmf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   eco_frozen: PASS, 108 exceptions of signoff/rmf_top_eco1.toml match build/rmf_top_eco1/eco.json
   SIGNOFF PASS rmf_top_eco1: 31 passed; not applicable: rebuilt, faults, record

The ECO top's frozen check (ports, pins, pin order, outline, placement and
clock tree against ``build/rmf_top/final.odb``) and its equivalence check
(against the synthesized patched RTL) are among the 31. The record check has
nothing to compare in a run that writes the record. ``signoff lock`` passed
in the clone. CI (``.ci/run`` with an empty HOME) passed 20 of 20 steps on
the same commit.

Project checks
--------------

Every project check passed but the layer RC correlation, which the pending
row lists, so ``make -k signoff`` ended with an error after it. The ECO does
not run global routing, so the correlation is not measured on its top.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 levels
     - ECO top
   * - four-state run, assertion run
     - pass, bad inputs fail
     - pass with ID 0x524D4602; release 1.0's ID fails as it must
   * - register file testbench (LINES wrap)
     - -
     - pass; release 1.0's register file fails as it must
   * - floorplan and scan targets, final database
     - pass at both levels; the swapped pin edge fails
     - pass, chains 849, 849, 848, 848
   * - scan shift
     - 4 chains of 698 (rmf_part); 20 chains, top chains 845, 844, 844, 844
     - 20 chains, top chains 849, 849, 848, 848; 0 failures
   * - flat timing, func setup slow / hold fast
     - +0.075 / +0.078 ns; cases tight and port_mean fail as they must
     - +0.074 / +0.077 ns
   * - flat timing, shift setup slow / hold fast
     - +2.914 / +0.078 ns
     - +2.531 / +0.077 ns
   * - clock insertion and skew, clk_core slow
     - 2.982 / 0.627 ns
     - 2.984 / 0.629 ns
   * - Liberty check of the hand-off model
     - 156 figures, largest difference 2 ps; altered arc fails
     - 156 figures, largest difference 2 ps
   * - stage margins
     - 0 misses at both levels
     - not applicable (no stages)
   * - layer RC correlation
     - rmf_part 31.6%, rmf_top 40.2% (open)
     - not measured

Flat timing of release 1.0 now reads the image output hold as sign-off does
(+0.078 ns at the fast corner, worst over all paths), since the check counts
the port budgets from the top's own registers.

ECO figures
-----------

From ``build/rmf_top_eco1/reports/eco.txt`` and ``route_eco.txt``, and
sign-off's frozen figures:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - cells added
     - at most 300
     - 271: 17 registers, 193 gates, 3 clock, 3 reset and 4 scan enable
       buffers by the ECO, 51 by its repair
   * - cells removed
     - at most 150
     - 105 (39 gates of the old fan-in reused)
   * - cells resized, moved
     - at most 20, none
     - 0, 0
   * - nets rerouted
     - at most 1,000
     - 764 (402 touched by the ECO, 92 by its repair, the rest
       neighbours that the router rerouted)
   * - setup, func slow
     - at least +0.050 ns
     - +0.074 ns
   * - hold, every corner
     - at least +0.050 ns
     - +0.077 ns

Timing by mode and corner, sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - ECO top
   * - func setup slow / typ / fast
     - +0.075 / +1.524 / +2.228 ns
     - +0.074 / +1.554 / +2.266 ns
   * - func hold slow / typ / fast
     - +0.258 / +0.151 / +0.078 ns
     - +0.264 / +0.164 / +0.077 ns
   * - shift setup slow / typ / fast
     - +2.914 / +4.694 / +5.698 ns
     - +2.531 / +4.513 / +5.609 ns
   * - shift hold slow / typ / fast
     - +0.258 / +0.151 / +0.078 ns
     - +0.264 / +0.164 / +0.077 ns
   * - TNS
     - 0
     - 0
   * - clock latency and skew at the top's registers, slow
     - 2.718 / 0.341 ns
     - 2.720 / 0.341 ns
   * - clock slew at register pins (typ)
     - 55.3 ps
     - 55.4 ps
   * - static IR drop
     - 0.100% (1.20 mV)
     - 0.100% (1.20 mV)
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - power on the workload
     - 254.27 mW
     - 254.42 mW

The worst setup path of the ECO top is release 1.0's, u_coef.part_q[27] to
cf_data[27]. Shift setup fell by 0.383 ns at the slow corner, on the register
read path u_regs.addr_capture[6] to u_regs.rdata_core[2] through the new read
multiplexer (release 1.0's worst shift path was the same path to
rdata_core[9]). Only shift mode times it, because in func mode it is the
qualified crossing from clk_reg; it keeps 2.5 ns.

Hand-off views of the ECO top, in bytes (``build/rmf_top_eco1/handoff/``):
GDS 59,862,266; SPEF 25,242,176 per corner; Verilog without and with
supplies 3,210,604 and 3,995,864; Liberty 147,273, 147,274 and 147,275
(slow, typ, fast); SDC func and shift 79,296 and 79,844; LEF 44,744. The
partition's views are release 1.0's.

Not checked
-----------

The hand-off views were not read by an integrator's tools. The LEF of the
ECO top is byte for byte release 1.0's (same SHA-256). The rerouted
neighbours were not listed one by one.
