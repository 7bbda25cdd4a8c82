#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as kdb

METAL_OR_VIA = re.compile(r"^[MV]\d+\b")


# LAYER NAMES
# The technology's layer map names the routing layers and their pins and
# labels, and the layer properties name the rest.
def layer_names(tech_dir):
    names = {}
    with open(os.path.join(tech_dir, "asap7.lyp")) as lyp:
        for block in re.findall(r"<properties>(.*?)</properties>", lyp.read(), re.DOTALL):
            name = re.search(r"<name>(.*?)</name>", block)
            source = re.search(r"<source>\s*(\d+)/(\d+)", block)
            if name and source:
                label = re.sub(r"^\d+\s*/\s*\d+\s+", "", name.group(1)).strip()
                names[(int(source.group(1)), int(source.group(2)))] = label
    with open(os.path.join(tech_dir, "asap7.lyt")) as lyt:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lyt.read()):
            names[(int(layer), int(datatype))] = name
    if not names:
        raise RuntimeError("no layer names in " + tech_dir)
    return names


def describe(key, names):
    number = "%d/%d" % key
    return "%s (%s)" % (names[key], number) if key in names else number


def is_metal_or_via(key, names):
    return key in names and bool(METAL_OR_VIA.match(names[key]))


# CELL INSTANCES
# The key of a placement is its cell's name, its transformation and its
# array steps. A plain transformation serves as a key itself, because
# writing two million of them as text took half a minute.
def instance_key(instance, names):
    placement = instance.cell_inst
    trans = placement.cplx_trans.to_s() if placement.is_complex() else placement.trans
    if placement.is_regular_array():
        return (names[placement.cell_index], trans, placement.a.to_s(), placement.b.to_s(), placement.na, placement.nb)
    return (names[placement.cell_index], trans)


def cell_names(layout):
    return {cell.cell_index(): cell.name for cell in layout.each_cell()}


def placements(instance):
    trans = instance.cplx_trans
    if not instance.is_regular_array():
        return [trans]
    return [kdb.ICplxTrans(instance.a * i + instance.b * j) * trans
            for i in range(instance.na) for j in range(instance.nb)]


# A cell differs when its own shapes or its child instances differ, or when
# a cell below it differs.
def changed_cells(base, new, base_keys, new_keys):
    changed = set()
    base_names = cell_names(base)
    new_names = cell_names(new)
    for cell in base.each_cell():
        if cell.cell_index() == base.top_cell().cell_index():
            continue
        other = new.cell(cell.name)
        if other is None or other.cell_index() == new.top_cell().cell_index():
            continue
        for key in base_keys | new_keys:
            first = base.find_layer(*key)
            second = new.find_layer(*key)
            region = kdb.Region(cell.shapes(first)) if first is not None else kdb.Region()
            other_region = kdb.Region(other.shapes(second)) if second is not None else kdb.Region()
            texts = text_set(cell, first)
            other_texts = text_set(other, second)
            if not (region ^ other_region).is_empty() or texts != other_texts:
                changed.add(cell.name)
                break
        children = Counter(instance_key(instance, base_names) for instance in cell.each_inst())
        other_children = Counter(instance_key(instance, new_names) for instance in other.each_inst())
        if children != other_children:
            changed.add(cell.name)

    growing = True
    while growing:
        growing = False
        for layout in (base, new):
            top = layout.top_cell().cell_index()
            for cell in layout.each_cell():
                if cell.name in changed or cell.cell_index() == top:
                    continue
                if any(instance.cell.name in changed for instance in cell.each_inst()):
                    changed.add(cell.name)
                    growing = True
    return changed


def text_set(cell, layer):
    if layer is None:
        return set()
    return {(text.string, text.x, text.y) for text in kdb.Texts(cell.shapes(layer)).each()}


def top_instances(layout):
    names = cell_names(layout)
    return Counter(instance_key(instance, names) for instance in layout.top_cell().each_inst())


# Instances of a changed cell count as not in both files.
def only_instances(layout, only, changed):
    found = []
    if not only and not changed:
        return found
    names = cell_names(layout)
    for instance in layout.top_cell().each_inst():
        if names[instance.cell_index] in changed:
            found.append(instance)
            continue
        key = instance_key(instance, names)
        if only.get(key, 0) > 0:
            only[key] -= 1
            found.append(instance)
    return found


# LAYER COMPARISON
# The top cell's own shapes and the instances that are not in both files
# are compared flat. Where the two differ, shapes of the common instances
# are taken off, since they are drawn in both files.
def flat_region(layout, layer, instances, cache):
    top = layout.top_cell()
    region = kdb.Region(top.shapes(layer)) if layer is not None else kdb.Region()
    if layer is None:
        return region
    for instance in instances:
        index = instance.cell_index
        if (index, layer) not in cache:
            cache[(index, layer)] = kdb.Region(layout.cell(index).begin_shapes_rec(layer))
        cell_region = cache[(index, layer)]
        if cell_region.is_empty():
            continue
        for trans in placements(instance):
            region.insert(cell_region.transformed(trans))
    return region


def common_cover(layout, layer, area, uncommon):
    cover = kdb.Region()
    if layer is None or area.is_empty():
        return cover
    names = cell_names(layout)
    shapes = kdb.RecursiveShapeIterator(layout, layout.top_cell(), layer, area, True)
    while not shapes.at_end():
        path = shapes.path()
        if path and instance_key(path[0].inst(), names) not in uncommon:
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cover.insert(shape.polygon.transformed(shapes.trans()))
        shapes.next()
    return cover


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--tech", required=True, help="KLayout folder of the derived platform")
    parser.add_argument("--report", help="short report of the differing layers")
    args = parser.parse_args()
    start = time.time()
    lines = []

    def say(line):
        print(line)
        lines.append(line)

    try:
        names = layer_names(args.tech)
        base = kdb.Layout()
        base.read(args.base)
        new = kdb.Layout()
        new.read(args.new)
        for path, layout in ((args.base, base), (args.new, new)):
            if len(layout.top_cells()) != 1:
                raise RuntimeError("%s has %d top cells, expected one" % (path, len(layout.top_cells())))
        if abs(base.dbu - new.dbu) > 1e-12:
            raise RuntimeError("database units differ: %g and %g um" % (base.dbu, new.dbu))
    except Exception as error:
        say("FAIL masks cannot compare %s with %s: %s" % (args.base, args.new, error))
        return 1
    say("INFO masks base %s, new %s, read in %.0f s" % (args.base, args.new, time.time() - start))

    base_keys = {(info.layer, info.datatype) for info in (base.get_info(i) for i in base.layer_indexes())}
    new_keys = {(info.layer, info.datatype) for info in (new.get_info(i) for i in new.layer_indexes())}

    # CELLS AND INSTANCES
    changed = changed_cells(base, new, base_keys, new_keys)
    if changed:
        say("INFO masks %d cells differ in content: %s" % (len(changed), ", ".join(sorted(changed)[:10])))
    base_count = top_instances(base)
    new_count = top_instances(new)
    if base_count == new_count:
        only_base = only_new = Counter()
    else:
        only_base = base_count - new_count
        only_new = new_count - base_count
    base_uncommon = only_instances(base, Counter(only_base), changed)
    new_uncommon = only_instances(new, Counter(only_new), changed)
    masters = Counter(instance.cell.name for instance in base_uncommon + new_uncommon)
    say("INFO masks top cell: %d instances only in base, %d only in new, %d of changed cells in each%s" % (
        sum(only_base.values()), sum(only_new.values()),
        sum(1 for instance in base_uncommon if instance.cell.name in changed),
        (" (" + ", ".join("%s %d" % item for item in masters.most_common(8)) + ")") if masters else ""))
    base_names = cell_names(base)
    uncommon = {instance_key(instance, base_names) for instance in base_uncommon}

    # LAYERS
    metal = []
    other = []
    base_cache = {}
    new_cache = {}
    square = base.dbu * base.dbu
    for key in sorted(base_keys | new_keys):
        first = base.find_layer(*key)
        second = new.find_layer(*key)
        difference = flat_region(base, first, base_uncommon, base_cache) ^ \
            flat_region(new, second, new_uncommon, new_cache)
        if not difference.is_empty():
            difference -= common_cover(base, first, difference, uncommon)
        texts = text_set(base.top_cell(), first) ^ text_set(new.top_cell(), second)
        if difference.is_empty() and not texts:
            continue
        difference.merge()
        figure = "%d polygons, %.4g um2" % (difference.count(), difference.area() * square)
        if texts:
            figure += ", %d labels" % len(texts)
        if is_metal_or_via(key, names):
            metal.append(names[key])
            say("INFO masks metal %s differs: %s" % (describe(key, names), figure))
        else:
            other.append(describe(key, names))
            say("FAIL masks base layer %s differs: %s" % (describe(key, names), figure))

    elapsed = time.time() - start
    if other:
        say("FAIL masks base layers differ: %s (%.0f s)" % (", ".join(other), elapsed))
    elif metal:
        say("PASS masks only metal and via layers differ: %s (%.0f s)" % (", ".join(metal), elapsed))
    else:
        say("PASS masks no layer differs (%.0f s)" % elapsed)

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if other else 0


if __name__ == "__main__":
    sys.exit(main())
