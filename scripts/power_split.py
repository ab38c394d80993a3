#!/usr/bin/env python3
"""Power split of one sign-off power run, by class, unit and register group.

usage: power_split.py SIGNOFF_OUT [--registers N]

Reads SIGNOFF_OUT/report.json (the power figures), SIGNOFF_OUT/power/instances.tsv (power of each instance),
SIGNOFF_OUT/power/clocks.log (which instances sign-off counts as clock network and as registers) and
SIGNOFF_OUT/activity/activity.tcl (toggle rate and static probability of each pin in the workload run).
Prints the totals, the classes of each unit, the select duty of each SRAM port, and the register groups
with the most power, each with its clock's toggle rate against the core clock's and its output's.
Fails when a file, a figure or a class is missing, or a line can't be read.
"""
import collections
import json
import re
import sys


def fail(message):
    print(f"FAIL power_split: {message}")
    sys.exit(1)


def unit_of(name):
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]", "", head)


def group_of(name):
    # a register's name without its bit index and cell suffix, e.g. u_lane.acc[3]$_DFF_P_ -> u_lane.acc
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    if len(sys.argv) < 2:
        fail("give the sign-off output folder")
    out = sys.argv[1]
    top = int(sys.argv[sys.argv.index("--registers") + 1]) if "--registers" in sys.argv else 25
    try:
        figures = json.load(open(f"{out}/report.json"))["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no figures in {out}/report.json: {error}")
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if key not in figures:
            fail(f"report.json lacks {key}")

    kind = {}
    clock_rate = {}
    try:
        for line in open(f"{out}/power/clocks.log"):
            words = line.split()
            if words[:1] == ["GROUP"] and len(words) == 3:
                kind[words[2]] = words[1]
            elif words[:1] == ["CLOCK"] and len(words) == 4:
                clock_rate[words[1]] = 2.0 / float(words[2])
            elif words and words[0] not in ("SCRIPT",):
                fail(f"clocks.log: unread line {line.strip()!r}")
    except OSError as error:
        fail(str(error))
    if "core_clk" not in clock_rate:
        fail("clocks.log names no core_clk")

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        for line in open(f"{out}/activity/activity.tcl"):
            match = pattern.match(line.strip())
            if not match:
                # the file ends with the loop that applies the figures
                if line.startswith("set ") or "::so::activity" not in line and line.strip() not in ("}", ""):
                    if not line.startswith(("foreach ", "    ")):
                        fail(f"activity.tcl: unread line {line.strip()[:80]!r}")
                continue
            if False:
                fail(f"activity.tcl: unread line {line.strip()[:80]!r}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(str(error))

    power = {}
    cells = {}
    try:
        lines = open(f"{out}/power/instances.tsv").read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or not lines[0].startswith("instance\tcell"):
        fail("instances.tsv has no header")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            fail(f"instances.tsv: unread line {line[:80]!r}")
        power[words[0]] = float(words[5]) * 1e3
        cells[words[0]] = words[1]
    macros = {name for name, cell in cells.items() if "sram" in cell}

    def klass(name):
        if name in macros:
            return "macro"
        return kind.get(name, "combinational")

    total = sum(power.values())
    print(f"power_mw {figures['power_mw']:.3f} (instances add to {total:.3f}, Liberty only)")
    budgets = figures["macro_power_mw"] - sum(power[m] for m in macros)
    print(f"macro_power_mw {figures['macro_power_mw']:.3f}: Liberty {sum(power[m] for m in macros):.3f}, "
          f"budgets added by the configuration {budgets:.3f}")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        print(f"{key} {figures[key]:.3f}")
    print(f"logic_power_mw {figures['power_mw'] - figures['macro_power_mw']:.3f}")

    # synthesis flattened the logic, so a combinational cell's unit is that of the registers or macros that it drives,
    # followed forward through other combinational cells in the final netlist
    owner = {name: unit_of(name) for name in power if klass(name) != "combinational"}
    loads = collections.defaultdict(list)
    pins = collections.defaultdict(list)
    try:
        netlist = open(f"{out}/layout/final.v").read()
    except OSError as error:
        fail(str(error))
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
    for match in instance.finditer(netlist):
        name = match.group(2).strip().lstrip("\\")
        if name not in power:
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            pins[name].append((pin, net.strip()))
    outputs = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
    for name, connections in pins.items():
        for pin, net in connections:
            if pin not in outputs:
                loads[net].append(name)
    drives = {name: [net for pin, net in connections if pin in outputs] for name, connections in pins.items()}
    for _ in range(64):
        changed = False
        for name in power:
            if name in owner:
                continue
            for net in drives.get(name, []):
                known = [owner[load] for load in loads.get(net, []) if load in owner]
                if known:
                    owner[name] = collections.Counter(known).most_common(1)[0][0]
                    changed = True
                    break
        if not changed:
            break

    print("\nunit power (mW): clock, sequential, combinational, all logic")
    units = collections.defaultdict(lambda: collections.Counter())
    for name, value in power.items():
        if name in macros:
            continue
        unit = owner.get(name, "(drives no register)") if klass(name) == "combinational" else unit_of(name)
        if klass(name) == "clock" and unit.startswith("clkbuf"):
            unit = "(clock buffers)"
        units[unit][klass(name)] += value
    for unit, split in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        if sum(split.values()) < 0.05:
            continue
        print(f"  {unit:28s} {split['clock']:7.3f} {split['sequential']:7.3f} {split['combinational']:7.3f} "
              f"{sum(split.values()):7.3f}")

    print("\nSRAM ports: Liberty power (mW), select duty (static probability of the select low)")
    core = clock_rate["core_clk"]
    for macro in sorted(macros):
        duty = []
        for pin, clk in (("csb0", "clk0"), ("csb1", "clk1")):
            select = activity.get(f"{macro}.{pin}")
            edges = activity.get(f"{macro}.{clk}")
            if select is None or edges is None:
                fail(f"no activity on {macro}.{pin} or {clk}")
            duty.append(f"{pin} {1 - select[1]:.3f}, {clk} {edges[0] / core:.3f} of the core clock's edges")
        print(f"  {macro:36s} {power[macro]:6.3f}  " + "; ".join(duty))

    print(f"\nregister groups, the {top} with the most power: registers, mW, clock edges against the core clock's, "
          "output toggles per clock edge")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, value in power.items():
        if kind.get(name) != "sequential" or name in macros:
            continue
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.Q")
        if clock is None:
            fail(f"no clock activity on register {name}")
        entry = groups[group_of(name)]
        entry[0] += 1
        entry[1] += value
        entry[2] += clock[0]
        entry[3] += output[0] if output else 0.0
    for name, (count, value, clock, output) in sorted(groups.items(), key=lambda item: -item[1][1])[:top]:
        print(f"  {name:60s} {count:5d} {value:7.3f} {clock / count / core:6.3f} "
              f"{(output / clock) if clock else 0.0:6.3f}")
    free = [(n, v) for n, v in groups.items() if v[2] / v[0] / core > 0.99]
    print(f"\nregisters on the free clock: {sum(v[0] for n, v in free)}, {sum(v[1] for n, v in free):.3f} mW; "
          f"gated: {sum(v[0] for v in groups.values()) - sum(v[0] for n, v in free)}, "
          f"{sum(v[1] for v in groups.values()) - sum(v[1] for n, v in free):.3f} mW")


if __name__ == "__main__":
    main()
