#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 4
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
# The back end is every metal and via from M1 and V1 up, known by its name in the layer map (M1 to M9, V1 to V9).
# Every other mapped layer lies under M1 (wells, fins, gates, active, local interconnect, V0, implants and
# threshold layers) or marks the cells and the die, so it belongs to the base that a metal-only change keeps.
BACK_END = re.compile(r"^[MV][1-9]\d*$")


# LAYER MAP
def read_layer_map(platform):
    """Name of every layer and datatype in the kit's layer properties, with the technology's LEF/DEF layer map
    for the few that the properties leave unnamed."""
    names = {}
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+)$", entry.findtext("name") or "")
        if not source or not label:
            continue
        words = label.group(1).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            layer, purpose = "_".join(words[:-1]), words[-1].lower()
        else:
            layer, purpose = "_".join(words), "drawing"
        names[(int(source.group(1)), int(source.group(2)))] = layer if purpose == "drawing" else f"{layer}.{purpose}"

    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as handle:
        technology = handle.read()
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
        names.setdefault((int(number), int(datatype)), name)
    if not names:
        raise ValueError(f"no layers named in {properties}")
    return names


def mask_of(name):
    return name.split(".")[0]


# LAYOUTS
def load(path):
    if not os.path.isfile(path):
        raise OSError(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_shapes(layout, top, number, datatype, store):
    """Flat polygon region, flat text count and the text list of one layer."""
    index = layout.find_layer(number, datatype)
    if index is None:
        index = layout.layer(number, datatype)
    region = db.Region(top.begin_shapes_rec(index), store)
    found = collections.Counter()
    if any(next(cell.shapes(index).each(db.Shapes.STexts), None) is not None for cell in layout.each_cell()):
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[(text.string, text.x, text.y)] += 1
            shapes.next()
    return region, sum(found.values()), found


def placements(layout, top, names):
    """Cell and transformation of every instance in the top cell, leaving out the via cells of the routing.
    A cell counts as a via where all its shapes lie on back-end layers, so the empty SRAM abstracts are kept."""
    back_end = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if BACK_END.match(mask_of(names.get((info.layer, info.datatype), ""))):
            back_end.add(index)

    routing = {}
    found = collections.Counter()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.cell_index() not in routing:
            used = [index for index in layout.layer_indexes() if not cell.begin_shapes_rec(index).at_end()]
            routing[cell.cell_index()] = bool(used) and set(used) <= back_end
        if routing[cell.cell_index()]:
            continue
        array = instance.cell_inst
        if array.is_complex():
            transforms = [transform.to_itrans(layout.dbu) for transform in array.each_cplx_trans()]
        else:
            transforms = [transform.to_dtype(layout.dbu) for transform in array.each_trans()]
        for transform in transforms:
            found[(cell.name, str(transform))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(usage="compare_gds_layers.py OLD_GDS NEW_GDS --report FILE "
                                           "[--expect-base-unchanged]")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-base-unchanged", action="store_true")
    args = parser.parse_args()
    try:
        names = read_layer_map(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
        old, old_top = load(args.old)
        new, new_top = load(args.new)
    except (OSError, KeyError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"FAIL cannot read the layer map or a layout: {error}")
        return 1
    if abs(old.dbu - new.dbu) > 1e-12:
        print(f"FAIL database units differ: {old.dbu} and {new.dbu} um")
        return 1

    # LAYERS
    store = db.DeepShapeStore()
    store.threads = THREADS
    square = old.dbu * old.dbu
    numbers = sorted({(info.layer, info.datatype) for layout in (old, new)
                      for info in (layout.get_info(index) for index in layout.layer_indexes())})
    lines = [f"# old {os.path.abspath(args.old)}", f"# new {os.path.abspath(args.new)}",
             f"{'layer':<14} {'number':>8} {'shapes_old':>11} {'shapes_new':>11} {'xor_um2':>12} changed"]
    unmapped = []
    changed = []
    for number, datatype in numbers:
        name = names.get((number, datatype))
        if name is None:
            unmapped.append(f"{number}/{datatype}")
            name = "unmapped"
        old_region, old_texts, old_found = layer_shapes(old, old_top, number, datatype, store)
        new_region, new_texts, new_found = layer_shapes(new, new_top, number, datatype, store)
        old_count = old_region.count() + old_texts
        new_count = new_region.count() + new_texts
        area = (old_region ^ new_region).area()
        differs = area != 0 or old_count != new_count or old_found != new_found
        if differs:
            changed.append(name)
        verdict = "no"
        if differs:
            verdict = "yes" if area != 0 or old_region.count() != new_region.count() else "yes (texts)"
        lines.append(f"{name:<14} {f'{number}/{datatype}':>8} {old_count:>11} {new_count:>11} "
                     f"{area * square:>12.6g} {verdict}")

    # INSTANCES
    old_places = placements(old, old_top, names)
    new_places = placements(new, new_top, names)
    gone = old_places - new_places
    added = new_places - old_places
    moved = sorted(f"{cell} {transform}" for cell, transform in list(gone.elements())[:3])
    lines.append(f"instances {'same' if not gone and not added else 'CHANGED'}: {sum(old_places.values())} old, "
                 f"{sum(new_places.values())} new, {sum(gone.values())} gone or moved, {sum(added.values())} new "
                 f"or moved" + (f" (first gone: {'; '.join(moved)})" if moved else ""))

    masks = list(dict.fromkeys(mask_of(name) for name in changed))
    base = [name for name in changed if not BACK_END.match(mask_of(name))]
    lines.append(f"masks_changed {len(masks)}: {' '.join(masks)}".rstrip())
    lines.append(f"base_layers {'CHANGED' if base or gone or added else 'unchanged'}"
                 + (f" ({' '.join(base)})" if base else ""))
    if unmapped:
        lines.append(f"FAIL layers not in the layer map: {' '.join(unmapped)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if unmapped:
        return 1
    if args.expect_base_unchanged and (base or gone or added):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
