#!/usr/bin/env python3
# =============================================================================
# gds_merge.py : stream the final DEF with the kit's cell layouts
# =============================================================================

import argparse
import os
import sys

import klayout.db as db

METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16


def parse_arguments():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A")
    cells = os.path.join(root, "build", "cells")
    parser = argparse.ArgumentParser(description="Merge the final DEF with the kit's GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[
        os.path.join(pdk, "libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"),
        os.path.join(cells, "sky130_fd_sc_hd.lef"),
        os.path.join(cells, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
    ])
    parser.add_argument("--gds", action="append", default=[
        os.path.join(pdk, "libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"),
        os.path.join(pdk, "libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"),
    ])
    parser.add_argument("--map", default=os.path.join(pdk, "libs.tech/klayout/tech/sky130A.map"))
    return parser.parse_args()


def read_def(arguments):
    for path in [arguments.def_file, arguments.map] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing input {path}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = arguments.gds
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


# -----------------------------------------------------------------------------
# Checks on the merged layout
# -----------------------------------------------------------------------------
def top_cell(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: expected one top cell, found {[cell.name for cell in tops]}")
    return tops[0]


def check_masters(layout, top):
    # A master without shapes or children lost its layout in the merge
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} masters, such as {sorted(empty)[:5]}")


# -----------------------------------------------------------------------------
# Pin shapes
# -----------------------------------------------------------------------------
# Block pins must also be drawing metal, or the upper level's wires stop short
# of them and the deck sees no connection.
def copy_pins_to_drawing(layout, top):
    copied = 0
    for layer_number in METAL_LAYERS.values():
        pin_index = layout.find_layer(layer_number, PIN)
        if pin_index is None:
            continue
        drawing_index = layout.layer(layer_number, DRAWING)
        pins = db.Region(top.shapes(pin_index))
        drawing = db.Region(top.shapes(drawing_index))
        missing = pins - drawing
        if not missing.is_empty():
            top.shapes(drawing_index).insert(missing)
            copied += missing.count()
    return copied


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    top = top_cell(layout)

    called = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in called:
            layout.delete_cell(cell.cell_index())

    check_masters(layout, top)
    copied = copy_pins_to_drawing(layout, top)

    layout.write(arguments.out)
    print(f"gds_merge: {arguments.out} top {top.name}, {len(called) - 1} masters, "
          f"{copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
