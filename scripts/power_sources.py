"""Feed points for the static drop analysis: both ends of every met5 strap of each supply net, from the DEF."""
import re
import sys

definition = sys.argv[1]
text = open(definition).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)

points = {}
for net, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", special, re.M | re.S):
    for width, x0, y0, x1, y1 in re.findall(
        r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body
    ):
        width, x0, y0, x1, y1 = map(int, (width, x0, y0, x1, y1))
        if y0 != y1:
            sys.exit(f"{net}: a met5 strap at x {x0 / units} runs north to south")
        inset = width / 2
        for x in (min(x0, x1) + inset, max(x0, x1) - inset):
            points.setdefault(net, []).append((x / units, y0 / units))

if not points:
    sys.exit(f"no met5 straps in {definition}")
for net in sorted(points):
    ends = sorted(points[net], key=lambda point: (point[1], point[0]))
    print(f"sources.{net} = [")
    for index in range(0, len(ends), 2):
        print("  " + " ".join(f'["met5", {x:.2f}, {y:.2f}],' for x, y in ends[index:index + 2]))
    print("]")
