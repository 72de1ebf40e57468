#!/usr/bin/env python3
"""XOR of revision B's GDS against revision A's on every layer below M1 (KLayout)."""
import argparse
import os
import sys
import time
from collections import defaultdict

import klayout.db as db

# Mask layers below M1 that the standard cells draw. Each must be in the kit's
# layer map and in at least one of the two files.
MASK_LAYERS = ["well", "fin", "Active", "Nselect", "Pselect", "Gate", "GCut", "SDT", "LIG", "LISD", "V0",
               "SLVT", "LVT"]

# Also below M1, but drawn by no cell that the flow places (Dummy by no kit
# cell, SRAMVT only by the SRAM-threshold library, P_SUB only as a pin text).
# These, and the other purposes of the mask layers, are compared when either
# file draws shapes on them.
OTHER_LAYERS = ["Dummy", "SRAMVT", "P_SUB"]

DEFAULT_MAP = "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"


class CheckError(Exception):
    pass


def read_layer_map(path):
    if not os.path.isfile(path):
        raise CheckError(f"layer map {path} does not exist")
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                raise CheckError(f"layer map {path} line {number} is not 'name purpose layer datatype'")
            entries.append((fields[0], fields[1], int(fields[2]), int(fields[3])))
    return entries


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"GDS {path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        names = ", ".join(cell.name for cell in layout.top_cells())
        raise CheckError(f"GDS {path} has no cell {top_name} (top cells: {names or 'none'})")
    return layout, top


def placements(layout, top):
    """How many times each cell is placed in the flattened top."""
    counts = defaultdict(int)
    counts[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if not counts[index]:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_shape_count(layout, counts, layer, datatype):
    """Polygons, boxes and paths in the flattened top. Texts (the kit's well
    and substrate pins are texts) are no mask data, and the XOR skips them too."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    total = 0
    for cell, count in counts.items():
        if count:
            shapes = layout.cell(cell).shapes(index)
            texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            total += count * (shapes.size() - texts)
    return total


def layers_to_compare(entries, shape_count):
    below_m1 = [entry for entry in entries if entry[0] in MASK_LAYERS + OTHER_LAYERS]
    if not below_m1:
        raise CheckError("the layer map has no layer below M1, so there is nothing to compare")
    for name in MASK_LAYERS + OTHER_LAYERS:
        if not any(entry[0] == name for entry in below_m1):
            raise CheckError(f"layer {name} is missing from the layer map")
    for name in MASK_LAYERS:
        if not any(entry[0] == name and entry[1] == "drawing" for entry in below_m1):
            raise CheckError(f"layer {name} has no drawing purpose in the layer map")

    layers = []
    absent = []
    for name, purpose, number, datatype in below_m1:
        counts = shape_count(number, datatype)
        if name in MASK_LAYERS and purpose == "drawing" and counts == (0, 0):
            raise CheckError(f"layer {name} ({number}/{datatype}) is in neither GDS")
        if counts != (0, 0):
            layers.append((name, purpose, number, datatype) + counts)
        else:
            absent.append(f"{name} {purpose} {number}/{datatype}")
    return layers, absent


def xor_layers(layout_a, top_a, layout_b, top_b, layers, threads, tile_um):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = layout_a.dbu

    differences = []
    for number, (_, _, layer, datatype, _, _) in enumerate(layers):
        # an empty layer stands in where a file lacks one, so every shape of
        # the other file counts as a difference
        index_a = layout_a.layer(layer, datatype)
        index_b = layout_b.layer(layer, datatype)
        processor.input(f"a{number}", layout_a, top_a.cell_index(), index_a)
        processor.input(f"b{number}", layout_b, top_b.cell_index(), index_b)
        region = db.Region()
        differences.append(region)
        processor.output(f"x{number}", region)
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("XOR below M1")
    return [region.merged() for region in differences]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a", help="revision A's GDS")
    parser.add_argument("gds_b", help="revision B's GDS")
    parser.add_argument("top", help="top cell name, the same in both")
    parser.add_argument("report", help="report file to write")
    parser.add_argument("--layer-map", help="the kit's layer map (default: $PDK_ROOT/" + DEFAULT_MAP + ")")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    args = parser.parse_args()

    lines = [f"XOR below M1 of {args.top}", f"A: {args.gds_a}", f"B: {args.gds_b}"]
    status = 1
    try:
        map_path = args.layer_map
        if map_path is None:
            if "PDK_ROOT" not in os.environ:
                raise CheckError("PDK_ROOT is not set and no --layer-map was given")
            map_path = os.path.join(os.environ["PDK_ROOT"], DEFAULT_MAP)
        lines.append(f"layer map: {map_path}")
        entries = read_layer_map(map_path)

        started = time.time()
        layout_a, top_a = read_gds(args.gds_a, args.top)
        layout_b, top_b = read_gds(args.gds_b, args.top)

        # shape counts before the XOR adds empty layers to either layout
        counts_a = placements(layout_a, top_a)
        counts_b = placements(layout_b, top_b)
        layers, absent = layers_to_compare(entries, lambda layer, datatype: (
            flat_shape_count(layout_a, counts_a, layer, datatype),
            flat_shape_count(layout_b, counts_b, layer, datatype)))

        differences = xor_layers(layout_a, top_a, layout_b, top_b, layers, args.threads, args.tile)
        lines.append(f"threads {args.threads}, tiles of {args.tile:g} um, {time.time() - started:.1f} s")
        lines.append("")

        lines.append(f"{'layer':<16} {'GDS':>7} {'A shapes':>12} {'B shapes':>12} {'XOR':>8}")
        failing = []
        for (name, purpose, number, datatype, count_a, count_b), region in zip(layers, differences):
            if purpose != "drawing":
                name = f"{name} {purpose}"
            lines.append(f"{name:<16} {number:>3}/{datatype:<3} {count_a:>12} {count_b:>12} {region.count():>8}")
            if not region.is_empty():
                failing.append((name, region))
        lines.append("")
        lines.append(f"no drawn shape in either file: {', '.join(absent)}")
        lines.append("")

        for name, region in failing:
            box = region.bbox().to_dtype(layout_a.dbu)
            lines.append(f"{name}: differences within ({box.left:.3f}, {box.bottom:.3f}) to "
                         f"({box.right:.3f}, {box.top:.3f}) um")
        total = sum(region.count() for _, region in failing)
        if failing:
            names = ", ".join(name for name, _ in failing)
            lines.append(f"XOR FAILED {args.top}: {total} differences on {names}")
        else:
            lines.append(f"XOR CLEAN {args.top}: no difference on {len(layers)} layers")
            status = 0
    except CheckError as error:
        lines.append(f"XOR FAILED {args.top}: {error}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    report_dir = os.path.dirname(os.path.abspath(args.report))
    os.makedirs(report_dir, exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
