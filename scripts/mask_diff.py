#!/usr/bin/env python3
"""Metal and via masks of two GDS files compared by geometry.

Usage: mask_diff.py START.gds FINAL.gds [HELD_LAYER ...]

Every shape of the top cell and the cells below it is flattened and merged
by GDS layer and datatype, and the two layouts are compared by XOR, so
that a wire split differently but drawn the same counts as unchanged. The
changed area is printed for each layer, and the exit status is 1 if a held
layer changed or a layer cannot be read.
"""

import sys

import klayout.db as db

# GDS layer numbers of the IHP SG13G2 back end
LAYERS = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49,
    "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126,
    "TopVia2": 133, "TopMetal2": 134,
}


def regions(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in LAYERS.values():
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        result[(info.layer, info.datatype)] = region
    return result


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    start = regions(sys.argv[1])
    final = regions(sys.argv[2])
    held = set(sys.argv[3:])
    unknown = held - set(LAYERS)
    if unknown:
        raise SystemExit(f"unknown layers: {' '.join(sorted(unknown))}")
    names = {number: name for name, number in LAYERS.items()}
    changed = set()
    failed = False
    for key in sorted(set(start) | set(final)):
        name = names[key[0]]
        before = start.get(key, db.Region())
        after = final.get(key, db.Region())
        difference = before ^ after
        area = difference.area() / 1e6
        mark = ""
        if area > 0:
            changed.add(name)
            if name in held:
                mark = "  HELD, CHANGED"
                failed = True
        print(f"{name:10s} {key[0]:3d}/{key[1]:<3d} changed {area:12.3f} um2 in {difference.count():6d} polygons{mark}")
    print("layers changed:", " ".join(sorted(changed, key=lambda n: LAYERS[n])) if changed else "none")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
