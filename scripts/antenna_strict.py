#!/usr/bin/env python3
"""Reads the report of the stricter copy of the kit's antenna deck (make antenna-strict).

The copy counts a driver or a diode only from the metal that joins it to the gate, and
reads the GDS with the SRAMs' own metal and gates. Each item of a cumulative metal or
via rule (Ant.b_*, Ant.d_*) is one gate shape (poly over active, so a gate of two
fingers is two shapes) with its ratios, and a shape is listed under every layer from
the first one over the limit up. The report gives each shape once, with its worst
cumulative ratio and the rule that it first breaks.

A ratio above --stand (220, against the rule's 200) fails, and so does any item of a
rule without a ratio (Ant.a, Ant.c, Ant.g, Ant.h, Ant.i), a missing report or rule, an
item that cannot be read, or a report without the gate ratios. Items between the rule
and --stand are listed and pass.

usage: antenna_strict.py REPORT.lyrdb [--stand 220] [--out SUMMARY]
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"antenna strict: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stand", type=float, default=220.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        found = re.search(r"= ([0-9.]+)\.$", category.findtext("description") or "")
        limits[name] = float(found.group(1)) if found else None
    expected = RULES + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS] + \
        [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS]
    missing = [name for name in expected if name not in limits]
    if missing:
        fail(f"rules missing from the report: {' '.join(missing)}")

    items = root.find("items")
    if items is None:
        fail("the report has no item list")

    gates = {}
    other = []
    count = 0
    for item in items:
        count += 1
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        if category not in limits or polygon is None:
            fail(f"item {count} cannot be read: category {category!r}")
        rule, _, layer = category.partition("_")
        if rule not in ("Ant.b", "Ant.d", "Ant.e", "Ant.f"):
            other.append((category, polygon))
            continue
        ratios = {}
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        key = CUMULATIVE.get(layer)
        if key not in ratios:
            fail(f"item {count} ({category}) has no ratio {key}")
        points = [tuple(map(float, p.split(","))) for p in polygon[len("polygon: ("):-1].split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        entry = gates.setdefault(polygon, {"x": x, "y": y, "first": category, "limit": limits[category],
                                           "worst": 0.0, "layer": layer})
        if ratios[key] > entry["worst"]:
            entry["worst"], entry["layer"] = ratios[key], layer

    lines = [f"antenna strict: {count} items, {len(gates)} gate shapes over a ratio rule, {len(other)} items of other rules, "
             f"stand up to {args.stand:g}"]
    over = 0
    for polygon, entry in sorted(gates.items(), key=lambda e: -e[1]["worst"]):
        standing = entry["worst"] <= args.stand
        if not standing:
            over += 1
        lines.append(f"  gate shape at ({entry['x']:.2f}, {entry['y']:.2f}): {entry['first']} ratio {entry['worst']:.1f} "
                     f"(cumulative to {entry['layer']}) against {entry['limit']:g}, "
                     f"{'stands' if standing else 'OVER'}")
    for category, polygon in other:
        lines.append(f"  {category}: {polygon}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    if over or other:
        fail(f"{over} gate shapes above {args.stand:g} and {len(other)} items of rules without a ratio")
    print(f"antenna strict: pass, {len(gates)} gate shapes between the rule and {args.stand:g}")


if __name__ == "__main__":
    main()
