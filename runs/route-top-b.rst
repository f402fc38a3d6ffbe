Top routing along the north margin
==================================

After :doc:`route-top-a` the top kept 20 overflows in the channel between the
north partitions, where all 121 north pins stood within 58 um. Runs top-grt-f
and top-grt-g and the scratch route top-route-a placed and routed the top of
commit 578c7af with the floorplan and placement changes of commit a50e14e,
on the views of the partition of part-route-12, at 8 threads.

Pins and blockages
------------------

Only the clocks, resets, scan_en, test_mode and the top's four chains now
have their pins at the north end of the channel. The 107 pins of the
register port and of the partitions' chains stand on TopMetal1 over the north
partitions, within 300 um of the centre line, on the tracks that clear the
partitions' straps by one pitch (110 such tracks lie within that window). A
soft placement blockage covers each channel and a hard one the 5 um strips
between the partition rows and the core edge. With these the global route
finished without overflow in 1 min 18 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          194906         56968           29.23%             0 /  0 /  0
   Metal3          248502         86648           34.87%             0 /  0 /  0
   Metal4          295281         22121            7.49%             0 /  0 /  0
   Metal5          391337         35214            9.00%             0 /  0 /  0
   TopMetal1        42274           635            1.50%             0 /  0 /  0
   Total          1172300        201586           17.20%             0 /  0 /  0

The nets of the TopMetal1 pins do not run straight down over the partitions,
though TopMetal1 is open there. Global routing drops each to Metal5 at its
pin and takes it along the partitions' north margin (the 8 um at the top of
the partition that its abstract leaves free, and the 15 um above it) into
the channel. Trials of global routing alone, with the partition's abstract
edited in a scratch copy, showed when TopMetal1 over the partition was used:

.. list-table:: Route of scan_in[4], pin at x = 1,260 um, load straight below
   :header-rows: 1

   * - obstructions in the partition's abstract
     - route
   * - Metal1 to Metal5, as written
     - along the north margin to x = 43 um, down the west edge
   * - Metal1 to Metal5, supply pins removed
     - along the north margin into the channel
   * - none
     - straight down on TopMetal1
   * - Metal1 only, Metal3 only or Metal4 only
     - straight down on TopMetal1 or Metal4
   * - Metal2 only, or Metal5 only
     - straight down on Metal4
   * - Metal1 to Metal4
     - along the north margin 40 um, then down on TopMetal1

The cause inside the global router was not found. The partition must block
Metal1 to Metal5, so the north nets use the margin and the channel.

Placement
---------

Three faults showed once the pins stood over the partitions:

- pdngen laid the top's TopMetal1 core straps across the west partitions (48
  straps), because their abstract leaves TopMetal1 open. Obstructions over
  the blocks on the strap layer now hold them off during the build. The
  TopVia2 connections from the die straps to the partitions' pins (648 over
  u_part0) remain.
- Global placement drew the register port's logic onto the partitions'
  north edges (81 cells inside a partition's outline). Placement now takes
  the pins over a partition at its far edge, which left 9.
- buffer_ports put each port buffer at its pin, about 800 um from a row,
  and detailed placement failed (DPL-0036 on 20 cells). Those buffers now
  move to the first row beyond the partition.

In top-grt-f these buffers went to the nearest row instead, the north end of
the channel. The global route stage then stayed in its first repair for 96
minutes, calling the legalizer again and again, and was stopped. In
top-grt-g they go straight south into the band, as sg13g2_buf_8, with their
port nets kept from later repair and a diode beside each input buffer (the
first such run stopped in antenna repair with ``ODB-0373 Attempt to connect
iterm to dont_touch net reg_wdata[10]``). The stage had also stopped at its
first repair with ``EST-0104 inconsistent parasitics state`` until it no
longer estimated placement parasitics before routing.

.. list-table:: Top, slow corner setup and fast corner hold
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow
   * - top-grt-e
     - global route, before repair
     - -0.312
     - -0.200
     - 20
   * - top-grt-g
     - clock tree
     - +0.321
     - +0.096
     -
   * - top-grt-g
     - global route
     - +0.002
     - +0.100
     - 0
   * - top-route-a
     - extracted, after the post-route repair
     - -0.026
     - +0.086
     - 0

Detailed route
--------------

top-route-a took the database of top-grt-g through detailed routing in 22
minutes, with 0 router violations and, after one antenna round, 0 antenna
violations and 522 diodes. The post-route repair found 18 setup endpoints
below zero at the slow corner (-0.201 ns) and left one at -0.026 ns, and it
left 45 slew and 2 capacitance misses. Most of the slew misses are the
inputs of the register port and of the scan chains: the driver outside the
block (sg13g2_buf_4, as the constraints assume) sees 1.1 to 1.3 mm of route
along the margin and down the channel to its buffer in the band, 1.1 to
1.3 ns of slew at the slow corner against 1.0.
