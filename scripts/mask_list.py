#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/mask_list.py --layers PDK.lyp --before GDS --after GDS --table FILE
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as missing:
    print(f"FAIL no KLayout module in {sys.executable}: {missing}")
    sys.exit(1)

CHANGEABLE = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
CHANGEABLE_PURPOSES = {"drawing", "pin", "label", "text"}


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_names(path):
    if not os.path.isfile(path):
        stop(f"layer table {path} is missing")
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        stop(f"cannot read layer table {path}: {error}")
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].strip().partition("/")
        if layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name.strip()
    if not names:
        stop(f"no layer names in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    top = tops[0]
    if top.bbox().empty():
        stop(f"top cell {top.name} of {path} is empty")
    return layout, top


class Area(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def texts(layout, top, index):
    """Texts of a layer in the top cell, flat, as (string, x, y)."""
    if not any(True for cell in layout.each_cell() for _ in cell.shapes(index).each(db.Shapes.STexts)):
        return set()
    found = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", required=True, help="the PDK's KLayout layer properties")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    args = parser.parse_args()
    started = time.time()

    names = read_names(args.layers)
    before, before_top = read_layout(args.before)
    after, after_top = read_layout(args.after)
    if before.dbu != after.dbu:
        stop(f"database units differ: {before.dbu} and {after.dbu} um")
    if before_top.name != after_top.name:
        stop(f"top cells differ: {before_top.name} and {after_top.name}")

    layers = sorted({(info.layer, info.datatype) for layout in (before, after)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
    if unnamed:
        stop(f"{'layers' if len(unnamed) > 1 else 'layer'} {', '.join(unnamed)} "
             f"{'are' if len(unnamed) > 1 else 'is'} not in the layer table {args.layers}")

    # flat XOR of every layer, one tile at a time
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.frame = before_top.dbbox() + after_top.dbbox()
    areas = {}
    indexes = {}
    for number, (layer, datatype) in enumerate(layers):
        pair = (before.layer(layer, datatype), after.layer(layer, datatype))
        indexes[(layer, datatype)] = pair
        processor.input(f"before{number}", before, before_top.cell_index(), pair[0])
        processor.input(f"after{number}", after, after_top.cell_index(), pair[1])
        areas[(layer, datatype)] = Area()
        processor.output(f"area{number}", areas[(layer, datatype)])
        processor.queue(f"_output(area{number}, ((before{number} ^ after{number}) & _tile).area)")
    try:
        processor.execute("mask list")
    except RuntimeError as error:
        stop(f"XOR failed: {error}")

    rows = []
    failures = []
    for key in layers:
        area = areas[key].total * before.dbu * before.dbu
        changed = len(texts(before, before_top, indexes[key][0]) ^ texts(after, after_top, indexes[key][1]))
        if area == 0 and changed == 0:
            continue
        name = names[key]
        base, _, purpose = name.partition(".")
        allowed = base in CHANGEABLE and purpose in CHANGEABLE_PURPOSES
        rows.append((name, f"{key[0]}/{key[1]}", f"{area:.3f}", str(changed), "yes" if allowed else "no"))
        if not allowed:
            failures.append(f"{name} ({key[0]}/{key[1]}) differs: {area:.3f} um2 of XOR"
                            + (f", {changed} texts" if changed else ""))

    header = ("layer", "GDS", "XOR area (um2)", "texts", "allowed")
    out = [f"GDS layers of {args.after} that differ from {args.before} in top cell {before_top.name}, "
           f"by a flat XOR per layer and a comparison of texts.\n\n"]
    if rows:
        widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        out.append(rule + "\n")
        out.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip() + "\n")
        out.append(rule + "\n")
        for row in rows:
            out.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() + "\n")
        out.append(rule + "\n")
    else:
        out.append("No layer differs.\n")
    with open(args.table, "w") as handle:
        handle.write("".join(out))
    sys.stdout.write("".join(out))

    for message in failures:
        print(f"FAIL {message}")
    print(f"mask list: {len(rows)} of {len(layers)} layers differ, {len(failures)} beyond Metal1 to Metal4 "
          f"and Via1 to Via3, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
