Physical flow
=============

The flow builds both levels of Canal-RMF, the partition rmf_part and the top
rmf_top, from one set of OpenROAD Tcl stages and Python scripts on OpenDB,
run by make. The levels differ only in their configuration,
``flow/config/rmf_part.tcl`` and ``flow/config/rmf_top.tcl``. The flow runs
from the technology setup to the routed, filled and extracted database and
its GDS, and writes the partition's views that the top is built from. It uses
the IHP SG13G2 kit in ``$PDK_ROOT/ihp-sg13g2`` in place and copies none of its
files.

Stages
------

Each stage reads the database of the stage before it and writes its own, so
you can restart the flow at any stage. Every database, netlist and report is
in ``build/<level>/``, every tool log in ``build/<level>/logs/``.

.. list-table::
   :header-rows: 1

   * - stage
     - scripts
     - writes
     - report
   * - tech
     - ``flow/tech.tcl``
     - ``tech.odb``, ``tech.tcl``, ``layer_rc.tcl``
     - ``tech.txt``
   * - synth
     - ``flow/synth.tcl`` (Yosys)
     - ``synth.v``
     - ``synth.txt``, ``synth_stat.txt``
   * - floorplan
     - ``flow/floorplan.tcl``, then ``flow/floorplan.py``
     - ``outline.odb``, ``floorplan.odb``
     - ``outline.txt``, ``floorplan.txt``
   * - pdn
     - ``flow/pdn.tcl``
     - ``pdn.odb``
     - ``pdn.txt``
   * - place_global
     - ``flow/place_global.tcl``
     - ``place_global.odb``
     - ``place_global.txt``
   * - spares
     - ``flow/spares.py``
     - ``spares.odb``, ``spares.json``
     - ``spares.txt``
   * - scan
     - ``flow/scan_stitch.py``
     - ``scan.odb``, ``scan_chains.json``
     - ``scan.txt``
   * - place
     - ``flow/place.tcl``, ``flow/image.py``
     - ``place.odb``
     - ``place.txt``, ``place_timing.txt``, ``place.png``
   * - cts
     - ``flow/cts.tcl``
     - ``cts.odb``
     - ``cts.txt``, ``cts_timing.txt``
   * - route_global
     - ``flow/route_global.tcl``
     - ``route_global.odb``
     - ``route_global.txt``, ``route_global_timing.txt``,
       ``route_global_guards.txt``
   * - route_detail
     - ``flow/route_detail.tcl``
     - ``routed.odb``
     - ``route_detail.txt``, ``route_detail_drc.rpt``
   * - route_eco
     - ``flow/extract.tcl`` on ``routed.odb``, then ``flow/route_eco.tcl``
     - ``routed.<corner>.spef``, ``final.odb``, ``final.def``, ``final.v``
     - ``route_eco.txt``, ``route_eco_drc.rpt``
   * - gds
     - ``flow/gds.py`` (KLayout)
     - ``final.gds``
     -
   * - extract
     - ``flow/extract.tcl``
     - ``final.<corner>.spef``
     -
   * - route_timing
     - ``flow/route_timing.tcl``
     -
     - ``route_detail_timing.txt``, ``route_detail_timing_timing.txt``
   * - abstract (rmf_part)
     - ``flow/abstract.tcl``, ``flow/views.tcl``
     - ``abstract/rmf_part.lef``, ``abstract/rmf_part.<corner>.lib``
     -

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - command
     - what it builds
   * - ``make part-place``, ``make top-place``
     - one level up to detailed placement, with its picture
   * - ``make <stage> LEVEL=rmf_part``
     - one stage of one level (``part-<stage>`` and ``top-<stage>`` work too)
   * - ``make part-abstract``
     - the partition's LEF abstract and its timing model at each corner
   * - ``make all``
     - both levels up to detailed placement
   * - ``make part-gds``, ``make top-gds``
     - one level routed, filled and streamed
   * - ``make final``
     - both levels to GDS, with their extracted timing
   * - ``make signoff-part``, ``make signoff-top``
     - one level to GDS, then the sign-off command on it
   * - ``make eco1``, ``make signoff-eco1``, ``make eco1-checks``
     - functional ECO 1 on the routed top, its sign-off and the project's
       own checks on it (:doc:`eco`)
   * - ``make ci``
     - the checks of continuous integration, described under Checks
   * - ``make clean``
     - removes both levels' build folders

The top needs the partition's views, which come from the routed partition,
so ``make top-place`` builds the partition to its extracted views first. To run a level with another configuration, for example a
trial, give make ``CONFIG_rmf_part=FILE`` or ``CONFIG_rmf_top=FILE``.

A stage is redone when the content of one of its inputs changes, not its date.
Each stage has a stamp file in ``build/<level>/stamps/`` that holds a hash of
its scripts, its input database, the constraints and the sections of the
configuration that the stage reads. The stamp is rewritten only when the hash
changes. A stage whose rerun gives an identical database therefore stops the
rebuild there. The configuration files are arranged in sections by stage
(Design, Technology, Synthesis, Outline, Macros, Partitions, Pins, Scan, Spares,
Power, Placement, Clock tree, Antennas, Global route, Detailed route,
Route ECO, Extraction, Abstract, Routing), and a new setting must go in the
section of the stage that reads it. The Antennas section is read by the
place_global, route_global and route_eco stages.

Every OpenROAD run uses 8 threads (``-threads 8`` and ``set_thread_count``)
and Yosys parses with 8 threads. At this fixed count a rerun gives the same
database.

Technology setup
----------------

``flow/tech.tcl`` reads the kit's technology LEF, cell LEF, cell Liberty and
the SRAM views, and writes ``build/<level>/tech.tcl``, which every later stage
sources. It stops when a view is missing. It only removes cells from what the
kit allows.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - site
     - CoreSite, 0.48 x 3.78 um
     - the kit's core site
   * - corners
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - the SRAMs' fast view is fast_1p32V_m55C
   * - tracks
     - Metal1 to Metal5 at 0.48 um across and 0.42 um along the rows,
       TopMetal1 and TopMetal2 at their LEF pitch and offset
     - the cell pins sit on the site grid, which the LEF pitches miss
   * - do not use
     - the kit's own list, the clock gates, sighold, tri-state cells, latches,
       every flop but sg13g2_dfrbp_1 and sg13g2_sdfrbp_1, antenna, decap and
       fill cells
     - clock gates enter only through rmf_clock_gate, and every flop becomes
       sg13g2_sdfrbp_1
   * - clock-tree buffers
     - sg13g2_buf_4, sg13g2_buf_8, sg13g2_buf_16
     - the Liberty fanout limit of 8 also binds the tree
   * - hold cells
     - sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd3_1
     - kept out of synthesis and placement repair
   * - tie cells
     - sg13g2_tiehi, sg13g2_tielo
     -
   * - fill cells
     - sg13g2_fill_1 to sg13g2_fill_8
     - decap cells break rule M1.b of the kit's deck
   * - lockup latch
     - sg13g2_dllrq_1
     - open while its clock is low

Per-layer resistance and capacitance for placement and global routing come
from ``flow/config/layer_rc.tcl``, which ``layer_rc_file`` in the Technology
section names. The values are fitted to the extraction of the routed
partition and top, as described under Wire parasitics. With an empty name the flow
takes them from the technology LEF instead, as sheet resistance over the
minimum width and the area capacitance at that width plus both edges, written
to ``build/<level>/layer_rc.tcl``.

Synthesis
---------

Yosys reads the files of ``designs/<level>.json`` with read_slang and
synthesizes the level flat. The SRAMs and the clock-gate cell enter as black
boxes from their Liberty views. At the top, rmf_part is a black box
(``synth_blackboxes``), its instances lose the parameters that the import
gives them, and the SRAM views of the partition are read too, because the
partition's RTL is parsed even though it is not built.

Logic is mapped by ABC with a script that maps for area with delay-aware
sizing (``map -B 0.9`` followed by buffering and sizing), which gives faster
logic on this kit than the default delay script. Multipliers use Booth
encoding.
Each register keeps the name of the signal it holds, with the suffix
``_reg``. The report gives cells with and without buffers, and flops. The
floorplan stage removes the buffers that ABC left, because the resizer buffers
again from placement on.

Floorplan
---------

``flow/floorplan.tcl`` sizes the die, replaces every flop by
sg13g2_sdfrbp_1 (scan_replace must run before the power grid on this kit) and
gives each constant its own tie cell. ``flow/floorplan.py`` then places
macros, blocks and pins, all found by query: macros by master name, pins by
name pattern. Both levels follow the Canal-RMF specification, section
Floorplan.

Outline
^^^^^^^

The die width is a multiple of the site width and its height a multiple of
the track pitch along the rows, so that a mirrored copy of the partition keeps
its pins on the top's tracks. The core margin is rounded up to whole sites and
rows.

The partition's outline is fixed by its starting utilization of 52%, at
the plan's aspect ratio of 840/1,470 (``outline_from_utilization``). The
core area is::

    A_core = (A_cells + A_macros) / 0.52

where A_cells is the cell area after scan replacement and tie insertion, and
A_macros the area of the four ping macros. ``outline.txt`` reports the
outline, its starting utilization and the die that 52% gives. Until RTL
freeze the partition kept the plan's outline, 1,470 um by 840 um.

Partition
^^^^^^^^^

The four ping macros form a 2 by 2 block at the north edge of the core. The
upper pair is at R0 with its pins facing south, and the lower pair at MX with
its pins facing north. Both pairs face a 50 um channel that holds the read
registers and write drivers. The columns stand 20 um apart, so that with the
10 um halo no row remains between them. The block ends 60 um short of the
core's east edge.

Every signal pin is on the south edge, within 250 um of the east end, which
faces the centre channel at the top. From the east end the order is
clk_core, rst_core_n, the beams, focus control, seeds, sample write and the
test pins, so that the beam buses to the accumulator are the shortest. Pins
alternate between Metal4 and Metal2 at 0.48 um, which puts one every two
tracks on each layer. The 121 pins take 58 um.

Top
^^^

The four partitions are placed in name order at R0 (NW), MY (NE), MX (SW) and
R180 (SE), so that every pin group faces the centre channel and the band. With
a partition width W and die width D, the west column starts at
(D - 2W - c) / 2, where the channel c is 39.84 um, the largest multiple of the
site width within the specification's 40 um. The band is 330 um high and
centred. The top keeps the plan's die of 3,060 um by 2,040 um. With the
partition at 1,395.84 um by 805.98 um this gives the columns at
x = 114.24 um and 1,549.92 um and leaves a strip of 39 um of core at the
north and south edges.

The two accumulator macros hang 5 um below the band's north side at R0, pins
facing south, each 250 um from the centre line, so that a 500 um centre
holds no macro. The I macro (u_ram_i, first by name) is west.

The spectral input pins are on the west edge and the image output pins on the
east edge, both centred on the band, on Metal3 and Metal5. The clocks,
resets, scan_en, test_mode and the top's own four chains have their pins at
the north end of the channel, on Metal4 and Metal2. The other 107 north pins,
the register port and the partitions' sixteen chains, stand on TopMetal1
over the north partitions within 350 um of the centre line, each on a track
at least one pitch clear of the partitions' straps. With all 121 pins at the
channel's mouth the top did not route (run record "Top routing through the
channel"). Spread along the edge, their nets run along the north strip into
the channel. Their port buffers stand in the strip's rows beside the pins,
so that the outside driver sees a short wire; in the plan's outline the
strip held no rows, the buffers stood in the band, and the outside driver
of each register-port input saw over a millimetre of route (45 slew misses
in run top-route-a).

The floorplan also places a soft placement blockage over each channel
between the partitions, so that global placement keeps the band's logic out
of the channel's tracks while legalization and repair may still put buffers
there, and soft ones over the north and south strips between the partition
rows and the core edge, so that global placement keeps the band's logic out
of them while the port buffers and repair may use their rows.

Power grid
----------

Rows are cut a halo of 10 um around every macro and block. Every cell's VDD
and VSS, and the SRAMs' VDD!, VDDARRAY! and VSS!, join the nets VDD and VSS.

.. list-table::
   :header-rows: 1

   * - layer
     - rmf_part
     - rmf_top
   * - Metal1
     - rails on the rows, 0.44 um
     - rails on the rows, in the band and channel
   * - Metal5
     - stripes over each SRAM, 2 um at 12 um, joined to its Metal4 supply pins
     - the same over the two-port macros
   * - TopMetal1
     - straps, 4 um at 60 um, which are the block's supply pins
     - straps, 4 um at 60 um, held off the partitions by obstructions during
       pdngen, because the partitions' abstracts leave TopMetal1 open
   * - TopMetal2
     -
     - straps over the whole die, 6 um at 60 um, the top's supply pins, joined
       to the partitions' TopMetal1 pins

The kit's stock grid does not reach the SRAMs, whose supply pins run upright
on Metal4, which is why each SRAM has a grid of its own. The stage fails when
check_power_grid finds an unconnected shape on either net. Standard cells join
that check in the place stage, once they are placed. The static drop is not
analysed yet.

Placement and scan
------------------

Global placement is timing driven and routability driven at a target density
of 0.58 in the partition and 0.55 at the top. The flow reads the functional
SDC but frees scan_en and test_mode from their case analysis, so that the
resizer buffers the scan enable and the shift paths get repaired. Sign-off
holds each mode apart.

Before global placement, each SRAM input, and at the top each partition
input, gets its antenna guard (see Antenna guards below) on the free sites
nearest its pin, within ``antenna_preplace_rows`` (6) rows, and the guard is
fixed, so that the placer spreads the logic around it. A pin that a tie cell
of its own drives gets that tie cell, whose diffusion serves as the diode;
any other pin gets a new sg13g2_antennanp, which joins its pin's net only
at global routing, since the repairs until then can split the net.

At the top, a pin over a partition would draw the logic behind it onto the
partition's edge, where no row is. For global placement alone such a pin is
taken at the partition's far edge, at the band, and it returns to the die
edge afterwards.

Timing-driven global placement runs on this kit with scan. The flops are
already scan flops when it runs, but their scan inputs are still open,
because the chains are stitched after it. On the partition it decides the
placement's timing:

.. list-table:: rmf_part after detailed placement, slow corner, ideal clocks
   :header-rows: 1

   * - global placement
     - worst setup slack
     - total negative slack
     - legalized wire length
   * - routability driven only
     - -1.599 ns
     - -78.3 ns
     - 841,535 um
   * - timing and routability driven
     - +0.073 ns
     - 0
     - 818,192 um

``flow/spares.py`` then places the spare groups (:doc:`plan`, section Spare
cells) and fixes them. A group goes to each node of the ``spare_pitch``
grid that sees a cell, port, block pin or long net within ``spare_reach``,
at the free footprint nearest to it. The stage then samples the free rows
every ``spare_cover_step`` (10 um) and places covering groups, without the
flop, until every sample lies within the reach less half a step of a group.
``spares.json`` records every spare cell's master, place and orientation
for the spare check, and ``spares.txt`` lists the groups. In runs base-part-2
and base-top-5 the partition has 30 groups on the grid and the top 44 on the
grid and 30 covering groups.

``flow/scan_stitch.py`` stitches the chains by location. It traces each scan
flop's clock through buffers, inverters and clock gates to its port, orders
the flops of each clock along a Hilbert curve over the die and cuts that order
into chains of equal length. Each chain in ``scan_chains`` names its scan
input, its scan output and the clocks it takes, in order. The partition has
four chains on clk_core. At the top, chains 16 to 18 are on clk_core and
chain 19 starts with the clk_reg flops and is filled up with clk_core flops,
behind a sg13g2_dllrq_1 lockup latch that the launching clock opens while it
is low. No chain ends on a synchronizer's first stage (``*sync_meta*``): the
last such flop of a chain is moved back. ``scan_chains.json`` keeps the order
of every chain for the shift simulation.

The place stage then buffers the ports. The buffer of a pin over a partition
lands at the pin, about 800 um from the nearest useful row, so it is moved
straight into the core to the first row beyond the partition, becomes a
sg13g2_buf_8 (``port_far_buffer``), and its port net is marked dont_touch.
Later repair could only buffer such a net along its route in the north
margin, where no row is. An input's buffer gets an sg13g2_antennanp beside
it, because antenna repair stops with ODB-0373 when it tries to add a diode
to a dont_touch net. Gathering these buffers at the nearest row instead, the
north end of the channel, made the global route stage run for over an hour
without finishing. The few cells that global placement leaves on a
partition's edge move to the first row towards the other pins of their nets.
The stage then repairs slew, capacitance and fanout, legalizes, optimizes cell mirroring and checks placement and both supplies on
every cell. ``place_timing.txt`` lists the 50 worst endpoints at the slow
corner, details the 10 worst paths and the worst hold paths at the fast
corner. Clocks are ideal at this stage and the derates and uncertainty are the
SDC's. ``place.png`` shows flops in blue, buffers in orange, other cells in
grey, macros and blocks in yellow and the top metal straps.

Modes
-----

From the clock tree on, every stage times both modes at once. It defines one
scene for each mode and corner, func at the slow, typical and fast corners
(scenes ``slow``, ``typ`` and ``fast``) and each mode of ``check_modes`` at
the corners listed there (here ``shift_slow`` and ``shift_fast``), and reads
each mode's constraints into its own scenes. The functional constraints keep
scan_en and test_mode free, as in placement. The shift constraints are read
as sign-off reads them, so the paths that exist only in shift mode are
timed: with test_mode high the reset synchronizers are bypassed and
rst_core_n reaches the registers' reset pins from its port, with a removal
check against the shift clock. Hold and removal repair then works on both
modes, and setup repair keeps the shift mode's setup. Each stage report has
a row for every scene with its setup, hold and removal slack.

The tree itself is built with the functional constraints alone, so that the
tree builder sees each clock once, and the shift constraints are read once
it stands. The sign-off helper that the constraints source refuses a second
input delay with a reference pin on a port, which guards one mode's
constraints against a crash in OpenSTA. Each mode keeps its own input
delays, so the flow clears that record before it reads the next mode.

Clock tree
----------

``flow/cts.tcl`` builds one tree for each clock with clock_tree_synthesis,
from sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 with sg13g2_buf_16 at the
root. The Liberty fanout limit of 8 binds the tree as well as the logic, so
leaf clusters hold at most 8 sinks (``cts_cluster_size``) within 60 um, and
buffers go in every 100 um. Without buffers at short branch points
(``cts_branch_buffer_distance``) a compact gated tree, such as the one of the
FFT's third delay line, collapsed three levels into one buffer that drove 16
others. The tree builder's dummy loads are left out, because it finds no
physical cell for its dummy inverter on this kit (CTS-0118).

The tree builder puts macros on a tree of their own and delays it to the
flops behind the clock gates, six sg13g2_buf_16 deep in the partition. That
is the wrong way round for the SRAMs: their read data take 5.4 ns and their
inputs need about 1 ns of hold at the slow corner, so an early SRAM clock
helps both. The stage therefore takes the SRAM clock pins off their nets
before the tree is built (``cts_early_macros``) and afterwards gives each
pin a leaf buffer of its own (``cts_macro_clock_buffer``, sg13g2_buf_8) on
the row nearest it. The buffer hangs on the buffered net of its own clock,
ahead of any clock gate and still driving fewer than 8 pins, whose arrival
at the slow corner, plus the buffer's delay as the estimate reads it and
the wire to the buffer at ``cts_macro_wire_delay`` (0.12 ps/um), lies
nearest the mean register arrival less ``cts_macro_clock_lead`` (0.4 ns in
the partition, 0.2 ns at the top). The wire counts once more at that rate
in the choice, so that of two nets that reach the target alike the nearer
wins. The tree nets near the SRAMs are few: the partition's four buffers
hang on nets whose drivers stand 160 to 390 um from their pins, and the
top's four on nets 35 to 96 um away (runs base-part-4 and base-top-7), so
the long wire drives one buffer input while the SRAM's clock pin is a leaf
whose buffer stands beside it. The buffer then goes on the free span
nearest the pin's row point, found as for a diode (section Antenna guards)
and aimed so that its output pin lands within ``antenna_guard_reach`` less
one row, and is fixed there; the stage stops if a buffer lands farther.
The legalizer alone had pushed one 28.7 um away (run base-part-m1). The SRAM pins then arrive
within 28 ps of each other in the partition after extraction
(base-part-4). An early SRAM clock took the partition's hold repair from
263 to 182 delay cells (record "Clock tree of the partition"). The
partitions at the top stay sinks of the tree builder, which balances them
by the clock tree path of their timing model. The tree builder puts each root buffer among its sinks,
which at the top is a millimetre from the clock pin with a partition in
between, so that the driver outside the block would see the whole wire
(1.14 ns of slew on clk_core in a trial). A root buffer whose straight line
to its pin crosses a block therefore moves to the row nearest the pin.

A partition's own clock sinks spread over about 0.6 ns at the slow corner,
because it clocks its SRAMs early, so at the top the other sinks must fit
in the window that leaves within the skew limit (:doc:`plan`, section
Clock tree). The stage therefore hangs a chain of
``cts_block_clock_buffer`` (sg13g2_buf_8) beside each clock pin of a block
and lengthens it until the estimate reads the pin ``cts_block_clock_delay``
(0.01 ns) later than the tree builder left it, which gives one buffer a
pin. The first buffer of every chain goes in before any delay is measured,
because it takes the block's pin load (129 fF in the partition's timing
model) off the tree net that all four partitions share, and that net then
gets faster. Measured one pin at a time, a single buffer read up to
0.215 ns, but with all four in place it moved the pins only 0.04 ns (run
base-top-i). Every chain then gets the length of the longest, since one
buffer is worth about 0.1 ns and the partitions have only about 15 ps of
the skew limit between them, and the stage stops when the estimated pin
arrivals lie more than ``cts_block_clock_spread`` (10 ps) apart. Three
buffers a pin moved the pins 0.240 ns at the slow corner, in the estimate
and in the extraction alike (base-top-j), but the partitions' sinks only
0.165 ns: the chain sharpens the clock slew at the pin from 0.28 ns to
0.12 ns, which shortens the partition's own tree by 0.06 ns. A single
buffer keeps that sharper slew and moves the pins about 0.045 ns. The
partition's timing model gives its clock tree path as a fixed delay, so
the top's stages and sign-off place the partitions' sinks that much later
than flat timing does, and flat timing is the binding figure for the paths
between the levels. The buffers are named
``clkbuf_block_`` with a number.

The spare flops (:doc:`plan`, section Spare cells) come off their net as
well and hang on the tree net nearest the mean register arrival, with a
leaf buffer beside any flop that stands more than ``cts_spare_clock_reach``
(60 um) from that net's driver. A spare flop with no register within that
reach stays with the tree builder, which can hang it on a net whose driver
is a millimetre away: in the top's north strip and central channel such
flops read up to 0.286 ns of clock slew at the typical corner, against
sign-off's 0.15 ns. At the top (``cts_spare_builder_buffer``) each of them
whose driver lies beyond the reach therefore gets a leaf buffer beside it
too, before the hold repair. The partition's met the target without.

Every stage from placement on times recovery and removal at the
asynchronous resets, as sign-off does. Without it the partition's flow
missed a recovery path from rst_core_n by 2 ps that sign-off found.

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port budgets count from the tree's mean arrival. The stage then repairs
slew, capacitance and fanout 50% below their limits (``cts_slew_margin``) and
20% below (``cts_cap_margin``), setup to ``cts_setup_margin`` and hold to
``cts_hold_margin`` at every corner, with the delay cells allowed for hold
alone, then slew again, and legalizes. The slew margin is wide because the
estimate reads the long nets in the channel between the SRAM rows 30% to 90%
low. ``cts.txt`` gives setup and hold slack at each corner,
the clock latency and skew at each corner, the design rule misses and the
area, ``cts_tree.txt`` the same before repair.

Global route
------------

``flow/route_global.tcl`` routes on Metal2 to Metal5 in the partition and to
TopMetal1 at the top. In the partition Metal2 keeps 35% of its capacity,
Metal3 50% and the layers above 85% (``grt_layer_adjustments``), which leaves
the detailed router room on the crowded lower layers. At the top Metal2 and
Metal3 keep 70% and the layers above all of it, because every net from the
north pins to the band runs down the 40 um channel between the partitions.
Global routing does not use the open TopMetal1 over the partitions, even
for a pin straight above its load. It did so only in a trial in which the
partition's abstract had no obstruction on Metal2 or Metal5, so the north
nets use the channel. With the pins at the channel's mouth the top
overflowed by 6,027 after ten rounds and by 20 at best. With the pins spread
and the channel free of logic it routes without overflow (run record
"Top routing along the north margin"). The stage stops on any overflow that
remains, unless ``grt_allow_congestion`` is set.

The stage first joins the diodes placed before global placement to their
pins' nets and puts an sg13g2_antennanp beside each guarded pin that has
none yet (see Antenna guards below): the gates that each input port of the
partition drives, and at the top the gates that a partition output drives.
After timing repair, and again after the last slew round, every guarded pin
is checked once more, since a buffer that repair puts on a guarded net is a
new gate there, and the new diodes are legalized and routed incrementally.
``route_global_guards.txt`` counts the guarded pins of each kind and lists
any without a guard.

Timing is then repaired on the global routes: slew and capacitance 50% and
20% below their limits, setup to ``grt_setup_margin``, hold to
``grt_hold_margin``, and slew once more for the wires that the delay cells of
hold repair drive. Antennas are repaired after that, with diodes and jumpers
(``repair_antennas`` with a 10% ratio margin, up to 5 rounds). Since that
reroutes thousands of nets, and each reroute after a repair can lengthen a
wire in a crowded channel again, slew is then repaired on the new routes
until the estimate shows no miss, at most ``grt_slew_rounds`` times.
Each legalization is followed by an incremental route of the nets that it
moved. The stage reports the congestion in ``route_global_congestion.rpt``, the
remaining antenna violations in ``route_global_antennas.txt``, and the timing
before and after repair in ``route_global_before_repair.txt`` and
``route_global.txt``.

Detailed route and fill
-----------------------

``flow/route_detail.tcl`` routes with the detailed router on the global
routes, up to 64 iterations. Where check_antennas still finds a violation,
diodes are added and the router runs again, up to ``drt_antenna_rounds``
times. The rows are then filled with sg13g2_fill_1 to sg13g2_fill_8 only,
because the kit's decap cells break rule M1.b of its deck. The stage writes
``routed.odb`` for the post-route repair. ``route_detail.txt`` counts the
router's violations, the antenna violations, the repair rounds and the
diodes.

Post-route repair
-----------------

Global and detailed routing can take a net a long way round a crowded
channel. In the partition a net between the SRAM rows, 70 um from its driver
to its load, was routed over 1 mm around the macro block. Its routed guides
gave 0.80 ns of slew in the estimate and its extraction 1.22 ns, against the
limit of 1.0 ns. The post-route repair mends such misses as an ECO on the
routed database, so that every cell it does not change keeps its place and
only the nets of the changed cells are routed again.

The route_eco stage first extracts ``routed.odb`` with ``flow/extract.tcl``
(``STAGE=routed``). ``flow/route_eco.tcl`` then reads the database with the
extraction of every corner and the constraints as sign-off reads them, and
counts the pins over their slew, capacitance or fanout limit, the register
clock pins over ``eco_clock_slew`` (140 ps in the partition and 130 ps at
the top, against sign-off's 150 ps) at the typical corner, and the endpoints under ``eco_setup_margin`` (20 ps) or
``eco_hold_margin`` (50 ps) in every scene, for the reasons given in the
Route ECO section of the configuration. With no miss the
routed database is saved unchanged as final. Otherwise one repair round
follows:

1. The fill is removed and an incremental global route is started on the
   routed guides.
2. repair_design aims ``eco_slew_margin`` and ``eco_cap_margin`` below the
   limits, on the estimate of the routed guides. Each driver that the
   extraction read over its capacitance limit then gets an
   ``eco_capacitance_buffer`` (sg13g2_buf_8) beside its pin, because the
   estimate can leave such a net under the limit (an SRAM output's 400 um
   net at the top: 70.7 fF extracted against 64 fF). If timing missed, the
   extraction is read again and setup and hold are repaired on it to the
   same margins as they were counted with.
3. Each clock net with a register clock pin over ``eco_clock_slew`` gets a
   sg13g2_buf_16 at the centre of its loads over the target, which it then
   drives. Loads further apart than a leaf cluster (60 um) get a buffer
   each, since one buffer at the centre of five loads spread over 900 um
   left their wires long. The buffer comes after timing repair, because the estimate of
   the global routes cannot read a net that has no route yet, and the count
   on the fresh extraction shows what its latency does to timing. SRAMs and
   partitions are not registers here.
4. Every guarded pin without a diode or tie cell beside it, such as a new
   buffer on a net into an SRAM, gets a diode (see Antenna guards below).
   The new and resized cells are then legalized while every other cell is
   locked.
5. Every net of an added, resized or removed cell loses its wires and is
   routed again, globally and then in detail.
6. Antennas are repaired as in the detailed route stage, and the rows are
   filled again.

repair_design works on the estimate because with only the extraction
loaded it plans its buffers on wire load models and inserts none
(EST-0027). The estimate of the routed guides reads the slow-corner slew of
every extracted net above half the limit low by a factor of up to 1.86, so
``eco_slew_margin`` is 50%. Timing is repaired after the design rules,
because when hold repair ran first, a net that it had changed kept a stale
global route and repair_design then stopped with RSZ-0074. A net that
repair_design has changed keeps its old extracted parasitics during the
timing repair, until it is routed again.

The stage writes ``final.odb``, ``final.def`` and ``final.v`` (without the
fill cells) before it extracts again, because extraction drops the router's
patches. ``route_eco.txt`` gives the misses and the worst slack at each
corner before the round and after it on a fresh extraction, the cells
added, resized and removed, the nets rerouted, the router and antenna
violations and the area.

Antenna guards
--------------

check_antennas, in the flow and in sign-off, reads a hardened block's
abstract and an SRAM's LEF, and neither gives the metal and gates behind the
pin: OpenROAD's abstract of the partition carries no antenna figures, and
the SRAM's LEF gives the gate area but only part of its own wire. A net
across such an edge can therefore break the kit's cumulative ratio in the
GDS (Ant.b, 200) while check_antennas and antenna repair find nothing. In
release 1.5, rebuilt and read by the strict deck below (run r15-strict),
three partition inputs did so at the top, each on the hold delay cell
behind the pin: scan_in[1] of u_part3 at 549.0 on Metal4, cf_data[15] and
cf_data[22] of u_part1 at 231.3 and 217.5. The top's diode beside the
partition's pin protected those gates only from the metal that joins the
two, which the router had taken above Metal4.

``flow/antenna.tcl`` therefore guards every pin of these kinds with
diffusion on its net beside it:

.. list-table::
   :header-rows: 1

   * - kind
     - pins
     - guard
     - placed
   * - ``sram_input``
     - every input of an SRAM, at both levels
     - the pin's own tie cell where a tie drives it, else a diode
     - before global placement, fixed
   * - ``block_input``
     - every input of a partition, at the top
     - the same
     - before global placement, fixed
   * - ``block_load``
     - every gate that a partition output drives, at the top
     - a diode
     - at global routing
   * - ``port_load``
     - every gate that an input port drives, in the partition
       (``antenna_guard_ports``)
     - a diode
     - at global routing

A pin counts as guarded where a diode or tie cell on its net lies within
``antenna_guard_reach`` (20 um) of the free row point nearest the pin.
Clock pins and clock nets get no diode: each SRAM clock pin is a leaf of
the tree whose own buffer stands on the row nearest it (section Clock
tree), each partition clock pin at the top the last buffer of its chain,
and the diodes of an SRAM's two clock pins gave a tree buffer 9 loads
against the fanout limit of 8 (trial guard-f). The guard check measures
the clock pins instead: the driver of each must stand within the same
reach. The SRAMs' BIST clock pins, which tie cells hold, are neither
guarded nor measured by it (:doc:`verification`, section Antennas inside
the macros). The partition's input port pins get no diode of their own, since
no gate stands at the pin and the top puts its diode beside the partition's
input. The top's own ports are left to the level above, whose router reads
the gates behind them in the hand-off LEF's antenna figures.

The guards of the SRAM and partition inputs are placed before global
placement, on the free sites nearest each pin within
``antenna_preplace_rows`` (6) rows, and fixed, so that the placer spreads
the logic around them. A new diode keeps its pin's name in the property
``antenna_pin`` and joins the pin's net only at global routing, because the
repairs until then can split the net and leave a diode on the driver's side.
Placed at global routing and legalized instead, diodes were pushed up to
144.2 um from their pins along the packed rows at the partition's port pins
and between the SRAM rows, and global route needed 77 extra rounds against
4 (trial guard-a).

At global routing each new diode takes the site-aligned span nearest its
gate, within a quarter, then half, then all of the reach, and the cells of
that row shift aside by up to ``antenna_shift`` (10 um) to open it. The
gate it guards is then held for the rest of that round, and gates guarded
before and the diodes already placed shift by ``antenna_held_shift`` (2 um)
at most, so that no earlier guard leaves its reach. The legalizer had moved
the diodes of the gates behind the partition's port pins, in rows 90% to
98% full, up to 130.7 um (trial guard-d), and holding the guarded gates
and diodes quite still left some diodes no span there (trial guard-g).
Where no span is found the diode is left to the legalizer. Timing repair
and the slew rounds then put new gates on guarded nets, which get diodes
after each, in rounds repeated until one adds none (at most three); in the
post-route repair a new gate gets a diode in a free span within reach
only, since the cells around it are routed.

Two checks measure the result:

- ``make antenna-guards`` (in ``make level-checks``, one level each, and
  ``make eco2-guards`` on the ECO's top) runs
  ``scripts/antenna/guard_check.tcl`` on the final database. It writes
  ``reports/final_guards.txt`` and fails on any guarded pin without a
  guard, and on any clock pin of an SRAM or partition whose driver stands
  beyond the reach. Its two bad inputs, in memory, take the diodes of one
  guarded pin off the database and move the driver of one macro clock pin
  100 um away, and the check must fail on each, on the latter naming the
  pin.
- ``make antenna-strict`` runs a strict copy of the kit's antenna deck on
  the GDS of rmf_top and of rmf_top_eco2, with the SRAMs' and partitions'
  layouts merged in. The kit's deck counts a gate as protected once any
  diffusion is on its net, whatever metal joins them. The copy, written at
  run time to ``build/antenna/strict.drc`` with sed from the kit's deck and
  checked for exactly its four changed lines, counts a diode or driver only
  for the layers from which it is joined to the gate.
  ``scripts/antenna/strict_report.py`` lists each gate over a limit with its
  ratio, its cell and that cell's input nets, found in the final databases,
  in ``build/antenna/<level>.txt``, and fails on any. The deck takes about
  12 minutes on each top at 4 threads. ``make antenna-strict-bad`` (in CI)
  runs it on a generated case, ``scripts/antenna/plate_case.py``: a gate on
  a 40 x 40 um Metal1 plate must be flagged, and the same gate with an N+
  diffusion on the plate must not.

:doc:`verification`, section Antennas inside the macros, tells what these
checks leave out.

GDS
---

``flow/gds.py`` streams ``final.def`` with KLayout, through the kit's layer
map ``sg13g2.map``, so that pins land on their pin datatype and their labels
on the text datatype. Every LEF is given by its absolute path: KLayout
resolves a relative path from the DEF's folder, and a DEF read without its
LEF keeps no vias, with only a warning. Each cell's abstract is then
replaced by its layout from ``$PDK_ROOT`` (standard cells, SRAMs) or, at the
top, from the partition's ``final.gds``. A cell with a hierarchy of its own
comes with copies of its children, so that the partition's vias never merge
with the top's vias of the same name. The stage fails on a cell without a
layout.

Extraction and timing
---------------------

``flow/extract.tcl`` extracts the database that ``STAGE`` names (``routed``
or, by default, ``final``) with OpenRCX and the kit's pattern rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``), the rules that
sign-off extracts with. One extraction serves all corners: the
slow corner's SPEF takes 1.12 times the capacitance and the fast corner's
0.88 times, through the SPEF's capacitance unit. The kit's min, nom and max
rules for Magic give three times the capacitance of the pattern rules (the
partition read -14.9 ns of setup slack with them), so they are not used.

``flow/route_timing.tcl`` reads all three SPEFs into their corners and writes
``route_detail_timing.txt`` and its path report. It reads the constraints as
sign-off does, with the test ports held. On the partition its worst setup
slack lies within 11 ps of sign-off's, on the low side, and its worst
fast-corner hold slack equals it.

Abstract views
--------------

The top places and times the partitions from a LEF abstract and a Liberty
timing model at each corner. Both come from the routed partition
(``abstract_source`` and ``abstract_timing_source`` are ``final``).
``flow/views.tcl`` writes the LEF with write_abstract_lef and the models with
write_timing_model, from the extracted parasitics of each corner. Each corner's model is written in a session of its own, because
with several corners loaded every model takes the slow corner's
clock-to-output. The SDC is read without its set_driving_cell, because
write_timing_model counts a port's driving cell into every arc from it and
the top brings its own drivers. The model keeps the partition's clock tree
as the clock pin's clock tree path (1.19 ns to 1.84 ns at the slow corner,
0.87 ns at most at the fast one), which the top's tree balances. The LEF
blocks Metal1 to Metal5 over the whole partition but leaves TopMetal1
(``abstract_open_layers``) to the partition's own supply straps, so that the
top can run signals north-south between them.

Before the partition is routed, ``abstract_source`` can name the power grid
stage, which has the planned outline and pins, and ``abstract_timing_source``
the placed partition, and ``flow/abstract.tcl`` writes the views. Its model
session then builds an estimated tree
(``abstract_clock_estimate``) and discards it afterwards. A model of the
unbuffered clock net has a clock pin of 3.7 pF and a clock tree path of up to
6.2 ns, from which the top derives clock-to-output delays of -12.6 ns.

The partition's hand-off views are then ``abstract/rmf_part.lef``,
``abstract/rmf_part.<corner>.lib``, ``final.gds``, ``final.v`` and
``final.<corner>.spef``, with the SDC of ``constraints/``.

Checks
------

``make ci`` runs the partition through global placement and scan stitching
and fails on any of these:

.. list-table::
   :header-rows: 1

   * - check
     - where
   * - a constraint name that matches nothing, in either mode
     - ``flow/check_setup.tcl``, and every stage that reads the SDC
   * - an unconstrained endpoint, in either mode
     - ``flow/check_setup.tcl``
   * - a macro that is not fixed, is off the manufacturing grid, leaves the
       core or overlaps another
     - ``flow/check_setup.tcl``
   * - a supply pin on no net, or a grid shape that check_power_grid finds
       unconnected
     - ``flow/check_setup.tcl``, ``flow/pdn.tcl``
   * - a miss of the floorplan or scan targets
     - ``scripts/check_floorplan.py``

``scripts/check_floorplan.py`` holds both the placed database and the
configuration to the targets of the specification: the starting utilization
of 52% (at most 52% while the plan's outline holds, within one point once the
outline follows utilization), halos kept free of rows and cells, pin edges,
the partition's pin window, the top's north pins within 350 um of the centre
line, macro and partition orientation, the channels and
the band, the macro-free centre, the number, clocks, balance and ends of the
scan chains, and the routing layers (partition signals up to Metal5, top
signals up to TopMetal1, TopMetal2 for supply only). It prints one line per
check and exits with 1 on any miss. Run it on a level with
``make check-floorplan LEVEL=rmf_top``, and on the legalized placement, where
it also finds cells inside a halo, with ``CHECK_STAGE=place``. ``make
signoff`` runs it on the final database of both levels.

Each check is seen to fail on a bad input in every CI run.
``make check-floorplan-bad`` gives the floorplan check
``tests/cases/rmf_part_pins_north.tcl``, a configuration with the pins on the
north edge, and ``make check-setup-bad`` gives the constraint check an SDC
with a misspelt port and one without port delays. Both targets fail if the
check passes.

CI also runs sign-off's early checks on the placed partition and the
synthesized top, and sign-off's lock, design and bench checks.

Wire parasitics
---------------

Placement, the clock tree and global routing estimate each wire from
per-layer resistance and capacitance. ``flow/fit_layer_rc.py`` fits them to
the extraction of one or more routed levels. It sums each net's wire length on each
layer and its vias from ``final.def``, and fits the capacitance per micron of
every layer and per via by least squares on the relative error of the nets
of 20 um and more, with the same for resistance and the kit's cut
resistances held. It writes ``flow/config/layer_rc.tcl`` with the
capacitance of each corner scaled as the extraction scales it, 1.12 times at
the slow corner and 0.88 times at the fast one. To fit again on the routed
partition and top::

    python3 flow/fit_layer_rc.py --scale=slow=1.12,typ=1.0,fast=0.88 \
      flow/config/layer_rc.tcl build/rmf_part/final.def build/rmf_part/final.typ.spef \
      build/rmf_top/final.def build/rmf_top/final.typ.spef

The fitted capacitance is 36% to 58% above the technology LEF's, which leaves
out the coupling to neighbouring wires. ``make rc-correlation LEVEL=rmf_part``
holds the estimate of global routing (``flow/rc_estimate.tcl``) against the
extraction on the nets of 100 um and more, and fails unless 90% of them lie
within 10%. The estimate is centred, with a median ratio of 1.00, but only
38.8% of the nets lie within 10%, because a per-layer value cannot follow the
surroundings of a net: Metal5 over the SRAMs and the wires in the channel
between the SRAM rows read up to twice the estimate. The stage margins below
absorb that spread.

Margins
-------

A stage's setup margin is the slack that an endpoint needs at that stage so
that it meets timing after extraction, at the slow corner, where sign-off
reads the same slack as the flow. ``flow/stage_margins.py`` compares every
endpoint within 2 ns of failing at each stage with its slack after
extraction, from the ``*_endpoints.txt`` files that the stages write::

    python3 flow/stage_margins.py build/rmf_part/reports

The margin must be larger than the largest drop of slack from the stage to
the extraction over the endpoints that end within 0.5 ns of failing, and
than the stage slack of any endpoint that fails after extraction. The script
exits with 1 on a miss of either (``make stage-margins LEVEL=rmf_part``), and
``make stage-margins-bad`` shows it failing on the endpoint lists of
``tests/cases/stage_margins_drop``. The margins stand in each level's
configuration (``place_stage_margin``, ``cts_stage_margin``,
``grt_stage_margin``, ``drt_stage_margin``). They were measured on eight
routed partitions, with the wire parasitics of the last section:

.. list-table:: Setup margins, rmf_part, slow corner
   :header-rows: 1

   * - stage
     - largest drop to extraction
     - median drop
     - margin
   * - placement (ideal clocks, before timing repair)
     - 0.475 ns
     - -1.0 ns
     - 0.5 ns
   * - clock tree
     - 0.823 ns (0.859 ns in release 1.2's base)
     - 0.0 ns
     - 0.90 ns
   * - global route
     - 0.423 ns
     - -0.2 ns
     - 0.45 ns
   * - detailed route, extracted
     - 0
     - 0
     - 0

The largest drops after the tree and at global route are both on the phase
recurrence (u_phase.delta[26]), whose capture flop the tree clocks 0.25 ns
ahead of its launch flop, in the runs that repaired hold to 0.1 ns. Its slack
after extraction stays above 0.2 ns, so the margins are set by a path that
meets. The base of release 1.2 (run base-part-2) dropped 0.859 ns from the
tree to extraction on u_phase.delta[23], 9 ps beyond the 0.85 ns that the
eight runs had given, so ``make stage-margins`` failed on it; the clock tree
margin is now 0.90 ns, rounded up to 0.05 ns as below. The margin is a
statement about the flow that the check tests, not a repair target: no stage
reads it, so the base's cells and wires do not change with it.

Repair aims lower than the margins (``cts_setup_margin`` 0.2 ns,
``grt_setup_margin`` 0), because most endpoints keep or gain slack after the
tree and at extraction. A run that aimed at the margins themselves closed with
0.24 ns of setup slack where the lower aim closed with 0.02 ns, but buffered
more and left four slew misses.

At placement the clocks are ideal and no setup repair has run, so its slack
reads low on the reset paths, which the clock tree stage repairs, and high
on the paths through the read registers.

Hold is repaired to 0.1 ns at every corner after the tree and at global
route. With 0.05 ns a run missed hold by 8.6 ps at the fast corner after
extraction, on the partition's wr_data inputs. With 0.1 ns the fast corner
kept 0.084 ns.

Bringing up a new block
-----------------------

The stages, the technology setup, the checks and the sign-off command are
shared, so a new block starts from its own design file, configuration,
constraints and sign-off configuration. A few scripts and the Makefile still
name Canal-RMF's two levels, and a new block must extend them as described
at the end of this section before its first build.

Files of the block
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``designs/<level>.json``
     - the top module, the RTL files in order, clocks, resets, the
       testbench and its runs, the macros, and the flow configuration and
       SDC files that sign-off reads. Synthesis takes the file list from it.
   * - ``flow/config/<level>.tcl``
     - every setting of the flow, in sections by stage (Design, Technology,
       Synthesis, Outline, Macros, Partitions, Pins, Scan, Power, Placement,
       Clock tree, Global route, Detailed route, Route ECO, Extraction,
       Abstract, Routing). Start from ``rmf_part.tcl`` for a level without
       blocks and from ``rmf_top.tcl`` for a level that places blocks.
   * - ``constraints/<level>.<mode>.sdc``, ``constraints/<level>.common.sdc``
     - one file per mode (func and shift here) that sets the clocks, the
       case analysis of the test ports and the mode's own exceptions, and
       sources the common file, which holds the design rules, derates, port
       environment, port budgets and crossings. ``sdc_files`` names the functional file,
       ``sdc_modes`` the modes that ``make check-setup`` reads, and
       ``check_modes`` the other modes, with their corners, that the stages
       from the clock tree on time and repair beside func.
   * - ``signoff/<level>.toml``, ``signoff/<level>.timing.toml``
     - the sign-off configuration: views, corners, macros, port budgets
       that the specification leaves to the implementation, crossings and
       scan insertion
   * - ``signoff/<level>.limits.toml``
     - the specification's targets, kept under lock
   * - ``signoff/pending``
     - one row for each open miss, with its figure
   * - ``tests/cases/``
     - the bad inputs of the floorplan and constraint checks for the new
       level

Generated at build time
^^^^^^^^^^^^^^^^^^^^^^^

Nothing of the kit is copied into the repository. These files are written
into ``build/<level>/`` from the kit and the configuration on every build
whose inputs changed:

.. list-table::
   :header-rows: 1

   * - file
     - written by
     - content
   * - ``tech.tcl``
     - ``flow/tech.tcl``
     - the kit's views, the corners with their cell and SRAM Liberty, the
       site, tracks, routing and pin layers, and the cell lists (do not use,
       buffers, clock-tree buffers and root buffer, hold, tie and fill
       cells, the flop, scan flop, lockup latch and clock gate)
   * - ``layer_rc.tcl``
     - ``flow/tech.tcl``
     - per-layer R and C from the technology LEF, used only while
       ``layer_rc_file`` is empty
   * - ``tech.odb``, ``reports/tech.txt``
     - ``flow/tech.tcl``
     - the technology database and its summary
   * - ``abc.constr``
     - ``flow/synth.tcl``
     - ABC's driver and load, from ``abc_driver`` and ``abc_load_ff``
   * - ``scan_chains.json``
     - ``flow/scan_stitch.py``
     - the order of every chain, for the scan shift simulation
   * - ``abstract/<level>.lef``, ``abstract/<level>.<corner>.lib``
     - ``flow/views.tcl`` or ``flow/abstract.tcl``
     - the views of a level that another level places
   * - ``stamps/``
     - ``flow/stamp.py``
     - the hash of each stage's inputs

The port delays take their reference from sign-off's SDC helper
(``at_mean_arrival``) each time the constraints are read.

Bring-up order
^^^^^^^^^^^^^^

The stage times below are those of the release run of commit 1e69a6f
(``make -k signoff`` from a clean clone, 8 threads), read from the times at
which its logs and sign-off reports were last written. They are Canal-RMF's,
the partition at about 21,800 cells and four SRAMs and the top at about
18,900 cells, two SRAMs and four blocks. Since commit 804f802 the stages from
the clock tree on also time and repair the shift mode, which these times do
not include. The second table gives the targets in the order in which you
run them.

.. list-table:: Stage run times, release run of commit 1e69a6f
   :header-rows: 1

   * - stage
     - rmf_part
     - rmf_top
   * - tech, synth, floorplan, pdn
     - 23 s
     - 17 s
   * - place_global
     - 1 min 44 s
     - 55 s
   * - scan, place
     - 36 s
     - 39 s
   * - cts
     - 1 min 3 s
     - 1 min 13 s
   * - route_global
     - 1 min 24 s
     - 1 min 11 s
   * - route_detail
     - 7 min 47 s
     - 13 min 23 s
   * - extraction of ``routed.odb``, route_eco
     - 3 min 52 s
     - 5 min 9 s
   * - gds, extract, route_timing
     - 26 s
     - 40 s
   * - abstract views (LEF and three models)
     - 25 s
     -
   * - ``signoff run``
     - 11 min 22 s
     - 20 min 30 s

.. list-table:: Targets in order
   :header-rows: 1

   * - step
     - command
     - time
   * - tests and early checks
     - ``bash .ci/run`` (``make ci``)
     - 12 to 13 min (clean clones of commits 8e88d53 and 5f6ca21, 4 cores)
   * - one level to scan stitching, with its constraint and floorplan checks
     - ``make check-setup check-floorplan LEVEL=<level>``
     - 2 min for rmf_part
   * - early sign-off
     - ``signoff run signoff/<level>.toml --early build/<level>/scan.odb``
     - 15 s to 25 s
   * - detailed placement
     - ``make place LEVEL=<level>``
     - under 1 min after scan (release run of commit 1e69a6f)
   * - routed, extracted and streamed
     - ``make route_timing gds LEVEL=<level>``
     - 17 min (rmf_part) and 23 min (rmf_top, after the partition) from an
       empty build folder (release run of commit 1e69a6f)
   * - wire parasitics
     - ``make rc-correlation LEVEL=<level>``
     - under 1 min (14 s for rmf_part in ``make -k signoff`` of commit
       b643279)
   * - stage margins
     - ``make stage-margins LEVEL=<level>``
     - seconds (``make -k signoff`` of commit b643279)
   * - worst setup and hold paths by cell, wire and clock
     - ``make path-margins LEVEL=<level>``
     - 29 s for rmf_part and about 35 s for rmf_top (``make -k signoff``
       of commit b643279)
   * - sign-off of one level
     - ``make signoff-part``, ``make signoff-top``
     - 11 min and 21 min after the build (release run of commit 1e69a6f)
   * - the testbench with the bound assertions, and its bad input
     - ``make assertions``
     - 1 min 11 s (``make -k signoff`` of commit b643279)
   * - hand-off views of both levels
     - ``make handoff``
     - 4 min 25 s, 1 min 56 s of it for rmf_part (``make -k signoff`` of
       commit b643279, with the scripts of commit bea2df6)
   * - the top's Liberty against flat timing
     - ``make liberty-check``
     - 1 min 55 s with its bad input (``make -k signoff`` of commit
       b643279, with the scripts of commit bea2df6)
   * - everything, with the project's own checks
     - ``make -k signoff``
     - 1 h 23 min (release run of commit 1e69a6f)

A level that places blocks needs their routed views, so its first stage
after synthesis builds every block to its views first.

Wire parasitics of the new block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification asks for per-layer R and C fitted on the block's own
routed databases. Build the block to ``route_timing`` with Canal-RMF's fit
(``layer_rc_file flow/config/layer_rc.tcl``, fitted on the routed partition
and top), which is closer than the technology LEF values because it
includes the coupling that the LEF leaves out. Then fit the block's own
values on its routed databases, one DEF and SPEF pair for each level, and
name the new file in ``layer_rc_file``::

    python3 flow/fit_layer_rc.py --scale=slow=1.12,typ=1.0,fast=0.88 \
      flow/config/<level>_layer_rc.tcl build/<level>/final.def build/<level>/final.typ.spef

The scale factors must match the ``rcx_capacitance_scale`` settings of the
Extraction section. Rebuild from placement and hold the new estimate
against the extraction with ``make rc-correlation LEVEL=<level>``, which
prints the error by layer and by cause and fails unless 90% of the nets of
100 um and more lie within 10%. On
Canal-RMF it fails (see Wire parasitics), so expect to carry the same
pending row until a better model of coupling exists.

Stage margins of the new block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Keep Canal-RMF's margins for the first routed runs (``place_stage_margin``
0.5 ns in Placement, ``cts_stage_margin`` 0.90 ns in Clock tree,
``grt_stage_margin`` 0.45 ns in Global route, ``drt_stage_margin`` 0 in
Detailed route). After each routed run, ``make stage-margins
LEVEL=<level>`` prints, for each stage, the largest drop of setup slack
from the stage to the extraction over the endpoints that end within 0.5 ns
of failing, and the best stage slack of any endpoint that fails after
extraction. Set each margin above both, rounded up to 0.05 ns, over several
routed runs (eight for rmf_part). The repair targets
(``cts_setup_margin``, ``grt_setup_margin``) are separate settings and may
stay below the margins, as explained under Margins.

What still names Canal-RMF
^^^^^^^^^^^^^^^^^^^^^^^^^^

These parts of the flow were written for the two levels of this design and
must be extended for a new block:

.. list-table::
   :header-rows: 1

   * - file
     - what names the levels
     - what a new block adds
   * - ``Makefile``
     - the list ``rmf_part rmf_top`` that makes the stage rules, the
       ``part-`` and ``top-`` aliases, the partition's abstract rules and
       the targets ``final``, ``signoff``, the scan shift, flat timing,
       clock insertion and the bad-input checks
     - its level in that list, abstract rules if another level places it,
       and its own sign-off and check targets
   * - ``flow/floorplan.py``
     - macro and partition placement in one branch per level (the ping
       macro block, the partition slots and the accumulator macros)
     - a branch that places its own macros by query. Pins, rows and
       blockages need no change.
   * - ``scripts/check_floorplan.py``
     - the floorplan targets of each level
     - its own targets
   * - ``scripts/flat_timing/``, ``scripts/clock_insertion/``,
       ``scripts/scanshift/``, ``scripts/xcheck/``
     - the hierarchy and the testbench of rmf_top and rmf_part
     - its own hierarchy and reset sequence
