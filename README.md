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

The picture is the routed top of run top-route-4, drawn from its GDS by
`flow/layout_image.py` with the kit's layer colours: the four partitions,
the band between them with the top's logic and its two two-port macros, the
40 um channel and the north strip that holds the port buffers. The routed
partition of run part-route-15 is in
[doc/images/rmf_part_final.png](doc/images/rmf_part_final.png), and both
levels after placement, from the first full pass, in
[doc/images/rmf_top_place.png](doc/images/rmf_top_place.png) and
[doc/images/rmf_part_place.png](doc/images/rmf_part_place.png).

## Targets and results

**Release 1.7 is commit ddad7b0.** It is release 1.6's design with a
clock tree stage that gives each SRAM clock pin a leaf buffer of its own,
placed and fixed beside the pin, and a single buffer in front of each
partition's clock pin at the top (commit c2034e3,
[doc/flow.rst](doc/flow.rst), section Clock tree). Release 1.6 missed the
clk_core skew limit through the hierarchy at 0.729 ns, because the
partition hung its SRAM clock pins on tree nets up to 391 um away. Release
1.7 reads 0.591 ns at the slow corner against 0.7 ns. Commit ddad7b0 then
mended two scripts that no stage of the base reads: ECO 2 ranks the spare
groups by their farthest joined pin, and the spare check no longer counts
an antenna diode on a scan chain as a load. The RTL, constraints,
floorplans, pins and antenna guards are release 1.6's. Both levels are laid
out again from the clock tree on, and ECO 2 is made again on the new base.

The integrator takes the top's views from `build/rmf_top_eco2/handoff/`
and the partition's from `build/rmf_part/handoff/`
([doc/integration.rst](doc/integration.rst)).

`make -j3 -k signoff SIGNOFF_ARGS="--record -j 5"` in a clean clone of
c2034e3, with the locked limits beside it, at 8 threads, built both levels
from an empty folder (16:17 to 17:44 UTC) and gave `SIGNOFF PASS rmf_part`
(29 passed) and `SIGNOFF PASS rmf_top` (30 passed, DRC 0). Its base's
final netlists and DEFs equal those of the development build base-part-m
and base-top-m (`make base-check` against `runs/base.sha256`). In that run
ECO 2 stopped at its choice of spare cells (a wire of 382 um, beyond its
300 um) and the top's spare check failed on two antenna diodes, which
commit ddad7b0 mends. The same clone, moved to ddad7b0, then ran `make
-k signoff-eco2 eco2-checks antenna-strict level-checks`, which redid ECO 2
and every check on it and nothing of the base: `SIGNOFF PASS rmf_top_eco2` (31 passed, the frozen and equivalence checks among them, 28 nets rerouted against at most 30), and every check on the ECO top passed (record
"Release 1.7" in [runs/](runs/README.rst), figures in `runs/signoff.csv`).
The figures below are those of base-part-4, base-top-7 and eco2-y. Flat
timing, the clock insertion check (insertion 3.037 ns, skew 0.591 ns), the
antenna guard checks, with every SRAM and partition clock pin's driver
within 20 um, and the strict antenna deck pass on them. The layer RC
correlation stays open, so the design is not signed off by the project's
own rule. The commits after ddad7b0 change documents, comments, pictures
and run records only.

![rmf_top of release 1.7, drawn from its GDS](doc/images/rmf_top_eco2.png)

The top of release 1.7 (run eco2-y of the release run), drawn from its GDS
by `flow/layout_image.py` (`make eco2`). The base's top (run base-top-7) is
in [doc/images/rmf_top_base.png](doc/images/rmf_top_base.png).

| spare cells | rmf_part | rmf_top |
|---|---|---|
| grid pitch | 250 x 165 um | 250 x 165 um |
| groups on the grid, covering groups | 30, 0 | 44, 30 |
| cells | 420 | 1,006 |
| area | 5,715.4 um2 | 12,029.5 um2 |
| leakage, typical Liberty | 71.9 nW | 152.5 nW |
| share of the level's other final cells | 1.67% of 25,136 | 3.80% of 26,469 |
| farthest cell from a group (150 um) | 137.3 um, pass | 134.4 um, pass |

A group on the grid holds an inverter, a buffer, NAND2, NOR2, AND2, OR2,
AOI21, OAI21, a 2-to-1 multiplexer, an XOR2, a scan flop on the clk_core
tree and in a chain, and three tie cells; a covering group holds the same
without the flop ([doc/plan.rst](doc/plan.rst), section Spare cells). The
figures come from `make spare-check` on each final database of the release
run (base-part-4 and base-top-7, the top's read by the check of ddad7b0). The share is above the plan's 1.5%, because the 150 um
reach sets the number of groups and the mix their size.

| ECO 2 | target | measured (eco2-y) |
|---|---|---|
| spare cells used | the group nearest the farthest joined pin, with the types needed | 5 of group spare_31 (AOI21, inverter, OR2, AND2, mux), 212.4 um from the farthest joined pin; longest wire 213.9 um |
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (sign-off goals pass) |
| nets broken | | the D nets of rdata_core[0] and status_flags[4] (now spare inputs), and the spare inputs taken off the group's tie nets |
| nets joined | | access, write, address 0x00 and address 0x09 terms, the two old D nets, and 5 new nets between the spare cells and the two registers |
| nets rerouted | at most 30 | 28 by sign-off's count (the stage routed 14 touched nets and released 14 neighbours, one of them the clock net clknet_6_52_0_clk_core_regs) |
| layers touched | Metal1 to Metal5 and their vias | new wires on Metal1 to Metal4 (Via1 to Via3); TopVia1 to TopMetal2 unchanged |
| frozen: ports, pins, pin order, outline, placement, clock tree, base layers, TopVia1 to TopMetal2 | unchanged, no exception | pass, 11 of 11 |
| equivalence with the patched RTL's netlist | proved | pass, 6 of 6: 69 outputs and 3,395 registers |

| timing (ns), sign-off and flat | release 1.6 (base-part-3, eco2-w) | base (base-part-4, base-top-7) | ECO 2 (eco2-y) |
|---|---|---|---|
| top, func setup slow / typ / fast | +0.148 / +1.443 / +2.157 | +0.150 / +1.434 / +2.162 | +0.150 / +1.433 / +2.163 |
| top, func hold slow / typ / fast | +0.284 / +0.171 / +0.079 | +0.290 / +0.167 / +0.080 | +0.290 / +0.165 / +0.080 |
| top, shift setup slow / typ / fast | +1.918 / +4.133 / +5.364 | +2.657 / +4.522 / +5.565 | +2.661 / +4.524 / +5.566 |
| top, shift hold slow / typ / fast | +0.284 / +0.171 / +0.079 | +0.290 / +0.167 / +0.080 | +0.290 / +0.165 / +0.080 |
| partition, func setup slow / typ / fast | +0.207 / +1.972 / +2.495 | +0.276 / +1.939 / +2.477 | the base's |
| partition, func hold slow / typ / fast | +0.315 / +0.145 / +0.067 | +0.310 / +0.165 / +0.074 | the base's |
| partition, shift setup slow / typ / fast | +17.302 / +18.269 / +18.791 | +17.243 / +18.236 / +18.773 | the base's |
| flat, func setup slow / fast | +0.148 / +2.157 | +0.150 / +2.162 | +0.150 / +2.163 |
| flat, func hold slow / fast | +0.284 / +0.069 | +0.290 / +0.077 | +0.290 / +0.077 |
| flat, shift setup slow / fast | +1.918 / +5.364 | +2.657 / +5.565 | +2.661 / +5.566 |
| flat, shift hold slow / fast | +0.284 / +0.069 | +0.290 / +0.077 | +0.290 / +0.077 |
| flat, worst setup path (func, slow) | img_ready to img_data[21], in the top | u_coef.part_q[32] to cf_data[20], in the top | the same path |
| flat, worst hold path (fast) | u_part0/focused_re[6] to u_part0/u_fft.u_bf1.delay_re[347] (D) | u_part0/u_fft.u_tw1.product_ac[8] to u_part0/u_fft.u_tw1.product_ac[7] (SCD) | the same path |
| flat, paths between the levels, worst hold (fast) | into +0.090, out of +0.214 | into +0.154, out of +0.126 | into +0.154, out of +0.114 |
| TNS, every mode and corner | 0 | 0 | 0 |

The top's and the partition's figures are sign-off's (its timing reports
of each mode and corner) in the release run, and release 1.6's those of
its release run. Flat timing (`make flat-timing`, `make eco2-checks`)
times both netlists with their parasitics at the slow and fast corners.
Between the levels flat timing is the binding figure: the partition's
timing model gives its clock tree path as a fixed delay, so the top's
sign-off and the flat view read the paths into a partition differently.
With one chain buffer in place of three, the partitions' registers are
clocked about 0.2 ns earlier against the top's, so hold into a partition
improved from +0.090 ns to +0.154 ns and hold out of one fell from
+0.214 ns to +0.126 ns on the base and +0.114 ns on the ECO top (u_part1's
bm_re[1] to u_accum.in_re[12]).

| clock and test | release 1.6 (eco2-w) | base (base-top-7) | ECO 2 (eco2-y) |
|---|---|---|---|
| clk_core insertion / skew through the hierarchy, slow (limits 5.1 / 0.7 ns) | 3.265 / 0.729 ns, skew missed | 3.037 / 0.591 ns | 3.037 / 0.591 ns |
| clk_core skew through the hierarchy, typ / fast | 0.531 / 0.384 ns | 0.403 / 0.287 ns | 0.403 / 0.287 ns |
| scan chains: 16 through the partitions, 4 of the top's own | 706, 706, 705, 705 in each partition; 860, 860, 860, 859 | the same | the same |
| scan shift of every chain (`make scan-shift-top`, `make eco2-checks`) | pass | pass | pass |
| static IR drop, top | 0.106% (1.27 mV) | 0.085% (1.02 mV) | 0.085% (1.02 mV) |
| power, top | 256.68 mW | 256.86 mW | 256.86 mW |
| DRC, LVS | 0, clean | 0, clean | 0, clean |
| antenna guards, strict antenna deck (`make antenna-guards eco2-guards antenna-strict`) | pass (clock pins not measured); no gate over the limit | pass, with every macro clock pin's driver within 20 um; no gate over the limit | pass, with every macro clock pin's driver within 20 um; no gate over the limit |

In release 1.7 the earliest clk_core sink is a partition SRAM (u_part3's
u_ping.u_bank1_ram0, 2.446 ns) and the latest a partition register
(u_part0's u_ping.captured[16], 3.037 ns). A partition's own sinks spread
over 0.589 ns (u_part0: its SRAMs from 2.448 ns, its registers to
3.037 ns), against 0.716 ns in release 1.6, and its four SRAM clock pins
lie 28 ps apart (0.133 ns). The top's sinks lie from 2.573 ns to
3.017 ns, inside the window that the partitions' sinks leave
([doc/plan.rst](doc/plan.rst), section Clock tree).

**Release 1.6 is commit 17b33f1.** It put antenna guards behind the macro
pins, so that every SRAM input, every partition input and every gate that
a partition output drives at the top, and every gate that an input port
drives in the partition, has a diode or its own tie cell within 20 um.
Its release run gave `SIGNOFF PASS` at all three levels and the project's
antenna checks passed (record "Release 1.6" in [runs/](runs/README.rst)),
but its clk_core skew through the hierarchy read 0.729 ns against 0.7 ns,
which release 1.7 mends.

**Release 1.5 is commit 20104e8.** Its spare stage covers the top's free
rows with groups that hold no flop, so that every cell of the top lies
within 150 um of a group. Its release run gave `SIGNOFF PASS` at all three
levels with the clk_core skew through the hierarchy at 0.695 ns (record
"Release 1.5" in [runs/](runs/README.rst)), but three partition inputs
broke the kit's antenna ratio in its top's GDS, which sign-off did not see
and release 1.6 mends.

**Release 1.4 is commit 0168e9d.** It hung a chain of three sg13g2_buf_8
beside each partition's clock pin (commits 22392fa and 0168e9d), which
brought the clk_core skew through the hierarchy from release 1.3's
0.737 ns to 0.695 ns. Its release run gave `SIGNOFF PASS` at all three
levels (record "Release 1.4" in [runs/](runs/README.rst)), but 10 of its
top's cells lay beyond 150 um of every spare group (worst 773.5 um), which
release 1.5 mends.

**Release 1.3 is commit 4e29a69.** It laid out the register port mend as
a new base, with the flow's leaf buffers for the top's far spare flops and
a capacitance buffer after routing (commit 088ede1), and made ECO 2 again
on it. Its release run gave `SIGNOFF PASS` at all three levels (record
"Release 1.3" in [runs/](runs/README.rst)), but its clk_core skew through
the hierarchy read 0.737 ns (base-top-3) and 0.717 ns (eco2-q) against
0.7 ns, which release 1.4 mends.

**Release 1.2 is commit 0860634.** It is the base with spare cells of both
levels and ECO 2 made in metal alone on the base's routed top. Its release
run, `make -j3 -k signoff SIGNOFF_ARGS="--record -j 5"` in a clean clone of
0860634, gave `SIGNOFF PASS` at all three levels (record "Release 1.2" in
[runs/](runs/README.rst)); its figures are those of runs base-part-2,
base-top-2 and eco2-m. Its register port has the two faults that release
1.3 mends.

Release 1.1's clean run fails rmf_part's mutant bar under the installed
sign-off (signoff 1.6d: 25 of 30, where 26 are needed). Commit a481d0f
restores it with a partition testbench (26 of 30, an extra bench, which
sign-off does not count at a release). Release 1.1 itself is unchanged.
To rebuild release 1.1 or 1.0, clone it at its commit (8d25ca6 or d0559f2)
without the lock beside it and run `make -k signoff`; the lock at the head
holds ECO 2's limits in place of ECO 1's, so `signoff lock` no longer
matches release 1.1's checkout.

**Release 1.1 is commit 8d25ca6.** It is release 1.0 with one functional
change, made as an ECO on release 1.0's routed top: the read-only register
LINES at 0x09, which counts the image lines sent since the core reset, and
ID 0x524D4602 ([doc/interface.rst](doc/interface.rst), section Registers).
The ECO copies the new logic from the patched RTL's netlist into the routed
top, with every other cell locked in place, and leaves the partitions and
their views untouched ([doc/eco.rst](doc/eco.rst)). The integrator takes the
top's views from `build/rmf_top_eco1/handoff/` and the partition's from
`build/rmf_part/handoff/` ([doc/integration.rst](doc/integration.rst)).

`make -k signoff` in a clean clone of 8d25ca6, with the locked limits beside
it, rebuilt release 1.0 and then ECO 1 on its routed top in 2 h 21 min at 8
threads, and gave `SIGNOFF PASS rmf_part`, `SIGNOFF PASS rmf_top` and
`SIGNOFF PASS rmf_top_eco1`, the ECO's frozen and equivalence checks among
its 31 (record "Release 1.1" in [runs/](runs/README.rst)). Release 1.0's
final netlists and DEFs of both levels came out byte for byte as in its own
release run, and the ECO's build equals trial eco1-d. Every project check
passed on both tops but the layer RC correlation, the one pending row, so
the design is still not signed off by the project's own rule. CI passed 20
of 20 steps on 8d25ca6. Commits after it change documents and run records,
and add the picture of the ECO's cells (`flow/eco_image.py`, drawn by
`make eco1`).

| ECO figure | target | measured |
|---|---|---|
| cells added | at most 300 | 271: 17 registers, 193 gates, 3 clock, 3 reset and 4 scan enable buffers, 51 cells of the post-route repair |
| cells removed | at most 150 | 105 gates of the old fan-in (39 of its gates reused) |
| cells resized, moved | at most 20, none | 0, 0 |
| nets rerouted | at most 1,000 | 764 |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the ECO's own cells | pass |
| equivalence with the patched RTL's netlist | proved | pass, 6 of 6 |
| scan chains of the top | balanced within one flop | 849, 849, 848, 848 (were 845, 844, 844, 844) |

| timing of the top, sign-off | release 1.0 (top-route-4) | release 1.1 (release run of 8d25ca6) |
|---|---|---|
| func setup slow / typ / fast | +0.075 / +1.524 / +2.228 ns | +0.074 / +1.554 / +2.266 ns |
| func hold slow / typ / fast | +0.258 / +0.151 / +0.078 ns | +0.264 / +0.164 / +0.077 ns |
| shift setup slow / typ / fast | +2.914 / +4.694 / +5.698 ns | +2.531 / +4.513 / +5.609 ns |
| shift hold slow / typ / fast | +0.258 / +0.151 / +0.078 ns | +0.264 / +0.164 / +0.077 ns |
| TNS, every mode and corner | 0 | 0 |
| flat, func setup slow / hold fast | +0.075 / +0.078 ns | +0.074 / +0.077 ns |
| flat, shift setup slow / hold fast | +2.914 / +0.078 ns | +2.531 / +0.077 ns |
| clk_core insertion / skew through the hierarchy, slow | 2.982 / 0.627 ns | 2.984 / 0.629 ns |
| IR drop, DRC, LVS | 0.100%, 0, clean | 0.100%, 0, clean |

![ECO 1's cells among the routed top's](doc/images/rmf_top_eco1_cells.png)

The ECO's cells in the routed top (run eco1-d, drawn by `flow/eco_image.py`
from x = 1,304 to 3,073 um and y = 979 to 1,194 um): new gates red, new
registers blue, new clock, reset and scan-enable buffers orange, start
cells grey. The count and the read multiplexer stand beside the register
file's read path, line_seen beside the image port at the east edge.

The flat figures of release 1.0 in this table come from the release run of
8d25ca6, with the corrected check. The worst setup path of release 1.1 is
still release 1.0's,
u_coef.part_q[27] to cf_data[27]; the ECO's own paths were repaired to 50 ps
(record "ECO 1 on the routed top" in [runs/](runs/README.rst), which also
keeps the failed trials). The flat-timing figures of both releases count the
port budgets from the top's own registers, as sign-off does; before this
release the flat check took the mean over the whole hierarchy and read the
image output hold 94 ps low.

**Release 1.0 is commit d0559f2.** `make -k signoff` in a clean clone of it,
with the locked limits beside it, rebuilt both levels from the RTL to GDS and
the hand-off views in 1 h 31 min at 8 threads, and gave
`SIGNOFF PASS rmf_part` and `SIGNOFF PASS rmf_top` (record "Release 1.0" in
[runs/](runs/README.rst); `runs/signoff.csv` held its figures until
a later release run wrote its own; it now holds release 1.7's). Every project check
passed in it but the layer RC correlation, the one pending row. The design is
therefore not signed off by the project's own rule while that row stands.
`runs/release-1.0.sha256` holds the hashes of its final netlists and DEFs
of both levels; the bases of release 1.2 and later differ from them, so
the check that compared them is no longer in the Makefile.

The table below gives release 1.0's figures, which release 1.1 keeps for the
partition. The figures below are from runs part-route-15 and top-route-4, the build of
`make -k signoff` of commit b643279 (record "Closure of both levels"), which
the release run rebuilt to the same netlists, parasitics and reports.

| target | limit | measured | run |
|---|---|---|---|
| clk_core, rmf_part | 7.407 ns | func setup +0.163 ns (slow), hold +0.079 ns (fast); shift setup +16.912 ns, hold +0.079 ns; TNS 0 | part-route-15, sign-off |
| clk_core and clk_reg, rmf_top | 7.407 ns and 40 ns | func setup +0.075 ns (slow), hold +0.078 ns (fast); shift setup +2.914 ns, hold +0.078 ns; TNS 0 | top-route-4, sign-off |
| flat, through the hierarchy | 7.407 ns | func: setup +0.075 ns (slow), hold +0.078 ns (fast); shift: setup +2.914 ns, hold +0.078 ns; TNS 0 | `make flat-timing` with port budgets from the top's own registers (commit b008345), in the release run of 8d25ca6, which rebuilt top-route-4 exactly |
| removal in shift mode, in the flow | no miss | +0.327 ns (rmf_part), +0.127 ns (rmf_top) at the fast corner, repaired and reported at every stage | part-route-15, top-route-4 |
| throughput, steady state | 8,192 cycles a window | 8,192 (`bench_window_cycles`) | bench, workload run |
| line latency | 100 cycles | 93 | RTL assertion, every bench run |
| precision W | 11 to 13 | 11 | trial synthesis |
| cells | about 94,000 (plan corrected to about 106,000) | 105,920 after synthesis (4 x 21,756 + 18,896) | sign-off size counts |
| partition cells | about 20,000 | 21,756 (20,423 without buffers) | part-route-15 sign-off |
| top's own cells | about 14,000 (plan corrected to 19,000) | 18,896 (17,564 without buffers) | top-route-4 sign-off |
| SRAMs | 18 | 18 (16 single-port, 2 two-port) | floorplan |
| outlines (locked) | rmf_part at most 1,125,100 um2, rmf_top at most 6,242,400 um2 | 1,395.84 x 805.98 um (1,125,019 um2), 3,060 x 2,039.94 um (6,242,216 um2) | sign-off goals |
| channels between partitions | at most 40 um | 39.84 um | floorplan check |
| partition starting utilization | 52% | 52.2%; 58.3% routed | part-route-15 |
| clock insertion and skew, through the hierarchy | 5.1 ns, 0.7 ns | 2.982 ns and 0.627 ns (clk_core, slow); clk_reg 0.835 ns and 0.007 ns | `make clock-insertion` on top-route-4 |
| clock slew at register clock pins | 150 ps (typ) | 51.8 ps (rmf_part), 55.3 ps (rmf_top) | sign-off |
| static IR drop per level | 1.5% | rmf_part 0.109% (1.31 mV); rmf_top 0.100% (1.20 mV) | sign-off |
| DRC, LVS | clean | 0 violations and clean at both levels | sign-off |
| scan shift, every chain | no miss | rmf_part 4 chains, rmf_top 20 chains (16 through the partitions), 0 failures | `make scan-shift-part scan-shift-top` |
| hand-off views | every view of both levels | GDS, LEF with antenna figures, Liberty at 3 corners, netlists, SPEF, standalone SDC per mode; the top's Liberty within 2 ps of flat timing (156 figures, limit 20 ps) | `make handoff liberty-check` |
| layer RC against OpenRCX, nets over 100 um | 90% within 10% | best: rmf_part 40.7% (part-route-14), rmf_top 40.2% (top-route-4); 31.6% for rmf_part with the values fitted on both levels (open) | `make rc-correlation` |
| stage setup margins | no endpoint that meets with its margin fails at sign-off | 0 of 2,284 endpoints (rmf_part), 0 of 545 (rmf_top) | `make stage-margins` |
| testbench | every run passes | every run, on RTL and on both levels' netlists | sign-off bench and gatesim |
| mutants | 26 of 30, 14 of 20 control | rmf_part 86.7% and 85%; rmf_top 90% and 95%; every survivor caught by an assertion or the four-state run | sign-off, `make assertions xcheck`, CI |
| coverage | 90% of lines and branches | rmf_part 100% and 100%; rmf_top 100% and 99.8% | sign-off, CI |

## Status

RTL freeze: the RTL is frozen at commit 5f4495e, the register port mend,
which is the last commit that changed `rtl/` (it follows the freeze at
2b6944a, which took ECO 1 into the base; release 1.0's was a548582). It
was made for failing tests: a held request performed again after a reset,
and read data cleared by a core reset. From here an RTL change needs a
reason from a report, a review or a failing test. The outlines of both
levels are locked limits.

Closed: the specification and its review table, the bit-exact reference
model, the RTL of both levels at full size, the testbench with its bound
assertions, the constraints of both levels by mode, and the flow from
technology setup to GDS and the hand-off views. The flow times and repairs
the shift mode beside func from the clock tree on, covers every free row
with spare groups, guards every pin behind a partition's or an SRAM's edge
with a diode or tie cell, gives each SRAM clock pin and each spare flop far
from any register a leaf buffer, delays the partitions' clock pins at the
top by buffer chains of equal length, and after routing buffers a clock net that misses the
clock slew and a driver over its capacitance limit. Both levels are routed
to clean GDS and pass `signoff run` whole, in both modes at every corner.
Flat timing, the scan shift of both levels, the four-state reset
simulation, the assertion run, the stage margins, the spare and antenna
checks, the clock insertion check through the hierarchy and the Liberty
check pass on the routed views of release 1.7. Every mutant that survives
sign-off's draw is caught by a project check
([doc/verification.rst](doc/verification.rst)).

Release 1.1 (commit 8d25ca6) closes ECO 1: its patches in `eco/`, the ECO stage
(`flow/eco.py`) on release 1.0's routed top, its own sign-off configuration
(`signoff/rmf_top_eco1.toml`) with a [frozen] table and the ECO's targets,
the tests of LINES (the patched testbench, a unit testbench for the wrap at
2^16, and the four-state run with the new ID), and the project's checks on
the ECO top. Flat timing now counts port budgets from the top's own
registers, as sign-off does, and the img_data[5] output hold that it read
94 ps low in release 1.0 was that reference, not a margin.

Release 1.2 (commit 0860634) closes the new base and ECO 2: the spare stage
(`flow/spares.py`) and its check (`make spare-check`) in both levels, the
base's hashes in `runs/base.sha256` with `make base-check`, ECO 2's patches,
its metal-only stage (`flow/eco_metal.py`, `flow/eco_route.py`,
`flow/eco_timing.tcl`) with its own sign-off configuration, and the tests of
ECO 2 on the patched testbench. rmf_part meets its mutant bar again with the
partition testbench `tb/rmf_part_tb.sv`. Both levels' LEF pins were
compared with release 1.1's (`make pin-check`). The partition's clock tree
stage margin is 0.90 ns, above the 0.859 ns drop of the release base, and
`make stage-margins` passes at both levels.

Release 1.3 (commit 4e29a69) closes the register port mend: the new flop
and the read data without reset in `rmf_regs`, the bench runs held_request
and read_reset_sweep on the base's and ECO 2's patched testbench (each
failed on the old register port), reg_reset's expectation corrected, the
flow's leaf buffers for the top's far spare flops and its capacitance
buffer after routing, ECO 2 made again on the new base, and the base's new
hashes. It also closes eight gaps and two false statements of the
interface and the plan.

Release 1.4 (commit 0168e9d) closes the clock skew through the hierarchy:
the top's clock tree stage hangs a chain of equal length beside each
partition's clock pin and stops when the pins lie apart, the plan derives
the skew window, and the partition budgets carry the offset between the
levels' mean arrivals. The project's clock insertion check passes on the
base and the ECO top.

Release 1.5 (commit 20104e8) closes the spare reach of the top: the spare
stage covers the free rows that no grid group reaches with groups that
hold no flop, and `make spare-check` passes at both levels and on the ECO
top.

Release 1.6 (commit 17b33f1) closes the antenna faults behind the macro
pins: the flow's antenna guards (`flow/antenna.tcl`), the guard check
(`make antenna-guards`, `make eco2-guards`) and the strict copy of the
kit's antenna deck (`make antenna-strict`), each with its bad input, and
both pass in the release run. It reopens the clock skew through the
hierarchy.

Release 1.7 (commit ddad7b0) closes the clock skew through the hierarchy
again: the clock tree stage gives each SRAM clock pin a leaf buffer of its
own, placed and fixed beside the pin, the top's partition clock chains are
one buffer long, and the guard check fails a macro clock pin whose driver
stands beyond 20 um, with a second bad input (commit c2034e3). ECO 2 ranks
the spare groups by their farthest joined pin, and the spare check passes
antenna diodes on a scan chain (commit ddad7b0). `make clock-insertion`
and `make eco2-insertion` pass in the release run.

Open, with its figure in `signoff/pending`:

- Sign-off's antenna check (check_antennas) cannot see the metal and gates
  behind a partition's or an SRAM's pin, so that item stays open as a
  'tool:' row. The project's guard check and the strict copy of the kit's
  antenna deck stand in for it and pass in release 1.7; the strict deck
  found release 1.5's three faults and five marginal gates (run
  r15-strict). The help of signoff 1.6d, read again for release 1.7, still
  says that the check sees of a macro only what its LEF states.
- The layer RC correlation reaches at best 40.7% (partition) and 40.2%
  (top) against 90%, after four fits, and release 1.7 reads 32.4% and
  41.2%. At both levels the spread follows each net's coupling to its
  neighbours, which one value per layer cannot follow, and no further fit
  is tried.

Known weaknesses, not failing any check:

- Hold out of a partition reads +0.114 ns in flat timing at the fast
  corner on release 1.7's ECO top, eco2-y (+0.126 ns on its base;
  u_part1's bm_re[1] to u_accum.in_re[12]), against +0.214 ns in release
  1.6, since the partitions' registers are now
  clocked about 0.2 ns earlier against the top's; hold into a partition
  rose from +0.090 ns to +0.154 ns.
- The guards hold one diode or tie cell per guarded pin within 20 um. The
  flow checks that distance, not the metal layer on which the router joins
  diode and gate; the strict deck on the GDS is what measures the
  protection, and it runs only on the two tops.
- The SRAMs' BIST clock pins, which tie cells hold low, count as clock pins,
  so they are neither guarded nor measured by the guard check, and two of
  the partition's four ties stood beyond 20 um in release 1.6. Guarding
  them changed the partition's global placement enough that its global
  route overflowed (trial bist-tie, record "Clock skew through the
  hierarchy"). Only the strict deck reads them.
- The partition's gated clock branches in the SRAM channel end up to
  0.16 ns later after extraction than the tree stage's estimate put them
  (u_ping.g_capture[3] is the latest branch), because the estimate reads
  their long wires low. The skew through the hierarchy is the partitions'
  own spread from their SRAMs to that branch.
- The partition's timing models give the clock tree path as a fixed
  delay, so the top's flow and sign-off place the partitions' sinks about
  0.06 ns (slow) and 0.03 ns (fast) later than flat timing does, and read
  partition-to-top hold 40 to 48 ps better. Flat timing, which passes, is
  the binding figure between the levels.
- ECO 2 reroutes neighbours of its new pins on Metal1 to Metal4 (fourteen
  in eco2-y, among them the tree net clknet_6_52_0_clk_core_regs and a
  spare flop's scan net; two in eco2-w). Its longest wires now run about
  210 um, so a later metal-only ECO near the register file will release
  nets there again.
- The partition's timing models, which the top is built from, count the
  0.025 pF port load twice on their outputs, so the top reads their
  clock-to-output up to about 0.1 ns pessimistic. The top's hand-off model
  is corrected for it.
- The top's worst setup slack is +0.150 ns in release 1.7 (+0.148 ns in
  release 1.6), on u_coef.part_q[32] to the partition port register
  cf_data[20]; the flow has no useful-skew step yet.
- The covering spare groups hold no flop. Every register of the top lies
  within 136.5 um of a spare flop, but nine repair buffers in the strips
  lay up to 778.8 um from one in release 1.5 (base-top-k; not read in
  releases 1.6 and 1.7), so a fix there that needs a new
  register takes a flop from a grid group that far away and a long wire.
- The bench runs held_request and read_reset_sweep were run on the RTL
  of the base and of ECO 2 and failed on the old register port; whether
  sign-off's gate-level simulation runs them on the netlists was not read.
- The top is 35% above the plan's first estimate of its cells; the plan is
  corrected, and area recovery waits until after release 1.0.
- The hand-off LEF, netlists and SDC are checked by the hand-off script
  (pins and size against the database, the SDC read alone to the same
  slack), not by an integrator's tools, and the scan ports are not in the
  Liberty check.

## Tools

You need the machine's `signoff` command, which is the project's sign-off:
only its `SIGNOFF PASS` is signed off. The flow uses OpenROAD (with its
Python), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout,
tclsh (the Makefile reads settings with it) and Python 3 with NumPy, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, which it reads in place. GDS
is streamed with `$PYTHON_EXE`, which must have the klayout module.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything CI checks, about 15 minutes |
| `make -k signoff` | both levels of the base to GDS, ECO 2 in metal on the base's routed top, the sign-off command on all three, the hand-off views and the project's own checks |
| `make eco2`, `make signoff-eco2` | ECO 2: the net search and rewire on the spare cells, the route with every other wire held, extraction, timing check and GDS in `build/rmf_top_eco2/`, and its sign-off |
| `make eco2-checks`, `make eco2-bad` | the project's checks on the ECO top, each a target of its own (`eco2-floorplan`, `eco2-spares`, `eco2-guards`, `eco2-scan`, `eco2-flat`, `eco2-insertion`, `eco2-liberty`, the last with the hand-off views), and the ECO's own checks on their bad inputs |
| `make level-checks` | floorplan, spare, antenna guard, stage margin, path margin and layer RC checks of both levels' final databases |
| `make final` | both levels to GDS, with the partition's views and each level's layout picture |
| `make handoff`, `make liberty-check` | the hand-off views of both levels in `build/<level>/handoff/`, and the top's Liberty against flat timing |
| `make flat-timing`, `make clock-insertion`, `make scan-shift-top` | the project's own checks through the hierarchy, on the routed levels |
| `make eco2-src`, `make eco2-synth`, `make eco2-function` | ECO 2's patched copy of `rtl/` and `tb/`, its synthesis, and its four-state run and LINES unit testbench |
| `make base-check` | the base's final netlists and DEFs of both levels against `runs/base.sha256` |
| `make LEVEL=<level> CHECK_STAGE=final spare-check` | the spare cells of a routed level: kept, tied, open, within 150 um of every cell, with their area and typical leakage |
| `make LEVEL=<level> CHECK_STAGE=final antenna-guards`, `make eco2-guards` | every SRAM input, partition input and gate behind a partition output or input port with a diode or tie cell within 20 um, every SRAM and partition clock pin with its driver within 20 um, and the two bad inputs |
| `make antenna-strict`, `make antenna-strict-bad` | a strict copy of the kit's antenna deck on both tops' GDS, with the partitions' and SRAMs' layouts (about 12 minutes each), and on its generated bad case |
| `make lines-wrap` | the unit testbench of LINES through its wrap, and its bad input |
| `make LEVEL=<level> rc-correlation stage-margins path-margins` | a routed level's layer RC against extraction, its stage margins and its worst paths |
| `make xcheck`, `make assertions` | the four-state reset simulation and the testbench with bound assertions, each with its bad input |
| `make check-setup check-floorplan` | the partition through scan stitching, held to its constraints and floorplan targets (about 2 minutes) |
| `make early-part`, `make early-top` | sign-off's early checks of the placed partition and the synthesized top |
| `make all` | both levels through detailed placement (the top first routes the partition to its views, about 18 minutes) |
| `make part-place`, `make top-place` | one level through detailed placement |
| `python3 model/test_model.py` | the reference model's own checks |
| `signoff run signoff/rmf_top.toml --only design,bench --out build/bench` | the testbench alone |

## Documents

| document | content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: data flow, number formats, latency, clocks, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, error cases and resets, as seen from outside |
| [doc/eco.rst](doc/eco.rst) | how a functional ECO is made on a routed level: all layers, with ECO 1 as the example, and in metal alone on the spare cells, with ECO 2 |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the tests that cover them |
| [doc/constraints.rst](doc/constraints.rst) | the port budgets and the reason for every timing exception |
| [doc/flow.rst](doc/flow.rst) | the physical flow, its stages, settings and margins, and how to bring up a new block with it (section "Bringing up a new block") |
| [doc/integration.rst](doc/integration.rst) | for the chip integrator: outline, pins, supplies, clocks, resets, port budgets, scan, hand-off views and open items |
| [doc/verification.rst](doc/verification.rst) | the project's own checks beside sign-off |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
