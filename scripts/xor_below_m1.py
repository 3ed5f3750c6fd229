#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# Everything under M1 counts: wells, fins, gates, active, cuts, local
# interconnect, V0, implants and cell markers. The metal stack from M1 up and
# pure text are left out.
METAL_STACK = re.compile(r"^[MV][1-9]$")
ANNOTATION = {"TEXT"}


def read_layer_map(path):
    """(name, purpose, layer, datatype) for each line of a layer map."""
    entries = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) != 4:
                continue
            name, purpose, layer, datatype = words
            entries.append((name, purpose, int(layer), int(datatype)))
    if not entries:
        raise ValueError(f"{path} names no layers")
    return entries


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return layout.layer(layer, datatype) if index is None else index


def xor_count(base, changed, layer, datatype, tile_um, threads):
    processor = db.TilingProcessor()
    processor.input("a", base.top_cell().begin_shapes_rec(layer_index(base, layer, datatype)))
    processor.input("b", changed.top_cell().begin_shapes_rec(layer_index(changed, layer, datatype)))
    result = db.Region()
    processor.output("o", result)
    processor.dbu = base.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"xor {layer}/{datatype}")
    return result.count()


def main():
    parser = argparse.ArgumentParser(description="Flat XOR of the layers below M1 of two GDS files.")
    parser.add_argument("--base", required=True, help="GDS of the base revision")
    parser.add_argument("--changed", required=True, help="GDS of the metal-only change")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map")
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    try:
        entries = read_layer_map(args.layer_map)
        base = read_gds(args.base)
        changed = read_gds(args.changed)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL xor: cannot read the inputs: {error}")
        return 1
    if base.top_cell().name != changed.top_cell().name or abs(base.dbu - changed.dbu) > 1e-12:
        print(f"FAIL xor: top cells {base.top_cell().name} and {changed.top_cell().name}, "
              f"units {base.dbu} and {changed.dbu} um")
        return 1

    # LAYERS
    below = {}
    for name, purpose, layer, datatype in entries:
        if METAL_STACK.match(name) or name in ANNOTATION:
            continue
        below.setdefault((layer, datatype), f"{name} {purpose}")
    print(f"layers below M1 in {args.layer_map}:")
    print("  " + ", ".join(f"{label} {layer}/{datatype}" for (layer, datatype), label in sorted(below.items())))

    mapped = {(layer, datatype) for _, _, layer, datatype in entries}
    present = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    unmapped = sorted(present - mapped)

    # A layer that the map does not name cannot be placed above M1, so it is compared as well.
    for layer, datatype in unmapped:
        below[(layer, datatype)] = "unmapped"

    # XOR
    failed = 0
    total = 0
    for (layer, datatype), label in sorted(below.items()):
        count = xor_count(base, changed, layer, datatype, args.tile, args.threads)
        total += count
        verdict = "FAIL" if count else "PASS"
        failed += verdict == "FAIL"
        print(f"{verdict} {label} {layer}/{datatype}: {count} differences")

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} xor below M1: {total} differences, {failed} of {len(below)} layers differ")
    if unmapped:
        print("note: not in the layer map, compared as if below M1: " + " ".join(f"{l}/{d}" for l, d in unmapped))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
