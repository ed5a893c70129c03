#!/usr/bin/env python3
# ======================================================================
# gds_layer_diff.py
# Layer by layer difference of two merged GDS files
# ======================================================================

"""Compare two GDS files of one level layer by layer, flattened, and
refuse any difference outside the metal and via layers."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A layer may change in a metal revision when every name that the kit's
# layer map gives it is one of these. Blockage and net purposes, and any
# layer that the map does not name, count as base layers.
MASK_PROPERTY_NAME = re.compile(r"^(M[1-9]|V[0-8])\s+(drawing|pin|label)$", re.IGNORECASE)
MASK_LEFDEF_NAME   = re.compile(r"^(M[1-9]|V[0-8])(\.PIN|\.LABEL)?$")
PROPERTY_NAME      = re.compile(r"^\s*\d+\s*/\s*\d+\s+(.*\S)\s*$")
PROPERTY_SOURCE    = re.compile(r"^\s*(\d+)/(\d+)(@\d+)?\s*$")
LEFDEF_ENTRY       = re.compile(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$")

LISTED_PLACEMENTS = 20


class Refusal(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="GDS of the base release")
    parser.add_argument("--new", required=True, help="GDS of the metal revision")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit, with its layer map")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block cell, which must be the same in both files")
    parser.add_argument("--full", action="store_true",
                        help="flatten both files whole in deep mode, without skipping placements common to both")
    parser.add_argument("--threads", type=int, default=4, help="threads of the deep mode")
    return parser.parse_args()


# ----------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------

def read_layer_map(tech_file):
    """Names of each (layer, datatype) from the kit's layer properties
    and from the LEF/DEF map of its technology file."""
    if not os.path.isfile(tech_file):
        raise Refusal(f"no technology file {tech_file}")
    technology = db.Technology()
    technology.load(tech_file)
    names = collections.defaultdict(list)

    properties_file = os.path.join(os.path.dirname(tech_file), technology.layer_properties_file)
    try:
        root = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Refusal(f"cannot read the layer properties {properties_file}: {error}")
    for entry in root.iter("properties"):
        source = PROPERTY_SOURCE.match(entry.findtext("source") or "")
        name = PROPERTY_NAME.match(entry.findtext("name") or "")
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))].append(("properties", name.group(1)))

    # Each object is held by a name, because the map of a temporary
    # reader configuration is gone before it can be read.
    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        if not line.strip():
            continue
        entry = LEFDEF_ENTRY.match(line)
        if not entry:
            raise Refusal(f"unparsed line in the LEF/DEF layer map of {tech_file}: {line}")
        names[(int(entry.group(2)), int(entry.group(3)))].append(("lefdef", entry.group(1)))

    if not names:
        raise Refusal(f"the layer map of {tech_file} names no layer")
    return names, os.path.basename(properties_file)


def is_mask_layer(entries):
    if not entries:
        return False
    return all((MASK_PROPERTY_NAME if kind == "properties" else MASK_LEFDEF_NAME).match(name)
               for kind, name in entries)


def layer_name(entries):
    for kind, name in entries:
        if kind == "properties":
            return name
    return entries[0][1] if entries else "(not in the layer map)"


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_gds(path):
    if not os.path.isfile(path):
        raise Refusal(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Refusal(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise Refusal(f"{path} has {len(tops)} top cells, not one")
    return layout


def layer_index(layout, key):
    return layout.find_layer(db.LayerInfo(*key))


def placement_key(instance):
    array = instance.cell_inst
    trans = str(instance.dcplx_trans) if array.is_complex() else str(instance.dtrans)
    if array.is_regular_array():
        trans += f" array {array.a} {array.b} {array.na} {array.nb}"
    return instance.cell.name, trans


def text_keys(iterator):
    iterator.shape_flags = db.Shapes.STexts
    keys = collections.Counter()
    for item in iterator.each():
        text = item.shape().text.transformed(item.trans())
        keys[(text.string, text.x, text.y)] += 1
    return keys


def own_texts(cell, index):
    return collections.Counter((shape.text.string, shape.text.x, shape.text.y)
                               for shape in cell.shapes(index).each(db.Shapes.STexts))


# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

def own_content_alike(old, old_cell, new, new_cell, keys):
    for key in keys:
        old_index, new_index = layer_index(old, key), layer_index(new, key)
        old_region = flat_region(old_cell.shapes(old_index)) if old_index is not None else db.Region()
        new_region = flat_region(new_cell.shapes(new_index)) if new_index is not None else db.Region()
        if not (old_region ^ new_region).is_empty():
            return False
        old_texts = own_texts(old_cell, old_index) if old_index is not None else collections.Counter()
        new_texts = own_texts(new_cell, new_index) if new_index is not None else collections.Counter()
        if old_texts != new_texts:
            return False
    return True


def compare_cells(old, new, keys):
    """Names of the cells that both files hold and that differ in their
    own shapes or placements, and of those alike down to every leaf."""
    drawn_differently, alike = set(), set()
    placements = {}
    for cell_index in new.each_cell_bottom_up():
        new_cell = new.cell(cell_index)
        old_cell = old.cell(new_cell.name)
        if old_cell is None:
            continue
        old_placements = collections.Counter(placement_key(instance) for instance in old_cell.each_inst())
        new_placements = collections.Counter(placement_key(instance) for instance in new_cell.each_inst())
        placements[new_cell.name] = (old_placements, new_placements)
        if old_placements != new_placements or not own_content_alike(old, old_cell, new, new_cell, keys):
            drawn_differently.add(new_cell.name)
        elif all(name in alike for name, _ in new_placements):
            alike.add(new_cell.name)
    return drawn_differently, alike, placements


def subtree(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    return {name} | {layout.cell(index).name for index in cell.called_cells()}


def cells_with_layers(layout, keys):
    """Names of the cells that hold shapes on the given layers, their
    own or below."""
    found = set()
    for key in keys:
        index = layer_index(layout, key)
        if index is None:
            continue
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            if not cell.shapes(index).is_empty() or any(layout.cell(child).name in found
                                                        for child in cell.each_child_cell()):
                found.add(cell.name)
    return found


# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

def flat_region(source):
    """A flat copy of the shapes of an iterator or shape list. A region
    built on an iterator reads the layout later, which would then hold
    the scratch cells no more."""
    region = db.Region()
    region.insert(source)
    return region


def differing_parts(layout, top, other, other_top, alike):
    """Scratch cells that hold a cell's own shapes and the placements
    that are not common to both files. A placement common to both, of a
    cell alike in both, adds the same shapes to both sides and is left
    out. One of a cell that is drawn differently takes that cell's own
    scratch cell, since the part the two versions share is again the
    same on both sides."""
    made = {}

    def build(cell, counterpart):
        if cell.name in made:
            return made[cell.name]
        placements = list(cell.each_inst())
        common = collections.Counter(placement_key(instance) for instance in placements)
        common &= collections.Counter(placement_key(instance) for instance in counterpart.each_inst()) \
            if counterpart is not None else collections.Counter()
        scratch = layout.create_cell(f"{cell.name}__differing")
        scratch.copy_shapes(cell)
        for instance in placements:
            key = placement_key(instance)
            if common[key] > 0:
                common[key] -= 1
                if key[0] in alike:
                    continue
                array = instance.cell_inst.dup()
                array.cell_index = build(instance.cell, other.cell(key[0])).cell_index()
                scratch.insert(array)
            else:
                scratch.insert(instance.cell_inst)
        made[cell.name] = scratch
        return scratch

    return build(top, other_top), [cell.cell_index() for cell in made.values()]


def compare_layers_pruned(old, new, keys, alike):
    """Only the shapes that the scratch cells hold are flattened. What
    they leave on one side is then taken against the other side's full
    geometry around it, which gives exactly the flat difference."""
    old_top, new_top = old.top_cell(), new.top_cell()
    old_part, old_scratch = differing_parts(old, old_top, new, new_top, alike)
    new_part, new_scratch = differing_parts(new, new_top, old, old_top, alike)

    results = {}
    for key in keys:
        old_index, new_index = layer_index(old, key), layer_index(new, key)
        old_region = flat_region(old_part.begin_shapes_rec(old_index)) if old_index is not None else db.Region()
        new_region = flat_region(new_part.begin_shapes_rec(new_index)) if new_index is not None else db.Region()
        only_old = beyond(old_region - new_region, new, new_top, new_index).merged()
        only_new = beyond(new_region - old_region, old, old_top, old_index).merged()
        old_texts = text_keys(old_part.begin_shapes_rec(old_index)) if old_index is not None else collections.Counter()
        new_texts = text_keys(new_part.begin_shapes_rec(new_index)) if new_index is not None else collections.Counter()
        results[key] = (only_old, only_new, old_texts - new_texts, new_texts - old_texts)
    old.delete_cells(old_scratch)
    new.delete_cells(new_scratch)
    return results


def beyond(region, layout, top, index):
    """The part of a region that the full geometry of another file does
    not cover on the same layer."""
    if region.is_empty() or index is None:
        return region
    boxes = db.Region()
    for polygon in region.each():
        boxes.insert(polygon.bbox())
    return region - flat_region(db.RecursiveShapeIterator(layout, top, index, boxes, False))


def flat_copy(deep_region):
    """A flat region, which outlives the deep shape store."""
    region = db.Region()
    region.insert(deep_region.flatten())
    return region.merged()


def compare_layers_full(old, new, keys, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    results = {}
    for key in keys:
        old_index, new_index = layer_index(old, key), layer_index(new, key)
        old_region = db.Region(old.top_cell().begin_shapes_rec(old_index), store) if old_index is not None else db.Region()
        new_region = db.Region(new.top_cell().begin_shapes_rec(new_index), store) if new_index is not None else db.Region()
        only_old = flat_copy(old_region - new_region)
        only_new = flat_copy(new_region - old_region)
        old_texts = text_keys(old.top_cell().begin_shapes_rec(old_index)) if old_index is not None else collections.Counter()
        new_texts = text_keys(new.top_cell().begin_shapes_rec(new_index)) if new_index is not None else collections.Counter()
        results[key] = (only_old, only_new, old_texts - new_texts, new_texts - old_texts)
    return results


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def main():
    arguments = parse_arguments()
    faults = []
    started = time.time()
    try:
        names, properties_file = read_layer_map(arguments.tech)
        old = read_gds(arguments.old)
        new = read_gds(arguments.new)
    except Refusal as error:
        print(f"FAIL  {error}")
        print("MASK LAYERS FAIL: the comparison did not run")
        return 1
    if abs(old.dbu - new.dbu) > 1e-12:
        print(f"FAIL  database units differ: {old.dbu} in the old, {new.dbu} in the new")
        print("MASK LAYERS FAIL: the comparison did not run")
        return 1
    read_seconds = time.time() - started

    old_top, new_top = old.top_cell(), new.top_cell()
    print(f"old  {arguments.old}: top cell {old_top.name}, {old.cells()} cells")
    print(f"new  {arguments.new}: top cell {new_top.name}, {new.cells()} cells")
    print(f"layer map: {properties_file} and the LEF/DEF map of {os.path.basename(arguments.tech)}, "
          f"{len(names)} layers named")
    print("mask layers: M1 to M9 and V0 to V8 in drawing, pin and label purposes, by every name the map gives")
    if old_top.name != new_top.name:
        faults.append(f"top cell {old_top.name} in the old, {new_top.name} in the new")

    # Cells
    step = time.time()
    keys = sorted({(info.layer, info.datatype) for layout in (old, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    mask = {key: is_mask_layer(names.get(key, [])) for key in keys}
    drawn_differently, alike, placements = compare_cells(old, new, keys)
    old_names = {cell.name for cell in old.each_cell()}
    new_names = {cell.name for cell in new.each_cell()}
    cell_seconds = time.time() - step

    # Layers
    step = time.time()
    if arguments.full:
        results = compare_layers_full(old, new, keys, arguments.threads)
    else:
        results = compare_layers_pruned(old, new, keys, alike)
    layer_seconds = time.time() - step

    area = old.dbu * old.dbu
    print()
    print(f"{'layer':<9} {'name':<22} {'class':<6} {'only old':>9} {'only new':>9} "
          f"{'old um2':>10} {'new um2':>10} {'texts old':>10} {'texts new':>10}")
    changed_mask = []
    for key in keys:
        only_old, only_new, texts_old, texts_new = results[key]
        kind = "mask" if mask[key] else "base"
        counts = (only_old.count(), only_new.count(), sum(texts_old.values()), sum(texts_new.values()))
        print(f"{key[0]:>3}/{key[1]:<5} {layer_name(names.get(key, [])):<22} {kind:<6} {counts[0]:>9} {counts[1]:>9} "
              f"{only_old.area() * area:>10.3f} {only_new.area() * area:>10.3f} {counts[2]:>10} {counts[3]:>10}")
        if any(counts):
            if mask[key]:
                changed_mask.append(layer_name(names.get(key, [])))
            else:
                where = only_new.bbox() if not only_new.is_empty() else only_old.bbox()
                faults.append(f"base layer {key[0]}/{key[1]} ({layer_name(names.get(key, []))}) differs: "
                              f"{counted(counts[0], 'shape')} and {counted(counts[2], 'text')} only in the old, "
                              f"{counted(counts[1], 'shape')} and {counted(counts[3], 'text')} only in the new"
                              + (f", within {where.to_dtype(old.dbu)} um" if not where.empty() else ""))

    # Cell definitions
    print()
    print(f"cells: {len(old_names)} in the old, {len(new_names)} in the new, {len(old_names & new_names)} in both")
    print(f"cells drawn differently: {' '.join(sorted(drawn_differently)) or 'none'}")
    print(f"cells only in the old: {' '.join(sorted(old_names - new_names)) or 'none'}")
    print(f"cells only in the new: {' '.join(sorted(new_names - old_names)) or 'none'}")

    # Placements of cells with base-layer shapes must stay as they were.
    base_cells = cells_with_layers(old, [key for key in keys if not mask[key]]) | \
                 cells_with_layers(new, [key for key in keys if not mask[key]])
    if old_top.name == new_top.name:
        old_placements, new_placements = placements[new_top.name]
    else:
        old_placements = collections.Counter(placement_key(instance) for instance in old_top.each_inst())
        new_placements = collections.Counter(placement_key(instance) for instance in new_top.each_inst())
    moved = [("old", key) for key in sorted(old_placements - new_placements) if key[0] in base_cells] + \
            [("new", key) for key in sorted(new_placements - old_placements) if key[0] in base_cells]
    print(f"placements in the top: {sum((old_placements - new_placements).values())} only in the old, "
          f"{sum((new_placements - old_placements).values())} only in the new, "
          f"{len(moved)} of them of cells with base-layer shapes")
    for side, (name, trans) in moved[:LISTED_PLACEMENTS]:
        faults.append(f"{name} is placed at {trans} um only in the {side} top")
    if len(moved) > LISTED_PLACEMENTS:
        faults.append(f"{len(moved) - LISTED_PLACEMENTS} more placements of base-layer cells differ")

    # Hardened blocks
    for block in arguments.block:
        old_cells, new_cells = subtree(old, block), subtree(new, block)
        if old_cells is None or new_cells is None:
            faults.append(f"block {block} is missing from the {'old' if old_cells is None else 'new'} file")
            continue
        if old_cells != new_cells:
            faults.append(f"block {block} holds other cells: {' '.join(sorted(old_cells - new_cells)) or 'none'} "
                          f"only in the old, {' '.join(sorted(new_cells - old_cells)) or 'none'} only in the new")
        differing = sorted(old_cells & new_cells & drawn_differently)
        if differing:
            faults.append(f"block {block} is drawn differently in {counted(len(differing), 'cell')}: "
                          f"{' '.join(differing[:10])}")
        if not differing and old_cells == new_cells:
            print(f"block {block}: {len(new_cells)} cells, alike in both files")

    total_seconds = time.time() - started
    print(f"runtime: read {read_seconds:.1f} s, cells {cell_seconds:.1f} s, layers {layer_seconds:.1f} s "
          f"({'full deep mode' if arguments.full else 'common placements skipped'}), total {total_seconds:.1f} s")

    print()
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"MASK LAYERS FAIL: {counted(len(faults), 'fault')}")
        return 1
    print(f"MASK LAYERS PASS: {len(changed_mask)} metal and via layers differ "
          f"({', '.join(changed_mask) or 'none'}), no base layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
