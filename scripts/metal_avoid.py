"""Spare cells next to the router's violations, which the next attempt of a metal change passes over.

usage: metal_avoid.py DRC.rpt ROUTE.log PATCHED.def

A pin that the router finds no access to ends the route before it writes violations; its log names the cell.
"""
import re
import sys

REACH = 5.0


def main():
    markers = []
    try:
        with open(sys.argv[1]) as channel:
            for line in channel:
                match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if match:
                    markers.append([float(value) for value in match.groups()])
    except FileNotFoundError:
        pass
    near = set()
    with open(sys.argv[2]) as channel:
        for match in re.finditer(r"No access point for (spare\d+_[^/\s]+)/", channel.read()):
            near.add(match.group(1))
    if not markers and not near:
        sys.exit(f"no violation in {sys.argv[1]} and no pin without access in {sys.argv[2]}")
    with open(sys.argv[3]) as channel:
        text = channel.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"\n\s*- (spare\d+_\S+) \S+ \+ PLACED \( (\d+) (\d+) \)", text):
        name = match.group(1)
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        for x0, y0, x1, y1 in markers:
            if x0 - REACH - 10.0 <= x <= x1 + REACH and y0 - REACH - 2.72 <= y <= y1 + REACH:
                near.add(name)
    if not near:
        sys.exit("no spare cell lies next to the violations")
    print(" ".join(sorted(near)))


if __name__ == "__main__":
    main()
