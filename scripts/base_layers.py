#!/usr/bin/env python3
"""Compare the layers below Metal1 of two merged GDS files by a flat XOR."""
import argparse
import itertools
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

ROUTING_LAYER = re.compile(r"(Metal|Via|TopMetal|TopVia)\d$")
MERGE_ANNOTATIONS = ("NAME", "COMP", "DIEAREA")
ANNOTATION_PURPOSES = ("text", "pin", "label", "boundary")
EXAMPLES = 3


class InputError(Exception):
    pass


# KIT LAYERS
def read_layer_map(path):
    routing = {}
    annotations = set()
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise InputError(f"{path}: unparsed line {line.strip()!r}")
        name, layer, datatype = fields[0], int(fields[2]), int(fields[3])
        if name in MERGE_ANNOTATIONS:
            annotations.add((layer, datatype))
        elif ROUTING_LAYER.match(name):
            routing[layer] = name
        else:
            raise InputError(f"{path}: layer {name} is neither a metal, a via nor an annotation of the merge")
    if not routing:
        raise InputError(f"{path}: no metal or via layers")
    return routing, annotations


def read_layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = properties.findtext("name") or ""
        if source and "." in name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise InputError(f"{path}: no named layers")
    return names


# The map's routing layer numbers cover every datatype on them (pins, text, resistor
# marks), and its name, outline and die area pairs are the merge's own annotations.
def classify(pair, routing, annotations, names):
    if pair[0] in routing:
        return names.get(pair, routing[pair[0]]), "routing"
    if pair in annotations:
        return names.get(pair, "merge annotation"), "annotation"
    if pair not in names:
        raise InputError("layer %d/%d is not in the kit's layer properties, so it cannot be classified" % pair)
    purpose = names[pair].split(".")[-1]
    return names[pair], "annotation" if purpose in ANNOTATION_PURPOSES else "base"


# LAYOUTS
def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path}: expected one top cell, found {len(tops)}")
    return layout


def layer_pairs(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


# Flat counts come from the hierarchy: every cell's shapes times its placements under the top.
def placements(layout):
    counts = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts.get(index, 0) * instance.size()
    return counts


def flat_count(layout, layer, counts, flags):
    if layer is None:
        return 0
    total = 0
    for index, count in counts.items():
        if count:
            total += count * sum(1 for _ in layout.cell(index).shapes(layer).each(flags))
    return total


# XOR
# The tiles run on the given threads, and the pieces of an XOR polygon cut at tile
# borders are merged again before they are counted.
def xor_layers(base, eco, pairs, threads, tile_size):
    processor = pya.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    outputs = {}
    script = []
    for number, pair in enumerate(pairs):
        for label, layout in (("base", base), ("eco", eco)):
            layer = layout.find_layer(*pair)
            if layer is None:
                layer = layout.layer(*pair)
            processor.input(f"{label}{number}", layout.top_cell().begin_shapes_rec(layer))
        outputs[pair] = pya.Region()
        processor.output(f"xor{number}", outputs[pair])
        script.append(f"_output(xor{number}, base{number} ^ eco{number})")
    processor.queue("; ".join(script))
    processor.execute("XOR below Metal1")
    return {pair: region.merged() for pair, region in outputs.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("--layer-map", required=True, help="the kit's LEF/DEF to GDS layer map")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout .lyp")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-size", type=float, default=400.0, help="um")
    parser.add_argument("--metal-report", action="store_true",
                        help="also XOR the drawn routing layers and list the masks that change, which judges nothing")
    arguments = parser.parse_args()
    start = time.time()

    try:
        routing, annotations = read_layer_map(arguments.layer_map)
        names = read_layer_names(arguments.layer_properties)
        base = read_layout(arguments.base_gds)
        eco = read_layout(arguments.eco_gds)
        if abs(base.dbu - eco.dbu) > 1e-12:
            raise InputError(f"database units differ: {base.dbu} and {eco.dbu} um")

        # CLASSES
        base_layers = layer_pairs(base)
        eco_layers = layer_pairs(eco)
        pairs = sorted(set(base_layers) | set(eco_layers))
        classes = {pair: classify(pair, routing, annotations, names) for pair in pairs}
        print("LAYERS in %s and %s" % (arguments.base_gds, arguments.eco_gds))
        for pair in pairs:
            name, kind = classes[pair]
            print("  %-8s %-20s %s" % ("%d/%d" % pair, name, kind))
        compared = [pair for pair in pairs if classes[pair][1] == "base"]
        if not compared:
            raise InputError("no layers below Metal1 in either file")

        # SHAPES
        base_placements = placements(base)
        eco_placements = placements(eco)
        shapes = {}
        for pair in compared:
            texts = flat_count(base, base_layers.get(pair), base_placements, pya.Shapes.STexts)
            texts += flat_count(eco, eco_layers.get(pair), eco_placements, pya.Shapes.STexts)
            if texts:
                raise InputError("layer %d/%d %s holds %d texts, which the XOR does not compare" % (pair + (classes[pair][0], texts)))
            shapes[pair] = (flat_count(base, base_layers.get(pair), base_placements, pya.Shapes.SRegions),
                            flat_count(eco, eco_layers.get(pair), eco_placements, pya.Shapes.SRegions))

        differences = xor_layers(base, eco, compared, arguments.threads, arguments.tile_size)
    except (InputError, OSError, ElementTree.ParseError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)

    # REPORT
    print("XOR of %d layers below Metal1, %d threads" % (len(compared), arguments.threads))
    print("  %-8s %-20s %12s %12s %12s" % ("layer", "name", "base shapes", "eco shapes", "xor polygons"))
    for pair in compared:
        print("  %-8s %-20s %12d %12d %12d" % (("%d/%d" % pair, classes[pair][0]) + shapes[pair] + (differences[pair].count(),)))
    failed = [pair for pair in compared if not differences[pair].is_empty()]
    for pair in failed:
        boxes = [polygon.bbox().to_dtype(base.dbu) for polygon in itertools.islice(differences[pair].each(), EXAMPLES)]
        print("  %s differs within %s um, first at %s" % (classes[pair][0], differences[pair].bbox().to_dtype(base.dbu),
                                                         " ".join(str(box) for box in boxes)))
    if arguments.metal_report:
        drawn = [pair for pair in pairs if classes[pair][1] == "routing" and pair[1] == 0]
        metal = xor_layers(base, eco, drawn, arguments.threads, arguments.tile_size)
        print("XOR of %d drawn routing layers, for the list of masks" % len(drawn))
        for pair in drawn:
            print("  %-8s %-20s %12d xor polygons, %s" % ("%d/%d" % pair, classes[pair][0], metal[pair].count(),
                                                         "changes" if metal[pair].count() else "unchanged"))
    seconds = time.time() - start
    if failed:
        print("FAIL: layers below Metal1 differ on %s (%.0f s)" % (", ".join(classes[pair][0] for pair in failed), seconds))
        sys.exit(1)
    print("PASS: %d layers below Metal1 are equal (%.0f s)" % (len(compared), seconds))


if __name__ == "__main__":
    main()
