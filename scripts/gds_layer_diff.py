#!/usr/bin/env python3
"""Which layers of two GDS files differ; a layer that changes outside --may-change fails."""
import argparse
import collections
import sys

import klayout.db as kdb


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("FAIL %s: %s" % (path, error))
    return layout


def cell_layers(layout, cache, index):
    if index not in cache:
        held = set()
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            if not cell.bbox_per_layer(layer).empty():
                info = layout.get_info(layer)
                held.add((info.layer, info.datatype))
        cache[index] = held
    return cache[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--may-change", nargs="*", default=[], help="layer/datatype or layer (any datatype)")
    options = parser.parse_args()

    layouts = [read(options.before), read(options.after)]
    changes = collections.Counter()
    other = []
    current = {"layer": None}
    caches = ({}, {})

    def shape_differs(*_):
        changes[current["layer"]] += 1

    def instance_differs(side):
        def handler(instance, _property_id):
            for layer in cell_layers(layouts[side], caches[side], instance.cell_index):
                changes[layer] += max(1, instance.size())
        return handler

    def begin_layer(info, _index_a, _index_b):
        current["layer"] = (info.layer, info.datatype)

    def layer_in_one(side):
        def handler(info):
            other.append("layer %d/%d only in %s" % (info.layer, info.datatype, ("before", "after")[side]))
        return handler

    def cell_in_one(side):
        def handler(cell):
            other.append("cell %s only in %s" % (cell.name, ("before", "after")[side]))
        return handler

    diff = kdb.LayoutDiff()
    diff.on_begin_layer = begin_layer
    for event in ("polygon", "box", "path", "text", "edge", "edge_pair", "point"):
        for side in ("a", "b"):
            name = "on_%s_in_%s_only" % (event, side)
            if hasattr(diff, name):
                setattr(diff, name, shape_differs)
    diff.on_instance_in_a_only = instance_differs(0)
    diff.on_instance_in_b_only = instance_differs(1)
    diff.on_layer_in_a_only = layer_in_one(0)
    diff.on_layer_in_b_only = layer_in_one(1)
    diff.on_cell_in_a_only = cell_in_one(0)
    diff.on_cell_in_b_only = cell_in_one(1)
    diff.on_dbu_differs = lambda a, b: other.append("database unit %g and %g" % (a, b))
    diff.compare(layouts[0], layouts[1], kdb.LayoutDiff.SmartCellMapping | kdb.LayoutDiff.Verbose)

    allowed = set()
    for spec in options.may_change:
        allowed.add(tuple(int(part) for part in spec.split("/")) if "/" in spec else (int(spec), None))

    def may_change(layer):
        return layer in allowed or (layer[0], None) in allowed

    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    failed = bool(other)
    for layer in sorted(layers):
        count = changes.get(layer, 0)
        if count == 0:
            verdict = "same"
        elif may_change(layer):
            verdict = "changed (%d shapes or instances)" % count
        else:
            verdict = "FAIL changed (%d shapes or instances), not a layer that may change" % count
            failed = True
        print("layer %3d/%-3d %s" % (layer[0], layer[1], verdict))
    for line in other:
        print("FAIL " + line)
    changed = sorted(layer for layer in layers if changes.get(layer, 0))
    print("%s: %d of %d layers changed: %s" % ("FAIL" if failed else "pass", len(changed), len(layers),
                                              " ".join("%d/%d" % layer for layer in changed) or "none"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
