Wire capacitance correlation, third attempt
===========================================

Run part-fit-c measured the correlation on one consistent set of files: the
global route of the current flow, its own detailed route and that route's
extraction, all copied to a scratch folder. With the wire values of
:doc:`layer-rc-a` the estimate of global routing still puts only 39.2% of the
nets of 100 um and more within 10% of the extraction:

.. code-block:: text

   rc_correlation: 2415 nets of 100 um and more, estimate over extraction 0.69 (10%), 1.01 (median), 1.28 (90%)
   rc_correlation: 39.2% within 10%, against 90% required

The spread has three possible sources, and each was measured on this pair.

Accounting in the two files
---------------------------

Both files count the same thing, the wire capacitance of the net without its
pins. Every D_NET total of the OpenRCX file equals its ground capacitances
plus every coupling capacitor it lists. Each of the 183,878 coupling
capacitors appears in the sections of both its nets, with the same value.
Those below 0.1 fF are grounded by the extractor and written with a value of
0 (RCX-0440). The header says ``PIN_CAP NONE``. Coupling makes up 40.3% of
the extracted wire capacitance.

The estimate has no coupling. Its D_NET total is the wire capacitance that
the tool holds (``report_net`` gives 5.24 fF on net ``_00000_``, the total
is 5.24488 fF), and the pin capacitance stays apart. Note that the ``*CAP``
lines of the estimate add up to only 154.4 pF of the 173.8 pF of totals,
and the difference follows the number of pins (correlation 0.92), which
points to capacitance at the pin nodes that is not written. ``rc_correlation``
reads the totals, so the metric is not affected, but a tool that reads this
SPEF back sees less.

Global route against the detailed route
---------------------------------------

The estimate is linear in the layer values, so one estimate with
capacitance on a single layer at a time gives the length that it charges to
each layer. These lengths reproduce the estimate to within 4e-5. On the long
nets they agree with the detailed route on Metal3, Metal4 and Metal5 (median
difference 0 um, 10% to 90% within about 8 um). Metal2 is the exception,
with 111.2 mm in the estimate against 69.9 mm routed, or 15.7 um more per
net at the median. The estimate joins every pin to the centre of its 7.2 um
gcell on Metal2, on average 3.7 um per pin (304 mm over 82,210 pins), and
the detailed router joins most pins much more directly.

Geometry alone leaves the estimate 1.02 to 1.21 times the same values on the
routed lengths (10% to 90%, median 1.08). Of the variance of the log ratio
(0.0534), geometry accounts for 0.0051, the context below for 0.0455 and
their covariance for 0.0028.

Capacitance per micron by context
---------------------------------

The extraction per micron of routed wire varies with the neighbouring
wires. On the long nets ground capacitance stays between 0.074 and 0.104
fF/um, while coupling ranges from 0.017 to 0.119 fF/um and from 15% to 60% of
the net (10% to 90%). Local density is measured as the other nets' wire on
the same layer within the net's own 2 um bins. By quarters of it:

.. list-table:: Nets of 100 um and more, flow's fit on routed lengths
   :header-rows: 1

   * - nets
     - coupling (fF/um)
     - ground (fF/um)
     - within 10%
     - fit over extraction, median
   * - sparsest quarter
     - 0.026
     - 0.092
     - 34.9%
     - 1.14
   * - second
     - 0.049
     - 0.095
     - 62.7%
     - 0.97
   * - third
     - 0.064
     - 0.094
     - 47.2%
     - 0.90
   * - densest quarter
     - 0.097
     - 0.085
     - 10.1%
     - 0.75
   * - in the channel between the SRAM rows
     - 0.113
     - 0.078
     - 8.5%
     - 0.69

The log of that ratio correlates with local density at -0.81 and with the
net's coupling share at -0.93. The 328 channel nets are among the densest.
Metal5 over the SRAMs plays no part in this partition, because only one net
runs over a macro there (201 um of Metal5), and the earlier routed copy has
none. Whether the extraction treats the SRAM obstructions as metal below
therefore cannot be measured here.

No set of per-layer values can follow this. The best values for the share
within 10%, searched on the routed lengths themselves, reach 44.6%. A
per-layer fit of the ground capacitance alone reaches 65.6%, and 86.2% with
each net's own coupling added. Per-layer values that grow with the local
density of the routed database reach 69.2%.

Third attempt
-------------

The values were fitted on the lengths that the estimate itself charges, on
the nets of 100 um and more, by least squares on the relative error and then
centred on the median. They were then put through ``flow/rc_estimate.tcl``
and ``flow/rc_correlation.py``:

.. code-block:: text

   rc_correlation: 2415 nets of 100 um and more, estimate over extraction 0.72 (10%), 1.00 (median), 1.29 (90%)
   rc_correlation: 40.4% within 10%, against 90% required

Values chosen for the share within 10% itself give 44.1%, and 40.9% and
43.0% on the half of the nets that each of two fits did not see. They do it
by putting Metal5 at 0.213 fF/um, 1.7 times the value that the routed Metal5
wires fit to, which would make every long Metal5 net pessimistic in timing.
Neither set is taken into ``flow/config/layer_rc.tcl``.

.. list-table:: Typical-corner values and their figure on the part-fit-c pair, capacitance in fF/um
   :header-rows: 1

   * - values
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - within 10%
     - ratio 10%, median, 90%
   * - technology LEF (part-route-a)
     - 0.093
     - 0.092
     - 0.092
     - 0.089
     - 8.4%
     - 0.49, 0.69, 0.89
   * - fitted on routed lengths (part-fit-a), scaled by corner (part-route-2)
     - 0.127
     - 0.145
     - 0.117
     - 0.125
     - 39.2%
     - 0.69, 1.01, 1.28
   * - fitted on the estimate's lengths, centred (part-fit-c)
     - 0.119
     - 0.145
     - 0.122
     - 0.138
     - 40.4%
     - 0.72, 1.00, 1.29
   * - chosen for the share (part-fit-c)
     - 0.113
     - 0.148
     - 0.093
     - 0.213
     - 44.1%
     - 0.83, 1.03, 1.44

The corner scaling leaves the typical values unchanged, so the second row
holds for part-fit-a and part-route-2 alike. On part-route-4 it read 38.8%.

Measurement
-----------

``flow/rc_correlation.py`` used to compare whatever nets two files had in
common. An older estimate against a newer extraction, with 68 nets only in
the estimate and 345 only in the extraction, read 17.2% (0.21, 0.83, 1.47)
without a warning. The script now stops when the two files do not hold the
same nets:

.. code-block:: text

   rc_correlation: 68 nets only in the estimate and 345 only in the extraction, so the two files come from different runs

Note that a post-route repair that adds buffers changes the nets too, so the
estimate must then be compared with the extraction of the routed database
before that repair.

What stays open
---------------

The target stays open after three attempts, with 39.2% for the values in
use. The cause is coupling to neighbouring wires, which a per-layer value
cannot hold. A figure near 90% would need each net's own coupling, which
only the detailed route determines. A per-layer ground fit with the
extracted coupling added reaches 86.2%, and ``estimate_parasitics`` has no
way to take the surrounding wires into account.

The fit in ``flow/fit_layer_rc.py`` solves for a capacitance per via, but
``set_layer_rc`` takes no via capacitance (EST-0206), so the estimate never
carries it. Without that term the layer values rise to hold the share of
the vias, on top of the Metal2 stubs that the estimate adds, and the figure
drops to 34.3%. The fit was therefore left as it is. The values were fitted and judged on the nets of one partition run. The top has
no routed database yet and was not measured. Only the typical corner was
measured, and the other corners scale the capacitance of both files by the
same factor.
