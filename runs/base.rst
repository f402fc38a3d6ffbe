New base with spare cells
=========================

Runs base-part-1 and base-top-1 built both levels of the new base from the
RTL to GDS at 8 threads, in the working tree that commit 65a2ab7 holds. The
RTL is release 1.1's, with ECO 1 taken into ``rtl/`` (commit 2b6944a), and
the flow has the new spare stage after global placement
(``flow/spares.py``). The runs did not start from an empty build folder in
a clean clone, so the exact rebuild that ``make base-check`` records in
``runs/base.sha256`` is still to be shown by a release run.

Spare cells
-----------

From ``reports/spares.txt`` and ``make spare-check`` on each final database:

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_part
     - rmf_top
   * - grid nodes, with a group
     - 30, 30
     - 169, 40 (123 see no cell, 6 have no room)
   * - spare cells, area
     - 420, 5,715 um^2
     - 560, 7,621 um^2
   * - share of the level's other final cells
     - 1.69% of 24,904
     - 2.15% of 26,102
   * - leakage, typical Liberty
     - 71.9 nW
     - 95.8 nW
   * - largest offset of a group from its node
     - 74.8 um
     - 28.3 um
   * - farthest cell from a group
     - 140.5 um, pass
     - 760.6 um, 107 cells beyond 150 um, fail

The top's misses lie in the 40 um channel between the north partitions, from
y = 1,300 to 1,800 um, where global-route repair put repeaters. At global
placement no cell stood there, so the stage placed no group on those nodes.
The stage must also serve the partitions' pins, and fit a group into the
channel's rows. The miss stands in ``signoff/pending`` as ``spare_check``.

In the partition, all 90 tie nets are routed on Metal1 to Metal3 with Via1
and Via2, and one also on Metal4 (``routed.def``). In base-part-1 one spare
flop came out of the antenna repair of detailed routing PLACED instead of
FIRM, in its place. ``spare_check`` failed on it, and detailed routing and
the post-route repair now set every spare cell FIRM again; the partition was
rerouted from detailed routing with that fix, to the same views byte for
byte.

Timing
------

The flow's figures after extraction (``reports/route_detail_timing.txt``),
in ns, beside release 1.1's sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure
     - rmf_part 1.1
     - base-part-1
     - rmf_top 1.1
     - base-top-1
   * - func setup slow / typ / fast
     - +0.163 / - / -
     - +0.178 / +1.628 / +2.282
     - +0.074 / +1.554 / +2.266
     - +0.162 / +1.463 / +2.198
   * - func hold slow / typ / fast
     - - / - / +0.079
     - +0.316 / +0.164 / +0.073
     - +0.264 / +0.164 / +0.077
     - +0.212 / +0.179 / +0.084
   * - shift setup slow / fast
     - +16.912 / -
     - +16.736 / +18.579
     - +2.531 / +5.609
     - +2.444 / +5.548
   * - shift hold slow / fast
     - - / +0.079
     - +0.316 / +0.073
     - +0.264 / +0.077
     - +0.212 / +0.048
   * - TNS
     - 0
     - 0
     - 0
     - 0

The latest clock_core sink of the top is now a spare flop of the north
strip (spare_38_flop, 3.287 ns in the top's own tree at the slow corner),
and of the partition a ping register (1.957 ns). ``make clock-insertion`` on
both levels reads clk_core from 2.252 ns (the beam-sum SRAM) to 3.103 ns
(spare_38_flop) at the slow corner, a skew of 0.851 ns against 0.7 ns; the
partitions' registers reach 2.995 ns, so the base's tree misses by 0.043 ns
without the spare flops as well. Release 1.1 read 2.984 ns and 0.629 ns.
``make flat-timing`` passes: func setup +0.162 ns at the slow corner, hold
+0.051 ns in shift mode at the fast corner, and both bad inputs fail.

Sign-off
--------

``signoff run signoff/rmf_part.toml`` on base-part-1 (signoff 1.6d, 5
cores) passed 29 checks, among them equivalence, gatesim, mutants (26 of 30
with the partition testbench), DRC, LVS and IR drop (0.0575%), and failed
the record alone: the wire length is 1.0452e+06 um against 1.0105e+06
recorded by release 1.1's run. The top's run beside it passed every check
up to gatesim and mutants, and IR drop; its LVS stopped because the
partition's report was not yet written, and its DRC had not finished when
the record was written.

Not checked
-----------

The scan shift, the hand-off views, the Liberty check and the stage margins
were not run on the new base. The release run of the base and ECO 2 has not
been made.
