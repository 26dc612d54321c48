#!/usr/bin/env python3
"""Abstract pin check"""

import argparse
import re
import sys

TOLERANCE = 0.0005
SIDES = ("west", "east", "south", "north")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def note(text):
    print(f"check_lef_pins: {text}", flush=True)


def tokens_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    return re.sub(r";", " ; ", text).split()


def statement(tokens, at):
    try:
        end = tokens.index(";", at)
    except ValueError:
        raise CheckError(f"the file ends inside the statement {' '.join(tokens[at:at + 4])}")
    return tokens[at:end], end + 1


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise CheckError(f"{where}: '{word}' is not a number")


def read_port(tokens, at, pin, shapes):
    layer = None
    while True:
        word = tokens[at]
        if word == "END":
            return at + 1
        words, at = statement(tokens, at)
        if word == "LAYER":
            layer = words[1]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise CheckError(f"pin {pin}: {word} before any LAYER")
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            points = [number(value, f"pin {pin}") for value in values]
            if len(points) < 4 or len(points) % 2 or (word == "RECT" and len(points) != 4):
                raise CheckError(f"pin {pin}: cannot read {' '.join(words)}")
            xs, ys = points[0::2], points[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif word not in ("WIDTH", "CLASS"):
            raise CheckError(f"pin {pin}: cannot judge the port statement {' '.join(words)}")


def read_pin(tokens, at, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens[at]
        if word == "END":
            if tokens[at + 1] != name:
                raise CheckError(f"pin {name} ends as {tokens[at + 1]}")
            return pin, at + 2
        if word == "PORT":
            at = read_port(tokens, at + 1, name, pin["shapes"])
            continue
        words, at = statement(tokens, at)
        if word == "DIRECTION":
            pin["direction"] = words[1]
        elif word == "USE":
            pin["use"] = words[1]


def read_obstructions(tokens, at, obstructions):
    layer = None
    while tokens[at] != "END":
        words, at = statement(tokens, at)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            x1, y1, x2, y2 = (number(value, "OBS") for value in values[:4])
            obstructions.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return at + 1


def read_lef(path, wanted):
    tokens = tokens_of(path)
    at = 0
    while at < len(tokens):
        if tokens[at] == "MACRO" and (wanted is None or tokens[at + 1] == wanted):
            break
        at += 1
    else:
        raise CheckError(f"{path} has no macro {wanted or ''}".rstrip())
    name = tokens[at + 1]
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    at += 2
    while True:
        if at >= len(tokens):
            raise CheckError(f"macro {name} in {path} has no END")
        word = tokens[at]
        if word == "END" and tokens[at + 1] == name:
            break
        if word == "PIN":
            pin_name = tokens[at + 1]
            macro["pins"][pin_name], at = read_pin(tokens, at + 2, pin_name)
        elif word == "OBS":
            at = read_obstructions(tokens, at + 1, macro["obstructions"])
        else:
            words, at = statement(tokens, at)
            if word == "SIZE":
                macro["size"] = (number(words[1], "SIZE"), number(words[3], "SIZE"))
            elif word == "ORIGIN":
                macro["origin"] = (number(words[1], "ORIGIN"), number(words[2], "ORIGIN"))
    if macro["size"] is None:
        raise CheckError(f"macro {name} has no SIZE")
    return macro


def read_def_pins(path):
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    scale = None
    die = None
    text = []
    with source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(corners) != 4:
                    raise CheckError(f"{path}: the die area is not a rectangle")
                die = corners
            elif line.startswith("PINS"):
                text.append(line)
            elif text:
                if line.startswith("END PINS"):
                    break
                text.append(line)
    if scale is None or die is None or not text:
        raise CheckError(f"{path} has no units, die area or PINS section")

    pins = {}
    for entry in re.split(r"\n\s*- ", "".join(text))[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \S+| DESIGNRULEWIDTH \S+)* "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layers:
                continue
            if not place or place.group(3) not in ORIENTATIONS:
                raise CheckError(f"{path}: pin {name} has a shape but no placement")
            turn = ORIENTATIONS[place.group(3)]
            origin_x, origin_y = float(place.group(1)), float(place.group(2))
            for layer, *values in layers:
                x1, y1, x2, y2 = (float(value) for value in values)
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                shapes.append((layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    offset = (die[0] / scale, die[1] / scale)
    return pins, (width, height), offset


def sides_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touched = []
    if abs(x1) <= TOLERANCE:
        touched.append("west")
    if abs(x2 - width) <= TOLERANCE:
        touched.append("east")
    if abs(y1) <= TOLERANCE:
        touched.append("south")
    if abs(y2 - height) <= TOLERANCE:
        touched.append("north")
    return touched


def inside(shape, width, height):
    _, x1, y1, x2, y2 = shape
    return x1 >= -TOLERANCE and y1 >= -TOLERANCE and x2 <= width + TOLERANCE and y2 <= height + TOLERANCE


def shifted(shape, offset):
    layer, x1, y1, x2, y2 = shape
    return (layer, x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1])


def describe(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1:g}, {y1:g}) to ({x2:g}, {y2:g})"


def main():
    parser = argparse.ArgumentParser(description="Fail when a pin of a block abstract lies off the die edge.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro")
    parser.add_argument("--def", dest="layout", help="the layout whose pins the abstract must match")
    parser.add_argument("--signal-layers", nargs="+", default=[])
    parser.add_argument("--supply-layer")
    args = parser.parse_args()

    failures = []
    try:
        note(f"reading {args.lef}")
        macro = read_lef(args.lef, args.macro)
        width, height = macro["size"]
        pins = macro["pins"]
        note(f"macro {macro['name']}, {width:g} x {height:g} um, {len(pins)} pins")
        layout = None
        if args.layout:
            note(f"reading the pins of {args.layout}")
            layout, die, die_offset = read_def_pins(args.layout)
            note(f"layout die {die[0]:g} x {die[1]:g} um, {len(layout)} signal pins")
            if abs(die[0] - width) > TOLERANCE or abs(die[1] - height) > TOLERANCE:
                failures.append(f"the abstract is {width:g} x {height:g} um and the layout's die {die[0]:g} x {die[1]:g} um")
    except IndexError:
        note("FAIL  the file ends inside a macro, pin or port")
        return 1
    except CheckError as error:
        note(f"FAIL  {error}")
        return 1

    # Judge each signal pin on the edge, its layer and side
    counts = {}
    signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    supply = [name for name in pins if name not in signal]
    if not signal:
        failures.append("the abstract has no signal pin")
    for name in sorted(signal):
        shapes = [shifted(shape, macro["origin"]) for shape in pins[name]["shapes"]]
        if not shapes:
            failures.append(f"pin {name} has no shape")
            continue
        pin_sides = set()
        for shape in shapes:
            touched = sides_of(shape, width, height)
            if not inside(shape, width, height):
                failures.append(f"pin {name} reaches outside the die: {describe(shape)}")
            elif not touched:
                failures.append(f"pin {name} lies off the die edge: {describe(shape)}")
            pin_sides.update(touched)
            if args.signal_layers and shape[0] not in args.signal_layers:
                failures.append(f"pin {name} is on {shape[0]}, not on {' or '.join(args.signal_layers)}")
        layers = {shape[0] for shape in shapes}
        for side in pin_sides or {"off the edge"}:
            for layer in layers:
                counts[(side, layer)] = counts.get((side, layer), 0) + 1
        if layout is not None:
            if name not in layout:
                failures.append(f"pin {name} of the abstract is not in the layout")
                continue
            layout_shapes = [shifted(shape, (-die_offset[0], -die_offset[1])) for shape in layout[name]]
            layout_layers = {shape[0] for shape in layout_shapes}
            layout_sides = {side for shape in layout_shapes for side in sides_of(shape, width, height)}
            if layout_layers != layers:
                failures.append(f"pin {name} is on {', '.join(sorted(layers))} in the abstract "
                                f"and on {', '.join(sorted(layout_layers))} in the layout")
            if layout_sides != pin_sides:
                failures.append(f"pin {name} is on the {', '.join(sorted(pin_sides)) or 'inside'} in the abstract "
                                f"and on the {', '.join(sorted(layout_sides)) or 'inside'} in the layout")
    if layout is not None:
        for name in sorted(set(layout) - set(signal)):
            failures.append(f"pin {name} of the layout is not in the abstract")

    note("signal pins by side and layer:")
    for side in SIDES + ("off the edge",):
        for (counted_side, layer), count in sorted(counts.items()):
            if counted_side == side:
                note(f"  {side:12s} {layer:10s} {count:5d}")

    # Judge the supply pins on their layer
    for name in sorted(supply):
        shapes = [shifted(shape, macro["origin"]) for shape in pins[name]["shapes"]]
        by_layer = {}
        for shape in shapes:
            by_layer[shape[0]] = by_layer.get(shape[0], 0) + 1
            if not inside(shape, width, height):
                failures.append(f"supply pin {name} reaches outside the die: {describe(shape)}")
        note(f"  supply {name}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(by_layer.items())))
        if args.supply_layer and args.supply_layer not in by_layer:
            failures.append(f"supply pin {name} has no shape on {args.supply_layer}")
    if args.supply_layer and not supply:
        failures.append(f"the abstract has no supply pin on {args.supply_layer}")

    # Report obstructions past the outline, which the chip's placer must keep clear
    for layer, x1, y1, x2, y2 in macro["obstructions"]:
        spill = max(-x1, -y1, x2 - width, y2 - height)
        if spill > TOLERANCE:
            note(f"  note: the {layer} obstruction reaches {spill:g} um past the outline")

    for failure in failures[:20]:
        note(f"FAIL  {failure}")
    if len(failures) > 20:
        note(f"FAIL  and {len(failures) - 20} more")
    if failures:
        note(f"FAIL  {len(failures)} faults in {len(signal)} signal and {len(supply)} supply pins of {macro['name']}")
        return 1
    note(f"PASS  {len(signal)} signal pins on the die edge and {len(supply)} supply pins of {macro['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
