Antenna guards
==============

The question
------------

Release 1.5's layout passed sign-off's antenna check, which is
check_antennas on the routed database, and yet three nets broke the kit's
cumulative ratio in the top's GDS: partition inputs whose gates, hold delay
cells behind the partition's pins, carry the top's long Metal4 wires. A
partition's abstract has no antenna figures and an SRAM's LEF only part of
its own wire, so neither check_antennas nor antenna repair sees the metal
and gates behind those pins, and the top's diode beside a partition input
protects the gate behind it only from the metal that joins the two.

Release 1.5 rebuilt, measured by the strict deck (run r15-strict)
-----------------------------------------------------------------

On this machine, commit ebac5b2 (release 1.5's design) was built again from
an empty folder (``make -j3 build/rmf_top/final.gds eco2 base-check``, then
the partition's GDS and the top's, at 8 threads; runs r15-part, r15-top and
r15-eco2). ``make base-check`` compared its final netlists and DEFs with
``runs/base.sha256``: all four files OK, so this machine rebuilds release 1.5 exactly.

The strict copy of the kit's antenna deck (``make antenna-strict``, written
at run time from the kit's deck) then read both tops' GDS, in 725 s and
731 s at 3 threads each. ``scripts/antenna/strict_report.py`` found 12
gates over the limit in each, the same in both:

.. code-block:: text

   Over 220, or on another rule:
   (1574.195, 1249.760) worst Ant.b_Metal4 231.3: u_part1/hold8687 (sg13g2_dlygate4sd3_1) A=cf_data[15]
   (1612.595, 833.035) worst Ant.b_Metal4 549.0: u_part3/hold8603 (sg13g2_dlygate4sd3_1) A=scan_in[1]
   Marginal, cumulative ratio over 200 and at most 220:
   (12.235, 573.340) worst Ant.b_Metal2 200.5: FILLER_149_8 (sg13g2_fill_8)
   (632.680, 615.457) worst Ant.b_Metal4 200.4: u_part2/u_sincos.y\[23\]_reg (sg13g2_sdfrbp_1)
   (632.680, 617.270) worst Ant.b_Metal4 200.4: u_part2/u_sincos.y\[25\]_reg (sg13g2_sdfrbp_1)
   (678.090, 682.858) worst Ant.b_Metal4 202.0: u_part2/_21840_ (sg13g2_nand2_1)
   (1576.595, 1234.640) worst Ant.b_Metal4 217.5: u_part1/hold8702 (sg13g2_dlygate4sd3_1) A=cf_data[22]

(one line of each pair of gate polygons; the full lists are in the run's
``build/antenna/rmf_top.txt``). The three partition inputs, scan_in[1] of
u_part3, cf_data[15] and cf_data[22] of u_part1, read 549.0, 231.3 and
217.5 on Metal4, against the kit's 200. Five more gates read 200.4 to
202.0, two of them the poly of a fill cell at the die's west edge and three
inside u_part2, on nets that do not cross the partition's edge; they are
marginal and count as misses all the same.

Trials on the partition
-----------------------

Each ran the partition from the working tree on this machine, from the
rebuilt release's clock tree database or from its own, and was stopped at
or soon after global route once it had answered its question.

.. list-table::
   :header-rows: 1

   * - trial
     - guards
     - result
   * - guard-a
     - a diode at the row point nearest each input port pin, each gate that
       a port drives and each SRAM input that no tie cell guards, placed at
       global route and legalized (508 diodes: 346 SRAM inputs, 87 ports,
       75 port loads)
     - the legalizer moved 403 of the 508 diodes more than 20 um, up to
       144.2 um, along the packed rows at the port pins (87 pins within
       56 um) and in the channel between the SRAM rows (rows 73% to 75%
       full); legalized wire length grew by 5%, and global route needed 77
       extra rounds against r15-part's 4; stopped in timing repair
   * - guard-b
     - the SRAM inputs' diodes placed before global placement and joined to
       their nets there
     - after global placement some diodes were on nets that no longer
       reached their SRAM pin: repair had split the net and left the diode
       on the driver's side
   * - guard-c
     - as guard-b, but the diodes join their pins' nets only at global
       route; pins driven by a tie cell left to the tie
     - 176 diodes joined; 201 SRAM pins driven by a tie cell of their own
       had it 20.1 to 83.4 um from the pin after placement, and needed
       diodes at global route
   * - guard-d
     - guard-c with the SRAM pins' own tie cells also placed beside their
       pins before global placement; port-load diodes legalized at global
       route (a probe on its clock tree database)
     - the SRAM pins were all guarded; the 88 port-load diodes were moved
       up to 130.7 um from the port pins' delay cells, in rows 90% to 98%
       full
   * - guard-e
     - guard-d with each port-load diode placed on the free span nearest
       its gate, shifting the cells of its row by up to 10 um
     - every diode placed without the legalizer; timing repair then put 47
       new gates on port nets and the slew rounds 4, each given a diode;
       two gates ended 20.1 um and 20.2 um from their diodes, since a later
       diode pushed them aside
   * - guard-f
     - guard-e, with each guarded gate held still once its diode is placed,
       and spans within 5 um of the gate tried first; clock pins guarded
       too; both levels to the end of the post-route repair
     - partition: 176 diodes and 440 tie cells placed before global
       placement; 88, 39 and 4 port-load diodes at global route, one of
       them left to the legalizer; no pin unguarded after global route;
       setup -0.002 ns and hold +0.099 ns at global route (r15-part: -0.178
       and +0.098), setup +0.253 ns after extraction (r15-part: +0.018).
       Top: 452 diodes and 512 tie cells placed before global placement,
       112, 17 and 1 at global route; the post-route repair left the clock
       buffer clkbuf_6_39_0_clk_core_regs with 9 loads against the fanout
       limit of 8: four leaf buffers, a spare clock buffer, the two clock
       pins of the SRAM u_accum.u_ram_q and their two diodes
   * - guard-g
     - guard-f without clock pins, and with every gate already guarded and
       every diode held still
     - partition: 172 diodes and 436 tie cells placed before global
       placement; the slew round left 4 of its 8 diodes to the legalizer in
       the packed rows at the port pins, and 6 gates were unguarded after
       global route
   * - guard-h
     - guard-g, with the guarded gates and the diodes allowed to shift by
       up to 2 um (``antenna_held_shift``)
     - partition: 85, 2 and 11 port-load diodes, none left to the
       legalizer; 2 gates unguarded after global route, 20.6 um and about
       as far from their diodes, placed near the end of the reach in the
       first round and shifted since
   * - base-part-l
     - guard-h, with spans within a quarter and then half of the reach
       tried before the whole, and each guard round after repair repeated
       until it adds no diode (at most three times); the stages of commit
       dba9042
     - see the development build below

Development build (runs base-part-l, base-top-l, eco2-v)
--------------------------------------------------------

The stages of commit dba9042 built both levels and ECO 2 from the working
tree (``make -j3 build/rmf_top/final.gds eco2``, 8 threads; the partition's
stages up to the clock tree were those of guard-h, whose inputs had not
changed). Its final netlists and DEFs are the hashes of
``runs/base.sha256`` (commit 17b33f1).

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_part (base-part-l)
     - rmf_top (base-top-l)
   * - guards placed before global placement
     - 172 diodes, 436 tie cells
     - 444 diodes, 508 tie cells
   * - diodes at global route: first round, after timing repair, after the
       slew rounds
     - 85, 5 and 0, 3 and 0 (port loads); none left to the legalizer
     - 112 (partition output loads), 2 and 0 (SRAM inputs), 0
   * - guarded pins after global route, unguarded
     - 608 SRAM inputs, 86 port loads; 0
     - 344 partition inputs, 112 partition output loads, 608 SRAM inputs; 0
   * - global route extra rounds (GRT-0102)
     - 7 (r15-part 4)
     - 9 (r15-top 9)
   * - diodes in the final database, with the antenna repair's
     - 306
     - 621
   * - setup, hold (fast) after extraction (post-route repair)
     - +0.207 ns, +0.067 ns (r15-part +0.020, +0.068)
     - +0.143 ns, +0.079 ns (r15-top +0.054, +0.072)
   * - post-route repair
     - 2 cells added, 2 resized (3 slew misses)
     - no miss, database unchanged
   * - guard check on the final database
     - pass, bad input fails
     - pass; eco2-v passes too

ECO 2 on the new base (eco2-v) routed its 14 touched nets and released 2
neighbours (16 nets rerouted, against 24 on release 1.5's base), and its
timing check found no miss (setup +0.143 ns, hold +0.079 ns).

The guard check on release 1.5's rebuilt databases, with today's
definition of the guarded pins, fails as it should: rmf_part 343 of 608
SRAM inputs and 84 of 85 port loads unguarded; rmf_top 265 of 344
partition inputs, 11 of 112 partition output loads and 169 of 608 SRAM
inputs.

The strict deck (``make build/antenna/rmf_top.lyrdb
build/antenna/rmf_top_eco2.lyrdb``, 4 threads, about 12 minutes each)
found no item on either top's GDS: no gate over 200 on any layer, the
three partition inputs of r15-strict among them, and none of its five
marginal gates either.

