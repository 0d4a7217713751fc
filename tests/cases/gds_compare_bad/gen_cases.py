#!/usr/bin/env python3
"""Generator of the GDS inputs for the GDS comparison test."""

import os
import shutil
import sys

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
NWELL = (31, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
UNKNOWN = (255, 0)
NAME_PROPERTY = 1


def draw(layout, cell, layer, *boxes):
    index = layout.layer(*layer)
    for box in boxes:
        cell.shapes(index).insert(kdb.Box(*box))


def place(layout, parent, child, x, y, name, rotation=kdb.Trans.R0):
    inst = parent.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans(rotation, x, y)))
    if name:
        inst.set_property(NAME_PROPERTY, name)
    return inst


def standard_cell(layout, name, gates):
    cell = layout.create_cell(name)
    width = 480 + 480 * gates
    draw(layout, cell, NWELL, (-310, 1900, width + 310, 4100))
    draw(layout, cell, ACTIV, (240, 300, width - 240, 1200), (240, 2400, width - 240, 3400))
    draw(layout, cell, GATPOLY, *[(480 * gate + 400, 200, 480 * gate + 530, 3500) for gate in range(1, gates + 1)])
    draw(layout, cell, CONT, (320, 600, 480, 760), (320, 2800, 480, 2960))
    draw(layout, cell, METAL1, (0, -220, width, 220), (0, 3560, width, 4000), (300, 500, 500, 3100))
    cell.shapes(layout.layer(*METAL1_TEXT)).insert(kdb.Text("Y", kdb.Trans(400, 1800)))
    return cell


def build(variant):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tdec_top")

    # Draw the leaf cells
    inv = standard_cell(layout, "inv", 1)
    nand = standard_cell(layout, "nand", 2)
    fill = layout.create_cell("fill")
    draw(layout, fill, NWELL, (-310, 1900, 790, 4100))
    draw(layout, fill, ACTIV, (120, 2400, 360, 3400))
    draw(layout, fill, METAL1, (0, -220, 480, 220), (0, 3560, 480, 4000))
    via = layout.create_cell("via12")
    draw(layout, via, METAL1, (-100, -100, 100, 100))
    draw(layout, via, VIA1, (-95, -95, 95, 95))
    draw(layout, via, METAL2, (-100, -150, 100, 150))
    bit = layout.create_cell("bit")
    draw(layout, bit, ACTIV, (100, 100, 1100, 500))
    draw(layout, bit, GATPOLY, (500, 0, 630, 600))
    draw(layout, bit, CONT, (200, 220, 360, 380))

    # Draw a macro with an array of bit cells
    macro = layout.create_cell("macro")
    pitch = 1250 if variant == "array" else 1200
    macro.insert(kdb.CellInstArray(bit.cell_index(), kdb.Trans(0, 0), kdb.Vector(pitch, 0), kdb.Vector(0, 700), 8, 4))
    draw(layout, macro, METAL2, (0, 2900, 9600, 3100))

    # Apply the cell changes of a case
    if variant == "poly":
        nand.shapes(layout.layer(*GATPOLY)).clear()
        draw(layout, nand, GATPOLY, (880, 200, 1010, 3500), (1360, 200, 1500, 3500))
    if variant == "split":
        inv.shapes(layout.layer(*ACTIV)).clear()
        draw(layout, inv, ACTIV, (240, 300, 500, 1200), (500, 300, 720, 1200), (240, 2400, 720, 3400))

    # Place the row of cells in the top
    row = [("u1", inv, 0), ("u2", nand, 960), ("fill_1", fill, 2400), ("u3", inv, 2880), ("fill_2", fill, 3840),
           ("fill_3", fill, 4320)]
    for name, cell, x in row:
        if variant == "removed" and name == "fill_3":
            continue
        if variant == "moved" and name == "u2":
            x += 5
        rotation = kdb.Trans.M0 if variant == "mirrored" and name == "u1" else kdb.Trans.R0
        place(layout, top, cell, x, 0, name, rotation)
    place(layout, top, macro, 0, 6000, "u_mem")
    if variant == "extra":
        spare = standard_cell(layout, "spare_inv", 1)
        place(layout, top, spare, 4800, 0, "spare_0")

    # Route the top on Metal1 and Metal2
    draw(layout, top, METAL1, (300, 1500, 3300, 1700))
    draw(layout, top, METAL2, (1000, 1400, 1200, 5000))
    place(layout, top, via, 1100, 1600, "")
    if variant == "good":
        draw(layout, top, METAL2, (3100, 1400, 3300, 5000))
        place(layout, top, via, 3200, 1600, "")
        top.shapes(layout.layer(*METAL1)).clear()
        draw(layout, top, METAL1, (300, 1500, 3800, 1700))
    if variant == "unknown":
        draw(layout, top, UNKNOWN, (0, 0, 100, 100))
    return layout


def write_tables(folder):
    with open(os.path.join(folder, "broken.lyp"), "w") as stream:
        stream.write("<?xml version='1.0' encoding='UTF-8'?>\n<layer-properties>\n <properties>\n  <name>Activ")
    with open(os.path.join(folder, "metal_only.lyp"), "w") as stream:
        stream.write("<?xml version='1.0' encoding='UTF-8'?>\n<layer-properties>\n")
        for name, source in (("Metal1.drawing", "8/0"), ("Via1.drawing", "19/0"), ("Metal2.drawing", "10/0"),
                             ("Metal1.text", "8/25")):
            stream.write(f" <properties>\n  <name>{name}</name>\n  <source>{source}</source>\n </properties>\n")
        stream.write("</layer-properties>\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # Write each case
    for variant in ("base", "good", "split", "moved", "mirrored", "poly", "removed", "extra", "array", "unknown"):
        build(variant).write(os.path.join(folder, f"{variant}.gds"))
    shutil.copyfile(os.path.join(folder, "base.gds"), os.path.join(folder, "base_copy.gds"))

    # Write the base layout again on a finer database unit
    layout = build("base")
    layout.dbu = 0.0005
    layout.transform(kdb.ICplxTrans(2.0))
    layout.write(os.path.join(folder, "dbu.gds"))

    write_tables(folder)
    print(f"gds compare cases: written to {folder}")


if __name__ == "__main__":
    main()
