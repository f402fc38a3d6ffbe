Extraction and cell views against sign-off
==========================================

Run part-route-a routed the partition of part-cts-b to a clean database (no
overflow at global route, no router violation after four iterations, no
antenna violation after one round of repair) and extracted it with the kit's
OpenRCX rules for Magic, ``ihp-sg13g2.max.magic.rules`` at the slow corner.
The flow's own timing then read:

.. code-block:: text

   corner    setup wns  setup tns   hold wns   hold tns
   slow        -14.859  -3397.493     -0.042     -0.117

with slews of 6.3 ns. The Magic rules give 454 pF of wire capacitance on the
partition, where the kit's pattern rules (``IHP_rcx_patterns.rules``) give
154 pF. A single net of 3 pins reads 0.418 pF against 0.118 pF, most of it
coupling of up to 0.108 pF between two segments. Sign-off extracts with the
pattern rules once and takes 1.12 times the capacitance at the slow corner
and 0.88 times at the fast one.

Sign-off also read the older copy of the cell Liberty that ships with the
flow scripts (revision 0.1.3, where the kit has 0.1.4). Its signoff/
configurations now name the kit's Liberty under [[corner]] and the kit's LEF
under [platform].

.. list-table:: Partition part-route-a, setup at the slow corner
   :header-rows: 1

   * - timing
     - worst slack
     - failing endpoints
   * - flow, Magic max rules
     - -14.859 ns
     - most
   * - flow, pattern rules, nominal capacitance
     - -2.451 ns
     -
   * - flow, pattern rules, capacitance times 1.12
     - -3.017 ns
     - 105
   * - sign-off, Liberty 0.1.3
     - -2.782 ns
     - 89
   * - sign-off, kit's Liberty 0.1.4
     - -3.017 ns
     - 105

With the same rules, scaling and views, the flow's extracted timing equals
sign-off's. ``flow/extract.tcl`` therefore extracts with the pattern rules
and writes one SPEF per corner through the capacitance unit. The remaining
-3 ns lay between the placement-based estimate and the extraction, which
:doc:`layer-rc-a` takes up.
