Design review
=============

The plan was reviewed twice before design work by reviewers who had only the
requirements and the plan. Each finding below comes with the case that broke
the plan, and the specification in :doc:`plan` and :doc:`interface` already
carries its fix. The last column names the bench run or flow run that covers
it. Bench runs are selected by the plusarg ``+test=NAME`` of ``rmf_tb``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The line readout started after the last bin-7 read-modify-write and
       took 64 cycles, so its last two reads met the first two port-A reads
       of the next slice's bin 1 on every slice.
     - high
     - The readout starts on the first free port-A cycle after the last bin-7
       read and reads beams in natural order, so every final write lands
       before its beam is read.
     - Every image word of every run is checked against the model, with
       slices back to back (burst5, burst15, workload).
   * - DR-2
     - The accumulator bank was the parity of the slice index. With an odd
       slice count and windows back to back, slice 0 of the next window
       shared the bank of the last slice and overwrote 28 of 64 beams.
     - high
     - The bank is a flag that toggles after every slice's last bin and is
       never cleared at a window boundary.
     - burst5 and burst15: 5 and 15 slices, windows back to back.
   * - DR-3
     - At exactly one sample every four cycles, the focus of window k ended
       about 4 cycles before window k+2 needed its bank. The registered
       hand-offs took longer, so sp_ready dropped every window and the front
       end fell behind.
     - high
     - An 8-sample input FIFO covers 32 cycles of bank turnaround.
     - workload: four windows at one sample every fourth cycle, sp_ready
       never low after the first window, FIGURE window_cycles.
   * - DR-4
     - The next window's first slice is computed during the last slice of
       the running window, but the configuration was taken when focusing
       started, so a write in between focused slice 0 with old values.
     - high
     - The configuration is sampled for each window when its start-of-window
       sample is accepted, and travels with the window.
     - config: writes during a window's last slice and around a
       start-of-window sample.
   * - DR-5
     - A full-scale sample at 1/8 turn gave a product component of 1.41 times
       full scale, which wrapped at W bits. The FFT twiddles and cos(0)
       overflowed the same way.
     - high
     - One guard bit on the multiplier output and the phasor amplitude just
       below one. The 1/2 scaling per FFT stage keeps the bound.
     - extremes (full-scale samples at phases in 1/8-turn steps) and the
       model's no-overflow assertions.
   * - DR-6
     - The done synchronizer could carry a done level into clk_reg after a
       core reset had cleared the register file, so reg_ack rose for a write
       that was lost.
     - high
     - rst_core_n reaches the clk_reg domain through its own synchronizer and
       clears the request and acknowledge flops. A request still held after
       the reset is performed and acknowledged, unless a clk_reg edge had
       seen its reg_ack high.
     - core_reset: rst_core_n at each clk_reg offset of a write in flight,
       then every register read back. held_request and read_reset_sweep
       for requests held after reg_ack and reads that meet the reset.
   * - DR-7
     - A clk_reg reset cleared the captured address, data and write flag
       while the synchronized request was already in the core, giving a write
       that the host never made, or a mixed one.
     - medium
     - The captured address, data and write flag have no reset and load only
       on a new request.
     - reg_reset: rst_reg_n at each clk_reg offset of a write in flight, then
       every register read back.
   * - DR-8
     - The two-port macros sat side by side at the band's centre under the
       pin groups of the north partitions, so the beam buses and about 125
       pins per partition had no path into the band.
     - medium
     - The band's centre, about 500 um wide, holds no macro. The I macro lies
       west of it and the Q macro east of it.
     - Floorplan script and its CI check, global route of the top without
       overflow.
   * - DR-9
     - Most register-port pins had no clk_reg register behind them, so the
       18 ns budget was either untimed or timed against clk_core.
     - medium
     - reg_we, reg_addr and reg_wdata are captured in clk_reg at the port,
       and reg_rdata comes from a clk_reg register loaded before reg_ack
       rises.
     - signoff timing (sdc, constrained, slack) in func mode, with no
       exception on register-port paths.
   * - DR-10
     - The image output budget seemed to fail once 3.0 ns of clock insertion
       was added to the output path.
     - none
     - No change. The port budgets count from the mean clock arrival at the
       registers, because the front end and the detector are balanced on the
       same clock root. Port registers must be clocked within 300 ps of the
       mean (500 ps with macros).
     - signoff timing (clocks, slack) at the top.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The slice-issue rule counted only words not yet read from the
       accumulator. With the FIFO full of line s-1 and img_ready high for 27
       cycles, 13 words of line s were read, 5 of them still in the magnitude
       and packing stages, and the next slice was issued with 19 free entries
       for 24 words. img_ready low for 200 cycles then lost words or made
       the readout meet bin 1.
     - high
     - A slice's first bin is issued only when the free FIFO entries cover
       every word of the previous line not yet written into the FIFO, words
       in the magnitude and packing stages included.
     - backpressure: the 27-cycle and 200-cycle pattern, every word checked.
   * - SR-2
     - With one taken configuration, the next window's configuration was
       taken while most bins of the running window's last slice were still
       to be computed, so the line mixed two geometries, and a new slice
       count of 16 extended the running window from 8 slices.
     - high
     - Every window carries its own sampled set, slice count included.
       Preparing the next window's first slice does not touch the running
       window's set.
     - config: windows back to back with the wavenumber and SLICES changed
       from 8 to 16 during a window.
   * - SR-3
     - After a pause, the coefficient unit had already taken the
       configuration for a window that had not yet arrived. The host wrote a
       new range, saw reg_ack, then sent the window, which was focused with
       the old range.
     - high
     - The set is sampled when the window's start-of-window sample is
       accepted, and the first slice is prepared only after that.
     - config: a pause after a window, a register write, then the next
       window.
   * - SR-4
     - A core reset during a register access cleared reg_ack but left the
       captured request, so the access was acknowledged after the reset
       against the plan's rule, while enforcing the rule would hang a host
       that must hold reg_req.
     - medium
     - The core reset clears the captured request. A request still held when
       the core leaves reset is captured again, performed and acknowledged,
       unless a clk_reg edge had seen its reg_ack high.
     - core_reset: the host holds reg_req through the reset and the access
       completes. held_request: a request held after its reg_ack is not
       performed again.
   * - SR-5
     - rst_core_n cleared reg_ack asynchronously, so it could change inside
       the host's setup and hold window on clk_reg.
     - medium
     - rst_core_n is synchronized into clk_reg on both edges and clears
       reg_ack through its D input.
     - Every bench run checks that reg_ack changes only right after a rising
       clk_reg edge, core_reset included.

Closure findings
----------------

These findings come from the hand-off of the first full pass (runs
part-route-14 and top-route-2) and from its rebuild (runs part-route-15 and
top-route-4). They concern the flow and the checks, not the RTL, which stays
frozen. The record "Closure of both levels" in ``runs/`` gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CF-1
     - The layer values came from the routed partition alone and had none
       for TopMetal1, so the top's 35.0% within 10% of extraction was
       measured partly on the technology LEF's values.
     - medium
     - The values are fitted on both routed levels together, TopMetal1
       included. The top reads 40.2% and the partition 31.6%, against 90%.
       At both levels the spread follows each net's coupling, not its route,
       so the item stays open with its best figures and no further fit is
       tried.
     - ``make rc-correlation`` at both levels, with the split by layer and
       by cause. Pending row ``rc_correlation``.
   * - CF-2
     - The flow timed and repaired the functional mode only. Removal from
       rst_core_n to the core reset synchronizer in shift mode passed by
       +0.13 ns only because of where the synchronizer lay, and a block
       that inherits the flow would see such a miss first at sign-off.
     - high
     - The clock tree, global route, post-route repair and routed timing
       stages load a scene for each mode and corner, func at every corner
       and shift at the slow and fast corners, and repair hold and removal
       in both. Every stage report gives each scene's hold and removal
       slack.
     - Stage reports of runs part-route-15 and top-route-4, and sign-off's
       hold and removal checks in shift mode.
   * - CF-3
     - The records gave the top's margins (setup +0.032 ns, hold +0.046 ns,
       skew 0.631 ns) without the paths or sinks behind them.
     - low
     - ``make path-margins`` names each level's worst setup and hold paths
       with their cell, wire and clock shares, and the record gives the
       earliest and latest clock sinks and what limits each figure. The
       post-route repair now leaves 50 ps of hold in every mode.
     - ``make path-margins`` and ``make clock-insertion`` in
       ``make signoff``.
   * - CF-4
     - The rebuilt top (run top-route-3) failed sign-off's clock slew at
       the typical corner by 9.6 ps. One tree net of 870 um drove five far
       sinks, among them the port register mag_value[8].
     - medium
     - The post-route repair counts register clock pins over 140 ps at the
       typical corner and buffers the far loads of their nets.
     - Sign-off clock checks of run top-route-4.
   * - CF-5
     - Ten mutants survived without a better test. The bench starts every
       flop at a fixed value, so a lost reset was never seen, and some
       mutants change only a clock gate enable or an internal register.
     - medium
     - Bound assertions on the specified behaviour (gated clocks rise with
       the clock, the phase recurrence gate is closed between bins, FFT
       frame order, the multiplier's 13 cycles) and a four-state run that
       fails on any unknown signal after the reset sequence. The design and
       the sign-off draw are unchanged.
     - ``make assertions`` and ``make xcheck``, each with its bad input, in
       CI. Section "Mutant survivors" of :doc:`verification`.

ECO 1 review
------------

The plan of ECO 1 (:doc:`eco`) was reviewed before its script was final, by a
reviewer who had only the requirements, :doc:`interface` and the plan, and
who worked the resets, the read path, the scan chains and the clock tree
through it on the ECO's first databases. The reset cases, the list of
registers and the read path held. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - The new registers were grouped six, six and five by location rank.
       line_seen, placed beside the image port at the east edge, shared a
       group with five count registers 1.5 mm west, so its clock, reset and
       scan enable came from buffers 1.7 mm away: a slow clock pin, a late
       capture on a port register, and 2.1 ns of slew on the scan enable.
     - high
     - A group takes only registers within the tree's cluster diameter
       (60 um) of its first, so line_seen has its own leaf copy beside the
       image port's leaf.
     - ECO report groups, sign-off clock and electrical checks of the ECO.
   * - ER-2
     - The setup target of +0.050 ns did not follow from the plan. The
       post-route repair stops at 20 ps, so a path left between +0.020 and
       +0.050 ns fails the goal, and the first run left img_ready to
       img_data[30] at -0.039 ns because the new gate loaded the inverter
       of img_ready far from the port.
     - medium
     - The ECO's repair aims at 50 ps (``eco_setup_margin``), and the gate
       on the port's cone is placed beside line_seen at the port.
     - Goal on the ECO's setup slack, sign-off timing of the ECO.
   * - ER-3
     - Adding each group to the chain of its nearest flop put 11 flops into
       chain 16 and 6 into chain 19 (856, 844, 844, 850), against the
       project's balance target of one flop.
     - medium
     - The new registers are shared out so that every chain reaches the
       mean length (849, 849, 848, 848), each going to the chain with room
       whose flop is nearest.
     - ``check_floorplan.py`` on the ECO database and the scan shift of
       every chain, both in ``make eco1-checks``.
   * - ER-4
     - The ECO report traced chains forward and gave no scan output for
       any of them.
     - medium
     - Chains are traced back from each scan output, as the floorplan
       check does, and the stage stops if one does not reach its scan
       input. The report gives every chain's length before and after.
     - ECO report, ``make eco1-checks``.
   * - ER-5
     - The plan named ``make clock-insertion`` and ``make scan-shift-eco1``
       for the ECO's figures. The first measures release 1.0's top and the
       second did not exist.
     - low
     - The plan names ``make eco1-checks``, which runs each check on the
       ECO's netlist and parasitics.
     - :doc:`eco`, section Clock, reset and scan.

ECO 2 review
------------

The plan of ECO 2, the metal-only ECO on the new base's spare cells
(:doc:`eco`, section Metal-only ECO, and :doc:`plan`, section Spare cells),
was reviewed by a reviewer who had only the requirements,
:doc:`interface` and the plan, before the ECO script was written. The
reviewer worked the register file's read and flag paths, a spare gate's
load, both resets, the scan shift and the grid arithmetic through it, on
the synthesized base netlist (the routed base was not built yet). The
exactness of both new terms, the reset cases, the scan shift, the tie
loads and the spare counts held. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER2-1
     - The 0x09 decode net and the write qualifier of the synthesized base
       each drive 8 loads behind a buffer, the Liberty fanout limit. The
       plan took any net of the wanted function, so a spare gate input would
       make fanout 9, which no metal-only repair can mend.
     - medium
     - Of the matching nets the script takes the one with the fewest loads,
       then the most slew margin (here the gate outputs ahead of those
       buffers, one load each), and stops on a fanout, slew or capacitance
       miss.
     - The ECO's report of the nets taken, and sign-off's electrical check
       of the ECO top (not run yet: the ECO script is not written).
   * - ER2-2
     - The plan's worst case, with no net reused, counted 13 gates but needs
       16 (access, the write qualifier and the AND into the select were
       left out), with four NOR2 from four groups. An AND2 joining two of
       them is at least 165 um from one, over the 150 um stop.
     - medium
     - Reuse of the decode, access and write nets is a precondition; a
       change without it goes to the all-layer method. The nets target
       follows from the five-gate case (13 touched nets).
     - The plan (:doc:`eco`), and the ECO's nets rerouted goal.
   * - ER2-3
     - The grid gives 149.8 um to a node, but a group may stand up to half
       the smaller pitch off its node. A cell at a grid-cell centre whose
       group moved 82.5 um would lie 232 um from it.
     - medium
     - The reach is checked on the placed groups and every final cell, not
       claimed from the grid. In the partition's base the groups moved up
       to 74.8 um, and the farthest cell lies 140.5 um from a group.
     - ``make spare-check`` on both levels' final databases, and in CI on
       the partition's scan database.
   * - ER2-4
     - The new decode paths start at addr_capture and we_capture (clk_reg)
       and end at clk_core registers, so they are the register file's
       qualified crossing under ``set_max_delay 7.407`` with hold cut, not
       clk_core paths with several nanoseconds of slack. status_flags[4]
       loads every cycle, so the crossing is safe only while access gates
       the term last.
     - low
     - The plan treats them as crossings, reports them against the maximum
       delay, and keeps access or the write qualifier as the last gate of
       each new term.
     - The ECO's timing report and sign-off's crossings check of the ECO
       top (not run yet).
   * - ER2-5
     - The plan named patches and a sign-off configuration that were not in
       the repository, cited ID 0x524D4603 while :doc:`interface` gave
       0x524D4602, and called the changing layers "above" where Metal1 to
       Metal4 are the lower ones.
     - low
     - The patches, the ECO's design list and its sign-off configuration
       are committed with the plan, :doc:`interface` specifies release 1.2,
       and the reason names Metal1 to Metal4.
     - The files themselves; the patched testbench's runs.

Partition clock delay review
----------------------------

The change of release 1.4, a chain of buffers at each partition's clock pin
at the top (:doc:`plan`, section Clock tree), was reviewed after its first
development build (base-top-j) by a reviewer who had no part in it. The
reviewer compared the clock insertion sink lists and the top's sign-off
paths of release 1.3 and base-top-j endpoint by endpoint, in both modes at
every corner, and timed the chains on the tree stage's database and on the
extracted databases. The insertion limit, the skew at the typical and fast
corners, the setup and hold of every path between the levels, the chain's
own slew and fanout, the scan chains and the window arithmetic of the plan
held. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - Each chain was lengthened pin by pin against the estimate, and two
       buffers read 18 to 22 ps below the 0.15 ns threshold. A partition
       with one buffer more or fewer than the others (about 0.1 ns) would
       read 0.78 to 0.79 ns of skew.
     - medium
     - Every chain takes the length of the longest, and the tree stage
       stops when the estimated pins lie more than 10 ps apart (commit
       0168e9d).
     - The tree stage's log (``cts: block clock pins within 0.7 ps``), its
       stop on a limit of 0.1 ps (record "Release 1.4"), and ``make
       clock-insertion``.
   * - CR-2
     - The skew margin is 5 ps. The partitions' clock pins lie 8.4 ps apart
       in the extraction (3.7 ps in release 1.3), because the legalizer
       scatters each chain's buffers, while the estimate reads them within
       1 ps. A change that moves one pin 5 to 6 ps against another fails
       the limit.
     - medium
     - None in release 1.4. Fixed sites for the chains, or a smaller SRAM
       lead in the partition with a new partition layout, would widen the
       margin. Listed as a known weakness.
     - ``make clock-insertion`` and ``make eco2-insertion`` in every
       release run.
   * - CR-3
     - The partition's timing model gives its clock tree path as a fixed
       delay, while the chain's sharper pin slew shortens the partition's
       own tree by 0.06 ns (slow). The top's sign-off reads
       partition-to-top hold 40 to 48 ps better than flat timing.
     - low
     - Flat timing is named the binding figure between the levels in
       :doc:`integration`. A model written with the pin's own clock slew
       would close the gap.
     - ``make flat-timing`` and ``make eco2-checks`` (worst hold out of a
       partition +0.217 ns, fast corner, base-top-4).
   * - CR-4
     - The plan, the flow guide and the partition budgets still said that
       the levels' mean arrivals coincide and named no chain length.
     - low
     - The plan, :doc:`flow` and :doc:`constraints` give the chain, the
       offset of 0.088 ns (fast) to 0.133 ns (slow) and the flat slacks
       that cover it.
     - The documents.
