ECO 1 on the routed top
=======================

ECO 1 adds the register LINES and the ID 0x524D4602 to release 1.0's routed
top (:doc:`../doc/eco`). Four trial runs of ``make eco1`` on the build of
release 1.0 (runs part-route-15 and top-route-4, which the release run of
d0559f2 reproduced exactly) led to the stage of commit 8d25ca6. Every trial
ran at 8 threads. The netlist change was the same in all four: 34 registers
take new logic, 17 of them new, the old fan-in has 183 cells, 39 of whose
gates the copy reuses, and 105 are removed.

eco1-a: the first stage
-----------------------

The first stage placed every new cell at the mean of the pins it joined and
grouped the new registers six, six and five by location rank. The
post-route repair started from a setup miss of -0.907 ns at the slow
corner and left -0.039 ns::

    img_ready (in)                       6.577
    input9362/X (sg13g2_buf_1)           6.742
    _30430_/Y (sg13g2_inv_1)             7.018   load 0.046 pF
    ...
    img_data[30]_reg/D                   9.385   slack -0.039 (VIOLATED)

The new line_sent gate reused the inverter of img_ready, which then drove a
wire to line_seen halfway to the register file (its load rose from 15 to 46
fF), and line_sent itself drove 1.5 mm at 3.42 ns of slew. Of 90 slew misses
35 were left, on the scan enable and reset nets of the new registers, which
had been joined to nets already at eight loads.

Fix: a new register that samples start cells now stands beside them, so
line_seen sits at the image port and the long wire is its output, a path
from register to register; the count registers stand beside the read path.
Reset and scan enable reach the new registers through copies of the buffer
of the net they join.

eco1-b: groups and chains
-------------------------

The design review of the plan (findings ER-1 to ER-4 in
:doc:`../doc/design_review`) showed that the rank grouping put line_seen in a
group 1.7 mm from its clock buffer, that the chains would become 856, 844,
844 and 850 flops, and that the ECO's report gave no chain lengths. This run
grouped the registers within the tree's cluster diameter, shared them out
over the chains to 849, 849, 848 and 848, traced the chains back from their
outputs, and repaired setup to 50 ps. Setup came back to +0.075 ns (slow)
and hold to +0.075 ns (fast), but 13 slew misses stayed: one chain's share
held line_seen and three count registers, and their single scan enable
buffer drove 1.5 mm at 1.74 ns.

eco1-c: one insertion per group
-------------------------------

Each chain's share was split into groups within the cluster diameter, each
stitched in ahead of its own nearest chain flop. 8 slew misses stayed: a
group took its scan enable from the chain flop's net, 300 um away, and the
copied buffer hung a long branch on a buf_1 (eco1_enablebuf_3/A at 1.617
ns). A sign-off run of this database in a scratch folder passed every
check but electrical (these slews) and record (no row yet): frozen with 105
removed cells, 17 new sinks and 3 clock buffers excepted, equivalence with
the patched netlist, rtl, gatesim at both netlists, slack in both modes,
DRC, LVS, IR and the goals.

eco1-d: scan enable from the nearest scan flop
----------------------------------------------

Each group now takes its scan enable from the net of the scan flop nearest
to it. No slew miss is left. The cells that the post-route repair resized
were cells that the ECO had added; sign-off's frozen check counts no start
cell resized or moved.

.. list-table::
   :header-rows: 1

   * - run
     - ECO cells added
     - repair cells added, resized
     - setup slow (ns)
     - hold fast (ns)
     - slew misses left
     - chains
   * - release 1.0 (top-route-4)
     - -
     - -
     - +0.075
     - +0.073
     - 0
     - 845, 844, 844, 844
   * - eco1-a
     - 213
     - 47, 6
     - -0.039
     - +0.079
     - 35
     - all 17 ahead of u_regs.windows[7] in one chain, not traced
   * - eco1-b
     - 219
     - 52, 6
     - +0.075
     - +0.075
     - 13
     - 849, 849, 848, 848
   * - eco1-c
     - 219
     - 50, 4
     - +0.075
     - +0.075
     - 8
     - 849, 849, 848, 848
   * - eco1-d
     - 220
     - 51, 5
     - +0.074
     - +0.076
     - 0
     - 849, 849, 848, 848

The figures
of the release run of commit 8d25ca6 are in the record "Release 1.1".
