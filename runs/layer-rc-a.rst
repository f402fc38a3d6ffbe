Wire parasitics fitted to extraction
====================================

With wire resistance and capacitance taken from the technology LEF, the
partition of :doc:`extraction-a` read +0.247 ns of setup slack after the
clock tree and -0.392 ns at global route, and -3.017 ns once extracted. The
worst path went through a sg13g2_nand2_1 and a sg13g2_o21ai_1 that global
routing saw driving 56 fF and 62 fF and the extraction 152 fF and 140 fF:

.. code-block:: text

   estimate   0.056    0.524    0.473    3.070 v _26230_/Y (sg13g2_nand2_1)
              0.062    0.960    0.674    3.744 ^ _26231_/Y (sg13g2_o21ai_1)
   extracted  152.27   1.4139   1.1414   3.8264 v _26230_/Y (sg13g2_nand2_1)
              140.21   2.0977   1.6157   5.4421 ^ _26231_/Y (sg13g2_o21ai_1)

The LEF's area and edge capacitance leaves out the coupling to neighbouring
wires. ``flow/fit_layer_rc.py`` reads the routed DEF and the extracted SPEF,
sums each net's wire length on each layer and its vias, and fits the
capacitance per micron of each layer and per via by least squares on the
relative error of the nets of 20 um and more. Resistance is fitted the same
way, with the kit's cut resistances held.

.. list-table:: Per-layer values, capacitance in fF/um, resistance in ohm/um
   :header-rows: 1

   * - layer
     - LEF capacitance
     - fitted capacitance
     - LEF resistance
     - fitted resistance
   * - Metal2
     - 0.093
     - 0.127
     - 0.515
     - 0.456
   * - Metal3
     - 0.092
     - 0.145
     - 0.515
     - 0.451
   * - Metal4
     - 0.092
     - 0.117
     - 0.515
     - 0.439
   * - Metal5
     - 0.089
     - 0.125
     - 0.515
     - 0.443

A first fit with one value at every corner (runs part-fit-a and
part-route-1) still left the slow corner 12% short, because sign-off times
that corner with 1.12 times the extracted capacitance. The fitted file now
scales the capacitance of each corner as the extraction does
(part-route-2).

.. list-table:: Setup slack at the slow corner
   :header-rows: 1

   * - run
     - wire values
     - after the tree
     - global route
     - extracted
   * - part-route-a
     - LEF
     - +0.247
     - -0.392
     - -3.017
   * - part-fit-a
     - fitted, one value
     - +0.176
     - -0.125
     - -0.758
   * - part-route-1
     - fitted, one value
     - +0.272
     - +0.009
     - -0.225
   * - part-route-2
     - fitted, scaled by corner
     - +0.128
     - +0.005
     - +0.034

part-fit-a ran on the placement of commit 8a05848, the others on the current
RTL, so the last three rows compare the wire values alone.

The estimate is centred on the extraction but spread widely. On the 2,436
nets of 100 um and more of part-route-4, global routing's estimate over the
extraction is 0.72 at the 10th percentile, 1.00 at the median and 1.28 at
the 90th. 38.8% of them lie within 10%, where the requirements ask for 90%
(``make rc-correlation``). The spread comes from the surroundings that a
per-layer value cannot hold. Metal5 nets over the SRAMs, whose LEF blocks
Metal1 to Metal4 below them, read twice the fitted capacitance, and nets in
the 50 um channel between the SRAM rows up to 1.9 times the estimate (the
read register u_ping.captured[89]: 61 fF estimated, 114 fF extracted). This
target stays open.
