#!/usr/bin/env python3
"""Wire capacitance of global routing against extraction, by cause."""

import re
import sys

import numpy

sys.path.insert(0, "flow")
from fit_layer_rc import LAYERS, read_def, read_spef

LONG = 100.0
TOLERANCE = 0.10


def say(message):
    print(f"rc_decompose: {message}", flush=True)


# Read the typical corner's capacitance per um of each layer
def read_layer_values(path):
    values = {}
    corner = None
    for line in open(path):
        match = re.match(r"# Corner (\S+),", line)
        if match:
            corner = match.group(1)
        match = re.search(r"-layer (\S+) -resistance \S+ -capacitance (\S+)", line)
        if match and corner == "typ":
            values[match.group(1)] = float(match.group(2)) * 1000.0
    if not values:
        sys.exit(f"rc_decompose: no typical-corner layer values in {path}")
    return values


# Read each net's coupling capacitance from an extracted SPEF
def read_coupling(path):
    text = open(path).read()
    coupling = {}
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
    for block in text.split("*D_NET ")[1:]:
        head = block.split(None, 1)[0]
        name = names.get(head.lstrip("*"), head).replace("\\", "")
        total = 0.0
        if "*CAP" in block:
            section = block[block.index("*CAP"):]
            section = section[:section.index("*RES")] if "*RES" in section else section[:section.index("*END")]
            for line in section.splitlines()[1:]:
                fields = line.split()
                if len(fields) == 4:
                    total += float(fields[3])
        coupling[name] = total
    return coupling


def share_within(ratios):
    return 100.0 * float(numpy.mean(numpy.abs(ratios - 1.0) <= TOLERANCE)) if len(ratios) else float("nan")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: rc_decompose.py LAYER_RC DEF ESTIMATE_SPEF EXTRACTED_SPEF")
    layer_rc, def_path, estimated_path, extracted_path = sys.argv[1:]
    values = read_layer_values(layer_rc)
    say(f"typical values from {layer_rc}: "
        + ", ".join(f"{layer} {value:.4f}" for layer, value in values.items()) + " fF/um")
    wires = read_def(def_path)
    estimated = read_spef(estimated_path)
    extracted = read_spef(extracted_path)
    coupling = read_coupling(extracted_path)

    # Split each long net's ratio into geometry and context
    # Geometry is the estimate over the same values on the routed lengths,
    # context those values over the extraction.
    rows = []
    for name, (lengths, vias) in wires.items():
        length = sum(lengths.values())
        if length < LONG or name not in estimated or name not in extracted or extracted[name][0] <= 0:
            continue
        routed = sum(lengths[layer] * values.get(layer, 0.0) for layer in LAYERS) / 1000.0
        if routed <= 0:
            continue
        dominant = max(LAYERS, key=lambda layer: lengths[layer])
        rows.append((name, dominant, length, estimated[name][0], routed, extracted[name][0],
                     coupling.get(name, 0.0) / extracted[name][0]))
    if not rows:
        sys.exit("rc_decompose: no net of 100 um or more in all three files")
    estimate = numpy.array([row[3] for row in rows])
    routed = numpy.array([row[4] for row in rows])
    actual = numpy.array([row[5] for row in rows])
    couple = numpy.array([row[6] for row in rows])
    total = numpy.log(estimate / actual)
    geometry = numpy.log(estimate / routed)
    context = numpy.log(routed / actual)
    say(f"{len(rows)} nets of {LONG:.0f} um and more")
    say(f"estimate over extraction: {share_within(estimate / actual):.1f}% within 10%, median "
        f"{numpy.median(estimate / actual):.2f}")
    say(f"estimate over the same values on the routed lengths (geometry): median "
        f"{numpy.median(estimate / routed):.2f}, 10% to 90% {numpy.percentile(estimate / routed, 10):.2f} to "
        f"{numpy.percentile(estimate / routed, 90):.2f}")
    say(f"routed lengths over extraction (context): {share_within(routed / actual):.1f}% within 10%, median "
        f"{numpy.median(routed / actual):.2f}")
    covariance = numpy.cov(geometry, context)
    say(f"variance of the log ratio {numpy.var(total, ddof=1):.4f}: geometry {covariance[0, 0]:.4f}, "
        f"context {covariance[1, 1]:.4f}, twice their covariance {2 * covariance[0, 1]:.4f}")
    say(f"coupling share of the extracted capacitance: median {100 * numpy.median(couple):.0f}%, "
        f"10% to 90% {100 * numpy.percentile(couple, 10):.0f}% to {100 * numpy.percentile(couple, 90):.0f}%; "
        f"correlation with the context term {numpy.corrcoef(couple, context)[0, 1]:.2f}")

    # Figures by the layer that carries most of each net
    print(f"{'layer':10s} {'nets':>6s} {'within':>8s} {'median':>8s} {'geometry':>9s} {'context':>8s} {'coupling':>9s}")
    for layer in LAYERS:
        chosen = numpy.array([row[1] == layer for row in rows])
        if not chosen.any():
            continue
        print(f"{layer:10s} {int(chosen.sum()):6d} {share_within(estimate[chosen] / actual[chosen]):7.1f}% "
              f"{numpy.median(estimate[chosen] / actual[chosen]):8.2f} "
              f"{numpy.median(estimate[chosen] / routed[chosen]):9.2f} "
              f"{numpy.median(routed[chosen] / actual[chosen]):8.2f} {100 * numpy.median(couple[chosen]):8.0f}%")

    # Figures by quarter of the coupling share
    print(f"{'coupling quarter':18s} {'nets':>6s} {'within':>8s} {'median':>8s} {'context':>8s}")
    edges = numpy.percentile(couple, [0, 25, 50, 75, 100])
    for quarter in range(4):
        chosen = (couple >= edges[quarter]) & ((couple < edges[quarter + 1]) if quarter < 3 else (couple <= edges[4]))
        print(f"{100 * edges[quarter]:5.0f}% to {100 * edges[quarter + 1]:3.0f}%     {int(chosen.sum()):6d} "
              f"{share_within(estimate[chosen] / actual[chosen]):7.1f}% {numpy.median(estimate[chosen] / actual[chosen]):8.2f} "
              f"{numpy.median(routed[chosen] / actual[chosen]):8.2f}")


if __name__ == "__main__":
    main()
