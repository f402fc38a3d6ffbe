Timing constraints
==================

Canal-RMF is timed in two modes at each of its two levels. In functional mode
(func) clk_core runs at 7.407 ns and clk_reg at 40 ns, asynchronous to each
other. In scan shift mode (shift) the tester runs both clocks at 40 ns. The
partition rmf_part has only clk_core. The top rmf_top has both clocks, the
register port crossings and the reset synchronizers.

Each mode has its own SDC file, which sets the clocks and the test inputs and
then sources the level's common file from its own folder. The same files are
read by the flow and by sign-off.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - content
   * - ``constraints/rmf_part.func.sdc``
     - rmf_part
     - clk_core at 7.407 ns, scan_en = 0
   * - ``constraints/rmf_part.shift.sdc``
     - rmf_part
     - clk_core at 40 ns, scan_en = 1
   * - ``constraints/rmf_part.common.sdc``
     - rmf_part
     - design rules, derates, port environment, port budgets
   * - ``constraints/rmf_top.func.sdc``
     - rmf_top
     - both clocks, scan_en = 0, test_mode = 0, asynchronous resets
   * - ``constraints/rmf_top.shift.sdc``
     - rmf_top
     - both clocks at 40 ns, scan_en = 1, test_mode = 1, resets from the
       tester
   * - ``constraints/rmf_top.common.sdc``
     - rmf_top
     - design rules, derates, port environment, port budgets, crossings

The sign-off configuration of each level includes a timing part
(``signoff/rmf_part.timing.toml``, ``signoff/rmf_top.timing.toml``) that names
the modes, the port budgets that the specification leaves to the
implementation, the design rules, the crossings and the scan insertion.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clk_core
     - clk_reg
     - scan_en
     - test_mode
   * - func
     - 7.407 ns
     - 40 ns
     - 0
     - 0
   * - shift
     - 40 ns
     - 40 ns
     - 1
     - 1

Both modes use the specification's clock uncertainty of 0.22 ns for setup
and 0.05 ns for hold. Cell and net delays are derated by 5% early and late.
Every SRAM has slow, typical and fast views, so no instance needs the larger
derate of a typical-only view.

clk_core and clk_reg are declared asynchronous in both modes. In shift mode
the tester gives them the same phase, but declaring them asynchronous there
too keeps the functional crossings out of hold repair. The one scan path
between the clocks is covered under Scan ports below.

Port environment
----------------

Every port, clocks included, is driven by an sg13g2_buf_4 and every output
drives 25 fF. The model is a repeater of the neighbouring block within about
120 um of the pin: 120 um of wire at 0.173 fF/um (the flow's signal wire)
plus the 3.5 fF input of an sg13g2_buf_4 gives 24.3 fF.

The SDC sets a maximum transition of 1.0 ns and a maximum fanout of 8 on the
whole design. The fanout limit is the kit's own (the Liberty default), and
the SDC repeats it so that repair sees it on every net. The transition limit
keeps slow-corner edges below the 1.26 ns table point of the kit's timing
tables, well short of their 2.51 ns end. The SRAM inputs keep their own
lower Liberty limit (0.60 ns at the slow corner, 0.38 ns at the fast one),
which a repeater meets, so no SRAM pin needs a listed exception.

Port delays count from the mean clock arrival at the registers. Each common
file sources the sign-off helper ``/opt/signoff/sdc.tcl`` after the clocks,
the case analysis, the drivers, the loads and the derates, and takes its
reference with ``at_mean_arrival``. Before the clock tree this is a plain
``-clock``. After the tree it adds a ``-reference_pin`` at the register
nearest the mean. The flow must therefore read the SDC again once the tree is
built, with ``::clock_tree_built`` set to 1, and before timing repair.

Top-level budgets
-----------------

The budgets at the top are the specification's and count from the mean
clock arrival. Every minimum delay is 0 ns, so each port keeps its hold
check.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input
     - output
   * - spectral input
     - sp_valid, sp_sow, sp_data, sp_ready
     - clk_core
     - 2.95 ns
     - 2.95 ns
   * - image output
     - img_valid, img_sow, img_eol, img_data, img_ready
     - clk_core
     - 3.70 ns
     - 3.70 ns
   * - register port
     - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - clk_reg
     - 18 ns
     - 18 ns
   * - scan
     - scan_in, scan_out
     - see Scan ports
     - 25% of the period
     - 25% of the period
   * - resets, shift mode only
     - rst_core_n, rst_reg_n
     - clk_core, clk_reg
     - 25% of the period
     -

Shift mode keeps the functional figures on the functional ports. Nothing is
shifted through them, and the figures only need to hold at 40 ns.

Partition budgets
-----------------

Every partition port is registered on the partition side, and the top
drives and receives it from a register too. A boundary path therefore runs
from a register at one level to a register at the other, with up to about
1.6 mm of wire at the top. The port registers of each level are clocked
within 0.5 ns of their level's mean arrival (the limit with macros). The
tables below assume that the two levels' means coincide. The top's tree is
balanced to the partition's registers and then delays the partitions' clock
pins (:doc:`plan`, section Clock tree), so the partitions' mean register
arrival comes 0.022 ns (slow), 0.058 ns (typ) and 0.050 ns (fast) after the
top's (run eco2-y, the means of the clock insertion check's clk_core
register sinks, spare flops included, and the same in base-top-7). The
offset adds to the setup margin of a path into the partition and takes the
same from a path out of it. At hold it works the other way: a path into the
partition must cover the offset with its clock to output and wire, 0.050 ns
at the fast corner. Flat timing of eco2-y reads the worst such path,
u_input.wr_addr[6]_reg to u_part3/u_ping.write_address[6]_reg, at +0.154 ns
of hold at the fast corner, and the worst path out of a partition, from
u_part2/u_fft.u_bf1.delay_re[145]_reg to scan_out[10], at +2.341 ns of
setup at the slow corner.

The figures below are estimates at the slow corner with the 5% derate. They
come from OpenSTA runs on model paths of kit cells, with the flow's default
wire R and C (2.07 ohm/um, 0.173 fF/um) and an sg13g2_buf_8 repeater every
320 um.

.. list-table:: Top register to partition register
   :header-rows: 1

   * - step
     - ns
   * - top register, clock to output, and 1.6 mm of repeated wire
     - 1.43
   * - top register clocked late against the mean
     - 0.50
   * - **outside the partition**
     - **1.93**
   * - partition pin to its input register, setup included
     - 0.23
   * - partition register clocked early against the mean
     - 0.50
   * - setup uncertainty
     - 0.22
   * - **inside the partition**
     - **0.95**

.. list-table:: Partition register to top register
   :header-rows: 1

   * - step
     - ns
   * - partition register clocked late against the mean
     - 0.50
   * - clock to output and an sg13g2_buf_4 to the pin
     - 0.50
   * - setup uncertainty
     - 0.22
   * - **inside the partition**
     - **1.22**
   * - 1.6 mm of repeated wire from the pin
     - 0.94
   * - setup of the top register
     - 0.21
   * - top register clocked early against the mean
     - 0.50
   * - **outside the partition**
     - **1.65**

A boundary path needs at most 2.9 ns of the 7.407 ns period, and the rest is
shared out evenly. Every partition port gets half the period outside the
partition, as an input or output delay of 3.70 ns in func mode. The margins
are then 1.77 ns and 2.75 ns on the input path and 2.05 ns and 2.48 ns on
the output path, outside and inside. The same share holds in shift mode
(20 ns), and the budgets are written as shares (``input_pct``,
``output_pct``) in the partition's sign-off configuration.

rst_core_n has a budget of its own: 30% of the period outside the
partition (2.22 ns) and 70% inside (5.18 ns). The top drives it from the
core reset synchronizer in the band over one net to the four partitions'
pins at the channel, while the partition spreads it to every register, so
it has the longest paths that cross the boundary. With half the period
outside, the partition's tree had to reach its 2,792 reset registers within
about 3.4 ns, less recovery time and the early clock of the port registers.
The routed partition of commit a50e14e then missed recovery at cf_en_q_reg
by 2.5 ps (run record "Reset budget"): the path ran through nine buffers,
2.7 ns, and the port register was clocked 0.3 ns before the mean. A
gain-based buffer tree (``repair_design -buffer_gain 4``) took the
placement slack of the reset from +0.33 ns to +0.58 ns but added 1,700
buffers and 3.5 points of utilization, so the budget moved instead. The
whole path, from the top's synchronizer to every partition register, is
still timed at the top through the partition's timing model and in flat
timing.

The scan ports of a partition follow the same rule. At the top they are wired
straight to the top's own scan ports, whose budget of 25% leaves the top's
wire a quarter of the period (1.85 ns in func mode, 10 ns in shift mode) to
reach the partition's pin.

Register port crossings
-----------------------

Apart from the scan path of chain 19, the register port is the only place
where data crosses between clk_reg and clk_core. Every crossing path is
bounded by ``set_max_delay 7.407 -ignore_clock_latency`` and its hold check
is cut by ``set_false_path -hold``, in both directions and in both modes,
with one exception in shift mode: the rst_core_n pin into
``u_regs.u_core_reset_sync`` (see Resets).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``u_regs.req_capture`` (clk_reg)
     - ``u_regs.u_req_sync.sync_meta`` (clk_core)
     - synchronizer
   * - ``u_regs.we_capture``, ``u_regs.addr_capture``,
       ``u_regs.wdata_capture`` (clk_reg)
     - configuration, status and read data registers (clk_core)
     - qualified by the synchronized request (``u_regs.req_seen``)
   * - ``u_regs.done_core`` (clk_core)
     - ``u_regs.u_done_sync.sync_meta`` (clk_reg)
     - synchronizer
   * - ``u_regs.rdata_core`` (clk_core)
     - ``u_regs.rdata_capture`` (clk_reg)
     - qualified by the synchronized done level (``u_regs.done_seen``)
   * - ``u_core_reset.sync_out`` (clk_core), the rst_core_n pin in shift mode
     - ``u_regs.u_core_reset_sync.sync_meta`` (clk_reg)
     - synchronizer
   * - rst_core_n and rst_reg_n pins, func mode
     - ``u_core_reset``, ``u_reg_reset``
     - reset synchronizer
   * - lockup latch ``scan_lockup_*`` of chain 19 (clk_reg)
     - first clk_core register of chain 19
     - scan only, listed with its reason

The bound follows from the handshake (*Canal-RMF interface*, section
Register port). The captured write flag, address and data load on the same
clk_reg edge as ``req_capture``. The first clk_core edge after the request
arrives loads ``sync_meta``, the next one ``sync_out``, and the register file
takes the data on the edge after that. The data may therefore arrive up to
two clk_core periods (14.8 ns) after the request, less setup. Bounding both
to one period leaves at least 7.2 ns. In the other direction ``done_core``
and ``rdata_core`` change on the same clk_core edge, and ``rdata_capture``
loads two clk_reg edges (80 ns) after ``u_done_sync`` has taken the done
level. Both sources then stay unchanged until the next request, so hold
needs no check. ``rdata_core`` has no reset, so a core reset in those two
clk_reg cycles cannot change the data that ``rdata_capture`` loads. A bound
of one clk_core period lies well inside both limits and keeps every crossing
wire short.

Resets
------

In func mode rst_core_n and rst_reg_n are asynchronous and reach only their
reset synchronizers (u_core_reset and u_reg_reset), because test_mode = 0
selects the synchronized reset. Each pin is bounded to 7.407 ns and its
removal check is cut, because each release is taken again by two flops of
its own clock.

In shift mode test_mode = 1 hands both pins straight to the registers. The
tester then drives them from the shift clocks, so they are timed as inputs
on clk_core and clk_reg with 25% of the period outside the block.

In shift mode the rst_core_n pin also feeds the clk_reg synchronizer
``u_regs.u_core_reset_sync``. Under the functional bound of 7.407 ns that
crossing cannot be met, since the pin's input delay alone is 10 ns: the
first sign-off run of the top (commit 0a994e7) failed setup on it by
8.4 ns at the slow corner. Both clocks shift in phase from the tester, so
that one path is bounded by the shift period, 40 ns, with the input delay
counted in it (``set_max_delay`` from the pin to clk_reg in the shift
constraints), and its hold check stays cut. The longest bound in the
top's sign-off configuration is therefore 40 ns.

The partition takes rst_core_n from the top's synchronizer in func mode and
from the top's bypass in shift mode. In both it is a clk_core input, with
30% of the period outside (see Partition budgets).

Scan ports
----------

The chains exist as ports in the RTL, with the outputs tied low, and the
flow swaps in scan flops and stitches the chains after global placement. The
sign-off configuration lists them under ``[[inserted]]`` with scan_en held
at 0, so that equivalence compares the functional netlist.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan_in clock
     - scan_out clock
     - budget
   * - rmf_part
     - scan_in[3:0] to scan_out[3:0]
     - clk_core
     - clk_core
     - 50%
   * - rmf_top, partitions
     - scan_in[15:0] to scan_out[15:0]
     - clk_core
     - clk_core
     - 25%
   * - rmf_top, own
     - scan_in[18:16] to scan_out[18:16]
     - clk_core
     - clk_core
     - 25%
   * - rmf_top, own
     - scan_in[19] to scan_out[19]
     - clk_reg
     - clk_core
     - 25%

Chain 19 starts on the clk_reg registers and is filled up with clk_core
registers behind a lockup latch (``scan_lockup_*``, an sg13g2_dllrq_1 open
while clk_reg is low), so its output is on clk_core. The latch is listed
under ``[[allow]]`` in the top's configuration, and its path into clk_core
as a crossing of its own.

In func mode scan_en = 0, so no register takes its scan input. The scan
inputs and outputs are still timed with the same share of the period,
because the kit's scan flop has no condition on its scan-data checks and the
paths would otherwise be unconstrained.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - exception
     - reason
   * - both
     - func
     - ``set_case_analysis 0`` on scan_en
     - every flop takes its D input and every clock gate follows its enable
   * - rmf_top
     - func
     - ``set_case_analysis 0`` on test_mode
     - the reset synchronizers drive the register resets
   * - both
     - shift
     - ``set_case_analysis 1`` on scan_en
     - every flop takes its scan input and every clock gate is open
   * - rmf_top
     - shift
     - ``set_case_analysis 1`` on test_mode
     - both resets bypass their synchronizers
   * - rmf_top
     - both
     - ``set_max_delay 7.407 -ignore_clock_latency`` between clk_reg and
       clk_core, each way
     - asynchronous clocks, with the bound derived under Register port
       crossings
   * - rmf_top
     - both
     - ``set_false_path -hold`` between clk_reg and clk_core, each way
     - no fixed phase between the clocks in func mode, and every source is
       held until the synchronized level has been seen. In shift mode the one
       scan path between the clocks passes a lockup latch.
   * - rmf_top
     - func
     - ``set_max_delay 7.407 -ignore_clock_latency`` and ``set_false_path
       -hold`` from rst_core_n and rst_reg_n
     - asynchronous reset pins, each release resynchronized

No exception lies inside one clock, and no path is false in full.

What is not timed
-----------------

- scan_en is held in both modes, so the shift-to-capture change of scan_en is
  not timed. The specification defines no capture mode.
- Hold on the chain 19 path from the lockup latch to the first clk_core
  register is cut with the other crossings in shift mode. The latch passes
  data half a shift period (20 ns) after the launching clk_reg edge, so the
  path meets hold while the two shift clocks arrive within about 19 ns of
  each other. The scan shift simulation through every chain is left to
  cover it.
- In shift mode the functional D inputs are still timed at 40 ns, although
  every register takes its scan input. Setup is easy there, and hold is the
  same as in func mode.
- test_mode drives nothing inside the partition and has no constraint there.

Checking the constraints
------------------------

The early sign-off run reads the SDC of every mode at every corner and checks
the periods, uncertainties, derates, budgets, drivers, loads and exceptions,
and that every endpoint is constrained::

    signoff run signoff/rmf_part.toml --early build/rmf_part/place.odb
    signoff run signoff/rmf_top.toml --early build/rmf_top/synth.v

At the top, the partition has no Liberty view until its own run has written
one, so the early run leaves the paths into the partitions unjudged. Slack,
clock latencies, reference pins and what each port delay counts from are
judged only by the whole run on a routed database.
