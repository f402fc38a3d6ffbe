First placement of both levels
==============================

Runs part-place-a and top-place-a took the first complete RTL (commit
8a05848, W = 11) through synthesis, floorplan, power grid, global placement,
scan stitching and detailed placement of both levels, with the partition's
placement-stage abstract views at the top. Timing is at the slow corner with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_part
     - rmf_top
   * - cells after synthesis (without buffers)
     - 21,464 (20,193)
     - 24,594 (22,929)
   * - flops
     - 2,785
     - 3,403
   * - starting utilization
     - 47.2% of the plan's 1,470 x 840 um outline
     - 51.5% of the core outside the partitions
   * - worst setup slack, TNS
     - +0.073 ns, 0
     - -1.200 ns, -5.47 ns
   * - worst hold slack (no clock tree)
     - -0.33 ns
     - -0.69 ns

The partition met, but its worst path left no room for the 0.6 ns that setup
reads worse at global route on this kit::

    u_cmul.product_qs[26]_reg/D (sg13g2_sdfrbp_1)    6.82    6.74    0.07 (MET)

The path ran from the four read capture registers through the 4:1 choice of
the read macro into the 16 by 11 bit multiply, all in one stage. The capture
registers must stay at the macro pins with no logic before them, so the fix
was a register for the chosen word inside rmf_cmul, with the rounding folded
into the sum stage to keep three cycles.

The top missed on img_ready, which entered unregistered and rippled into the
16-bit increment of the window counter, with 3.7 ns left after the port
budget. Paths in the coefficient unit's 31 by 31 multiplier, in rmf_mag's
scaling and into img_data read -0.14 to -0.46 ns. The same multiplier made
the top 75% larger than its planned 14,000 cells. The fixes registered the
window event before the count, replaced the multiplier by an iterative one
with bins stepped by addition, and re-balanced rmf_mag's last two stages. The
results are in :doc:`place-b`.

Only the summary reports of these runs were read. Their databases were
overwritten by the next runs, so their cell area is not kept.
