#!/usr/bin/env python3
"""Counts of the equivalence checker's compare points; fails unless every point is compared and proved."""
import json
import sys

path = sys.argv[1]
try:
    report = json.load(open(path))
    comparison = report["comparison"]
    comparable = int(comparison["compare_points_comparable"])
    compared = int(comparison["compare_points_compared"])
    differences = int(comparison["differences_found"])
    result = comparison["sat_result"]
    verdict = report["verdict"]
    counted = report["counted"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"FAIL equivalence points: {path} could not be read ({error})")

unproved = comparable - compared if result == "UNSAT" and differences == 0 else comparable
print(f"equivalence points: {comparable} comparable, {compared} compared, {comparable - unproved} proved, "
      f"{unproved} unproved; outputs compared {counted['outputs_compared']}, macro pins compared "
      f"{counted['box_pins_compared']}; registers {counted['stores'][0]} in the reference and {counted['stores'][1]} "
      f"in the netlist; verdict {verdict}")
if verdict != "EQUIVALENT" or unproved or comparable == 0:
    sys.exit("FAIL equivalence points: not every compare point is proved")
