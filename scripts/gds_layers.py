#!/usr/bin/env python3
# =============================================================================
# gds_layers.py : two GDS files compared layer by layer
# =============================================================================

import argparse
import multiprocessing
import os
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# A metal-only change may redraw mcon, met1 to met4 and the vias between
# them. Every other layer, via4 and met5 included, must stay as it was.
MCON = (67, 44)
VIA4 = (71, 44)
CHANGEABLE_LAYERS = {68, 69, 70, 71}

# Layer numbers of li1 up to met5, on which the router's via cells are drawn
WIRING_LAYERS = {67, 68, 69, 70, 71, 72}

NAMES = {
    (64, 20): "nwell", (64, 16): "nwell.pin", (64, 5): "nwell.label", (64, 44): "pwell",
    (64, 59): "pwell.label", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly",
    (66, 44): "licon", (67, 20): "li1", (67, 16): "li1.pin", (67, 5): "li1.label",
    (67, 44): "mcon", (68, 20): "met1", (68, 16): "met1.pin", (68, 5): "met1.label",
    (68, 44): "via", (69, 20): "met2", (69, 16): "met2.pin", (69, 5): "met2.label",
    (69, 44): "via2", (70, 20): "met3", (70, 16): "met3.pin", (70, 5): "met3.label",
    (70, 44): "via3", (71, 20): "met4", (71, 16): "met4.pin", (71, 5): "met4.label",
    (71, 44): "via4", (72, 20): "met5", (72, 16): "met5.pin", (72, 5): "met5.label",
    (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (78, 44): "hvtp",
    (81, 4): "areaid.sc", (235, 4): "prBoundary",
}

MAX_JOBS = 8
ADDED_SHAPE_UM = 1.0


def may_change(key):
    return key == MCON or (key[0] in CHANGEABLE_LAYERS and key != VIA4)


def layer_name(key):
    return "%d/%d %s" % (key[0], key[1], NAMES.get(key, ""))


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        raise RuntimeError("no file %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells, not one" % (path, len(tops)))
    return layout, tops[0]


def layer_keys(layout):
    return set((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return index if index is not None else layout.insert_layer(db.LayerInfo(key[0], key[1]))


def add_shape(layout, top, key):
    # A square on the given layer just inside the lower left corner of the
    # layout, for the bad case
    box = top.bbox()
    size = int(round(ADDED_SHAPE_UM / layout.dbu))
    corner = db.Point(box.left + size, box.bottom + size)
    top.shapes(layer_index(layout, key)).insert(db.Box(corner, corner + db.Vector(size, size)))


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
# The two layouts are read once and shared with the worker processes by
# fork. KLayout's Python calls hold the interpreter lock, so threads would
# run one at a time. A worker that dies fails the whole comparison.
LAYOUTS = {}


def compare_layers(keys):
    start, start_top, final, final_top = LAYOUTS["start"], LAYOUTS["start_top"], LAYOUTS["final"], LAYOUTS["final_top"]
    store = db.DeepShapeStore()
    results = []
    for key in keys:
        start_index = layer_index(start, key)
        final_index = layer_index(final, key)
        before = db.Region(start.begin_shapes(start_top, start_index), store)
        after = db.Region(final.begin_shapes(final_top, final_index), store)
        difference = before ^ after

        # Texts become small squares, so that a moved or lost label shows
        before_texts = db.Texts(start.begin_shapes(start_top, start_index), store)
        after_texts = db.Texts(final.begin_shapes(final_top, final_index), store)
        text_difference = before_texts.polygons(1) ^ after_texts.polygons(1)

        results.append((key, difference.area() * start.dbu * start.dbu, difference.count(), before.count(),
                        after.count(), text_difference.count(), before_texts.count(), after_texts.count()))
    return results


def classify_cells(layout, top):
    # Cells drawn on li1 and the layers above it alone, such as the router's
    # vias, and all other cells. A contact's via cell carries an li1 pad, so
    # instances of the first kind are left to the layer comparison, which
    # still holds li1, via4 and met5 to the start.
    wiring = set()
    placed = set()
    keys = dict((index, (layout.get_info(index).layer, layout.get_info(index).datatype))
                for index in layout.layer_indexes())
    for index in top.called_cells():
        cell = layout.cell(index)
        drawn = [key for layer, key in keys.items() if not cell.bbox(layer).empty()]
        if drawn and all(key[0] in WIRING_LAYERS for key in drawn):
            wiring.add(cell.name)
        else:
            placed.add(cell.name)
    return wiring, placed


def instance_keys(layout, top, skip):
    keys = Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in skip:
            continue
        key = (name, instance.cplx_trans.to_s())
        if instance.is_regular_array():
            key += (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
        keys[key] += 1
    return keys


def compare_instances(skip):
    before = instance_keys(LAYOUTS["start"], LAYOUTS["start_top"], skip)
    after = instance_keys(LAYOUTS["final"], LAYOUTS["final_top"], skip)
    return sum(before.values()), sorted((before - after).elements()), sorted((after - before).elements())


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and their placed cells.")
    parser.add_argument("--start", required=True, help="GDS before the metal-only change")
    parser.add_argument("--final", required=True, help="GDS after the metal-only change")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help="worker processes, at most %d" % MAX_JOBS)
    parser.add_argument("--add-shape", metavar="LAYER/DATATYPE",
                        help="add a 1 um square on this layer to the final layout after reading it (bad case)")
    options = parser.parse_args()
    began = time.time()

    try:
        if not 1 <= options.jobs <= MAX_JOBS:
            raise RuntimeError("--jobs must be 1 to %d" % MAX_JOBS)
        start, start_top = read_layout(options.start)
        final, final_top = read_layout(options.final)
        if abs(start.dbu - final.dbu) > 1e-12:
            raise RuntimeError("database units differ: %g and %g um" % (start.dbu, final.dbu))
        if options.add_shape:
            layer, datatype = (int(value) for value in options.add_shape.split("/"))
            add_shape(final, final_top, (layer, datatype))
        keys = sorted(layer_keys(start) | layer_keys(final))
        for key in keys:
            layer_index(start, key)
            layer_index(final, key)
        start_wiring, start_placed = classify_cells(start, start_top)
        final_wiring, final_placed = classify_cells(final, final_top)
        skip = (start_wiring | final_wiring) - start_placed - final_placed
        read_seconds = time.time() - began

        LAYOUTS.update(start=start, start_top=start_top, final=final, final_top=final_top)
        chunks = [keys[number::options.jobs] for number in range(options.jobs)]
        with ProcessPoolExecutor(options.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
            instances = pool.submit(compare_instances, skip)
            results = [result for chunk in pool.map(compare_layers, chunks) for result in chunk]
            placed, lost, gained = instances.result()
    except Exception as error:
        print("FAIL   cannot compare: %s" % error)
        print("gds_layers: FAIL, %.1f s" % (time.time() - began))
        return 1

    # One line per layer that differs. A layer whose shapes are counted
    # differently but whose XOR and texts are empty draws the same mask: a
    # contact taken off a pin removes its li1 pad, which lies inside the pin.
    changed = []
    frozen = []
    for key, area, pieces, before, after, text_pieces, before_texts, after_texts in sorted(results):
        if not pieces and before == after and not text_pieces and before_texts == after_texts:
            continue
        allowed = may_change(key)
        same = not pieces and not text_pieces
        if not same:
            (changed if allowed else frozen).append(key)
        status = "SAME" if same else "DIFF" if allowed else "FAIL"
        print("%-6s %-18s XOR %.4f um2 in %d polygons, shapes %d -> %d, texts %d -> %d at %d differing places%s"
              % (status, layer_name(key), area, pieces, before, after, before_texts, after_texts, text_pieces,
                 ", same geometry" if same else "" if allowed else ", must not change"))

    failed = bool(frozen or lost or gained or start_top.name != final_top.name)
    if start_top.name != final_top.name:
        print("FAIL   top cell %s in %s, %s in %s" % (start_top.name, options.start, final_top.name, options.final))
    if lost or gained:
        print("FAIL   placed instances: %d of %d lost, %d gained%s%s"
              % (len(lost), placed, len(gained),
                 "; lost %s" % ", ".join("%s %s" % item[:2] for item in lost[:3]) if lost else "",
                 "; gained %s" % ", ".join("%s %s" % item[:2] for item in gained[:3]) if gained else ""))

    print("gds_layers: %s, %d layers compared, changed on mcon, metal and via layers: %s, changed on layers that must "
          "stay: %s, %d placed instances %s, %d wiring cells judged by their layers, read %.1f s, total %.1f s with %d "
          "processes"
          % ("FAIL" if failed else "PASS", len(keys), " ".join("%d/%d" % key for key in changed) or "none",
             " ".join("%d/%d" % key for key in frozen) or "none", placed, "differ" if lost or gained else "identical",
             len(skip), read_seconds, time.time() - began, options.jobs))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
