# Canal-RMF

Canal-RMF is the near-field range-migration focuser of a forward-looking
imaging sonar, in SystemVerilog for IHP SG13G2 at 135 MHz. It takes one range
window of element spectra at a time (64 elements by 32 frequency bins of
16-bit I/Q), focuses it at up to 16 range slices with a second-order phase
recurrence, a complex multiply and a 64-point FFT across elements, and sends
one line of 64 beam magnitudes per slice. Four hardened partitions (rmf_part,
one per quarter of the band) and the top (rmf_top) hold about 94,000 cells
and 18 SRAMs.

![rmf_top routed, drawn from its GDS](doc/images/rmf_top_final.png)

The picture is the routed top of run top-route-2, drawn from its GDS by
`flow/layout_image.py` with the kit's layer colours: the four partitions,
the band between them with the top's logic and its two two-port macros, the
40 um channel and the north strip that holds the port buffers. The routed
partition is in [doc/images/rmf_part_final.png](doc/images/rmf_part_final.png),
and both levels after placement in
[doc/images/rmf_top_place.png](doc/images/rmf_top_place.png) and
[doc/images/rmf_part_place.png](doc/images/rmf_part_place.png).

## Targets and results

Figures are from the runs named, whose records are in [runs/](runs/README.rst)
(record "First full pass of both levels"). Runs part-route-14 and top-route-2
are `make` builds of the flow of commit db7cb73. The release run of
`make -k signoff` from a clean clone of commit 1e69a6f, whose build is that
of db7cb73, rebuilt both levels to the same netlists and figures and gave
`SIGNOFF PASS rmf_part` and `SIGNOFF PASS rmf_top`, with the recorded figures
of `runs/signoff.csv` compared. Every project check passed in it but the
layer RC correlation; the floorplan checks that `make signoff` runs since
commit 80d06a9 passed on its databases. Later commits up to this README
change the Makefile's closing recipe, a check's distance and documents, not
the build. The design is not signed off by the project's own rule while the
layer RC correlation misses its target (below).

| target | limit | measured | run |
|---|---|---|---|
| clk_core, rmf_part, func | 7.407 ns | setup +0.241 ns (slow), hold +0.078 ns (fast), TNS 0 | part-route-14, sign-off |
| clk_core, rmf_top, func | 7.407 ns | setup +0.032 ns (slow), hold +0.046 ns (fast), TNS 0 | top-route-2, sign-off |
| flat, through the hierarchy | 7.407 ns | func: setup +0.032 ns (slow), hold +0.046 ns (fast); shift: setup +3.086 ns, hold +0.046 ns; TNS 0 | `make flat-timing` on top-route-2 |
| throughput, steady state | 8,192 cycles a window | 8,192 (`bench_window_cycles`) | bench, workload run |
| line latency | 100 cycles | 93 | RTL assertion, every bench run |
| precision W | 11 to 13 | 11 | trial synthesis |
| cells | about 94,000 | 105,920 after synthesis (4 x 21,756 + 18,896) | sign-off size counts, part-route-14 and top-route-2 |
| partition cells | about 20,000 | 21,756 (20,423 without buffers) | part-route-14 sign-off |
| top's own cells | about 14,000 | 18,896 (17,564 without buffers) | top-route-2 sign-off |
| SRAMs | 18 | 18 (16 single-port, 2 two-port) | floorplan |
| top outline | 1.5:1, long side east-west | 3,060 x 2,040 um | floorplan |
| channels between partitions | at most 40 um | 39.84 um | floorplan |
| partition starting utilization | 52% | 52.2%, outline 1,395.84 x 805.98 um (1.125 mm2); 58.0% routed | part-route-14 |
| clock insertion and skew, through the hierarchy | 5.1 ns, 0.7 ns | 2.949 ns and 0.631 ns (clk_core, slow); clk_reg 0.821 ns and 0.012 ns | `make clock-insertion` on top-route-2 |
| static IR drop per level | 1.5% | rmf_part 0.061% (0.73 mV); rmf_top 0.117% (1.41 mV) | sign-off |
| DRC, LVS | clean | 0 violations and clean at both levels | sign-off |
| scan shift, every chain | no miss | rmf_part 4 chains, rmf_top 20 chains (16 through the partitions), 0 failures | `make scan-shift-part scan-shift-top` |
| layer RC against OpenRCX, nets over 100 um | 90% within 10% | rmf_part 40.7% of 2,460 nets, rmf_top 35.0% of 3,551 (open) | `make rc-correlation` on part-route-14, top-route-2 |
| stage setup margins | no endpoint that meets with its margin fails at sign-off | 0 of 2,426 endpoints (rmf_part), 0 of 547 (rmf_top) | `make stage-margins` on part-route-14, top-route-2 |
| testbench | every run passes | every run, on RTL and on both levels' netlists | sign-off bench and gatesim |
| mutants | 26 of 30, 14 of 20 control | rmf_part 86.7% and 85%; rmf_top pass | sign-off, CI |
| coverage | 90% of lines and branches | rmf_part 100% and 100%; rmf_top 99.8% and 99.2% | sign-off, CI |

## Status

RTL freeze: the RTL is frozen at commit a548582, the last commit that
changed `rtl/`. From here an RTL change needs a reason from a report, a
review or a failing test. The partition's outline is fixed with it at 52%
starting utilization, 1,395.84 x 805.98 um.

Closed: the specification and its review table, the bit-exact reference
model, the RTL of both levels at full size, the testbench, the constraints of
both levels by mode, and the flow from technology setup to GDS, with its
generated technology setup, fitted layer RC and post-route repair stage. Both
levels are routed to clean GDS and pass `signoff run` whole, in both modes
at every corner. Flat timing, clock insertion through the hierarchy, the
scan shift of both levels, the four-state reset simulation and the stage
margins pass on the routed views.

Open, each with its figure in `signoff/pending`:

- The layer RC fit meets 40.7% (partition) and 35.0% (top) against 90%,
  after three fits. Coupling to neighbouring wires, which one value per
  layer cannot follow, makes the spread.
- The top is 35% above its planned cell count (the coefficient unit takes
  about 8,100 cells and the magnitude about 4,600).
- The flow does not time removal from the reset pins, which the functional
  constraints cut. In shift mode sign-off times it, and it passes in this
  floorplan because the core reset synchronizer lies 1.07 mm from its pin.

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
| `make final` | both levels to GDS, with the partition's views and each level's layout picture |
| `make flat-timing`, `make clock-insertion`, `make scan-shift-top` | the project's own checks through the hierarchy, on the routed levels |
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
