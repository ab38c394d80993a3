"""Compare two GDS files of one block layer by layer, and fail where a layer outside the allowed masks differs.

usage: mask_diff.py BASE.gds NEW.gds LAYER.map ALLOWED

ALLOWED names the masks that may change, comma-separated (kit names of LAYER.map, such as met1,via). Every layer
and datatype that holds shapes in either file is compared, on the merged shapes of the whole hierarchy.
"""
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, layer, datatype = words
            key = (int(layer), int(datatype))
            # the drawing purposes name a layer before its obstruction or pin purposes
            if key not in names or ("NET" in purposes or "VIA" in purposes):
                names[key] = f"{name} {purposes.lower()}"
    if not names:
        sys.exit(f"FAIL mask_diff: no layer in {path}")
    return names


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base_path, new_path, map_path, allowed_text = sys.argv[1:]
    allowed = set(allowed_text.split(","))
    names = layer_names(map_path)
    layouts = []
    for path in (base_path, new_path):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"FAIL mask_diff: no top cell in {path}")
        layouts.append(layout)
    base, new = layouts
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))

    changed = []
    store = db.DeepShapeStore()
    for layer, datatype in sorted(pairs):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        name = names.get((layer, datatype), "not in the map")
        if count:
            area = difference.area() * base.dbu * base.dbu
            changed.append((name.split()[0], f"{layer}/{datatype} ({name}): {count} shapes differ, {area:.3f} um2"))
    unchanged = len(pairs) - len(changed)
    print(f"mask diff: {len(pairs)} layers compared, {unchanged} equal")
    failed = False
    for name, line in changed:
        verdict = "may change" if name in allowed else "NOT ALLOWED"
        failed |= name not in allowed
        print(f"  {line}: {verdict}")
    if failed:
        sys.exit("FAIL mask_diff: a layer outside the allowed masks differs")
    print(f"mask diff: only allowed masks differ ({', '.join(sorted({name for name, _ in changed})) or 'none'})")


if __name__ == "__main__":
    main()
