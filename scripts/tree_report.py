#!/usr/bin/env python3
"""Tables of a clock tree from the sink and tree-cell lists of scripts/clock_sinks.tcl."""

import argparse
import csv
import math
import sys
from collections import defaultdict


def read_table(path, columns):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL tree-analysis: {path} holds no rows")
    missing = [name for name in columns if name not in rows[0]]
    if missing:
        sys.exit(f"FAIL tree-analysis: {path} lacks columns {', '.join(missing)}")
    for row in rows:
        for name in columns:
            if name in ("x", "y", "arrival", "input_arrival", "output_arrival"):
                try:
                    row[name] = float(row[name])
                except ValueError:
                    sys.exit(f"FAIL tree-analysis: unparsed {name} '{row[name]}' in {path}")
    return rows


def span(values):
    return min(values), sum(values) / len(values), max(values)


def line(*fields):
    print("  ".join(str(field) for field in fields))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--layout", default="")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--bins", default="8x4", help="columns x rows of the place table")
    parser.add_argument("--gates", type=int, default=20, help="gates listed, farthest from their registers first")
    parser.add_argument("--against", default="",
                        help="folder of another analysis of the same tree, such as the routed one, to compare with")
    arguments = parser.parse_args()

    cells = read_table(f"{arguments.folder}/tree_cells.tsv",
                       ["clock", "cell", "master", "x", "y", "driver", "kind", "input_arrival", "output_arrival"])
    sinks = read_table(f"{arguments.folder}/sinks.tsv", ["clock", "pin", "master", "x", "y", "driver", "arrival"])
    cells = {row["cell"]: row for row in cells if row["clock"] == arguments.clock}
    sinks = [row for row in sinks if row["clock"] == arguments.clock]
    if not cells or not sinks:
        sys.exit(f"FAIL tree-analysis: no tree or no sinks of {arguments.clock}")

    def branch(driver):
        chain = []
        while driver != "port":
            if driver not in cells:
                sys.exit(f"FAIL tree-analysis: driver {driver} is no tree cell")
            chain.append(driver)
            driver = cells[driver]["driver"]
        return chain[::-1]

    def gate(driver):
        for name in reversed(branch(driver)):
            if "dlclkp" in cells[name]["kind"]:
                return name
        return ""

    for sink in sinks:
        sink["gate"] = gate(sink["driver"])
        if sink["master"].startswith("sky130_sram"):
            sink["class"] = "SRAM clock pins"
        elif sink["pin"].startswith("spare"):
            sink["class"] = "spare flops"
        elif sink["gate"]:
            sink["class"] = "gated registers"
        else:
            sink["class"] = "free registers"
    registers = [sink for sink in sinks if sink["class"] != "SRAM clock pins"]

    low, _, high = span([sink["arrival"] for sink in registers])
    print(f"clock tree of {arguments.clock}{' on ' + arguments.layout if arguments.layout else ''}")
    print(f"slow corner without derates; register skew {high - low:.3f} ns ({low:.3f} to {high:.3f} ns)")
    print()

    if arguments.against:
        # register by register against the other analysis: correlation, and the residual's mean and deviation
        other = read_table(f"{arguments.against}/sinks.tsv", ["clock", "pin", "master", "x", "y", "driver", "arrival"])
        other = {row["pin"]: row["arrival"] for row in other if row["clock"] == arguments.clock}
        pairs = [(sink["arrival"], other[sink["pin"]]) for sink in registers if sink["pin"] in other]
        if len(pairs) < len(registers) or len(pairs) < 2:
            sys.exit(f"FAIL tree-analysis: {len(registers) - len(pairs)} of {len(registers)} registers are not in "
                     f"{arguments.against}/sinks.tsv")
        mean_x = sum(x for x, _ in pairs) / len(pairs)
        mean_y = sum(y for _, y in pairs) / len(pairs)
        sxx = sum((x - mean_x) ** 2 for x, _ in pairs)
        syy = sum((y - mean_y) ** 2 for _, y in pairs)
        if sxx == 0 or syy == 0:
            sys.exit("FAIL tree-analysis: no spread of arrivals to correlate")
        correlation = sum((x - mean_x) * (y - mean_y) for x, y in pairs) / math.sqrt(sxx * syy)
        residuals = [y - x for x, y in pairs]
        offset = sum(residuals) / len(residuals)
        deviation = math.sqrt(sum((value - offset) ** 2 for value in residuals) / len(residuals))
        print(f"against {arguments.against}: {len(pairs)} registers, correlation {correlation:.3f}, "
              f"other minus this {offset:+.3f} ns on average, residual deviation {deviation:.3f} ns")
        print()

    print("insertion by sink class (ns)")
    line(f"{'class':<18}", f"{'sinks':>6}", f"{'min':>6}", f"{'mean':>6}", f"{'max':>6}", f"{'spread':>6}")
    for name in ("free registers", "gated registers", "spare flops", "SRAM clock pins"):
        group = [sink["arrival"] for sink in sinks if sink["class"] == name]
        if group:
            low, mean, high = span(group)
            line(f"{name:<18}", f"{len(group):>6}", f"{low:6.3f}", f"{mean:6.3f}", f"{high:6.3f}", f"{high - low:6.3f}")
    print()

    columns, rows = (int(value) for value in arguments.bins.split("x"))
    width = max(sink["x"] for sink in sinks) + 1.0
    height = max(sink["y"] for sink in sinks) + 1.0
    bins = defaultdict(list)
    for sink in registers:
        bins[(int(sink["x"] * columns / width), int(sink["y"] * rows / height))].append(sink["arrival"])
    print(f"register insertion by place, mean and spread in ns, {columns} x {rows} bins of "
          f"{width / columns:.0f} x {height / rows:.0f} um, north row first")
    for row in reversed(range(rows)):
        fields = []
        for column in range(columns):
            group = bins.get((column, row))
            if group:
                low, mean, high = span(group)
                fields.append(f"{mean:5.2f}/{high - low:4.2f}")
            else:
                fields.append(f"{'-':>10}")
        line(*fields)
    print()

    by_gate = defaultdict(list)
    for sink in registers:
        if sink["gate"]:
            by_gate[sink["gate"]].append(sink)
    gates = []
    for name, group in by_gate.items():
        cell = cells[name]
        centre_x = sum(sink["x"] for sink in group) / len(group)
        centre_y = sum(sink["y"] for sink in group) / len(group)
        distance = abs(cell["x"] - centre_x) + abs(cell["y"] - centre_y)
        reach = max(abs(sink["x"] - cell["x"]) + abs(sink["y"] - cell["y"]) for sink in group)
        arrivals = [sink["arrival"] for sink in group]
        low, mean, high = span(arrivals)
        levels = [len(branch(sink["driver"])) - len(branch(name)) for sink in group]
        gates.append((distance, name, cell, len(group), centre_x, centre_y, reach, low, mean, high, min(levels),
                      max(levels)))
    gates.sort(reverse=True)
    distances = [entry[0] for entry in gates]
    print(f"clock gates: {len(gates)}, distance from gate to its registers' centroid (Manhattan) "
          f"min {min(distances):.0f}, median {sorted(distances)[len(distances) // 2]:.0f}, max {max(distances):.0f} um")
    print(f"gates listed: the {min(arguments.gates, len(gates))} farthest; arrivals in ns, levels below the gate")
    line(f"{'gate':<52}", f"{'regs':>5}", f"{'gate x,y':>13}", f"{'centroid':>13}", f"{'dist':>5}", f"{'reach':>5}",
         f"{'at gate':>7}", f"{'min':>6}", f"{'max':>6}", "levels")
    for entry in gates[:arguments.gates]:
        distance, name, cell, count, centre_x, centre_y, reach, low, mean, high, fewest, most = entry
        line(f"{name:<52}", f"{count:>5}", f"{cell['x']:6.0f},{cell['y']:6.0f}", f"{centre_x:6.0f},{centre_y:6.0f}",
             f"{distance:5.0f}", f"{reach:5.0f}", f"{cell['input_arrival']:7.3f}", f"{low:6.3f}", f"{high:6.3f}",
             f"{fewest}-{most}")
    at_gate = [cells[name]["input_arrival"] for name in by_gate]
    below = [sink["arrival"] - cells[sink["gate"]]["input_arrival"] for sink in registers if sink["gate"]]
    low, mean, high = span(at_gate)
    print(f"arrival at the gates' clock pins {low:.3f} / {mean:.3f} / {high:.3f} ns, "
          f"gate pin to register {min(below):.3f} / {sum(below) / len(below):.3f} / {max(below):.3f} ns")
    print()

    ordered = sorted(registers, key=lambda sink: sink["arrival"])
    for title, sink in (("earliest", ordered[0]), ("latest", ordered[-1])):
        print(f"branch of the {title} register {sink['pin']} ({sink['class']}, {sink['arrival']:.3f} ns at "
              f"{sink['x']:.0f},{sink['y']:.0f})")
        line(f"{'level':>5}", f"{'cell':<44}", f"{'master':<12}", f"{'x,y':>13}", f"{'hop':>5}", f"{'in':>6}",
             f"{'out':>6}", f"{'fanout':>6}")
        previous = None
        for level, name in enumerate(branch(sink["driver"])):
            cell = cells[name]
            hop = "" if previous is None else f"{abs(cell['x'] - previous['x']) + abs(cell['y'] - previous['y']):.0f}"
            line(f"{level:>5}", f"{name:<44}", f"{cell['master'].replace('sky130_fd_sc_hd__', ''):<12}",
                 f"{cell['x']:6.0f},{cell['y']:6.0f}", f"{hop:>5}", f"{cell['input_arrival']:6.3f}",
                 f"{cell['output_arrival']:6.3f}", f"{cell['fanout']:>6}")
            previous = cell
        print()

    # the tree's common trunk: levels where every branch still shares one cell
    print("tree cells by level: count, and output arrival min / max (ns)")
    levels = defaultdict(list)
    for name in cells:
        levels[len(branch(name)) - 1].append(cells[name]["output_arrival"])
    for level in sorted(levels):
        group = levels[level]
        line(f"{level:>5}", f"{len(group):>5}", f"{min(group):6.3f}", f"{max(group):6.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
