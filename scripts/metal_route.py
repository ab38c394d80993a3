"""Route a metal-only change's nets apart from the rest of a routed layout.

usage: metal_route.py split PATCHED.def NETS.txt SCRATCH.def [--lef FILE]... [--top-layer LAYER]
       metal_route.py splice PATCHED.def ROUTED.def NETS.txt OUT.def [--lef FILE]... [--top-layer LAYER]
       metal_route.py record BASE.def FINAL.def NETS.txt [--lef FILE]...

NETS.txt names the changed nets, one DEF name a line. split writes a DEF for the router in which every other net
is special wiring of the same shapes, and the changed nets keep their connections and lose their routing. Special
wiring has no non-default rule, so the shapes of a held net under one also become blockages with the rule's spacing
on each layer up to the top layer. splice writes PATCHED with the routing of the changed nets taken from the
router's DEF. The LEFs (default: $LEFS) give the layer widths and the vias' layers and shapes.
"""
import argparse
import os
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# technology

def read_lefs(paths):
    layers = []
    widths = {}
    vias = {}
    via_boxes = {}
    for path in paths:
        block = None
        name = None
        kind = None
        with open(path) as channel:
            for line in channel:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if block is None:
                    if words[0] == "LAYER" and len(words) == 2:
                        block, name, kind = "layer", words[1], None
                        if name not in layers:
                            layers.append(name)
                    elif words[0] == "VIA" and len(words) >= 2:
                        block, name = "via", words[1]
                        vias[name] = []
                        via_boxes[name] = []
                    continue
                if words == ["END", name]:
                    block = None
                    continue
                if block == "layer":
                    if words[0] == "TYPE":
                        kind = words[1]
                    elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and kind == "ROUTING":
                        widths.setdefault(name, float(words[1]))
                    elif words[0] == "WIREEXTENSION" and kind == "ROUTING":
                        raise DefError(f"layer {name} has a WIREEXTENSION, which the conversion does not take")
                elif block == "via" and words[0] == "LAYER":
                    vias[name].append(words[1])
                elif block == "via" and words[0] == "RECT" and vias[name]:
                    via_boxes[name].append((vias[name][-1], tuple(float(value) for value in words[1:5])))
    if not widths:
        raise DefError("no routing layer width in the LEFs")
    return layers, widths, vias, via_boxes


# def text

def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name} \d+ ;$", line):
            start = index
        elif start is not None and line == f"END {name}":
            end = index
            break
    if start is None or end is None:
        raise DefError(f"no {name} section")
    return start, end


# each statement of a section as its name and first and last line
def statements(lines, start, end):
    found = []
    index = start + 1
    while index < end:
        if not lines[index].startswith("    - "):
            raise DefError(f"line {index + 1}: a statement should begin here: {lines[index][:80]}")
        first = index
        while not lines[index].endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"line {first + 1}: statement runs into the section's end")
        found.append((lines[first].split()[1], first, index))
        index += 1
    return found


def tokens_of(lines, first, last):
    words = " ".join(lines[first:last + 1]).split()
    if words[0] != "-" or words[-1] != ";":
        raise DefError(f"line {first + 1}: not a statement")
    return words[2:-1]


def parse_net(words, where):
    connections = []
    options = []
    paths = []
    index = 0
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"{where}: connection not read: {' '.join(words[index:index + 6])}")
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"{where}: '+' expected, found {words[index]}")
        key = words[index + 1]
        if key in ("USE", "NONDEFAULTRULE"):
            options.append((key, words[index + 2]))
            index += 3
        elif key == "ROUTED":
            index = parse_routing(words, index + 2, paths, where)
        else:
            raise DefError(f"{where}: net option + {key} is not handled")
    return connections, options, paths


# paths up to the next net option, each as its layer, taper flag and elements
def parse_routing(words, index, paths, where):
    while True:
        if index >= len(words):
            raise DefError(f"{where}: routing ends without a path")
        layer = words[index]
        index += 1
        taper = False
        if index < len(words) and words[index] == "TAPER":
            taper = True
            index += 1
        elements = []
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                point, index = read_point(words, index, where)
                elements.append(("point", point))
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise DefError(f"{where}: RECT not read")
                elements.append(("rect", tuple(int(value) for value in words[index + 2:index + 6])))
                index += 7
            elif word == "VIRTUAL":
                point, index = read_point(words, index + 1, where)
                if point[2] is not None:
                    raise DefError(f"{where}: a VIRTUAL point with an extension is not handled")
                elements.append(("virtual", point))
            elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                raise DefError(f"{where}: {word} in a path is not handled")
            else:
                if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                    raise DefError(f"{where}: a rotated via ({word} {words[index + 1]}) is not handled")
                elements.append(("via", word))
                index += 1
        if not elements or elements[0][0] != "point":
            raise DefError(f"{where}: a path on {layer} does not begin with a point")
        paths.append((layer, taper, elements))
        if index >= len(words) or words[index] == "+":
            return index
        index += 1


def read_point(words, index, where):
    if words[index] != "(":
        raise DefError(f"{where}: point expected at {words[index]}")
    if ")" not in words[index:]:
        raise DefError(f"{where}: point not closed")
    closing = words.index(")", index)
    values = words[index + 1:closing]
    if len(values) not in (2, 3):
        raise DefError(f"{where}: point not read: ( {' '.join(values)} )")
    point = [None if value == "*" else int(value) for value in values[:2]]
    extension = int(values[2]) if len(values) == 3 else None
    return (point[0], point[1], extension), closing + 1


# width and spacing of each rule by layer, in database units
def nondefault_rules(lines):
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except DefError:
        return {}
    rules = {}
    words = " ".join(lines[start + 1:end]).split()
    index = 0
    while index < len(words):
        if words[index] != "-":
            raise DefError(f"NONDEFAULTRULES: '-' expected, found {words[index]}")
        name = words[index + 1]
        rules[name] = {}
        index += 2
        while words[index] != ";":
            if words[index] != "+" or words[index + 1] != "LAYER":
                raise DefError(f"NONDEFAULTRULES {name}: only + LAYER is handled, found {words[index + 1]}")
            layer = words[index + 2]
            rules[name][layer] = {}
            index += 3
            while words[index] not in ("+", ";"):
                if words[index] not in ("WIDTH", "SPACING"):
                    raise DefError(f"NONDEFAULTRULES {name} {layer}: {words[index]} is not handled")
                rules[name][layer][words[index]] = int(words[index + 1])
                index += 2
        index += 1
    return rules


# layers and shapes of the DEF's own vias, shapes in database units about the via's origin
def def_vias(lines):
    try:
        start, end = section(lines, "VIAS")
    except DefError:
        return {}, {}
    vias = {}
    boxes = {}
    for name, first, last in statements(lines, start, end):
        words = " ".join(lines[first:last + 1]).split()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            vias[name] = words[at + 1:at + 4]
            boxes[name] = generated_via(name, words, vias[name])
        else:
            vias[name] = [words[at + 1] for at, word in enumerate(words) if word in ("RECT", "POLYGON")]
            if "POLYGON" in words:
                raise DefError(f"via {name}: POLYGON is not handled")
            boxes[name] = [(words[at + 1], tuple(int(value) for value in words[at + 2:at + 10] if value not in "()"))
                           for at, word in enumerate(words) if word == "RECT"]
    return vias, boxes


def generated_via(name, words, layers):
    def values(key, count, default=None):
        if key not in words:
            if default is None:
                raise DefError(f"via {name}: no {key}")
            return default
        at = words.index(key)
        return [int(value) for value in words[at + 1:at + 1 + count]]
    cut_x, cut_y = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    enclosure = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2, [1, 1])
    origin_x, origin_y = values("ORIGIN", 2, [0, 0])
    offsets = values("OFFSET", 4, [0, 0, 0, 0])
    if "PATTERN" in words:
        raise DefError(f"via {name}: PATTERN is not handled")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, (grow_x, grow_y), (shift_x, shift_y) in ((layers[0], enclosure[0:2], offsets[0:2]),
                                                        (layers[2], enclosure[2:4], offsets[2:4])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, (x - width // 2 - grow_x, y - height // 2 - grow_y,
                               x + width - width // 2 + grow_x, y + height - height // 2 + grow_y)))
    return shapes


# geometry of regular wiring

class Converter:
    def __init__(self, technology, lines):
        self.layers, microns, lef_vias, lef_via_boxes = technology
        units = next((line.split() for line in lines if line.startswith("UNITS DISTANCE MICRONS ")), None)
        if not units:
            raise DefError("no UNITS DISTANCE MICRONS line")
        self.units = int(units[3])
        self.widths = {layer: round(width * self.units) for layer, width in microns.items()}
        self.vias = dict(lef_vias)
        self.via_boxes = {name: [(layer, tuple(round(value * self.units) for value in box)) for layer, box in boxes]
                          for name, boxes in lef_via_boxes.items()}
        vias, boxes = def_vias(lines)
        self.vias.update(vias)
        self.via_boxes.update(boxes)
        self.rules = nondefault_rules(lines)

    def width(self, layer, rule, taper, where):
        if rule and not taper:
            if "WIDTH" not in self.rules.get(rule, {}).get(layer, {}):
                raise DefError(f"{where}: rule {rule} gives no width on {layer}")
            return self.rules[rule][layer]["WIDTH"]
        if layer not in self.widths:
            raise DefError(f"{where}: no width for layer {layer}")
        return self.widths[layer]

    def via_layers(self, via, where):
        if via not in self.vias:
            raise DefError(f"{where}: via {via} is in neither the LEFs nor the DEF's VIAS")
        return [layer for layer in self.vias[via] if layer in self.widths]

    def layers_of(self, paths):
        used = set()
        for layer, taper, elements in paths:
            used.add(layer)
            for kind, value in elements:
                if kind == "via":
                    used.update(self.vias.get(value, []))
        return used

    # special wiring of the same shapes: paths of explicit width and end extension, vias, and rectangles
    def special(self, paths, rule, where):
        wires = []
        rects = []
        for layer, taper, elements in paths:
            width = self.width(layer, rule, taper, where)
            half = width // 2
            if width % 2:
                raise DefError(f"{where}: width {width} on {layer} is odd")
            x = y = extension = None
            for position, (kind, value) in enumerate(elements):
                if kind in ("point", "virtual"):
                    new_x = x if value[0] is None else value[0]
                    new_y = y if value[1] is None else value[1]
                    if new_x is None or new_y is None:
                        raise DefError(f"{where}: '*' with no point before it")
                    new_extension = half if value[2] is None else value[2]
                    if kind == "point" and position > 0:
                        if elements[position - 1][0] == "via":
                            raise DefError(f"{where}: a path that goes on behind a via is not handled")
                        wires.append(self.segment(layer, width, (x, y, extension), (new_x, new_y, new_extension), where))
                    x, y, extension = new_x, new_y, new_extension
                elif kind == "via":
                    via_layers = self.via_layers(value, where)
                    if layer not in via_layers or len(via_layers) != 2:
                        raise DefError(f"{where}: via {value} does not start on {layer}")
                    wires.append(f"{layer} 0 ( {x} {y} ) {value}")
                    layer = via_layers[1 - via_layers.index(layer)]
                    width = self.width(layer, rule, taper, where)
                    half = width // 2
                    if width % 2:
                        raise DefError(f"{where}: width {width} on {layer} is odd")
                elif kind == "rect":
                    rects.extend(self.rectangle(layer, x, y, value, where))
        return wires, rects

    # every rectangle of the wiring on the routing layers and the vias' metal, in database units
    def shapes(self, paths, rule, where):
        found = []
        for layer, taper, elements in paths:
            width = self.width(layer, rule, taper, where)
            x = y = extension = None
            for position, (kind, value) in enumerate(elements):
                if kind in ("point", "virtual"):
                    new_x = x if value[0] is None else value[0]
                    new_y = y if value[1] is None else value[1]
                    if new_x is None or new_y is None:
                        raise DefError(f"{where}: '*' with no point before it")
                    new_extension = width // 2 if value[2] is None else value[2]
                    if kind == "point" and position > 0:
                        if elements[position - 1][0] == "via":
                            raise DefError(f"{where}: a path that goes on behind a via is not handled")
                        if x != new_x and y != new_y:
                            raise DefError(f"{where}: diagonal segment ( {x} {y} ) ( {new_x} {new_y} )")
                        found.append((layer, wire_box(width, (x, y, extension), (new_x, new_y, new_extension))))
                    x, y, extension = new_x, new_y, new_extension
                elif kind == "via":
                    if value not in self.via_boxes:
                        raise DefError(f"{where}: via {value} has no shapes in the LEFs or the DEF's VIAS")
                    via_layers = self.via_layers(value, where)
                    if layer not in via_layers or len(via_layers) != 2:
                        raise DefError(f"{where}: via {value} does not start on {layer}")
                    for via_layer, (left, bottom, right, top) in self.via_boxes[value]:
                        if via_layer in self.widths:
                            found.append((via_layer, (x + left, y + bottom, x + right, y + top)))
                    layer = via_layers[1 - via_layers.index(layer)]
                    width = self.width(layer, rule, taper, where)
                elif kind == "rect":
                    left, bottom, right, top = value
                    x1, x2 = sorted((x + left, x + right))
                    y1, y2 = sorted((y + bottom, y + top))
                    found.append((layer, (x1, y1, x2, y2)))
        return found

    def segment(self, layer, width, start, end, where):
        (x1, y1, e1), (x2, y2, e2) = start, end
        if x1 != x2 and y1 != y2:
            raise DefError(f"{where}: diagonal segment ( {x1} {y1} ) ( {x2} {y2} )")
        if x1 == x2 and y1 == y2:
            # a special path of no length is dropped on reading, so the square of a regular one is drawn as a
            # path of its own width
            half = width // 2
            if e1 != half or e2 != half:
                raise DefError(f"{where}: a zero-length segment with its own extension is not handled")
            return f"{layer} {width} ( {x1 - half} {y1} 0 ) ( {x1 + half} {y1} 0 )"
        return f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )"

    def rectangle(self, layer, x, y, deltas, where):
        left, bottom, right, top = deltas
        x1, x2 = sorted((x + left, x + right))
        y1, y2 = sorted((y + bottom, y + top))
        if x1 == x2 or y1 == y2:
            raise DefError(f"{where}: empty RECT")
        boxes = [(x1, y1, x2, y2)]
        # a special rectangle needs one even side, so an odd by odd patch is drawn as two overlapping ones
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            if x2 - x1 > 1:
                boxes = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
            elif y2 - y1 > 1:
                boxes = [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
            else:
                raise DefError(f"{where}: a RECT of one unit square is not handled")
        return [f"{layer} ( {a} {b} ) ( {c} {d} )" for a, b, c, d in boxes]


def wire_box(width, start, end):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if (x1, y1) > (x2, y2):
        (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
    if y1 == y2:
        return (x1 - e1, y1 - half, x2 + e2, y1 + width - half)
    return (x1 - half, y1 - e1, x1 + width - half, y2 + e2)


# commands

def read_names(path):
    with open(path) as channel:
        names = [line.strip() for line in channel if line.strip()]
    if not names:
        raise DefError(f"{path} names no net")
    if len(set(names)) != len(names):
        raise DefError(f"{path} names a net twice")
    return names


def read_lines(path):
    with open(path) as channel:
        return channel.read().split("\n")


def above(converter, used, top_layer):
    if top_layer not in converter.layers:
        raise DefError(f"no layer {top_layer} in the LEFs")
    limit = converter.layers.index(top_layer)
    return sorted(layer for layer in used if layer in converter.layers and converter.layers.index(layer) > limit)


def split(arguments, technology):
    lines = read_lines(arguments.patched)
    changed = read_names(arguments.nets)
    converter = Converter(technology, lines)
    special_start, special_end = section(lines, "SPECIALNETS")
    nets_start, nets_end = section(lines, "NETS")
    spans = statements(lines, nets_start, nets_end)
    names = {name for name, first, last in spans}
    missing = [name for name in changed if name not in names]
    if missing:
        raise DefError(f"not in the NETS of {arguments.patched}: {' '.join(missing)}")

    kept = []
    moved = []
    keep_outs = []
    ruled = set()
    wire_count = rect_count = 0
    top = converter.layers.index(arguments.top_layer)
    for name, first, last in spans:
        where = f"net {name} (line {first + 1})"
        connections, options, paths = parse_net(tokens_of(lines, first, last), where)
        text = f"    - {name}" + "".join(f" ( {a} {b} )" for a, b in connections)
        rule = dict(options).get("NONDEFAULTRULE")
        if name in changed:
            dropped = above(converter, converter.layers_of(paths), arguments.top_layer)
            if dropped:
                raise DefError(f"{where}: its wiring on {', '.join(dropped)} would be lost, and those layers must "
                               f"stay as they are")
            kept.append(text + "".join(f" + {key} {value}" for key, value in options) + " ;")
            continue
        wires, rects = converter.special(paths, rule, where)
        # the router keeps a blockage's spacing from the changed nets, and ignores a rule on special wiring
        if rule:
            for layer, box in converter.shapes(paths, rule, where):
                spacing = converter.rules[rule].get(layer, {}).get("SPACING")
                if spacing and converter.layers.index(layer) <= top:
                    keep_outs.append(f"    - LAYER {layer} + SPACING {spacing} RECT ( {box[0]} {box[1]} ) "
                                     f"( {box[2]} {box[3]} ) ;")
                    ruled.add(name)
        wire_count += len(wires)
        rect_count += len(rects)
        body = [text]
        for index, wire in enumerate(wires):
            body.append(("      + ROUTED " if index == 0 else "      NEW ") + wire)
        body.extend(f"      + RECT {rect}" for rect in rects)
        use = dict(options).get("USE", "SIGNAL")
        body.append(f"      + USE {use} ;")
        moved.append("\n".join(body))

    keep_outs = list(dict.fromkeys(keep_outs))
    blockages = [index for index, line in enumerate(lines[:special_start]) if re.match(r"BLOCKAGES \d+ ;$", line)]
    if blockages:
        blockages_start, blockages_end = section(lines, "BLOCKAGES")
        count = int(lines[blockages_start].split()[1])
        output = lines[:blockages_start] + [f"BLOCKAGES {count + len(keep_outs)} ;"]
        output += lines[blockages_start + 1:blockages_end] + keep_outs + lines[blockages_end:special_start]
    else:
        output = lines[:special_start]
        if keep_outs:
            output += [f"BLOCKAGES {len(keep_outs)} ;"] + keep_outs + ["END BLOCKAGES"]
    special_count = int(lines[special_start].split()[1]) + len(moved)
    output += [f"SPECIALNETS {special_count} ;"] + lines[special_start + 1:special_end]
    output += moved + [lines[special_end], f"NETS {len(kept)} ;"] + kept + lines[nets_end:]
    with open(arguments.scratch, "w") as channel:
        channel.write("\n".join(output))
    print(f"split {arguments.patched}: {len(kept)} nets to route, {len(moved)} held as special wiring "
          f"({wire_count} wires and vias, {rect_count} rectangles) in {arguments.scratch}")
    print(f"split: {len(keep_outs)} blockages with their rule's spacing around the wiring of {len(ruled)} held nets "
          f"under a non-default rule, up to {arguments.top_layer}")


def splice(arguments, technology):
    lines = read_lines(arguments.patched)
    routed_lines = read_lines(arguments.routed)
    changed = read_names(arguments.nets)
    converter = Converter(technology, lines)
    nets_start, nets_end = section(lines, "NETS")
    spans = {name: (first, last) for name, first, last in statements(lines, nets_start, nets_end)}
    routed_start, routed_end = section(routed_lines, "NETS")
    routed_spans = {name: (first, last) for name, first, last in statements(routed_lines, routed_start, routed_end)}
    known_vias = set(converter.vias)

    replacement = {}
    for name in changed:
        if name not in spans:
            raise DefError(f"net {name} is not in the NETS of {arguments.patched}")
        if name not in routed_spans:
            raise DefError(f"net {name} is not in the NETS of {arguments.routed}")
        first, last = spans[name]
        connections, options, paths = parse_net(tokens_of(lines, first, last), f"net {name} of {arguments.patched}")
        routed_first, routed_last = routed_spans[name]
        where = f"net {name} of {arguments.routed}"
        routed_connections, routed_options, routed_paths = parse_net(
            tokens_of(routed_lines, routed_first, routed_last), where)
        if sorted(connections) != sorted(routed_connections) or sorted(options) != sorted(routed_options):
            raise DefError(f"net {name} has other connections or options in {arguments.routed} than in "
                           f"{arguments.patched}")
        if not routed_paths and len(connections) > 1:
            raise DefError(f"{where} has no routing")
        for layer, taper, elements in routed_paths:
            for kind, value in elements:
                if kind == "via" and value not in known_vias:
                    raise DefError(f"{where} uses via {value}, which the LEFs and {arguments.patched} lack")
        upper = above(converter, converter.layers_of(routed_paths), arguments.top_layer)
        if upper:
            raise DefError(f"{where} is routed on {', '.join(upper)}")

        # the patched statement up to its routing, then the router's routing; a net left with one pin has none
        statement = lines[first:last + 1]
        routed = routed_lines[routed_first:routed_last + 1]
        start = next((index for index, line in enumerate(routed) if line.lstrip().startswith("+ ROUTED")), None)
        if routed_paths:
            if start is None or any("+ ROUTED" in line for line in routed[:start]):
                raise DefError(f"{where}: the routing does not begin on a line of its own")
            tail = parse_net(" ".join(routed[start:]).split()[:-1], where)
            if tail[0] or tail[1]:
                raise DefError(f"{where}: connections or options follow the routing")
            routing = routed[start:]
        else:
            routing = []
        head = next((index for index, line in enumerate(statement) if line.lstrip().startswith("+ ROUTED")), None)
        if head is None:
            if not statement[-1].endswith(" ;"):
                raise DefError(f"net {name} of {arguments.patched} does not end in ' ;'")
            head_lines = statement[:-1] + [statement[-1][:-2]]
        else:
            head_lines = statement[:head]
        if any("+ ROUTED" in line for line in head_lines):
            raise DefError(f"net {name} of {arguments.patched}: the routing does not begin on a line of its own")
        if not routing:
            head_lines = head_lines[:-1] + [head_lines[-1] + " ;"]
        if head_lines + routing != statement:
            replacement[first] = (last, head_lines + routing)

    output = []
    index = 0
    while index < len(lines):
        if index in replacement:
            last, text = replacement[index]
            output.extend(text)
            index = last + 1
        else:
            output.append(lines[index])
            index += 1
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(output))
    print(f"splice: {len(changed)} nets from {arguments.routed}, {len(replacement)} of them with new text, into "
          f"{arguments.out}; every other line as in {arguments.patched}")


# the change's record: wire of the changed nets by layer, and the layers of the wiring that it removes or adds
def record(arguments, technology):
    base_lines = read_lines(arguments.base)
    final_lines = read_lines(arguments.final)
    changed = read_names(arguments.nets)
    converter = Converter(technology, final_lines)
    units = float(next(line.split()[3] for line in final_lines if line.startswith("UNITS DISTANCE MICRONS ")))
    spans = {}
    for lines in (base_lines, final_lines):
        start, end = section(lines, "NETS")
        spans[id(lines)] = {name: (first, last) for name, first, last in statements(lines, start, end)}
    removed = set()
    added = set()
    lengths = {}
    new_nets = 0
    for name in changed:
        if name in spans[id(base_lines)]:
            first, last = spans[id(base_lines)][name]
            removed |= converter.layers_of(parse_net(tokens_of(base_lines, first, last), f"net {name}")[2])
        else:
            new_nets += 1
        if name not in spans[id(final_lines)]:
            raise DefError(f"net {name} is not in the NETS of {arguments.final}")
        first, last = spans[id(final_lines)][name]
        paths = parse_net(tokens_of(final_lines, first, last), f"net {name}")[2]
        added |= converter.layers_of(paths)
        for layer, taper, elements in paths:
            x, y = None, None
            for kind, value in elements:
                if kind != "point":
                    continue
                next_x = x if value[0] is None else value[0]
                next_y = y if value[1] is None else value[1]
                if x is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(next_x - x) + abs(next_y - y)) / units
                x, y = next_x, next_y
    order = {layer: index for index, layer in enumerate(converter.layers)}
    print(f"nets changed: {len(changed)}, {new_nets} of them new")
    print("new wiring: " + ", ".join(f"{layer} {lengths[layer]:.1f} um" for layer in sorted(lengths, key=order.get)))
    print("layers of the removed and new wiring: " + " ".join(sorted(removed | added, key=lambda layer: order.get(layer, -1))))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name, positional in (("split", ["patched", "nets", "scratch"]), ("splice", ["patched", "routed", "nets", "out"]),
                             ("record", ["base", "final", "nets"])):
        command = commands.add_parser(name)
        for argument in positional:
            command.add_argument(argument)
        command.add_argument("--lef", action="append", default=[])
        command.add_argument("--top-layer", default="met3")
    arguments = parser.parse_args()
    lefs = arguments.lef or os.environ.get("LEFS", "").split()
    try:
        if not lefs:
            raise DefError("no LEF given (--lef or $LEFS)")
        technology = read_lefs(lefs)
        {"split": split, "splice": splice, "record": record}[arguments.command](arguments, technology)
    except (DefError, ValueError, IndexError) as error:
        print(f"FAIL metal_route {arguments.command}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
