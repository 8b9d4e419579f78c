# =============================================================================
# mask_list.py : layers that differ between two GDS files
# =============================================================================

# Run with the Python that holds the klayout module ($PYTHON_EXE), for
# example: $PYTHON_EXE scripts/mask_list.py OLD.gds NEW.gds --allowed M1 M2

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
PURPOSES = ("drawing", "pin", "label", "net", "blockage")


class MaskError(Exception):
    pass


# -----------------------------------------------------------------------------
# Layer names
# -----------------------------------------------------------------------------

def layer_name(base, purpose):
    purpose = purpose.lower()
    return base if purpose in ("", "drawing") else f"{base} {purpose}"


def split_name(name):
    """Mask and purpose of a layer name (M2 pin gives M2 and pin)."""
    words = name.rsplit(" ", 1)
    if len(words) == 2 and words[1] in PURPOSES:
        return words[0], words[1]
    return name, "drawing"


def kit_names(technology_path):
    """{(layer, datatype): name} from the layer properties that the
    technology file names, then from its LEF/DEF layer map for numbers
    that the properties leave without a name."""
    try:
        technology = ElementTree.parse(technology_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the technology file {technology_path}: {error}")
    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        raise MaskError(f"{technology_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(technology_path), properties_file)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer properties {properties_path}: {error}")

    # The kit writes each name as "19 / 251 M1 pin", numbers first.
    names = {}
    for entry in properties.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)(@\d+)?$", (entry.findtext("source") or "").strip())
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        if source and label:
            base, _, purpose = label.partition(" ")
            if purpose.lower() not in PURPOSES:
                base, purpose = label, ""
            names.setdefault((int(source[1]), int(source[2])), layer_name(base, purpose))

    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for base, purpose, layer, datatype in re.findall(r"'\s*(\w+)(?:\.(\w+))?\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        names.setdefault((int(layer), int(datatype)), layer_name(base, purpose))
    if not names:
        raise MaskError(f"no layer names found in {properties_path} or {technology_path}")
    return names, properties_path


def command_line_names(entries, names):
    added = {}
    for entry in entries:
        match = re.match(r"^(\d+)/(\d+)=(\S.*)$", entry)
        if not match:
            raise MaskError(f"--name {entry} is not LAYER/DATATYPE=NAME")
        number = (int(match[1]), int(match[2]))
        if number in names:
            raise MaskError(f"--name {entry}: the kit names {number[0]}/{number[1]} {names[number]} already")
        added[number] = match[3]
    return added


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------

def read_gds(path):
    if not os.path.isfile(path):
        raise MaskError(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells {[cell.name for cell in tops[:5]]}, not one")
    return layout, tops[0]


def shape_counts(layout, top):
    """Flat shape count of each layer under the top cell, from the hierarchy."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(count * layout.cell(index).shapes(layer).size() for index, count in placements.items())
        counts[(info.layer, info.datatype)] = total
    return counts


def layer_index(layout, number):
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) == number:
            return layer
    return None


def flat_texts(layout, top, number):
    layer = layer_index(layout, number)
    if layer is None:
        return Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    return Counter(str(text) for text in db.Texts(shapes).each())


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def polygon_changes(old, new, numbers, threads, tile):
    """Merged polygons of old XOR new on each layer, run in tiles. Pieces cut
    at tile edges are merged again before they are counted. Texts do not
    enter the regions, and are counted by text_changes alone."""
    processor = db.TilingProcessor()
    processor.dbu = old[0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = {}
    for number in numbers:
        key = f"{number[0]}_{number[1]}"
        for side, (layout, top) in (("old", old), ("new", new)):
            layer = layer_index(layout, number)
            processor.input(f"{side}_{key}", top.begin_shapes_rec(layer) if layer is not None else db.Region())
        results[number] = db.Region()
        processor.output(f"xor_{key}", results[number])
        processor.queue(f"_output(xor_{key}, old_{key} ^ new_{key});")
    processor.execute("mask_list XOR")
    return {number: region.merged().count() for number, region in results.items()}


def text_changes(old, new, numbers):
    """Texts found in one file only, by string, place, orientation and size."""
    changes = {}
    for number in numbers:
        old_texts = flat_texts(*old, number)
        new_texts = flat_texts(*new, number)
        changes[number] = sum((old_texts - new_texts).values()) + sum((new_texts - old_texts).values())
    return changes


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files layer by layer (XOR of the flattened top cell) and list the "
                    "layers whose polygons differ. Texts are compared apart, and a layer whose texts "
                    "alone differ is listed as label-only and allowed. Exit 1 when the polygons of a "
                    "layer outside the allowed set differ, or when a file cannot be read, has no single "
                    "top cell or holds a layer without a name.")
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--allowed", nargs="*", default=[], metavar="LAYER",
                        help="layers whose polygons may differ; M2 covers M2 pin and M2 label too (default: none)")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="name for a layer that the kit leaves unnamed")
    parser.add_argument("--technology", default=os.path.join(KIT, "asap7.lyt"),
                        help="KLayout technology file whose layer properties name the layers")
    parser.add_argument("--out", help="file for the report, which is printed as well")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um (default 20)")
    args = parser.parse_args()

    lines = []

    # The run time is printed but kept out of the report, so that a rebuild
    # writes the same file.
    def say(line="", timing=""):
        print(line + timing, flush=True)
        lines.append(line)

    def finish(status):
        if args.out:
            os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
            with open(args.out, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        sys.exit(status)

    start = time.time()
    try:
        names, properties_path = kit_names(args.technology)
        added = command_line_names(args.name, names)
        names.update(added)
        known = set(names.values()) | {split_name(name)[0] for name in names.values()}
        unknown = [name for name in args.allowed if name not in known]
        if unknown:
            raise MaskError(f"--allowed names {' '.join(unknown)}, which no layer carries")
        old = read_gds(args.old)
        new = read_gds(args.new)
        if abs(old[0].dbu - new[0].dbu) > 1e-12:
            raise MaskError(f"database units differ ({old[0].dbu} and {new[0].dbu} um)")
    except MaskError as error:
        say(f"FAIL  mask_list: {error}")
        finish(1)

    say(f"mask_list: old {args.old}, top cell {old[1].name}")
    say(f"mask_list: new {args.new}, top cell {new[1].name}")
    say(f"mask_list: names from {properties_path} and {args.technology}"
        + "".join(f", {layer}/{datatype} {name} from the command line" for (layer, datatype), name in added.items()))
    say("mask_list: polygons counts the merged polygons of old XOR new, texts the texts found in one file only")

    old_counts = shape_counts(*old)
    new_counts = shape_counts(*new)
    numbers = sorted(set(old_counts) | set(new_counts))
    unnamed = [number for number in numbers if number not in names]
    if unnamed:
        say(f"FAIL  mask_list: no name for layer {', '.join(f'{layer}/{datatype}' for layer, datatype in unnamed)} "
            f"in the kit's layer properties or layer map")
        finish(1)

    polygons = polygon_changes(old, new, numbers, args.threads, args.tile)
    texts = text_changes(old, new, numbers)

    # Table
    say()
    width = max(14, *(len(names[number]) for number in numbers))
    say(f"{'layer':<9s} {'name':<{width}s} {'old shapes':>12s} {'new shapes':>12s} {'polygons':>10s} {'texts':>10s}")
    say(f"{'-' * 9} {'-' * width} {'-' * 12} {'-' * 12} {'-' * 10} {'-' * 10}")
    for number in numbers:
        say(f"{number[0]:>4d}/{number[1]:<4d} {names[number]:<{width}s} {old_counts.get(number, 0):>12d} "
            f"{new_counts.get(number, 0):>12d} {polygons[number]:>10d} {texts[number]:>10d}")
    say()

    # Masks and verdict
    # A layer whose texts alone differ orders no mask and passes even outside
    # the allowed set, because texts are not printed on a mask.
    differ = [number for number in numbers if polygons[number]]
    label_only = [number for number in numbers if texts[number] and not polygons[number]]
    masks = list(dict.fromkeys(split_name(names[number])[0] for number in differ))
    allowed = set(args.allowed)
    outside = [number for number in differ
               if names[number] not in allowed and split_name(names[number])[0] not in allowed]
    say(f"layers that differ : {', '.join(names[number] for number in differ) or 'none'}")
    say(f"label-only         : {', '.join(names[number] for number in label_only) or 'none'}")
    say(f"masks to order     : {' '.join(masks) or 'none'}")
    say(f"allowed            : {' '.join(args.allowed) or 'none'}")
    say(f"outside allowed    : {', '.join(names[number] for number in outside) or 'none'}")
    seconds = time.time() - start
    if outside:
        say(f"FAIL  mask_list: {len(outside)} layers outside the allowed set differ "
            f"({', '.join(names[number] for number in outside)})", f", {seconds:.0f} s")
        finish(1)
    say(f"pass  mask_list: {len(differ)} layers differ, {len(masks)} masks, all in the allowed set, "
        f"{len(label_only)} label-only", f", {seconds:.0f} s")
    finish(0)


if __name__ == "__main__":
    main()
