Verification scripts
====================

Sign-off checks the testbench on RTL and netlists, coverage, mutants,
equivalence, timing and the layout. It does not flush scan chains or look for
unknown values after reset, so two short scripts of the project do that. Both
run Icarus Verilog 13 with the PDK's cell and SRAM models, print their progress
as they go, and end with one summary line that starts with ``xcheck: PASS`` or
``scanshift: PASS``, or with ``FAIL`` and a non-zero exit code. A run that
cannot start or finish (a missing netlist, a compile error, a crash, a
time-out) fails. Each run works in its own folder under ``build/xcheck/`` or
``build/scanshift/``, which holds the compile and simulation commands and
their logs.

Four-state reset simulation
---------------------------

The testbench ``rmf_xcheck_tb`` holds rmf_top in reset with both clocks
running, releases the resets one after the other, and runs a short stretch of
traffic. Every flop and memory starts at X, as Icarus leaves them, so a control
output that the reset does not reach shows up as X or Z.

.. list-table:: Sequence
   :header-rows: 1

   * - step
     - stimulus
   * - reset
     - Both resets low for 40 clk_core cycles, clk_core at 7.407 ns and
       clk_reg at 40 ns, offset by 3.1 ns so that their edges drift.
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

Each X or Z gives a line such as ``XCHECK FAIL 403.736 ns: img_eol is x``,
the first three of each output. The run also fails when the ID read returns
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
unknown.

Not checked
^^^^^^^^^^^

The run checks no functional value, since the testbench does that. It does not
look at data outputs while their valid is low, at internal state, or at the
outputs between clock edges. It covers one configuration, one window and one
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

Mutant survivors
----------------

The testbench passes the mutant bars at both levels. The survivors of the last
full draw (``signoff run ... --only lock,design,bench,coverage,mutants`` on
commit b06de09) are listed here with what they change. The explanations come
from reading the RTL, not from a proof. No test that reaches them from the
ports of rmf_top was found, so none was added, and the design was not changed
to remove them.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - what it changes
   * - rmf_top
     - 11: the clock of one phase shadow-register gate inverted
     - The shadow seed register loads on the other edge. The seeds are written
       at least one cycle before they are used, so the loaded value is the
       same.
   * - rmf_top
     - 19: the value after ``if (start)`` inverted in the busy logic of
       rmf_multiplier
     - Not explained. The same change written by hand in the RTL
       (``busy <= 1'b0`` on start) stops every run, so the drawn mutant must
       change another bit of that expression. It is listed as a weakness.
   * - rmf_top
     - 28 and 96: the stepping condition of rmf_phase stuck at 1
     - The phase keeps stepping after element 63. The next ctl_go reloads it
       before any later sample uses it, so only the clock gate's enable and
       the phase register between bins differ.
   * - rmf_part
     - 4, 6, 29, 102, 105: the reset of captured_select, bm_im,
       u_fft.u_bf1.delay_im, u_cmul.out_valid and u_phase.stepping lost
     - These registers are written before any output that depends on them is
       valid, or are read only under a valid flag that is reset. The bench
       starts every flop at a fixed value, so a lost reset shows only where a
       register is read before it is written.
   * - rmf_part
     - 99: u_fft.u_bf5.out_valid stuck at 1
     - The butterfly's valid flag feeds only the next stage's counter, which
       counts frames of exactly 64 samples. Stuck at 1 it starts counting
       earlier, which a partition alone might show but the top's lockstep
       stream does not.
