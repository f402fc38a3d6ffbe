Closure of both levels
======================

Both levels were rebuilt with the flow of commits 804f802 to b643279, at 8
threads, in the build folder of the first full pass: the stages whose
inputs changed ran again. Run part-route-15 is the partition and run
top-route-3 the top, both through ``make -k signoff`` of commit e171b17 (the
flow of 58ad618). Run top-route-4 is top-route-3's routed database with the
post-route repair of commit a9a5070, in ``make -k signoff`` of commit
b643279, in which part-route-15's own repair ran again and gave the same
database. Runs top-modes-a and top-eco-a ran on copies in scratch folders.

Every mode in the flow's repair
-------------------------------

The flow used to read the functional constraints alone, with scan_en and
test_mode free, and sign-off was the first to time the shift mode. The
removal check from rst_core_n to the core reset synchronizer, which the
functional constraints cut, passed only because the synchronizer lay
1.07 mm from its pin. The clock tree, global route, post-route repair and
routed timing stages now load one scene for each mode and corner, func at
the slow, typical and fast corners and shift at the slow and fast ones, and
read each mode's constraints as sign-off reads them. Hold and removal repair
then works on both modes at once, and setup repair keeps the shift mode's
setup. The tree is built with the functional constraints alone, so that the
tree builder sees each clock once.

Run top-modes-a read top-route-2's routed database with the new routed
timing stage. It repeated sign-off's figures to the picosecond (setup
+0.032 ns slow, hold +0.046 ns fast, shift setup +3.086 and +5.771 ns) and
gave the shift-mode removal slack that the flow had never reported:

.. code-block:: text

   scene        corner    setup wns  setup tns   hold wns   hold tns    removal
   fast         fast          2.166      0.000      0.046      0.000      0.294
   shift_fast   fast          5.771      0.000      0.046      0.000      0.109

Each stage report now has a row for each scene. Hold and removal at the fast
corner, in ns:

.. list-table:: Hold and removal at the fast corner by stage
   :header-rows: 1

   * - level, stage
     - hold, func
     - hold, shift
     - removal, func
     - removal, shift
   * - rmf_part, tree built
     - -0.068
     - -0.068
     - +0.090
     - +0.090
   * - rmf_part, clock tree stage
     - +0.098
     - +0.098
     - +0.332
     - +0.332
   * - rmf_part, global route
     - +0.099
     - +0.099
     - +0.324
     - +0.324
   * - rmf_part, extracted (part-route-15)
     - +0.079
     - +0.079
     - +0.327
     - +0.327
   * - rmf_top, tree built
     - -0.218
     - -0.218
     - +0.245
     - +0.181
   * - rmf_top, clock tree stage
     - +0.096
     - +0.096
     - +0.243
     - +0.119
   * - rmf_top, global route
     - +0.100
     - +0.100
     - +0.259
     - +0.115
   * - rmf_top, extracted (top-route-4)
     - +0.073
     - +0.073
     - +0.259
     - +0.127

The worst hold paths are scan paths in both modes, since the functional
scenes keep scan_en free. Removal is where the modes differ: in shift mode
test_mode bypasses the reset synchronizers and rst_core_n reaches the
registers' reset pins from its port. The shift-mode removal stayed above
the clock tree stage's 0.1 ns hold margin at every stage, so no repair was
needed for it in this floorplan, but a block that inherits the flow now
sees and repairs such a path at the clock tree stage.

Layer RC fitted on both levels
------------------------------

The values in ``flow/config/layer_rc.tcl`` were fitted by
``flow/fit_layer_rc.py`` on the routed partition alone, and had none for
TopMetal1, which carried the technology LEF's value at the top. They are
now fitted on both routed databases of the first full pass together
(part-route-14 and top-route-2, 20,589 nets of 20 um and more), Metal2 to
TopMetal1. Typical-corner capacitance in fF/um:

.. list-table::
   :header-rows: 1

   * - values
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - fitted on the partition (until commit 804f802)
     - 0.127
     - 0.145
     - 0.117
     - 0.125
     - 0.111 (LEF)
   * - fitted on both levels
     - 0.143
     - 0.153
     - 0.122
     - 0.131
     - 0.172

Both levels were rebuilt with the new values and measured with
``make rc-correlation``, which now also runs ``flow/rc_decompose.py``. It
splits the log of each long net's ratio of estimate to extraction into
geometry (the estimate against the same values priced on the net's routed
lengths) and context (that price against the extraction):

.. list-table:: Nets of 100 um and more, new values
   :header-rows: 1

   * - figure
     - rmf_part (part-route-15)
     - rmf_top (top-route-4)
   * - nets
     - 2,403
     - 3,613
   * - within 10%
     - 31.6%
     - 40.2%
   * - estimate over extraction, 10%, median, 90%
     - 0.75, 1.08, 1.38
     - 0.75, 0.97, 1.24
   * - geometry, median (10% to 90%)
     - 1.09 (1.02 to 1.24)
     - 1.07 (1.01 to 1.21)
   * - context, within 10%, median
     - 43.2%, 0.96
     - 35.2%, 0.89
   * - variance of the log ratio: geometry, context, twice the covariance
     - 0.0059, 0.0438, 0.0037
     - 0.0053, 0.0315, 0.0038
   * - coupling share, median (10% to 90%)
     - 37% (14% to 58%)
     - 42% (21% to 60%)
   * - correlation of the context term with the coupling share
     - -0.93
     - -0.90

By the layer that carries most of a net:

.. list-table:: Within 10% by layer
   :header-rows: 1

   * - layer
     - rmf_part nets
     - within
     - median
     - rmf_top nets
     - within
     - median
   * - Metal2
     - 258
     - 30.6%
     - 1.18
     - 865
     - 46.4%
     - 1.01
   * - Metal3
     - 1,254
     - 38.5%
     - 1.11
     - 1,939
     - 46.2%
     - 0.98
   * - Metal4
     - 275
     - 28.4%
     - 1.06
     - 289
     - 19.0%
     - 0.97
   * - Metal5
     - 616
     - 19.3%
     - 0.89
     - 518
     - 19.5%
     - 0.83
   * - TopMetal1
     - 0
     -
     -
     - 2
     - 50.0%
     - 1.25

The top shows the same dominant cause as the partition in the record "Wire
capacitance correlation, third attempt": the context term carries 78% of
the variance of the log ratio at the top and 82% in the partition, and it
follows the coupling share. Geometry adds a steady 7 to 9% (the estimate's
Metal2 stubs to each pin) and little spread. No detour stands out in the
channel or over the partitions: the top's signal nets over the partitions
run on TopMetal1, and only two long nets carry most of their length there.
Metal5 nets, the most coupled (47% and 52% at the median), read 11 to 17%
low at both levels.

The new values raise the top from 35.0% to 40.2% and lower the partition
from 40.7% to 31.6%: one set of values serves both levels, and the partition
nets, less coupled than the top's (37% against 42% at the median), now read
8% high at the median. The target stays open. The pending row keeps the best
figure of each level, 40.7% (part-route-14) and 40.2% (top-route-4), with
the four attempts and the cause, and no further fit is tried.

Clock slew at the top
---------------------

Run top-route-3 passed every timing check of sign-off but one:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 96 s
           fail slew/func/typ_1p20V_25C: 159.56 ps (at most 150), mag_value[8]_reg/CLK; 1 of 3378 pins over

The tree net clknet_6_58_0_clk_core_regs ran from its buf_16 driver at
x = 1,894 um to five loads between x = 2,520 and 2,766 um (148 fF of wire),
four leaf buffers and the port register mag_value[8]. The flow bounded the
clock slew only by the design rule of 1 ns. The post-route repair now counts
the register clock pins over 140 ps at the typical corner as design rule
misses, and puts a clock buffer at the centre of each such net's loads over
the target. SRAMs and partitions are left out, as sign-off leaves them out.
Run top-eco-a, on a copy of top-route-3 with a first version that also took
the partitions' clock pins, cleared mag_value[8]; it buffered the four
partition pins as well without lowering their slew, which is the reason
they are left out. Two scratch attempts before it put the buffers ahead of
the timing repair and stopped, first because the estimate of the global
routes cannot read the new nets before they are routed (EST-0005), then,
with the new nets routed incrementally, on a stale route of another net
(RSZ-0074). The buffers therefore come after timing repair, and the count
on the fresh extraction shows what their latency does. In top-route-4:

.. code-block:: text

   misses and worst slack           before      after
   max clock slew                        1          0
   setup wns slow                    0.075      0.075
   hold wns fast                     0.073      0.073

The buffer eco_clkbuf_0 drives the five loads, and sign-off's clock checks
pass (16 of 16).

Margins and the paths behind them
---------------------------------

``make path-margins`` (``scripts/margins/path_margins.py``) reports each
level's worst path of every path group with the cell and wire delays of the
data path and the clock arrival at both ends. The clock sinks come from
``make clock-insertion``. Figures of part-route-15 and top-route-4:

.. list-table:: Worst paths
   :header-rows: 1

   * - level, check
     - slack (ns)
     - path
     - cells, wire (ns)
     - clock at launch, capture (ns)
   * - rmf_part, setup, func slow
     - +0.163
     - u_phase.delta[0]_reg to phase[27]_reg
     - 29 cells 7.230, wire 0.279
     - 1.000, 1.646
   * - rmf_part, hold, fast, both modes
     - +0.079
     - u_ping.reading_element[1]_reg to the SRAM u_ping.u_bank0_ram1
     - 3 cells 0.149, wire 0.216
     - 0.728, 0.648 (SRAM hold time 0.391)
   * - rmf_top, setup, func slow
     - +0.075
     - u_coef.part_q[27]_reg to cf_data[27]_reg
     - 35 cells 5.704, wire 0.766
     - 2.808, 2.453
   * - rmf_top, hold, fast, both modes
     - +0.073
     - scan_in[17] to u_coef.step_r[24]_reg (scan input)
     - 1 cell 0.053, wire 0.101
     - port, 1.291
   * - rmf_top, removal, shift fast
     - +0.127
     - rst_reg_n to u_reg_reset.sync_out_reg
     - 1 cell 0.088, wire 0.044
     - port, 0.374
   * - flat, setup, func slow
     - +0.066
     - img_ready to img_data[30]_reg
     - (``make flat-timing``)
     -
   * - flat, hold, func fast
     - +0.063
     - img_data[5]_reg to the port img_data[5]
     - (``make flat-timing``)
     -

- Partition setup is set by logic: the phase recurrence adds the delta to the
  phase in one cycle through 29 cells, and wire is under 4% of the path. The
  capture register is clocked 0.65 ns after the launch register, which
  already helps. The next step would be a carry-select split of the
  recurrence adder, which is an RTL change after the freeze.
- Top setup is set by logic and by the clock. The seed write of the
  coefficient unit (the 57-bit sum into the rounding) runs through 35 cells,
  and its capture register cf_data[27], a port register towards the
  partitions, is clocked 0.355 ns before the launch register and 0.265 ns
  before the mean of 2.718 ns. Clocking the cf_data registers later,
  towards the mean, would give up to about 0.3 ns of setup at the cost of
  hold on their paths into the partitions. That needs a useful-skew step
  after the tree, which the flow does not have yet.
- Hold at both levels is held by the repair at 50 ps or more: the
  partition's worst is an SRAM input whose hold time (0.391 ns) outweighs a
  short path, the top's a scan input from its port, where the input delay
  is zero at the mean arrival. Neither can be fixed at the floorplan.
- The skew of 0.627 ns through the hierarchy (slow corner) runs from the top
  SRAM u_accum.u_ram_q at 2.354 ns to the partition register
  u_part2/u_ping.captured[62] at 2.982 ns. The registers alone span
  2.565 to 2.982 ns (0.417 ns): the top's from 2.565 to 2.906 ns and the
  partitions' from 2.705 to 2.982 ns. The rest is the top's SRAMs, which the
  flow clocks 0.4 ns ahead of the mean by design, because their read data
  take 5.4 ns. Inside each partition the registers spread over 0.28 ns,
  and the top's tree balances a partition as one sink by its model's clock
  arrival. The next step would be a smaller SRAM lead at the top, where the
  accumulator's read paths allow it.

Stage margins: 0 of 2,284 endpoints (rmf_part) and 0 of 545 (rmf_top) meet
with their stage's margin and fail after extraction (``make
stage-margins``).

Results of commit b643279
-------------------------

``make -k signoff`` of commit b643279 in the working build folder, whose
hand-off step ran the scripts of commit bea2df6, gave ``SIGNOFF PASS
rmf_part`` (30 passed) and ``SIGNOFF PASS rmf_top`` (31 passed, levels
included). Slack in ns, worst over the endpoints, TNS 0 in every mode and
corner at both levels and flat:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - rmf_part
     - func
     - +0.163
     - +1.756
     - +2.387
     - +0.317
     - +0.169
     - +0.079
   * - rmf_part
     - shift
     - +16.912
     - +18.052
     - +18.684
     - +0.317
     - +0.169
     - +0.079
   * - rmf_top
     - func
     - +0.075
     - +1.524
     - +2.228
     - +0.258
     - +0.151
     - +0.078
   * - rmf_top
     - shift
     - +2.914
     - +4.694
     - +5.698
     - +0.258
     - +0.151
     - +0.078
   * - flat
     - func
     - +0.066
     -
     - +2.120
     - +0.301
     -
     - +0.063
   * - flat
     - shift
     - +2.914
     -
     - +5.698
     - +0.301
     -
     - +0.063

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_part
     - rmf_top
   * - cells (sign-off count, without buffers)
     - 20,423 (21,756 synthesized)
     - 17,564 (18,896 synthesized)
   * - utilization, routed
     - 58.3%
     - 83.8% (partitions counted as macros)
   * - static IR drop
     - 0.109% (1.31 mV)
     - 0.100% (1.20 mV)
   * - DRC, LVS
     - 0 violations, clean
     - 0 violations, clean
   * - port registers from the mean arrival (slow)
     - 0.182 ns
     - 0.148 ns
   * - clock slew at register clock pins (typ)
     - 51.8 ps
     - 55.3 ps
   * - power, workload run (typ)
     - 52.4 mW
     - 254.3 mW
   * - layer RC within 10%
     - 31.6%
     - 40.2%
   * - stage margins
     - 0 of 2,284
     - 0 of 545

Clock insertion through the hierarchy (``make clock-insertion``): clk_core
2.982 ns with 0.627 ns of skew at the slow corner, 1.973 and 0.469 ns at the
typical, 1.396 and 0.348 ns at the fast, against 5.1 and 0.7 ns; clk_reg
0.835 and 0.007 ns. Scan shift passed on 4 chains of the partition and 20 of
the top, the four-state run and the assertion run passed with their bad
inputs failing, and the floorplan check passed on both final databases.

The hand-off views of both levels were written by ``make handoff``, and
``make liberty-check`` found all 156 figures of the top's model within
20 ps of flat timing, the largest difference 2 ps (reg_ack clock to output,
fall, slow). ``make rc-correlation`` failed at both levels, as the pending
row says. ``make path-margins`` stopped on the top, on a path under
set_max_delay, which has no clock uncertainty line; commit 255beaa reads
such paths, and the path table above comes from its script run on the same
database. Every other check of the run passed.

Not checked, and weaknesses found
---------------------------------

- The partition's timing models (``flow/views.tcl``), which the top is
  built and signed off with, count the 0.025 pF port load twice on their
  outputs, as the top's hand-off model did before commit bea2df6. Their
  clock-to-output figures are therefore pessimistic, by up to about 0.1 ns
  at the slow corner on the top's outputs before the fix. The partition
  models were not corrected in this release, because that changes the
  views that the top was built from. Its size was not measured.
- Flat timing reads the top's output hold at img_data[5] as +0.063 ns,
  against +0.157 ns for that path in the top's sign-off. A likely cause is
  that flat timing counts the port budgets from the mean arrival of every
  register in the hierarchy (2.851 ns at the slow corner, partitions
  included) and the top from its own registers (2.718 ns); this was not
  verified.
- The hand-off LEF, the netlist with supply pins and the SDC files were
  checked by the hand-off script (pins and size against the top's database,
  no reference outside the file, the SDC read alone to the same slack), not
  by an integrator's tools.
- The scan ports are not among the ports that the Liberty check compares.
- The top's sign-off reads the partition's abstract LEF, which has no
  antenna figures, so sign-off's antenna check does not see the gates
  inside the partition. The flow puts a diode beside each partition input
  at the top.
