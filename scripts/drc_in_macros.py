#!/usr/bin/env python3
"""Place each DRC marker of the top against the kit's SRAMs.

The sign-off command takes the kit's SRAMs for black boxes at the level that
places them, but it checks the SRAMs that lie inside a hardened engine when it
checks the top's GDS, and the kit's own deck checks them all. This script
reads the top's DRC report (a KLayout report database), the top's DEF (where
each engine and each of the top's SRAMs lies), the engine's DEF (where each
SRAM lies in it) and the SRAMs' LEFs (their sizes), and sorts every marker
into one that lies wholly inside an SRAM, of an engine or of the top, and one
that does not. An SRAM placed with a quarter turn (E, W, FE, FW) has its
width and height swapped. It passes only when every marker lies inside such
an SRAM. It fails on a missing file, a report without markers or categories,
a marker whose place it can't read, an engine orientation it does not handle,
and any marker outside the SRAMs.

Usage:
    drc_in_macros.py REPORT.lyrdb TOP.def ENGINE.def SRAM.lef [SRAM.lef ...]
"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

from layout_files import LayoutFileError, def_components, def_units, lef_size, read_text

ENGINE_MASTER = "tdec_engine"
TOLERANCE_UM = 0.01


def fail(message):
    print(f"drc in macros: FAIL, {message}")
    sys.exit(1)


def def_die(text, path, units):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail(f"no DIEAREA in {path}")
    x0, y0, x1, y1 = (int(value) / units for value in match.groups())
    return x0, y0, x1, y1


def place_point(x, y, width, height, origin_x, origin_y, orientation):
    """A point of a cell, in the coordinates of the level that places the cell."""
    if orientation == "N":
        local = (x, y)
    elif orientation == "S":
        local = (width - x, height - y)
    elif orientation == "FN":
        local = (width - x, y)
    elif orientation == "FS":
        local = (x, height - y)
    else:
        fail(f"engine orientation {orientation} is not handled")
    return origin_x + local[0], origin_y + local[1]


def placed_size(size, orientation):
    """Width and height of a cell as placed; the quarter turns swap them."""
    width, height = size
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def marker_points(value):
    """The corners of a marker's place, or None where the text is not a place."""
    match = re.fullmatch(r"\s*(?:edge-pair|edge|polygon|box|point|path):\s*([-\d.,;()|/ ]+?)\s*", value)
    if not match:
        return None
    numbers = re.findall(r"-?\d+(?:\.\d+)?", match.group(1))
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    return [(float(numbers[i]), float(numbers[i + 1])) for i in range(0, len(numbers), 2)]


def main():
    try:
        check()
    except LayoutFileError as error:
        fail(str(error))


def check():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("top_def")
    parser.add_argument("engine_def")
    parser.add_argument("sram_lefs", nargs="+")
    arguments = parser.parse_args()

    sizes = dict(lef_size(path) for path in arguments.sram_lefs)

    engine_text = read_text(arguments.engine_def)
    engine_units = def_units(engine_text, arguments.engine_def)
    ex0, ey0, ex1, ey1 = def_die(engine_text, arguments.engine_def, engine_units)
    engine_width, engine_height = ex1 - ex0, ey1 - ey0
    srams = def_components(engine_text, engine_units, set(sizes))
    if not srams:
        fail(f"no SRAM of {', '.join(sorted(sizes))} in {arguments.engine_def}")

    top_text = read_text(arguments.top_def)
    top_units = def_units(top_text, arguments.top_def)
    engines = def_components(top_text, top_units, {ENGINE_MASTER})
    if not engines:
        fail(f"no {ENGINE_MASTER} placed in {arguments.top_def}")

    # Every SRAM of every engine, as a box in the top's coordinates
    boxes = []
    for engine, _, origin_x, origin_y, orientation in engines:
        for sram, master, sx, sy, sram_orientation in srams:
            width, height = placed_size(sizes[master], sram_orientation)
            corners = [place_point(x - ex0, y - ey0, engine_width, engine_height, origin_x, origin_y,
                                   orientation)
                       for x, y in ((sx, sy), (sx + width, sy + height))]
            xs = sorted(point[0] for point in corners)
            ys = sorted(point[1] for point in corners)
            boxes.append((f"{engine}/{sram}", xs[0], ys[0], xs[1], ys[1]))

    # The top's own SRAMs
    top_srams = def_components(top_text, top_units, set(sizes))
    for sram, master, sx, sy, sram_orientation in top_srams:
        width, height = placed_size(sizes[master], sram_orientation)
        boxes.append((sram, sx, sy, sx + width, sy + height))

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {arguments.report}: {error}")
    items = root.findall("./items/item")
    if not items:
        fail(f"no markers in {arguments.report}")

    inside = collections.Counter()
    outside = collections.Counter()
    first_outside = {}
    for item in items:
        category = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.findall("./values/value")]
        if not category or not values:
            fail(f"a marker without category or place in {arguments.report}")
        points = []
        for value in values:
            read = marker_points(value)
            if read is None:
                fail(f"cannot read the place '{value.strip()}' of a {category} marker")
            points += read
        home = None
        for name, x0, y0, x1, y1 in boxes:
            if all(x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM
                   for x, y in points):
                home = name
                break
        if home:
            inside[category] += 1
        else:
            outside[category] += 1
            first_outside.setdefault(category, points[0])

    print(f"drc in macros: {len(items)} markers, {len(engines)} engines, {len(srams)} SRAMs in each, "
          f"{len(top_srams)} at the top")
    for category in sorted(set(inside) | set(outside)):
        line = f"drc in macros: {category}: {inside[category]} inside SRAMs, {outside[category]} outside"
        if outside[category]:
            x, y = first_outside[category]
            line += f", first at ({x:.3f}, {y:.3f})"
        print(line)
    if sum(outside.values()):
        fail(f"{sum(outside.values())} markers lie outside the SRAMs of the engines and the top")
    print("drc in macros: PASS, every marker lies inside a kit SRAM of an engine or of the top")


if __name__ == "__main__":
    main()
