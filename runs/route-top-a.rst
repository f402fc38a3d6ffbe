Top routing through the channel
===============================

Runs top-grt-a to top-grt-d placed the top of commit f3e6284 in a scratch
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

The flow now routes the top with the adjustments of top-grt-c and the open
TopMetal1 of the partition's LEF. The soft blockage over the channel belongs
in the floorplan stage, which does not yet place one, so the top does not
route with the committed flow. This stays open.
