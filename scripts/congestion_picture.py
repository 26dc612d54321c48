#!/usr/bin/env python3
"""Congestion picture of a global route."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Overfull gcell edges by how far demand exceeds capacity
BINS = [
    (1.00, 1.25, "#f5d000"),
    (1.25, 1.50, "#ff9000"),
    (1.50, 2.00, "#ff3000"),
    (2.00, 1.0e9, "#a00060"),
]


def read_report(path):
    """Return (x1, y1, x2, y2, ratio, direction) for each overfull gcell edge."""
    entries = []
    kind = capacity = usage = None
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = "H" if "Horizontal" in line else "V"
            elif line.startswith("comment:"):
                fields = dict(item.split(":") for item in line.split()[1:])
                capacity = float(fields["capacity"])
                usage = float(fields["usage"])
            elif line.startswith("bbox"):
                match = pattern.search(line)
                if not match or capacity is None:
                    sys.exit(f"congestion_picture: FAIL cannot read {line!r} in {path}")
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                ratio = usage / capacity if capacity > 0 else 9.9
                entries.append((x1, y1, x2, y2, ratio, kind))
                capacity = usage = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and macro LEFs")
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--window", nargs=4, type=float, help="x1 y1 x2 y2 in um to draw, else the die")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--direction", choices=["H", "V"], help="draw one direction only")
    args = parser.parse_args()

    # Read the layout with its macros' abstracts
    print(f"congestion_picture: reading {args.def_file}")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_placement_blockages = True
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Add the overfull gcells, one layer for each band of overflow
    entries = [entry for entry in read_report(args.report) if args.direction in (None, entry[5])]
    print(f"congestion_picture: {len(entries)} overfull gcell edges in {args.report}")
    layers = []
    for index, (low, high, colour) in enumerate(BINS):
        layer = layout.layer(db.LayerInfo(1000 + index, 0, f"congestion {low:.2f} to {high:.2f}"))
        layers.append((layer, colour))
        for x1, y1, x2, y2, ratio, kind in entries:
            if low < ratio <= high:
                box = db.DBox(x1, y1, x2, y2)
                top.shapes(layer).insert(box)

    # Draw the outlines and the congestion over them
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    # Hand the layout that was read above to the view: loading the DEF a second
    # time in the view crashed KLayout on the routed top of run R16
    index = view.create_layout(True)
    cellview = view.cellview(index)
    cellview.layout().assign(layout)
    cellview.cell_name = cellview.layout().top_cell().name
    view.max_hier()
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        if info.layer >= 1000:
            colour = layers[info.layer - 1000][1]
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(colour[1:], 16)
            node.dither_pattern = 0
        else:
            node.fill_color = 0xc0c0c0
            node.frame_color = 0x606060
            node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    window = db.DBox(*args.window) if args.window else top.dbbox()
    height = max(100, int(args.width * window.height() / max(window.width(), 1e-9)))
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0.0, window, False)
    print(f"congestion_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
