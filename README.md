# Canal-RMF

Canal-RMF is the near-field range-migration focuser of a forward-looking
imaging sonar, in SystemVerilog for IHP SG13G2 at 135 MHz. It takes one range
window of element spectra at a time (64 elements by 32 frequency bins of
16-bit I/Q), focuses it at up to 16 range slices with a second-order phase
recurrence, a complex multiply and a 64-point FFT across elements, and sends
one line of 64 beam magnitudes per slice. Four hardened partitions (rmf_part,
one per quarter of the band) and the top (rmf_top) hold about 94,000 cells
and 18 SRAMs.

![rmf_top after detailed placement](doc/images/rmf_top_place.png)

The picture is the top after detailed placement in run top-place-b: the four
partitions as blocks, the band between them with the top's logic and its two
two-port macros. The partition after placement is in
[doc/images/rmf_part_place.png](doc/images/rmf_part_place.png).

## Targets and results

Figures are from commit a548582 and the runs named; [runs/](runs/README.rst)
has their records. Nothing is signed off yet.

| target | limit | measured | run |
|---|---|---|---|
| clk_core, slow corner with 5% OCV | 135 MHz (7.407 ns) | placement only: slack +0.623 ns (rmf_part), +0.371 ns (rmf_top), ideal clocks | part-place-b, top-place-b |
| throughput, steady state | 8,192 cycles a window | 8,192 (`bench_window_cycles`) | bench, workload run |
| line latency | 100 cycles | 93 | RTL assertion, every bench run |
| precision W | 11 to 13 | 11 | trial synthesis |
| cells | about 94,000 | 105,553 after synthesis (98,910 without buffers) | part-place-b, top-place-b |
| partition cells | about 20,000 | 21,673 (20,351 without buffers) | part-place-b |
| top's own cells | about 14,000 | 18,861 (17,506 without buffers) | top-place-b |
| SRAMs | 18 | 18 (16 single-port, 2 two-port) | floorplan |
| top outline | 1.5:1, long side east-west | 3,060 x 2,040 um | floorplan |
| channels between partitions | at most 40 um | 40 um | floorplan |
| partition starting utilization | 52% | 48.6% in the plan's 1,470 x 840 um outline, which holds until RTL freeze | part-place-b |
| testbench | every run passes | 10 of 10 runs | bench |
| mutants | 26 of 30, 14 of 20 control | pass at both levels | CI |
| coverage | 90% lines and branches | 99.8% lines, 99.2% branches (rmf_top) | coverage |
| clock insertion, skew | 5.1 ns, 0.7 ns | not built yet | |
| static IR drop | 1.5% per level | not run | |
| sign-off at both levels | SIGNOFF PASS | not run past early constraints | |

## Status

The specification, the reference model, the RTL of both levels, the
testbench and the flow through detailed placement are in place, and both
levels meet setup at placement. Open: the clock trees, routing, GDS, the
partition's hand-off views, the whole sign-off run at both levels, the
project's own checks that need a routed design (flat timing, insertion and
skew, IR drop, RC correlation, stage margins), and RTL freeze. The top is 35%
above its planned size, mostly the coefficient unit (about 8,100 cells) and
rmf_mag (about 4,600).

## Tools

You need the machine's `signoff` command, which is the project's sign-off:
only its `SIGNOFF PASS` is signed off. The flow uses OpenROAD (with its
Python), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, which
it reads in place.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything CI checks, about 9 minutes |
| `make all` | both levels through detailed placement |
| `make part-place`, `make top-place` | one level through detailed placement |
| `python3 model/test_model.py` | the reference model's own checks |
| `signoff run signoff/rmf_top.toml --only design,bench --out build/bench` | the testbench alone |

## Documents

| document | content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: data flow, number formats, latency, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, error cases and resets, as seen from outside |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [doc/constraints.rst](doc/constraints.rst) | the port budgets and the reason for every timing exception |
| [doc/flow.rst](doc/flow.rst) | the physical flow, its stages, settings and margins |
| [doc/verification.rst](doc/verification.rst) | the project's own checks beside sign-off |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
