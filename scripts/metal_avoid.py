"""Spare cells next to the router's violations, which the next attempt of a metal change passes over.

usage: metal_avoid.py DRC.rpt PATCHED.def
"""
import re
import sys

REACH = 5.0


def main():
    markers = []
    with open(sys.argv[1]) as channel:
        for line in channel:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                markers.append([float(value) for value in match.groups()])
    if not markers:
        sys.exit(f"no violation in {sys.argv[1]}")
    with open(sys.argv[2]) as channel:
        text = channel.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    near = set()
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
