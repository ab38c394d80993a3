"""Smallest distance from the wiring of a metal change's nets to the clock wiring, by layer.

usage: metal_clock_spacing.py LAYOUT.def NETS.txt [--lef FILE]... [--reach UM]

A clock net (USE CLOCK) under a non-default rule must keep the rule's spacing on each layer from every wire and via
of the changed nets that NETS.txt names. Clock nets without a rule are reported and left to DRC. The LEFs (default:
$LEFS) give the layer widths and the vias' shapes. The script exits 1 when a changed net is closer to a clock wire
than that wire's rule allows.
"""
import argparse
import math
import os
import sys

import metal_route as route

BIN = 10000


def distance(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def bins(box, margin):
    for column in range((box[0] - margin) // BIN, (box[2] + margin) // BIN + 1):
        for row in range((box[1] - margin) // BIN, (box[3] + margin) // BIN + 1):
            yield column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("layout")
    parser.add_argument("nets")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reach", type=float, default=5.0)
    arguments = parser.parse_args()
    lefs = arguments.lef or os.environ.get("LEFS", "").split()
    try:
        if not lefs:
            raise route.DefError("no LEF given (--lef or $LEFS)")
        failures = check(arguments, route.read_lefs(lefs))
    except (route.DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL metal clock spacing: {error}")
        sys.exit(1)
    sys.exit(1 if failures else 0)


def check(arguments, technology):
    lines = route.read_lines(arguments.layout)
    changed = route.read_names(arguments.nets)
    converter = route.Converter(technology, lines)
    units = converter.units
    reach = round(arguments.reach * units)
    start, end = route.section(lines, "NETS")

    # shapes of the changed nets, and the clock shapes binned by layer
    changed_shapes = {}
    clock_bins = {}
    clock_nets = ruled_nets = 0
    for name, first, last in route.statements(lines, start, end):
        where = f"net {name} of {arguments.layout}"
        words = route.tokens_of(lines, first, last)
        clock = any(words[at:at + 3] == ["+", "USE", "CLOCK"] for at, word in enumerate(words) if word == "+")
        if name not in changed and not clock:
            continue
        connections, options, paths = route.parse_net(words, where)
        rule = dict(options).get("NONDEFAULTRULE")
        shapes = converter.shapes(paths, rule, where)
        if name in changed:
            changed_shapes[name] = shapes
            continue
        clock_nets += 1
        ruled_nets += rule is not None
        for layer, box in shapes:
            spacing = converter.rules[rule].get(layer, {}).get("SPACING") if rule else None
            for key in bins(box, 0):
                clock_bins.setdefault(layer, {}).setdefault(key, []).append((box, name, spacing))
    missing = [name for name in changed if name not in changed_shapes]
    if missing:
        raise route.DefError(f"not in the NETS of {arguments.layout}: {' '.join(missing)}")
    if not ruled_nets:
        raise route.DefError(f"no clock net of {arguments.layout} is under a non-default rule, so nothing is judged")

    # nearest clock wire of each changed net by layer, under a rule and without one
    nearest = {}
    failures = []
    for name, shapes in changed_shapes.items():
        for layer, box in shapes:
            seen = set()
            for key in bins(box, reach):
                for clock_box, clock, spacing in clock_bins.get(layer, {}).get(key, []):
                    if (clock_box, clock) in seen:
                        continue
                    seen.add((clock_box, clock))
                    gap = distance(box, clock_box)
                    if gap > reach:
                        continue
                    kind = "rule" if spacing is not None else "plain"
                    entry = (gap, name, clock, spacing, box)
                    if (layer, kind) not in nearest or gap < nearest[layer, kind][0]:
                        nearest[layer, kind] = entry
                    if spacing is not None and gap < spacing:
                        failures.append((layer,) + entry)

    print(f"clock spacing of {len(changed_shapes)} changed nets in {arguments.layout}: {clock_nets} clock nets, "
          f"{ruled_nets} of them under a non-default rule")
    order = {layer: index for index, layer in enumerate(converter.layers)}
    layers = sorted({layer for shapes in changed_shapes.values() for layer, box in shapes}, key=order.get)

    def text(entry):
        if entry is None:
            return f"none within {arguments.reach:g} um"
        gap, name, clock, spacing, box = entry
        limit = f" (rule {spacing / units:.3f})" if spacing is not None else ""
        return f"{gap / units:.3f} um{limit}, {name} to {clock} at ({box[0] / units:.2f}, {box[1] / units:.2f})"

    for layer in layers:
        count = sum(1 for shapes in changed_shapes.values() for shape_layer, box in shapes if shape_layer == layer)
        print(f"{layer}: {count} shapes; ruled clock wire {text(nearest.get((layer, 'rule')))}; "
              f"other clock wire {text(nearest.get((layer, 'plain')))}")

    if failures:
        pairs = {}
        for layer, gap, name, clock, spacing, box in failures:
            key = (layer, name, clock)
            if key not in pairs or gap < pairs[key][0]:
                pairs[key] = (gap, spacing, box)
        for (layer, name, clock), (gap, spacing, box) in sorted(pairs.items(), key=lambda item: item[1][0]):
            print(f"under the rule: {layer} {name} to {clock} {gap / units:.3f} um (at least {spacing / units:.3f}) "
                  f"at ({box[0] / units:.2f}, {box[1] / units:.2f})")
        nets = len({name for layer, name, clock in pairs})
        print(f"FAIL metal clock spacing: {nets} changed nets closer than the clock rule's spacing "
              f"({len(failures)} shapes)")
    else:
        print("metal clock spacing: every changed wire keeps the clock rule's spacing")
    return failures


if __name__ == "__main__":
    main()
