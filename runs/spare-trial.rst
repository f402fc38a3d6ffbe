Spare groups in the channels and spare flops on the built tree
==============================================================

Run base-top-1 left two misses in the new base (record :doc:`base`): 107
top cells in the channel between the north partitions lay beyond 150 um of
every spare group, and the clk_core skew through the hierarchy read
0.851 ns against 0.7 ns, from the top's SRAMs at 2.252 ns to spare_38_flop
in the north strip at 3.103 ns. These runs settled the changes of commits
2d12266 and dc2b34c. They ran at 8 threads (6 for the tree stage alone) in
a scratch work tree with a copy of the base-part-1 and base-top-1 build, so
their figures are not those of a release run.

Spare stage, from the global placement of base-top-1
-----------------------------------------------------

``flow/spares.py`` run alone on ``place_global.odb`` of the top:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - spares-a
     - block and macro signal pins count as points to serve
     - the same 40 groups: the channel's 164 partition pins stand at its
       two ends, none within 150 um of the nodes at y = 1,349, 1,514 and
       1,679 um; the node at y = 1,844 um had no room
   * - spares-b
     - points along every net longer than 150 um (45,586 of 69,590
       points); three rows of 18.24 um at the top; snap to the row's own
       sites
     - 44 groups, 616 cells; the channel nodes at y = 1,349, 1,514, 1,679
       and 1,844 um get a group each. The channel's rows are 19.68 um wide
       (x = 1,520.16 to 1,539.84 um), which a two-row group of 25.92 um
       never fitted

The partition's 30 groups stood where they stood before (spares-b run on
base-part-1's global placement: the same centres).

Trial base-a: both levels, every spare flop hung on the built tree
------------------------------------------------------------------

The partition from its tree stage and the top from synthesis, with
spares-b, every spare flop taken off before the tree and hung afterwards on
the tree net nearest the mean register arrival, and the top's SRAM lead at
0.25 ns:

.. list-table::
   :header-rows: 1

   * - figure
     - base-part-1 / base-top-1
     - trial base-a
   * - partition setup, slow / hold, fast (ns)
     - +0.178 / +0.073
     - +0.110 / +0.076
   * - top setup, slow / hold, fast (ns)
     - +0.162 / +0.084
     - +0.040 / +0.041
   * - clk_core insertion / skew through the hierarchy, slow (ns)
     - 3.103 / 0.851
     - 3.007 / 0.565
   * - top SRAMs, slow (ns)
     - 2.252 to 2.390
     - 2.467 to 2.557
   * - top clock pins over the 0.14 ns target after post-route repair
     - 0
     - 4 (spare_36, 38, 39 and 40 flops, 0.160 to 0.194 ns at typ)

The skew passed. The clock slew failed: the strip and channel flops had no
tree net near them, and the one nearest the mean arrival lay far away
(spare_00_flop of the partition hung 257 um from its driver; spare_43_flop
of the top read 0.275 ns before repair).

Trials cts-b to cts-d: the top's tree stage on trial base-a's placement
-----------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - cts-b
     - a leaf buffer beside each hung flop more than 60 um from its net's
       driver
     - spare_43_flop chose a net 966 um away: near the north strip only the
       trunk passes, far earlier than the mean. Stopped.
   * - cts-c
     - flops with no register within 60 um stay on clk_core for the tree
       builder; SRAM lead 0.2 ns
     - insert_buffer stopped with EST-0104 (inconsistent parasitics state)
       after the reconnections
   * - cts-d
     - the buffers go in after estimate_parasitics -placement
     - 35 flops hung, 21 of them with a buffer, 9 left to the tree builder;
       setup +0.148 ns and hold +0.097 ns at the tree stage's estimate

cts-d is the tree stage of commit dc2b34c. In base-top-1 the tree builder
clocked every spare flop, and post-route repair left no clock pin over the
target, so the flops left to it keep their slew; the top's SRAMs, 0.2 ns
ahead of the mean, leave room in the skew for the late branches of those
nine. The release run of that commit measures both.
