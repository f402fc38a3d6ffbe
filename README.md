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

Figures are from the runs named, whose records are in [runs/](runs/README.rst);
the flow of commit a50e14e rebuilds run part-route-13. Nothing is signed off.
The partition passes every sign-off check but one recovery path, 2.5 ps
short, and stands `SIGNOFF FAIL` with that item listed in `signoff/pending`.
The top is routed, so far only in a scratch run (top-route-a) on older
partition views, and sign-off has not run on it.

| target | limit | measured | run |
|---|---|---|---|
| clk_core at the slow corner, 5% OCV, rmf_part | 7.407 ns | flow +0.013 ns, hold +0.067 ns (fast corner), extracted; sign-off misses one recovery path by 0.0025 ns | part-route-13, sign-off |
| clk_core, rmf_top | 7.407 ns | setup -0.026 ns (one endpoint), hold +0.086 ns, extracted, flow only; 45 slew misses | top-route-a (scratch) |
| throughput, steady state | 8,192 cycles a window | 8,192 (`bench_window_cycles`) | bench, workload run |
| line latency | 100 cycles | 93 | RTL assertion, every bench run |
| precision W | 11 to 13 | 11 | trial synthesis |
| cells | about 94,000 | 105,879 after synthesis (4 x 21,756 + 18,855) | sign-off size counts |
| partition cells | about 20,000 | 21,756 (20,423 without buffers) | part-route-4 sign-off |
| top's own cells | about 14,000 | 18,855 (17,498 without buffers) | top sign-off, size check |
| SRAMs | 18 | 18 (16 single-port, 2 two-port) | floorplan |
| top outline | 1.5:1, long side east-west | 3,060 x 2,040 um | floorplan |
| channels between partitions | at most 40 um | 40 um | floorplan |
| partition starting utilization | 52% | 48.6% at placement, 52.9% routed, in the plan's 1,470 x 840 um outline | part-place-b, part-route-11 |
| clock insertion and skew, through the hierarchy | 5.1 ns, 0.7 ns | not measured through the hierarchy; rmf_part alone 1.87 ns and 0.38 ns at its own registers | part-route-11 |
| static IR drop per level | 1.5% | rmf_part 0.069% (fed at its TopMetal1 pins); rmf_top not run | part-route-13 |
| DRC, LVS | clean | rmf_part clean; rmf_top 0 router violations, decks not run | part-route-13, top-route-a |
| layer RC against OpenRCX, nets over 100 um | 90% within 10% | 39.2% after three fits (open) | part-fit-c |
| stage setup margins | no endpoint that meets with its margin fails at sign-off | 0 of 3,390 endpoints (rmf_part) | part-route-4 |
| testbench | every run passes | 10 of 10 runs, on RTL and on both netlists of rmf_part | bench, gatesim |
| mutants | 26 of 30, 14 of 20 control | rmf_part 90% and 85%; rmf_top pass | sign-off, CI |
| coverage | 90% of lines and branches | rmf_part 100% and 100%; rmf_top 99.8% and 99.2% | sign-off, CI |

## Status

Closed: the specification and its review table, the bit-exact reference
model, the RTL of both levels at full size, the testbench, the constraints of
both levels by mode, and the flow from technology setup to GDS with its
generated technology setup, fitted layer RC and a post-route repair stage.
The partition is routed to a clean GDS and passes every sign-off check but
one recovery path from rst_core_n, 2.5 ps short at the slow corner.

Open, each with its figure in `signoff/pending`:

- The top routes without overflow and through detailed routing with no
  router or antenna violation, but only in scratch run top-route-a, on older
  partition views. `make` has not rebuilt it and sign-off has not run on it,
  so none of its layout, deck and timing checks has a figure. That run left
  one setup endpoint at -0.026 ns and 45 slew misses, most of them the
  register-port and scan inputs, whose outside driver sees over a
  millimetre of route along the partitions' north margin and down the
  channel.
- Flat timing, clock insertion through the hierarchy and the scan shift of
  the top have not run on routed views.
- The layer RC fit meets 39.2% against 90% after three fits. Coupling to
  neighbouring wires, which one value per layer cannot follow, makes the
  spread.
- The top is 35% above its planned size (the coefficient unit takes about
  8,100 cells and the magnitude about 4,600).
- RTL freeze has not been declared. The partition outline at 52% starting
  utilization would be 1,395.66 x 806.16 um (floorplan report of
  part-route-13), against the plan's 1,470 x 840 um that the flow still
  uses.

## Tools

You need the machine's `signoff` command, which is the project's sign-off:
only its `SIGNOFF PASS` is signed off. The flow uses OpenROAD (with its
Python), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and
Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, which
it reads in place.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything CI checks, about 10 minutes |
| `make -k signoff` | both levels to GDS, the sign-off command on each, and the project's own checks (hours) |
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
