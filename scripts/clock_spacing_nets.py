"""Every signal net of a routed layout against the clock rule's spacing, split by nearness to clock cell pins.

usage: clock_spacing_nets.py LAYOUT.def OUT_DIR [--lef FILE]... [--pin-reach UM]

Every regular net that is not USE CLOCK is handed to metal_clock_spacing.py's check as a changed net, and the check's
listing is kept in OUT_DIR. The LEFs (default: $LEFS) give the layers, the vias and the cells' pin shapes.
"""
import argparse
import contextlib
import io
import math
import os
import re
import sys

import metal_clock_spacing as spacing
import metal_route as route

CLOCK_CELL = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf\w*|dlclkp|sdlclkp)_\d+$")
PIN_LAYERS = {"li1", "met1", "met2"}


# pin shapes of the cell LEFs, in um about the cell's origin
def lef_pins(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        in_port = False
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if cell is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        cell = words[1]
                        cells[cell] = {"size": None, "pins": {}}
                    continue
                if words == ["END", cell]:
                    cell = None
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        raise route.DefError(f"{path}:{number}: SIZE not read: {line.strip()}")
                    cells[cell]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    cells[cell]["pins"][pin] = []
                elif pin and words == ["END", pin]:
                    pin = None
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del cells[cell]["pins"][pin]
                    pin = None
                elif pin and words[0] == "PORT":
                    in_port = True
                elif pin and words[0] == "END" and in_port:
                    in_port = False
                elif pin and in_port and words[0] == "LAYER":
                    layer = words[1]
                elif pin and in_port and words[0] == "RECT":
                    if len(words) != 6 or words[5] != ";":
                        raise route.DefError(f"{path}:{number}: RECT not read: {line.strip()}")
                    cells[cell]["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
    return cells


def place(box, origin, orientation, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orientation == "N":
        corners = (x1, y1, x2, y2)
    elif orientation == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orientation == "FS":
        corners = (x1, height - y2, x2, height - y1)
    else:
        raise route.DefError(f"cell orientation {orientation} is not handled")
    return tuple(round(value) for value in (origin[0] + corners[0], origin[1] + corners[1],
                                            origin[0] + corners[2], origin[1] + corners[3]))


def components(lines):
    start, end = route.section(lines, "COMPONENTS")
    placed = {}
    for name, first, last in route.statements(lines, start, end):
        words = route.tokens_of(lines, first, last)
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise route.DefError(f"line {first + 1}: placement of {name} not read")
                placed[name] = (words[0], (int(words[at + 2]), int(words[at + 3])), words[at + 5])
                break
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pin-reach", type=float, default=1.0)
    arguments = parser.parse_args()
    lefs = arguments.lef or os.environ.get("LEFS", "").split()
    try:
        if not lefs:
            raise route.DefError("no LEF given (--lef or $LEFS)")
        survey(arguments, lefs)
    except (route.DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL clock spacing of the signal nets: {error}")
        sys.exit(1)


def survey(arguments, lefs):
    technology = route.read_lefs(lefs)
    lines = route.read_lines(arguments.layout)
    converter = route.Converter(technology, lines)
    units = converter.units
    start, end = route.section(lines, "NETS")

    # signal nets, and the clock nets' shapes with their taper and their cells
    signal = []
    clock_shapes = {}
    clock_cells = set()
    for name, first, last in route.statements(lines, start, end):
        where = f"net {name} of {arguments.layout}"
        words = route.tokens_of(lines, first, last)
        if not any(words[at:at + 3] == ["+", "USE", "CLOCK"] for at, word in enumerate(words) if word == "+"):
            signal.append(name)
            continue
        connections, options, paths = route.parse_net(words, where)
        rule = dict(options).get("NONDEFAULTRULE")
        for path in paths:
            for layer, box in converter.shapes([path], rule, where):
                clock_shapes.setdefault((name, layer), []).append((box, path[1]))
        clock_cells.update(instance for instance, pin in connections if instance != "PIN")
    if not signal:
        raise route.DefError(f"no signal net in {arguments.layout}")
    os.makedirs(arguments.out, exist_ok=True)
    names = os.path.join(arguments.out, "signal_nets.txt")
    with open(names, "w") as channel:
        channel.write("\n".join(signal) + "\n")

    # the metal check, with every signal net as a changed net
    listing = io.StringIO()
    with contextlib.redirect_stdout(listing):
        failures = spacing.check(argparse.Namespace(layout=arguments.layout, nets=names, reach=5.0), technology)
    with open(os.path.join(arguments.out, "metal_clock_spacing.txt"), "w") as channel:
        channel.write(listing.getvalue())
    heading = listing.getvalue().split("\n")[0]

    # pins of the clock buffers, inverters and gates, binned
    cells = lef_pins(lefs)
    placed = components(lines)
    pin_bins = {}
    buffers = 0
    for instance in clock_cells:
        if instance not in placed:
            raise route.DefError(f"clock cell {instance} is not placed in {arguments.layout}")
        master, origin, orientation = placed[instance]
        if not CLOCK_CELL.match(master):
            continue
        if master not in cells or cells[master]["size"] is None:
            raise route.DefError(f"no LEF macro with a size for {master}")
        buffers += 1
        size = tuple(value * units for value in cells[master]["size"])
        for pin, shapes in cells[master]["pins"].items():
            for layer, box in shapes:
                if layer not in PIN_LAYERS:
                    continue
                placed_box = place(tuple(value * units for value in box), origin, orientation, size)
                for key in spacing.bins(placed_box, 0):
                    pin_bins.setdefault(key, []).append((placed_box, f"{instance}/{pin}", master))
    if not buffers:
        raise route.DefError(f"no clock buffer, inverter or gate on the clock nets of {arguments.layout}")

    # each shape under the rule against the nearest clock cell pin and the clock wire that it comes near
    reach = round(arguments.pin_reach * units)
    search = reach + 10 * units
    nets = {}
    for layer, gap, name, clock, rule_spacing, box in failures:
        nearest = None
        for key in spacing.bins(box, search):
            for pin_box, pin, master in pin_bins.get(key, []):
                distance = spacing.distance(box, pin_box)
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, pin, master)
        close = [tapered for clock_box, tapered in clock_shapes.get((clock, layer), [])
                 if spacing.distance(box, clock_box) < rule_spacing]
        if not close:
            raise route.DefError(f"no shape of {clock} on {layer} found near {name}, which the check put under its rule")
        taper = all(close)
        nets.setdefault(name, []).append((layer, gap, clock, rule_spacing, box, nearest, taper))

    def at_pin(entry):
        return entry[5] is not None and entry[5][0] <= reach

    pinned = {name: entries for name, entries in nets.items() if all(at_pin(entry) for entry in entries)}
    rest = {name: entries for name, entries in nets.items() if name not in pinned}
    order = {layer: index for index, layer in enumerate(converter.layers)}

    def by_layer(group):
        counts = {}
        for entries in group.values():
            for layer in {entry[0] for entry in entries}:
                counts[layer] = counts.get(layer, 0) + 1
        return ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts, key=order.get)) or "none"

    print(f"clock spacing of every signal net in {arguments.layout}")
    print(heading)
    print(f"{'group':<52} {'nets':>5} {'shapes':>7}  layers (nets)")
    print(f"{'within the clock rule spacing of a clock wire':<52} {len(nets):>5} {len(failures):>7}  {by_layer(nets)}")
    label = f"  all shapes within {arguments.pin_reach:g} um of a clock cell pin"
    print(f"{label:<52} {len(pinned):>5} {sum(len(entries) for entries in pinned.values()):>7}  {by_layer(pinned)}")
    print(f"{'  the rest':<52} {len(rest):>5} {sum(len(entries) for entries in rest.values()):>7}  {by_layer(rest)}")
    tapered = {name: entries for name, entries in nets.items() if all(entry[6] for entry in entries)}
    print(f"{'  only beside clock wire written as TAPER':<52} {len(tapered):>5} "
          f"{sum(len(entries) for entries in tapered.values()):>7}  {by_layer(tapered)}")
    if pinned:
        farthest = max(entry[5][0] for entries in pinned.values() for entry in entries)
        print(f"the shapes counted at clock cell pins lie at most {farthest / units:.2f} um from one")
    print(f"clock cells: {buffers} buffers, inverters and gates on the clock nets")
    if rest:
        print()
        print(f"{'net':<34} {'layer':<5} {'gap um':>6} {'rule':>6} {'clock net':<28} {'at x, y (um)':<20} "
              f"{'pin um':>6}  nearest clock cell pin, taper")
        for name, entries in sorted(rest.items(), key=lambda item: min(entry[1] for entry in item[1])):
            layer, gap, clock, rule_spacing, box, nearest, taper = min(
                (entry for entry in entries if not at_pin(entry)), key=lambda entry: entry[1])
            where = f"{(box[0] + box[2]) / 2 / units:.2f}, {(box[1] + box[3]) / 2 / units:.2f}"
            pin = f"none within {search / units:g} um" if nearest is None else f"{nearest[1]} ({nearest[2]})"
            print(f"{route_name(name):<34} {layer:<5} {gap / units:>6.3f} {rule_spacing / units:>6.3f} {clock:<28} "
                  f"{where:<20} {'-' if nearest is None else format(nearest[0] / units, '.2f'):>6}  "
                  f"{pin}{', taper' if taper else ''}")


def route_name(name):
    return name.replace("\\", "")


if __name__ == "__main__":
    main()
