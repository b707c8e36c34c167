#!/usr/bin/env python3
"""Judge the report of the stricter antenna deck (scripts/antenna_deck.py).

Each marker of the deck is a gate. The metal rules (Ant.b) give the gate's
ratio of metal area to gate area, summed from Metal1 up to the layer that
the rule names; the deck marks it from 200, and a marker passes only below
the bar given here (200: none passes). Every other rule of the deck passes
no marker. The gate is placed in the instance of the routed DEF whose
outline holds it.

Fails when the report cannot be read, lacks the deck's rules, or has a
marker over its bar. Writes a table of every marker.

Usage: antenna_report.py --lyrdb R --def D --lef L [--lef L ...]
                         --bar 200 --table OUT
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
NEEDED = ["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS]


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_components(def_path, sizes):
    """Instance outlines in um: (name, master, x0, y0, x1, y1)."""
    units = None
    outlines = []
    in_components = False
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no UNITS in {def_path}")
    units = float(match.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {def_path}")
    for entry in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no size for master {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        outlines.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    if not outlines:
        fail(f"no placed components in {def_path}")
    return outlines


def instance_at(outlines, x, y):
    # Small cells first, so that a cell wins over a macro whose outline
    # holds it (none should).
    found = [o for o in outlines if o[2] <= x <= o[4] and o[3] <= y <= o[5]]
    if not found:
        return "outside every instance"
    found.sort(key=lambda o: (o[4] - o[2]) * (o[5] - o[3]))
    return f"{found[0][0]} ({found[0][1]})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bar", type=float, required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        root = ET.parse(args.lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {args.lyrdb}: {error}")
    categories = {c.findtext("name") for c in root.iter("category") if c.findtext("name")}
    missing = [name for name in NEEDED if name not in categories]
    if missing:
        fail(f"the report lacks the rules {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail("the report has no items section")

    outlines = read_components(args.def_path, read_sizes(args.lef))
    # One row per gate and rule family: the worst layer
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        if polygon is None:
            fail(f"a marker of {category} has no polygon")
        props = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                props[match.group(1)] = float(match.group(2))
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"(-?[\d.]+,-?[\d.]+)", polygon)]
        if not points:
            fail(f"unreadable polygon {polygon}")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        if category.startswith("Ant.b_"):
            layer = category[len("Ant.b_"):]
            if layer not in METALS:
                fail(f"unknown rule {category}")
            keys = METAL_KEYS[:METALS.index(layer) + 1]
            family, limit, bar = "metal", 200.0, args.bar
        elif category.startswith("Ant.d_"):
            layer = category[len("Ant.d_"):]
            if layer not in VIAS:
                fail(f"unknown rule {category}")
            keys = VIA_KEYS[:VIAS.index(layer) + 1]
            family, limit, bar = "via", 20.0, None
        else:
            layer, keys, family, limit, bar = category, [], category, None, None
        if keys and not all(k in props for k in keys):
            fail(f"a marker of {category} at ({x:.2f}, {y:.2f}) lacks its layer ratios")
        ratio = sum(props[k] for k in keys) if keys else None
        key = (polygon, family)
        if key not in gates or (ratio or 0) > (gates[key]["ratio"] or 0):
            gates[key] = dict(category=category, layer=layer, ratio=ratio, limit=limit, bar=bar, x=x, y=y)

    failing = 0
    rows = []
    for (polygon, family), gate in sorted(gates.items(), key=lambda g: -(g[1]["ratio"] or 1e9)):
        passes = gate["bar"] is not None and gate["ratio"] < gate["bar"]
        failing += not passes
        ratio = f"{gate['ratio']:.0f}" if gate["ratio"] is not None else "-"
        rows.append(f"{'stands' if passes else 'FAIL':6} {gate['category']:18} {ratio:>6} "
                    f"({gate['x']:.2f}, {gate['y']:.2f}) {instance_at(outlines, gate['x'], gate['y'])}")
    with open(args.table, "w") as handle:
        handle.write(f"# Markers of the stricter antenna deck in {os.path.relpath(args.lyrdb)}, one per gate and rule family,\n")
        handle.write(f"# worst first; a metal ratio passes below {args.bar:.0f}. Written by scripts/antenna_report.py.\n")
        handle.write("\n".join(rows) + ("\n" if rows else ""))
        handle.write(f"{len(rows)} gates marked, {failing} over their bar\n")
    for row in rows:
        print(f"antenna: {row}")
    print(f"antenna: {len(rows)} gates marked, {failing} over their bar")
    if failing:
        fail(f"{failing} gates over their bar")
    print("antenna: passed")


if __name__ == "__main__":
    main()
