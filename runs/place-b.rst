Placement after the RTL fixes
=============================

Runs part-place-b and top-place-b repeated the flow of :doc:`place-a` on the
fixed RTL (commit a548582; its last change is in assertions only, which
synthesis leaves out). Both levels now meet setup at placement.

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_part before
     - rmf_part after
     - rmf_top before
     - rmf_top after
   * - cells after synthesis
     - 21,464
     - 21,673
     - 24,594
     - 18,861
   * - without buffers
     - 20,193
     - 20,351
     - 22,929
     - 17,506
   * - flops
     - 2,785
     - 2,792
     - 3,403
     - 3,377
   * - worst setup slack
     - +0.073 ns
     - +0.623 ns
     - -1.200 ns
     - +0.371 ns
   * - TNS
     - 0
     - 0
     - -5.47 ns
     - 0
   * - worst hold slack (no clock tree)
     - -0.33 ns
     - -0.328 ns
     - -0.69 ns
     - -0.694 ns
   * - utilization of the core
     -
     - 48.6%
     -
     - 89.8% with the partitions

The worst paths now are the phasor into the products at the partition and
the image output at the top::

    rmf_part  Startpoint: phasor_cos[3]_reg  Endpoint: u_cmul.product_qc[26]_reg  0.623 slack (MET)
    rmf_top   img_data[19]_reg/D (sg13g2_sdfrbp_1)    6.78    6.41    0.37 (MET)
    rmf_top   u_mag.x_q[0][56]_reg/D (sg13g2_sdfrbp_1)    6.79    6.35    0.44 (MET)

The img_data paths start at img_ready, whose 3.70 ns input budget leaves the
pop of the line FIFO and a five-buffer chain that placement builds on the pop
net. Clock-gating the output register would shorten it, but the port
registers must be clocked within 300 ps of the mean arrival, so it stays.
The hold misses are at the SRAM inputs, which the clock-tree stage repairs.

The top is still 35% above its planned 14,000 cells. The coefficient unit
takes about 8,100 cells and rmf_mag about 4,600 when synthesized alone.

Not yet run on these placements: clock tree, routing, extraction and every
sign-off check past early constraints.
