#!/usr/bin/env python3
"""Estimated against extracted wire capacitance of the long nets."""

import sys

import numpy

sys.path.insert(0, "flow")
from fit_layer_rc import read_def, read_spef

LONG = 100.0
TOLERANCE = 0.10
SHARE = 0.90

def_path, estimated_path, extracted_path = sys.argv[1:4]
print(f"rc_correlation: {estimated_path} against {extracted_path}")
wires = read_def(def_path)
estimated = read_spef(estimated_path)
extracted = read_spef(extracted_path)

# Refuse files of different runs
only_estimated = len(set(estimated) - set(extracted))
only_extracted = len(set(extracted) - set(estimated))
if only_estimated or only_extracted:
    sys.exit(f"rc_correlation: {only_estimated} nets only in the estimate and {only_extracted} only in the "
             f"extraction, so the two files come from different runs")

ratios = numpy.array([estimated[name][0] / extracted[name][0] for name, (lengths, vias) in wires.items()
                      if sum(lengths.values()) >= LONG and name in estimated and name in extracted
                      and extracted[name][0] > 0])
if len(ratios) == 0:
    sys.exit("rc_correlation: no net of 100 um or more in both files")
within = float(numpy.mean(numpy.abs(ratios - 1.0) <= TOLERANCE))
low, median, high = numpy.percentile(ratios, [10, 50, 90])
print(f"rc_correlation: {len(ratios)} nets of {LONG:.0f} um and more, estimate over extraction "
      f"{low:.2f} (10%), {median:.2f} (median), {high:.2f} (90%)")
print(f"rc_correlation: {100 * within:.1f}% within {100 * TOLERANCE:.0f}%, against {100 * SHARE:.0f}% required")
sys.exit(0 if within >= SHARE else 1)
