import re
import sys
import xml.etree.ElementTree as ElementTree

# limits of the kit's deck: clear area, one minus the layer's density over the die
LIMITS = {"li1": 0.40, "m1": 0.40, "m2": 0.40, "m3": 0.40, "m4": 0.40, "m5": 0.24}


def main(log_file, report_file):
    found = {}
    with open(log_file) as log:
        for line in log:
            match = re.match(r"^(\w+)_ca_density is ([0-9.eE+-]+)$", line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    missing = [layer for layer in LIMITS if layer not in found]
    if missing:
        print(f"FAIL density: no figure for {', '.join(missing)} in {log_file}")
        return 1

    markers = len(ElementTree.parse(report_file).getroot().findall("./items/item"))
    failed = markers > 0
    for layer, limit in LIMITS.items():
        short = found[layer] < limit
        failed |= short
        print(f"{layer:4} clear area {100 * found[layer]:5.1f}%, at least {100 * limit:.0f}%{'  FAIL' if short else ''}")
    print(f"{markers} markers in {report_file}")
    print("FAIL density" if failed else "PASS density")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: density.py LOG REPORT")
    sys.exit(main(sys.argv[1], sys.argv[2]))
