Verification scripts
====================

Sign-off checks the testbench on RTL and netlists, coverage, mutants,
equivalence, timing and the layout, each level alone. It does not flush scan
chains, look for unknown values after reset, time the hierarchy flat or
measure the clock insertion through it, so four short scripts of the project
do that. A fifth runs the testbench with assertions bound to the RTL, which
the mutant runs of sign-off cannot evaluate because they simulate a
flattened copy of the design. The first two run Icarus Verilog 13 with the
PDK's cell and SRAM models, print their progress as they go, and end with one
summary line that starts with ``xcheck: PASS`` or ``scanshift: PASS``, or with
``FAIL`` and a non-zero exit code. A run that cannot start or finish (a
missing netlist, a compile error, a crash, a time-out) fails. Each run works
in its own folder under ``build/xcheck/`` or ``build/scanshift/``, which
holds the compile and simulation commands and their logs.

Four-state reset simulation
---------------------------

The testbench ``rmf_xcheck_tb`` asserts both resets of rmf_top before the
first clock edge, holds them with both clocks running, releases them one
after the other, and runs a short stretch of traffic. Every flop and memory
starts at X, as Icarus leaves them, so a control output that the reset does
not reach shows up as X or Z. Because every flop of the partition has an
asynchronous reset (specification, Clocks, resets and modes), the run also
scans every signal of one partition for X and Z from just after the
assertion, which shows a lost reset even where no output of rmf_top does.

.. list-table:: Sequence
   :header-rows: 1

   * - step
     - stimulus
   * - reset
     - Both resets fall at 0.5 ns, before the first edge of either clock, and
       stay low for 40 clk_core cycles, clk_core at 7.407 ns and clk_reg at
       40 ns, offset by 3.1 ns so that their edges drift.
   * - core reset ends
     - rst_core_n rises. From the next cycle a sample without sp_sow is
       offered, which the block must take and discard.
   * - register reset ends
     - rst_reg_n rises three clk_reg cycles later. An ID read starts in the
       next clk_reg cycle.
   * - configuration
     - SLICES is written to 1 and CTRL.ENABLE to 1.
   * - traffic
     - One window of 2,048 samples with random gaps, while SLICES, STATUS, the
       unmapped address 0x40 and STATUS again are read.
   * - image
     - The window's one line of 32 words leaves, with img_ready low in one
       cycle of four at random. A last STATUS read follows.

.. list-table:: Checks
   :header-rows: 1

   * - outputs
     - sampled at
     - from
   * - sp_ready, img_valid, img_sow, img_eol, and img_data while img_valid is high
     - every rising clk_core edge
     - the second clk_core edge after both resets have ended
   * - reg_ack, and reg_rdata while reg_ack is high
     - every rising clk_reg edge
     - the second clk_reg edge after both resets have ended
   * - every signal in u_part0 and below, except the partition's inputs, the
       kit models behind rmf_clock_gate and rmf_sram_sp, and the SRAM read
       data (read_data, macro_data)
     - every change, from the dump of the run
     - 0.5 ns after the resets fall, before the first clock edge

Each X or Z gives a line such as ``XCHECK FAIL 403.736 ns: img_eol is x``,
the first three of each output. The partition scan gives one such line for
each of the first ten signals that it finds, with the time from which the
value is unknown (``XCHECK FAIL 1.000 ns: u_part0.u_phase.stepping is x``). The run also fails when the ID read returns
anything but 0x524D4601, when fewer than 2,049 samples are taken, fewer than 8
accesses are acknowledged or fewer than 32 image words leave, when an
assertion of the design fails, and when the run has not ended after 200 us of
simulated time.

Running it
^^^^^^^^^^

On the RTL, in the order of the top's design file::

    python3 scripts/xcheck/xcheck.py

On a netlist, which stands in for the RTL of every module that it defines::

    python3 scripts/xcheck/xcheck.py --netlist build/rmf_part/place.v
    python3 scripts/xcheck/xcheck.py --netlist build/rmf_top/place.v --netlist build/rmf_part/place.v

.. list-table:: Options
   :header-rows: 1

   * - option
     - effect
   * - ``--netlist FILE``
     - Replaces the RTL files whose modules the netlist defines. Repeat it for
       each level.
   * - ``--q-delay NS``
     - Delay on every flop and latch output of a run-time copy of the cell
       models, 0.1 ns by default with a netlist and 0 without.
   * - ``--samples N``
     - Samples offered from the window start, at most 2,048. With fewer, no
       line is expected.
   * - ``--source DIR``
     - Folder that the design file's paths start from, for a patched copy of
       the RTL.
   * - ``--case NAME``
     - Runs the bad input in ``tests/cases/xcheck_NAME/`` and passes only if
       it fails as expected.

The delay is needed on netlists because in zero-delay Icarus a flop behind a
clock buffer takes the new value of the flop ahead of it. The RTL runs in about
3 seconds, and rmf_top with its four partitions from the placed netlist in
about 80 seconds.

Bad input
^^^^^^^^^

``tests/cases/xcheck_no_reset/`` holds a patch that removes the reset of
img_eol from the output register, and ``expect.txt``, which names img_eol. With
``--case no_reset`` the script applies the patch to a copy of the RTL under
``build/xcheck/case_no_reset/`` and passes only if the run fails with img_eol
unknown. ``tests/cases/xcheck_stepping_reset/`` does the same for the
partition scan: its patch removes the reset of stepping in rmf_phase, which
no output of rmf_top shows, and ``--case stepping_reset`` passes only if the
scan reports u_part0.u_phase.stepping.

Not checked
^^^^^^^^^^^

The run checks no functional value, since the testbench does that. It does not
look at the data outputs of rmf_top while their valid is low or between clock
edges. The partition scan covers u_part0 alone, because the four partitions
are the same RTL, and it sees no unpacked array (the FFT delay lines, the
captured ping words), which Icarus leaves out of the dump, so a lost reset
there shows only where the array is read. The scan runs on the RTL only: on
a netlist the kit's cell models hold timing notifiers that stay unknown, and
the script says that it skipped the scan. It covers one configuration, one window and one
slice, in func mode only. Note that in RTL an ``if`` on X takes its else
branch, so the RTL run can hide an unknown that a netlist shows. Run it on the
netlists as well.

Scan shift simulation
---------------------

The scan shift simulation works on a netlist with inserted scan: the placed
partition, or the top with the partition's netlist. It first traces every
chain through the netlist and then shifts patterns through all of them at
once.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - chains
     - scan_in and scan_out
     - clock
   * - rmf_part
     - 4
     - [3:0]
     - clk_core
   * - rmf_top, through u_part0 to u_part3
     - 16
     - [4N+3:4N] for u_partN
     - clk_core
   * - rmf_top, own
     - 3
     - [18:16]
     - clk_core
   * - rmf_top, own
     - 1
     - [19]
     - clk_reg, then clk_core behind a lockup latch

Trace
^^^^^

The trace follows every chain from scan_out[i] back through buffers,
inverters, lockup latches and the scan input (SCD) of each scan flop, and
through a partition from its scan_out pin to its scan_in pin. It prints each
chain's length and fails on any of these:

- The chain does not start at scan_in[i].
- A scan flop of a module is on no chain, or on two.
- The scan enable (SCE) of a chain's flop, or the scan_en pin of a partition,
  is not driven from scan_en without inversion.
- The chain's flops and lockup latches differ in number or order from the
  flow's scan report (``scan_chains.json`` beside the netlist).

Without a scan report, the lengths come from the netlist alone, and the script
says so.

Shift
^^^^^

The testbench ``rmf_scan_shift_tb`` holds scan_en and test_mode at 1 and both
resets at 1, drives every other input to 0, and runs clk_core and clk_reg from
one 40 ns clock, in phase as in the shift mode. Each chain gets its own
pattern: 64 bits of a walking one (one 1 in each group of 8), 64 bits of a
walking zero, then random bits. The run lasts for the longest chain plus 384
cycles, and every scan_out is read before each rising edge.

A bit applied at scan_in[i] before edge n must appear at scan_out[i] before
edge n + L, where L is the number of scan flops in the chain. A lockup latch
adds no cycle. L is taken from the scan report where there is one, otherwise
from the trace. Every bit compared must match, so an X fails too. On a
mismatch the script also says after how many cycles the pattern actually
arrives.

Running it
^^^^^^^^^^

::

    python3 scripts/scanshift/scan_shift.py --netlist build/rmf_part/place.v
    python3 scripts/scanshift/scan_shift.py --netlist build/rmf_top/place.v --netlist build/rmf_part/place.v

List the level's own netlist first and then those of its blocks. ``--report
MODULE=FILE`` names a scan report that is not beside its netlist, and
``--q-delay`` works as for the four-state run (0.1 ns by default). The
partition takes about 25 seconds. At the top, the four partitions alone take
about 2.5 minutes.

Bad input
^^^^^^^^^

``tests/cases/scanshift_broken/reconnect.json`` names a module, a chain and a
flop position (rmf_part, scan_out[2], flop 300 counted from scan_in). With
``--case broken`` the script writes a copy of that module's netlist under
``build/scanshift/case_broken/`` in which the next flop takes its scan input
from the same net as flop 300, so flop 300 leaves the chain. The case passes
only if the shift fails on scan_out[2]. The trace then also reports the short
chain and one flop on no chain.

Not checked
^^^^^^^^^^^

The run checks no capture cycle, no ATPG coverage and no shift timing, which
sign-off covers in the shift mode. The clocks are ideal, so the lockup latch is
checked for its function only, not for skew between clk_reg and clk_core.

Testbench with bound assertions
-------------------------------

``tb/rmf_checks.sv`` holds assertions on behaviour that the specification
fixes inside the design, where the ports of rmf_top show no difference. Each
is a checker module that ``bind`` attaches to every instance of an RTL
module, so the RTL and the testbench stay as they are.

.. list-table:: Assertions
   :header-rows: 1

   * - bound to
     - assertion
     - from
   * - rmf_clock_gate
     - The gated clock rises only while clk is high, so a gated flop loads on
       a rising clock edge.
     - specification, Clocks, resets and modes (sg13g2_slgcp_1 gates)
   * - rmf_phase
     - The recurrence gate is open in the load cycle and in the 63 cycles
       after it, and closed otherwise.
     - specification, Phase accumulation
   * - rmf_fft_butterfly
     - At the input and the output of every butterfly, a frame starts at
       position 0 and each valid position follows the one before it.
     - specification, FFT and Partition ports
   * - rmf_multiplier
     - done rises exactly 13 cycles after start, and never without a product
       running.
     - the schedule of rmf_coef (97 cycles a slice), which is tighter than the
       200 cycles of the specification (Coefficient unit)

The script ``scripts/assertions/assertions.py`` builds ``rmf_tb`` with the
RTL of the top's design file, ``tb/rmf_checks.sv`` and the kit's cell and
SRAM models in Verilator with ``--assert``, so the RTL's own assertions are
checked as well. It then runs four tests of the testbench, each with its own
start value for every flop and memory.

.. list-table:: Runs
   :header-rows: 1

   * - test
     - start values
   * - workload
     - ones
   * - core_reset
     - random, seed 1
   * - burst5
     - zeros
   * - random
     - random, seed 2

A run passes when the testbench ends with ``BENCH PASS`` and no assertion
fails. The script ends with ``assertions: PASS`` or ``FAIL`` and a non-zero
exit code, and works in ``build/assertions/<name>/``, which holds the build
and each run's log with the command beside it. The build takes about 35
seconds with 4 jobs, and each run about a second.

Running it
^^^^^^^^^^

::

    python3 scripts/assertions/assertions.py

.. list-table:: Options
   :header-rows: 1

   * - option
     - effect
   * - ``--source DIR``
     - Folder that the design file's paths start from, for a patched copy of
       the RTL.
   * - ``--tests A,B``
     - Runs these tests from random start values in place of the four runs.
   * - ``--work DIR``, ``--jobs N``
     - Working folder, and the compile jobs (4 by default).
   * - ``--case NAME``
     - Runs the bad input in ``tests/cases/assertions_NAME/`` and passes only
       if a run fails with the text in its ``expect.txt``.

Bad input
^^^^^^^^^

``tests/cases/assertions_phase_gate/`` holds a patch that lets stepping in
rmf_phase rise again after its 63 steps, and ``expect.txt``, which names the
phase recurrence gate. ``--case phase_gate`` passes only if a run fails on
that assertion.

Not checked
^^^^^^^^^^^

The assertions do not count in the mutant score of sign-off. Its mutant runs
simulate one flattened module, which no ``bind`` reaches, and its testbench
may not look inside dut. A survivor that only these assertions catch
therefore stays a survivor there. The runs use the RTL only.

Partition testbench
-------------------

rmf_tb sees rmf_part only through rmf_top. ``tb/rmf_part_tb.sv`` is a
testbench of rmf_part alone, which sign-off runs as an extra bench of the
partition (``[[extra_bench]]`` in ``signoff/rmf_part.toml``, runs ``+seed=1``
and ``+seed=2``). Sign-off counts it for coverage and mutants, but not in the
bench check and not at a release, where only the design's own bench binds.

The testbench plays the top's side of the partition ports (specification,
Partition ports). clk_core runs at the period of ``+period_ns`` (7.407 ns by
default), inputs change 0.5 ns after the rising edge, and scan_en and
test_mode stay at 0.

.. list-table:: Stimulus
   :header-rows: 1

   * - port group
     - what the testbench drives
   * - wr_*
     - A window of 512 samples into the fill bank, element-major, at
       {local bin, element}, in about five cycles of eight. The samples are
       random 16-bit I and Q, never 0, and a function of the seed and of the
       window's content, so the content of window w comes back in window
       w + 3. The bank alternates with the window. A bank is filled only
       after the last ctl_go of its previous window, plus the 80 cycles that
       the sequencer waits.
   * - cf_*
     - The three seeds of the next bin in random order and random cycles
       after the current bin's ctl_go, and a write to select 3 with random
       data among them. The seeds are random, never 0, and a function of
       the content, the slice and the bin. cf_sel and cf_data carry random
       values while cf_en is low.
   * - ctl_*
     - One ctl_go per local bin, 0 to 7, twice over each window (two
       slices), 64 cycles apart or more (up to 94), and only once the
       window is filled and the seeds are written.
   * - rst_core_n
     - Asserted at 0.5 ns, before the first edge, and released 0.5 ns after
       the fourth rising edge. In windows 4, 7 and 10 it is asserted again
       during the second slice, in mid-frame (once each in beam slots 1 to
       20, 21 to 41 and 42 to 61, at the first beam from there with both
       parts non-zero), 1.70, 3.48 and 5.78 ns after a rising edge. It is
       held 3 to 6 cycles and released 0.5 ns after a rising edge, as from
       the top's synchronizer. The testbench then fills the next window,
       with its first sample and its first seed in the first cycle after
       the reset ends.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - rule
   * - frame
     - bm_valid is high for 64 consecutive cycles for each ctl_go, in the
       order of the ctl_go pulses, and never without one outstanding.
   * - beam number
     - bm_beam in slot p of a frame is bitrev6(p).
   * - bm_last
     - High on every beam of the frame of local bin 7, low on every other
       beam.
   * - delay
     - The first beam leaves the same number of edges after the edge that
       registers ctl_go in every frame (85 in the runs), and the last beam
       at most 156 edges after it (78 to the last read, then the read data
       register, 3 in the multiply, 73 in the FFT and the output register).
   * - beams
     - No frame has every beam at 0. A frame of a content, slice and bin
       that came before must equal the earlier one beam for beam, and after
       each reset at least one such frame must come.
   * - reset
     - bm_valid, bm_last, bm_beam, bm_re and bm_im are 0 at 10 ps after the
       assertion, at every edge of the clock while the reset is held, and at
       every rising edge after the release until the first beam.

A run takes about 16,000 cycles and 0.1 to 0.25 s of simulation, and ends
with ``BENCH PASS``, or with ``BENCH FAIL`` lines and a count of errors. A
watchdog fails the run at 40,000 cycles. The testbench has no model of the
arithmetic, so it finds an error in the beam values only where it differs
between two frames of the same content. rmf_tb checks the values through
rmf_top.

Bad input
^^^^^^^^^

On a copy of the RTL in which bm_im has no reset (mutant 6 below), a
sign-off run of that copy with ``--only design,bench,coverage`` fails in the
coverage check with::

    BENCH FAIL seed 1: cycle 5669: 10 ps after the reset was asserted: bm_valid 0 bm_last 0 bm_beam 0 bm_re 000 bm_im 06f, all must be 0

On a copy in which a seed write with select 3 also loads delta2, built with
the Verilator options of sign-off but outside it, both runs fail at the
first frame of a content that comes back, starting with ``content 0 slice 0
bin 0 slot 0: beam (-31, 6), earlier (-47, -3)`` in the run of seed 1.
Neither copy is kept in the repository.

Mutant survivors
----------------

Both levels have the testbench rmf_tb, which sees only the ports of rmf_top.
For rmf_part, sign-off mutates the instance u_part0 inside it, so rmf_tb
catches a mutant of the partition only when it shows at the ports of
rmf_top. The partition testbench rmf_part_tb runs beside it as an extra
bench of rmf_part and sees the partition's own ports. The last draw
(``signoff run signoff/<level>.toml -j 4 --only
lock,design,bench,coverage,mutants`` with signoff 1.6d, on the commit that
lands the partition testbench) gives the figures below. Both levels pass
both bars.

.. list-table:: Mutant score of the last draw, signoff 1.6d
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - rmf_part, both benches
     - 26 of 30 caught (86.7%), 2 proved equivalent, 2 set aside
     - 17 of 20 caught (85%), 3 proved equivalent
   * - rmf_part, rmf_tb alone
     - 25 of 30 caught (83.3%)
     - 17 of 20 caught (85%)
   * - rmf_top
     - 27 of 30 caught (90%)
     - 19 of 20 caught (95%), 2 proved equivalent

Mutant 6 of rmf_part (bm_im never reset) is the one that rmf_part_tb
catches and rmf_tb does not. Sign-off names the run of seed 2, and the run
of seed 1 fails on it as well. Note that sign-off
counts an extra bench only outside a release. At a release the score of
rmf_part over all modules is that of rmf_tb alone, 25 of 30, which is under
the bar, so ``signoff run signoff/rmf_part.toml --release`` will fail the
mutant check. The four survivors of rmf_top are the same mutants as in the
previous draw.

Each survivor of rmf_part was written as an edit of a copy of the RTL, with
a lost reset as a flop without reset that loads on every edge, as sign-off
mutates it. Every copy passed all ten runs that rmf_tb had before release
1.3, and both runs of rmf_part_tb, as the drawn mutant does. The copies with a lost reset were
then run through the four-state run (``python3 scripts/xcheck/xcheck.py
--source COPY``), whose partition scan names the signals quoted below, and
the copy of 99 through the assertion run. The four-state runs of 4, 6, 21
and 29 were repeated for this draw. The copies of the rmf_top survivors were
made for the previous draw (numbered 11, 19, 28 and 96 there) and were not
run again. None of the survivors is caught at the ports of rmf_top, because
each changes only a clock gate enable, a register between uses, a register
during reset, a timing that the specification leaves free, or nothing at
all.

.. list-table:: rmf_top
   :header-rows: 1

   * - mutant
     - what it changes
     - caught by
   * - 11: clk_core inverted at pin CLK of the kit gate of
       u_part3.u_phase.g_shadow_gate[2]
     - The gate passes the low phase of the clock, so shadow_delta2 loads at
       the falling edge, half a cycle early. delta2 reads it only at a load,
       and a seed is never written in the cycle of a load (specification,
       Partition ports), so every output stays the same.
     - The gated clock assertion, which fails in all four runs of the
       assertion run on a copy with the same pin inverted in every partition.
   * - 19: the value after ``if (start)`` inverted in the busy logic of
       u_coef.u_multiplier
     - Yosys folds the ``if (start)`` into the next value of busy, start or
       (busy and step not 0), and the mutant inverts that whole term. busy
       then toggles while idle and is high only every second cycle of a
       product, so a product takes 25 cycles in place of 13, and done also
       pulses while idle. The product is read only on done, so every value
       stays the same. Slice preparation grows from 97 to 157 cycles, as a
       temporary probe on rmf_coef counted in all ten testbench runs of both
       copies. That is within a slice of 512 cycles, so the sequencer never
       waits and the image stream is the same. The one change
       at the ports is that a window queued behind a running one starts its
       first slice 60 cycles later, so STATUS.RANGE_ERR for that slice can be
       set up to 60 cycles later. The specification gives no time for it.
     - The multiplier schedule assertion, which fails in all four runs (done
       with no product running, 72 ns after the start).
   * - 29: stepping stuck at 1 as the condition of ``else if (stepping)`` in
       u_part1.u_phase
     - stepping is set again from step_count whenever it is low, so phase and
       delta keep stepping between bins and after the last bin. The next load
       sets both before any sample uses them, so only the gate enable and the
       registers between bins differ.
     - The phase recurrence gate assertion, which fails in all four runs (gate
       open with no load, right after reset).
   * - 96: ``step_count != 6'd62`` stuck at 1 in u_part3.u_phase
     - stepping never falls after the first load, with the same effect as 29.
     - The assertion of rmf_phase itself (one load in 64 cycles) at the next
       load, in all four runs. With that assertion taken out of the copy, the
       phase recurrence gate assertion fails in all four runs after the last
       bin.

Three of the four survivors of rmf_part over all modules are lost resets
(4, 21 and 29). A flop without reset keeps its value from the assertion of
rst_core_n until its next clock edge, or until its gate next opens, and in
each case the logic behind it is in reset or ignores it until then, so no
port of the partition shows it. Each is caught by the partition scan of the
four-state run, which does not count in the score of sign-off. The fourth,
3, is equivalent, and no test can catch it.

Mutant 6, bm_im never reset, holds the last beam on bm_im from the
assertion of the reset until the next edge. rmf_tb cannot see it, because
at that edge the accumulator's input register takes the held value with
in_valid low and no port of rmf_top changes. rmf_part_tb asserts the reset
in mid-frame and finds bm_im non-zero 10 ps later, and at the falling and
rising edges that follow, in both runs. The four-state run also finds it
(bm_im unknown from 1.000 ns).

.. list-table:: rmf_part
   :header-rows: 1

   * - mutant
     - what it changes
     - caught by
   * - 3: bit 11 of the sum I*s + Q*c stuck at 1 ahead of the rounding add
       in u_cmul (rounded_im)
     - Nothing. Where bit 11 of the sum is 1, the sum stays the same. Where
       it is 0, the mutant adds 2^11, which cannot carry out of bit 11, and
       the rounding half enters at bit 15, so the kept bits 16 to 26 are the
       same for every input. The mutant is equivalent, but the proof of
       sign-off stops at its time limit without a verdict, so it counts as a
       survivor.
     - No test can catch it.
   * - 4: u_ping.captured_select never reset
     - The register holds its value from the assertion of the reset until
       the first clock edge of the reset, when it takes capture, which is
       reset. Everything that it feeds is in reset until then, so no output
       of the partition shows it.
     - The partition scan: captured_select, sample_valid and the in_valid
       of u_cmul unknown from 1.000 ns.
   * - 21: u_fft.u_tw1.out_re never reset
     - The register holds its value until the first clock edge of the reset,
       when it takes the rounded product of the reset product registers,
       which is 0. u_bf3 behind it is in reset until then.
     - The partition scan: out_re of u_tw1 and the in_re, partner_re,
       sum_re, difference_re and push_re of u_bf3 unknown from 1.000 ns.
   * - 29: u_fft.u_bf1.delay_im never reset
     - The gate of the delay line is closed in reset, so the line keeps its
       start value until the first frame shifts it out. The first 32
       positions of that frame read it into out_im while out_valid is low,
       and u_bf2 ignores its input then.
     - The partition scan: front_im of u_bf1 unknown from 1.000 ns, its
       out_im from 314.840 ns.
   * - 102: u_cmul.out_valid never reset
     - The flag is unknown until the first clock edge of the reset, while the
       FFT behind it is still in reset.
     - The partition scan: out_valid and the shift enable of u_bf1 unknown
       from 1.000 ns, the gated clock of its delay line from 3.704 ns.
   * - 105: u_phase.stepping never reset
     - stepping keeps its start value through the reset. At 1, the
       recurrence steps 63 times after the reset with phase and delta at 0,
       so no output changes.
     - The partition scan (stepping and the recurrence gate enable unknown
       from 1.000 ns), and the phase recurrence gate assertion in the three
       runs that start from ones or random values.
   * - 99: u_fft.u_bf5.out_valid stuck at 1
     - u_bf6 sees a valid input in every cycle. Between frames its position
       stays 0, so u_bf6 only parks the input in its delay line, and the
       next frame overwrites it before use. Only the delay gate enable and
       the delay line contents of u_bf6 differ.
     - The FFT frame order assertion on u_bf6, which fails in all four runs
       on a copy with the flag stuck in every partition (position 0 after
       position 0, 64 ns after the start).

The rows down to 29 are survivors over all modules, the rest survivors in
control logic. The partition scan of the unchanged RTL finds none of 651
signals of u_part0 unknown.

Flat timing
-----------

Sign-off times each level alone. At the top it sees each partition through
the partition's Liberty model, so it never times a path inside a partition
together with the top's clock tree and wires. The flat timing script times
rmf_top with the netlists of its four partitions in place. Every path that
crosses a partition's edge is then timed cell by cell at both ends, with the
clock arrival of each register through both trees.

Each mode and corner is one OpenSTA session (``sta``), which does the
following in order:

1. It reads the kit's cell and SRAM Liberty of the corner.
2. It reads the final netlist of each level and links rmf_top, with rmf_part
   defined by the partition's netlist. An instance that neither a netlist nor
   a Liberty view defines fails the run.
3. It reads the top's SPEF, then the partition's SPEF once for each of
   u_part0 to u_part3 with ``read_spef -path``. The run fails if any driver
   that has a load is left without parasitics or has a load outside them
   (tie cells aside).
4. It sets ``::clock_tree_built`` and reads the mode's SDC
   (``constraints/rmf_top.<mode>.sdc``), so that the port delays count from
   the mean of the propagated clock arrivals, and propagates every clock.
5. It reports the worst slack and the total negative slack of setup and
   hold, the worst endpoints, and the worst paths into and out of each
   partition.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - run by default
   * - slow
     - sg13g2_stdcell_slow_1p08V_125C
     - slow_1p08V_125C
     - yes
   * - typ
     - sg13g2_stdcell_typ_1p20V_25C
     - typ_1p20V_25C
     - no
   * - fast
     - sg13g2_stdcell_fast_1p32V_m40C
     - fast_1p32V_m55C (the kit has no SRAM view at -40 C)
     - yes

Both modes run at both default corners, four sessions in all. Setup covers
recovery and clock gating checks, hold covers removal. The run passes only if
no slack of any session is negative. The 5% derate and the uncertainties come
from the SDC, as at sign-off.

The port budgets count from the mean clock arrival at the top's own
registers, as at sign-off. In a flat session the SDC's helper would take the
mean over every register and SRAM clock pin of the hierarchy, 94 ps later at
the fast corner and up to 145 ps later at the slow one, which made output
hold and input setup read pessimistic and output setup and input hold
optimistic (release 1.0 read the img_data[5] output hold at +0.063 ns
against sign-off's +0.157 ns). While the SDC is read, the script therefore
hides the partitions' registers and the SRAMs from that helper. The case
``port_mean`` raises the image output budget to 6.52 ns, which the top's own
mean turns into a setup miss of about 70 ps at the slow corner and the
hierarchy-wide mean would not, and the run must fail on it::

    python3 scripts/flat_timing/flat_timing.py --case port_mean --modes func --corners slow

Running it
^^^^^^^^^^

On the final netlists and SPEF of both levels (``build/<level>/final.v`` and
``build/<level>/final.<corner>.spef``)::

    python3 scripts/flat_timing/flat_timing.py

On the placed databases, before routing::

    python3 scripts/flat_timing/flat_timing.py --placed

With ``--placed`` the script first writes each level's netlist and wires
estimated from placement (``estimate_parasitics -placement`` with the flow's
layer model) into ``build/hier/placed/`` with
``scripts/flat_timing/placed_views.tcl``. The estimate is the same at every
corner, and the placed databases have no clock tree, so their figures only
show that the run works.

.. list-table:: Options
   :header-rows: 1

   * - option
     - effect
   * - ``--modes``, ``--corners``
     - the sessions to run (default func and shift, slow and fast)
   * - ``--levels``, ``--netlist``, ``--spef``
     - other levels or files, one of each per level with the top first, and
       ``{corner}`` in a SPEF name
   * - ``--no-spef``
     - times every wire as zero delay and load
   * - ``--sdc``
     - other constraints, with ``{top}`` and ``{mode}`` in the name
   * - ``--jobs``
     - sessions that run at once (4 by default), one thread each
   * - ``--case NAME``
     - runs the bad input in ``tests/cases/flat_timing_NAME/`` and passes only
       if it fails as expected

A session of the whole design takes about 4 minutes and 1.5 GB. Each session
works in ``build/hier/flat_timing/<mode>_<corner>/``, which holds its
``session.tcl`` (run it again with ``sta -exit session.tcl``), the log, the
report of paths (``report.txt``) and its figures. The table of every session
and the worst paths of each kind go to ``build/hier/flat_timing/summary.txt``
and to the terminal:

.. list-table:: Columns of the summary
   :header-rows: 1

   * - column
     - content
   * - setup WNS, setup TNS, hold WNS, hold TNS
     - over every path of the hierarchy, in ns
   * - into setup, into hold
     - worst slack of the paths through an input pin of a partition
   * - out setup, out hold
     - worst slack of the paths through an output pin of a partition

To check the session itself, run it on the partition alone (``--levels
rmf_part`` with the partition's netlist and SPEF). Its slacks must equal
those of the partition's own timing report of the same database.

Bad input
^^^^^^^^^

``tests/cases/flat_timing_tight/`` holds a shift-mode SDC for each level in
which every clock runs at 4 ns, and ``expect.txt``, which names the failure
``shift slow setup``. With ``--case tight`` the script reads the case's SDC of
its top in place of the mode's own, and passes only if the slow corner shows
negative setup slack.

Not checked
^^^^^^^^^^^

The run checks no slew, capacitance or fanout, and no pulse width, which
sign-off covers at each level. It times no corner but those named, and no
mode but func and shift. The typical corner runs only when
``--corners`` names it, because setup is judged at the slow corner and hold
at the slow and fast ones. Until both levels are routed, the script
has run only on placed views (above) and on the routed partition alone.

Clock insertion through the hierarchy
-------------------------------------

Sign-off counts clock latency and skew only at the registers of the level
it judges, not at SRAM pins or inside a partition. The clock insertion script
measures the clock arrival at every clock pin of every flop, latch and SRAM
in rmf_top and in each of u_part0 to u_part3, from the top's clk_core and
clk_reg pins, and holds the maximum and the spread to the specification's
limits (Clock tree). The limits are read from
``scripts/clock_insertion/limits.toml``.

It builds the flat session as the flat timing does, in func mode, one
session for each of the slow, typical and fast corners. The sinks are the
clock pins that OpenSTA counts as register clocks, which includes both clock
pins of each two-port SRAM. Clock gates are not sinks.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - definition
   * - latency of a sink
     - the mean of the early and the late arrival of the rising clock edge,
       so that the 5% derate cancels. The lockup latch counts with the rising
       edge of its gate, on which it closes.
   * - insertion
     - the largest latency of a clock over all its sinks, at each corner
   * - skew
     - the largest minus the smallest latency of a clock over all its sinks,
       at each corner

The run fails when the insertion or the skew of any clock exceeds its limit
at any corner, when a clock pin is reached by more than one clock, and when
no clock reaches a register. The table also gives the earliest and latest
sink of each clock, and for reference the range of each region (rmf_top or a
partition instance) and kind of sink (register or SRAM). Register clock pins
that no clock reaches are counted in the log and are not judged.

Running it
^^^^^^^^^^

::

    python3 scripts/clock_insertion/clock_insertion.py
    python3 scripts/clock_insertion/clock_insertion.py --placed

The options are those of the flat timing, with ``--mode`` (func by default)
in place of ``--modes``, ``--limits FILE`` for another limits file, and
``--corners`` slow, typ and fast by default. Each corner works in
``build/hier/clock_insertion/<corner>/``, which holds ``sinks.csv`` with the
early, late and mean arrival of every sink, and ``report.txt`` with the
latest and earliest sinks of each clock and OpenSTA's own latency report.
The summary goes to ``build/hier/clock_insertion/summary.txt``. A run of the
whole design takes about a minute a corner.

Bad input
^^^^^^^^^

``tests/cases/clock_insertion_tight/limits.toml`` sets an insertion limit of
1.0 ns and a skew limit of 0.05 ns, both below any tree that the plan
allows, and ``expect.txt`` names the failures ``clk_core slow insertion`` and
``clk_core slow skew``. With ``--case tight`` the script reads these limits
in place of the specification's and passes only if both failures are seen.

Not checked
^^^^^^^^^^^

The run measures the rising edge alone and takes no account of OCV in the
figures it judges. It measures func mode only unless ``--mode shift`` is
given. Clock slew at the sinks and the port registers' distance from the mean
arrival are judged by sign-off at each level, not here. Until both levels are
routed, the script has run only on placed views, whose clock nets have no
tree, and on the routed partition alone.

ECO 1 tests
-----------

This section describes release 1.1 (commit 8d25ca6), whose make targets and
ECO configuration left the head with the new base. The base took ECO 1's
patches into ``rtl/`` and ``tb/``, so its tests now run on the base itself:
``make lines-wrap`` runs the unit testbench on ``rtl/``, with release 1.0's
register file as its bad input, and ``make xcheck`` expects ID 0x524D4602,
with release 1.0's ID as a bad input.

ECO 1 adds the read-only register LINES at 0x09, which counts the image lines
sent since the core reset, and changes ID to 0x524D4602 (specification,
Registers and Resets). The RTL and testbench of release 1.0 stay as they are.
The changes are patches in ``eco/``: ``make eco1-src`` copies ``rtl/`` and
``tb/`` to ``build/rmf_top_eco1/src/`` and applies ``eco/rtl.patch`` and then
``eco/tb.patch``. The sign-off configuration ``signoff/rmf_top_eco1.toml``
runs the patched testbench on the patched RTL::

    make eco1-src
    signoff run signoff/rmf_top_eco1.toml --only lock,design,bench

Testbench changes
^^^^^^^^^^^^^^^^^

The testbench counts every word with img_eol high that moves at the image
port (img_valid and img_ready high) and clears the count when rst_core_n
falls. A read of LINES is taken at some moment of its access, so its value
must lie between the counts at the two ends of the access, modulo 2^16, as
for STATUS.WINDOWS. Bits 31 to 16 must read 0. Every check of all registers
now includes LINES. At the end of each run, and wherever the image port is
idle, both counts are equal and the check is exact. The testbench kept its
ten runs. Release 1.3 adds held_request and read_reset_sweep for the
register port across resets, which makes twelve, the most that sign-off's
bench takes.

.. list-table::
   :header-rows: 1

   * - check
     - run
   * - ID reads 0x524D4602 after bring-up, after every reset and in every
       check of all registers.
     - all ten
   * - LINES after each of the five windows of 16 slices, and at the end.
     - workload
   * - LINES read back to back through the three windows of one slice.
     - extremes
   * - LINES with img_ready low at random, including cycles in which the last
       word of a line waits, and in random reads of every register.
     - random, backpressure
   * - After each of the 14 core resets in mid-line, LINES reads 0 plus the
       lines sent since. The 13th reset falls after seven lines of a window,
       and the run fails unless some reset meets more than one counted line.
     - core_reset
   * - A read held through the end of the core reset, so that it is captured
       in the first clk_reg cycle in which the port leaves reset. It reads
       LINES after the odd resets and ID after the even ones.
     - core_reset
   * - Three resets of the register port alone, one window apart with lines
       leaving, each with a read of LINES raised as rst_reg_n rises. The read
       must not fall below the count before the reset.
     - reg_reset
   * - A read of 0x09 and writes of 0xFFFFFFFF and 0 to it, first with LINES
       at 0 and again with lines counted. LINES keeps its value and STATUS
       shows no flag. The unmapped addresses read and written are now 0x0A,
       0x3F, 0x80, 0xF3 and 0xFF.
     - errors

All ten runs pass on the patched sources in about 4.5 seconds of simulation,
as ``rtl_simulation_s`` in the report of the command above gives.

Register file testbench
^^^^^^^^^^^^^^^^^^^^^^^

The wrap of LINES at 2^16 needs 65,536 lines. At one line per slice of 512
cycles that is 33 million clk_core cycles, far beyond the time of the
testbench. The patch therefore adds ``tb/rmf_regs_lines_tb.sv``, a testbench
of rmf_regs alone, which drives line_sent and window_done directly and
reads through the register port protocol. The clocks run at 7.407 ns and 40
ns, as at the top.

.. list-table:: Sequence
   :header-rows: 1

   * - step
     - checks
   * - reset values
     - ID is 0x524D4602, LINES and STATUS read 0.
   * - count delay
     - A pulse is placed at clk_core edge 1 to 8 after the clk_reg edge that
       captures a read, once on window_done with a read of STATUS and once on
       line_sent with a read of LINES. Each read must show the count before
       the pulse or one more. STATUS.WINDOWS counts window_done at the edge
       that sees it, so LINES, which rises one cycle after its line, must see
       pulses up to one edge less than STATUS.WINDOWS does.
   * - writes and flags
     - Writes of 0xFFFFFFFF and 0 to LINES leave it unchanged and set no
       flag. A read of 0x0A sets ADDR_ERR, which shows that the flag can be
       seen, and a write of 1 clears it.
   * - reads in flight
     - Twelve reads of LINES while line_sent pulses one to four cycles
       apart, sometimes in consecutive cycles.
   * - wrap
     - After 65,535 lines LINES reads 0x0000FFFF, after one more 0, and after
       five more 5.
   * - rst_reg_n alone
     - Lines keep moving through the reset. A read of LINES raised as
       rst_reg_n rises must not fall below the count before the reset.
   * - rst_core_n alone
     - A line in the last cycle before the reset is not counted. A read of
       LINES held through the reset, with lines from the first cycle after
       it, reads 0 plus the lines since. ID is read once more.

The testbench connects rmf_regs by name with ``.*``, so it also builds
against the rmf_regs of release 1.0, which has no line_sent input.

Running it
^^^^^^^^^^

After ``make eco1-src``::

    python3 scripts/lines_wrap/lines_wrap.py
    python3 scripts/lines_wrap/lines_wrap.py --case release_1_0

The script builds the testbench with ``rtl/rmf_sync.sv`` and
``rtl/rmf_regs.sv`` of the patched copy in Verilator (4 jobs), runs it and
prints its progress. It ends with ``lines_wrap: PASS`` or ``FAIL`` and a
non-zero exit code. A missing file or tool, a build error, a crash or a run
that has not ended after 300 seconds fails. The build and the run take about
10 seconds, in ``build/lines_wrap/<name>/``, which holds each command and its
log. ``--source DIR`` names another patched copy and ``--work DIR`` another
folder.

Bad input
^^^^^^^^^

With ``--case release_1_0`` the script builds the same testbench against
``rtl/rmf_regs.sv`` and ``rtl/rmf_sync.sv`` of release 1.0, and passes only
if the testbench fails with ID read as 524d4601 and with LINES read as 0. A
build error or a crash fails the case.

Hand mutants
^^^^^^^^^^^^

Each changed line of the RTL was changed by hand in a copy of the patched
sources, and the copy was run through the register file testbench and all
ten runs of the patched testbench (``scripts/assertions/assertions.py
--design designs/rmf_top_eco1.json --source COPY`` with the ten tests).

.. list-table::
   :header-rows: 1

   * - mutant
     - register file testbench
     - testbench runs that fail
   * - ID bit 0 inverted (0x524D4603)
     - fails
     - all ten
   * - ID bit 1 inverted (0x524D4600)
     - fails
     - all ten
   * - LINES decoded at 0x0B
     - fails
     - all ten
   * - LINES left out of the decode
     - fails
     - all ten
   * - increment of 0
     - fails
     - all ten
   * - increment of 3
     - fails
     - all ten
   * - line_seen bypassed, so the count rises with its line
     - fails on the count delay
     - none
   * - line_seen stuck at 1
     - fails
     - all ten
   * - line_seen without reset
     - fails on the line before the core reset
     - core_reset
   * - LINES reset to 1
     - fails
     - all ten
   * - LINES without reset
     - fails
     - all ten, from the random start values
   * - bit 16 of the read set
     - fails
     - all ten
   * - img_valid left out of line_sent
     - not run (rmf_top)
     - all ten
   * - img_ready left out of line_sent
     - not run (rmf_top)
     - backpressure, random
   * - img_eol left out of line_sent
     - not run (rmf_top)
     - all ten

The draw of sign-off on the patched sources (``signoff run
signoff/rmf_top_eco1.toml --only lock,design,bench,mutants``) catches 27 of
30 mutants over all modules and 19 of 20 in control logic, with 2 proved
equivalent. One of its mutants falls in the changed lines (the AND of
img_valid and img_ready in line_sent inverted), and burst5 catches it. The
four survivors are those of release 1.0 in the table above (the clock gate
pin, the busy logic of the multiplier and the two in rmf_phase), in RTL that
the ECO does not change.

Not tested
^^^^^^^^^^

The wrap of LINES at 2^16 is checked only in the register file testbench,
for the reason above. The exact cycle in which the count rises is not
visible at the ports of rmf_top, because the port does not show the clk_core
edge at which a read samples. The extremes run therefore checks what the
ports fix: it holds the last word of seven lines of its last window with
img_ready and moves it from three clk_core edges before to three after the
first clk_core edge that follows the clk_reg edge capturing a read of LINES.
A line whose count rose before that capture edge (offset -2 or earlier) must
be counted, and the counted offsets must end in one step. On the RTL the
step lies at offset 0. A copy of the RTL whose count rises three cycles late
fails this run, and one whose count rises with its line passes it, so the
one-cycle delay itself is still checked only in the register file
testbench, against STATUS.WINDOWS.

The core_reset run ends with two more resets at the last word of a line.
rst_core_n falls a quarter cycle before the edge at which the word would
move, and the word must not move, then, in a second copy of the window, a
third of a cycle after the edge at which it moved, while the count is due.
LINES must read 0 after each. A copy of the RTL whose line_seen holds its
value through the reset fails the second.

Checks on the ECO top
^^^^^^^^^^^^^^^^^^^^^

``make eco2-function`` runs the four-state run on ECO 2's patched RTL with
its ID (``xcheck.py --design designs/rmf_top_eco2.json --id 524D4603``),
the same run with the base's ID, which must fail, and the LINES unit
testbench on the patched copy. ``make eco2-checks`` runs the project's own
checks on the ECO's netlist, parasitics and views, each as for the base:

- the floorplan and scan targets on the ECO database, with the base's
  floorplan as the start (``FLOORPLAN_DIR``);
- the spare cell check with the ECO's record (``spare_check.py --used``),
  which holds the five spare cells in use to their master, place and
  orientation and every other spare cell to its ties and open outputs;
- the antenna guard check (``make eco2-guards``, see Antennas inside the
  macros below);
- the scan shift through all 20 chains of the ECO netlist with the
  partitions' netlist;
- flat timing, clock insertion through the hierarchy and the Liberty check
  of the ECO top's hand-off model, on its netlist and parasitics.

The ECO stage checks itself: ``flow/eco_route.py`` stops unless every
signal net that it did not reroute has the base's wires shape by shape, and
``flow/eco_timing.tcl`` stops on any timing or design rule miss. ``make
eco2-bad`` shows the net search and the timing check failing on bad inputs:
a term that no net carries (the decode of 0xA5), and 7 ns of setup
uncertainty on clk_core. The copy check of ``eco_route.py`` has no bad
input of its own. Gate-level runs of the patched testbench on the
synthesized and final netlists are sign-off's (gatesim of
``signoff/rmf_top_eco2.toml``).

``make base-check`` compares the base's final netlists and DEFs of both
levels with ``runs/base.sha256`` and must fail on a record with one hash
altered (``tests/cases/base_altered.sha256``).
Release 1.0 and 1.1 are rebuilt from their own commits; the head no longer
compares with their hashes, since the base's netlists differ from theirs.

Antennas inside the macros
--------------------------

Sign-off's antenna check is check_antennas on the routed database. It
reads a partition's abstract, which has no antenna figures, and an SRAM's
LEF, which gives only part of the SRAM's own wire, so it cannot see a gate
behind a partition pin that the top's wires load, nor the SRAM's own metal.
Release 1.5 passed it while three partition inputs broke the kit's ratio in
the top's GDS (run r15-strict in ``runs/``, record "Antenna guards"). The
flow guards those pins (:doc:`flow`, section Antenna guards), and two checks
of the project stand in for what sign-off cannot read; the item stays open
in ``signoff/pending`` with a reason that starts with 'tool:'.

Guard check
^^^^^^^^^^^

``make LEVEL=<level> CHECK_STAGE=final antenna-guards`` (in ``make
level-checks``) and ``make eco2-guards`` run
``scripts/antenna/guard_check.tcl`` on a final database. It lists every
pin of the kinds that the flow guards (SRAM inputs, partition inputs and
the gates behind partition outputs at the top, the gates behind input ports
in the partition; clock pins left out) and fails on any without a diode or
tie cell on its net within 20 um of the row point nearest the pin. It also
lists every clock pin of an SRAM or partition that a clock drives, and
fails on any whose driver's output pin stands farther than the same 20 um
from that row point, since the flow gives those pins no diode on the
grounds that their buffer stands beside them. Its report is
``build/<level>/reports/final_guards.txt``. It shares the flow's
definition of the pins (``flow/antenna.tcl``), so it shows that the flow
did what it meant to, not that the meaning is right; the strict deck below
measures that.

Bad inputs: the same target runs the check again with ``CASE=unguarded``,
which takes the diodes of the first guarded pin off the database in memory,
and must fail, and with ``CASE=far_clock``, which moves the driver of the
first macro clock pin 100 um away in memory, and must fail with that pin
in its report. On release 1.6's final databases the clock rule fails four
of the partition's four macro clock pins (base-part-3: the SRAMs, whose
drivers stood 160 to 391 um away) and six of the top's eight (base-top-6:
the two-port SRAMs' four, whose drivers stood 43 to 180 um away, and the
clock pins of u_part0 and u_part1).

Strict antenna deck
^^^^^^^^^^^^^^^^^^^

``make antenna-strict`` writes a copy of the kit's antenna deck into
``build/antenna/strict.drc`` with sed, and fails unless exactly four lines
changed: a diode or driver then counts only for the layers from which it is
joined to the gate, where the kit's deck counts any diffusion on the net.
KLayout runs the copy on the GDS of rmf_top and of rmf_top_eco2, flattened
with the partitions' and SRAMs' layouts, at 4 threads, in about 12 minutes
each. ``scripts/antenna/strict_report.py`` reads the report database and
lists each gate over a limit with its worst cumulative ratio, the cell it
lies in (inside a partition, the partition's cell) and that cell's input
nets, in ``build/antenna/<level>.txt``. Gates at most 10% over the kit's
200 are listed apart as marginal, since the copy's figures can differ from
another measure by a few percent, but they fail too. The check fails on any
item, and on a report database that is missing, lacks the Ant.b rules or
holds a value that it cannot parse.

Bad input: ``make antenna-strict-bad`` (in CI) runs the copy on a case that
``scripts/antenna/plate_case.py`` writes: a gate whose poly is joined to a
40 x 40 um Metal1 plate, which must be flagged on Ant.b at every layer,
and the same gate with an N+ diffusion contacted to its plate, which must
not be.

Not checked
^^^^^^^^^^^

The SRAMs' BIST clock pins (A_BIST_CLK in the partition), which tie cells
hold low, are clock pins to the flow and therefore neither guarded nor
measured by the guard check. In release 1.6's partition two of the four
ties stood beyond 20 um of their pins. Only the strict deck
reads them. Guarding them as tied inputs moved the partition's global
placement enough that its global route overflowed (trial bist-tie, record
"Clock skew through the hierarchy"), so they were left as they are.

The deck's figures were not compared with an independent measure beyond
the three nets above. The partition's GDS alone is not run, since every
gate in it is read again inside the top. The via ratios (Ant.d and Ant.f)
and the poly and contact rules come with the deck and were not looked at
apart.

