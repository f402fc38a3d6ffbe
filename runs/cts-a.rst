Clock tree of the partition: SRAM clocks and branch buffers
==========================================================

Runs part-cts-a and part-cts-b built the partition's clock tree on a copy of
its placed database (commit 8a05848, wire parasitics from the technology
LEF), to settle how the tree treats the four ping SRAMs. Both use clusters of
8 sinks within 60 um and a buffer every 100 um.

In part-cts-a the tree builder put the SRAM clock pins on its macro tree
together with the 17 clock gates, and balanced that tree against the flops
behind the gates with a chain of delay buffers:

.. code-block:: text

   0.123    0.714 ^ delaybuf_20_clk_core/X (sg13g2_buf_16)
   ...
   0.100    1.674 ^ delaybuf_19_clk_core/X (sg13g2_buf_16)
   0.000    1.675 ^ u_ping.u_bank0_ram0.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)

A late SRAM clock costs hold at the SRAM inputs, which need about 1 ns at the
slow corner, and gains nothing on the read path. Hold repair then added 263
delay cells, most of them on A_DIN and A_ADDR. The run also left two tree
buffers of the FFT's third delay line driving 16 buffers each, over the
fanout limit of 8: its sink region was so compact that the tree builder
placed no buffers at three short branch points.

part-cts-b takes the SRAM clock pins off the net before the tree is built and
hangs each on the ungated tree net whose driver arrives 0.4 ns ahead of the
mean register arrival, and places buffers at branch points 10 um apart or
more.

.. list-table:: Partition after the clock tree, slow corner, placement parasitics
   :header-rows: 1

   * - figure
     - part-cts-a
     - part-cts-b
   * - SRAM clock arrival
     - 1.675 ns
     - 1.27 ns
   * - register arrivals
     - 1.40 to 1.79 ns
     - 1.40 to 1.87 ns
   * - hold slack before repair
     - -0.482 ns
     - -0.154 ns
   * - delay cells added for hold
     - 263
     - 182
   * - setup slack after repair
     - +0.219 ns
     - +0.247 ns
   * - clock nets over the fanout limit
     - 2
     - 0

The flow keeps part-cts-b's scheme. The tree builder's dummy loads are off in
both runs, because it stops with CTS-0118 (no physical cell for its dummy
sg13g2_inv_2) when they are on.
