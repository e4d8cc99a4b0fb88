"""Shapes on TopMetal2 and TopVia2 in a GDS, through the whole hierarchy (run with the kit's KLayout Python)."""

import sys

# GDS layer numbers of the IHP SG13G2 layer map
LAYERS = {134: "TopMetal2", 133: "TopVia2"}


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/ccl/final.gds"
    try:
        import klayout.db as db

        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
    except Exception as error:
        print(f"FAIL GDS {path} readable ({error})")
        return 1
    if top is None:
        print(f"FAIL GDS {path} has one top cell")
        return 1

    counts = {name: 0 for name in LAYERS.values()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in LAYERS:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            counts[LAYERS[info.layer]] += 1
            shapes.next()
    total = sum(counts.values())
    details = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"{'PASS' if total == 0 else 'FAIL'} no shape on TopMetal2 or TopVia2 in {path} under {top.name}, {total} found ({details})")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
