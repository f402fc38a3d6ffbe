Top routing through the channel
===============================

Runs top-grt-a to top-grt-e placed the top of commit f3e6284 in a scratch
folder, built its clock tree and routed it globally, to see whether the top
routes at all. After the tree the top met setup (+0.224 ns at the slow
corner) and hold (+0.041 ns at the fast corner), with the partitions' clock
pins at 1.38 ns and the top's registers at a mean of 3.01 ns at the slow
corner, which the partitions' clock tree path of 1.59 ns balances.

Global routing did not converge. With the partition's layer adjustments it
ran over 100 rounds of rerouting and was stopped. Ten rounds leave this:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           98777         39840           40.33%             1 /  4 / 1892
   Metal3          184423         75001           40.67%             2 /  1 / 658
   Metal4          242179         39437           16.28%             0 /  5 / 3410
   Total           873697        201173           23.03%             4 / 13 / 6027

Nearly all of the overflow is vertical, in the north row of partitions
within 500 um of the channel. 127 nets cross the row, most of them between
the north pins and the band, and the placer had put 586 cells into the 40 um
channel (139 sg13g2_buf_1, 79 flops of the register port, 60 clock buffers),
whose own wiring takes the channel's Metal2. The partitions block Metal1 to
Metal5, and TopMetal1 alone helps little there, because a net that leaves
the channel on TopMetal1 cannot turn east or west over a partition.

.. list-table:: Top, global route after ten rounds
   :header-rows: 1

   * - run
     - change
     - overflow
   * - top-grt-a
     - adjustments 0.65, 0.5, 0.15 (Metal2, Metal3, above)
     - 6,027
   * - top-grt-b
     - adjustments 0.3, 0.3, 0.1
     - 2,187
   * - top-grt-c
     - partition LEF open on TopMetal1, adjustments 0.3, 0.3, 0
     - 2,863
   * - top-grt-d
     - as top-grt-c, and a soft placement blockage over the channel
     - 138

A hard blockage over the channel left 165 cells that detailed placement
could not legalize: the port buffers and the register port's flops, which
belong at the north pins. A soft blockage keeps global placement out of the
channel and still lets legalization and repair place buffers there. It left
282 cells in the north channel, mostly buffers.

Run top-grt-e placed the top again on the views of the routed partition,
with the soft blockage added to its power grid database in the scratch
folder, and ran the global route stage whole. After 178 rounds 20 overflows
remained, on Metal2 and Metal3 in the channel and on one net over the north
edge of u_part0:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          198956         56021           28.16%             0 /  1 / 11
   Metal3          249720         97418           39.01%             1 /  0 /  6
   Total          1184369        220019           18.58%             1 /  3 / 20
   [ERROR GRT-0116] Global routing finished with congestion.

With the congestion allowed, timing repair stopped at its first
repair_design with EST-0104 (inconsistent parasitics state), which the
partition, routed without overflow, never met. Before that repair the top
read -0.312 ns of setup at the slow corner and -0.200 ns of hold at the fast
one on the global routes.

The flow now routes the top with the adjustments of top-grt-c and the open
TopMetal1 of the partition's LEF. The soft blockage over the channel belongs
in the floorplan stage, which does not place one yet, and even with it the
top does not route without overflow. The top is therefore not routed, and
none of its layout, extraction and deck checks has run.
