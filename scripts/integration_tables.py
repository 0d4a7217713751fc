"""Integration note tables"""

import argparse
import math
import os
import re
import sys

TABLES = ("notch_pins", "payload_pins", "spares_tdec_engine", "spares_tdec_top")


def fail(message):
    sys.exit(f"integration tables: FAIL {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def def_section(text, name, path):
    """Body of one DEF section, from its count line to its END line."""
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not found:
        fail(f"no {name} section in {path}")
    return found.group(1)


def def_units(text, path):
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found:
        fail(f"no UNITS line in {path}")
    return int(found.group(1))


def signal_pins(path):
    """Signal pins of a DEF as name -> (x, y) of the pin's centre in um."""
    text = read_text(path)
    units = def_units(text, path)
    pins = {}
    for entry in def_section(text, "PINS", path).split("\n    - ")[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ", entry)
        if not shape or not place:
            fail(f"pin {name} in {path} has no shape or no placement facing north")
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        x = (int(place.group(1)) + (x0 + x1) / 2) / units
        y = (int(place.group(2)) + (y0 + y1) / 2) / units
        pins[name.replace("\\", "")] = (x, y)
    if not pins:
        fail(f"no signal pin in {path}")
    return pins


def bus_of(name):
    found = re.fullmatch(r"(\S+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def number(value):
    return f"{value:,.2f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def notch_pins(build):
    path = os.path.join(build, "tdec_top", "eco", "tdec_top.def")
    pins = {name: place for name, place in signal_pins(path).items() if place[0] > 1.0}

    # Gather each bus, then list the buses from the inner corner down
    buses = {}
    for name, (x, y) in pins.items():
        bus, bit = bus_of(name)
        buses.setdefault(bus, []).append((bit, y))
    rows = []
    for bus, bits in sorted(buses.items(), key=lambda item: -max(y for bit, y in item[1])):
        bits.sort(key=lambda entry: -entry[1])
        if bits[0][0] is None:
            rows.append((f"``{bus}``", 1, number(bits[0][1]), ""))
        else:
            first, last = bits[0][0], bits[-1][0]
            rows.append((f"``{bus}[{max(first, last)}:{min(first, last)}]``", len(bits),
                         number(bits[0][1]), number(bits[-1][1])))
    print(f"integration tables: {len(pins)} notch pins in {len(rows)} groups", file=sys.stderr)
    return rst_table(("Pins", "Bits", "First y (um)", "Last y (um)"), rows)


def payload_pins(build, columns=4):
    path = os.path.join(build, "tdec_top", "eco", "tdec_top.def")
    pins = sorted(((y, name) for name, (x, y) in signal_pins(path).items() if name.startswith("pay_")),
                  reverse=True)
    lines = math.ceil(len(pins) / columns)
    rows = []
    for line in range(lines):
        row = []
        for column in range(columns):
            index = column * lines + line
            row += [number(pins[index][0]), f"``{pins[index][1]}``"] if index < len(pins) else ["", ""]
        rows.append(row)
    print(f"integration tables: {len(pins)} payload pins", file=sys.stderr)
    return rst_table(("y (um)", "Pin") * columns, rows)


def cell_sizes():
    lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                       "sg13g2_stdcell.lef")
    text = read_text(lef)
    sizes = {name: (float(width), float(height)) for name, width, height in
             re.findall(r"^MACRO (\S+)\n(?:.*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)}
    if not sizes:
        fail(f"no cell size in {lef}")
    return sizes


def spares(build, level):
    report = os.path.join(build, level, "reports", "spares.rpt")
    path = os.path.join(build, level, "eco", f"{level}.def")

    # Read the clusters and where the placement set each down
    clusters = {}
    for line in read_text(report).splitlines():
        found = re.fullmatch(r"cluster (c\d+|ring) ([\d.]+) ([\d.]+) (.+)", line)
        if found:
            where = found.group(4)
            clusters[found.group(1)] = f"beside {where}" if not where.startswith("bin ") else f"logic {where}"
        elif not re.fullmatch(r"spare_(clusters|cells|flops|area_um2) [\d.]+", line):
            fail(f"unparsed line in {report}: {line}")
    if not clusters:
        fail(f"no cluster in {report}")

    # Enclose each cluster's cells as legalized and routed
    sizes = cell_sizes()
    text = read_text(path)
    units = def_units(text, path)
    boxes = {}
    for instance, cluster, master, x, y in re.findall(
            r"^    - (spare_(c\d+|ring)_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
            def_section(text, "COMPONENTS", path), re.M):
        if master not in sizes:
            fail(f"no size of {master} ({instance})")
        width, height = sizes[master]
        x0, y0 = int(x) / units, int(y) / units
        box = boxes.setdefault(cluster, [x0, y0, x0 + width, y0 + height, 0])
        box[:4] = [min(box[0], x0), min(box[1], y0), max(box[2], x0 + width), max(box[3], y0 + height)]
        box[4] += 1
    missing = sorted(set(clusters) - set(boxes))
    if missing:
        fail(f"clusters {missing} of {report} have no cell in {path}")

    rows = []
    for cluster in sorted(clusters):
        x0, y0, x1, y1, count = boxes[cluster]
        rows.append((cluster, f"{x0:,.1f} to {x1:,.1f}", f"{y0:,.1f} to {y1:,.1f}", count, clusters[cluster]))
    pairs = sum(1 for row in rows if row[0] == "ring")
    print(f"integration tables: {level} has {len(rows) - pairs} spare clusters and {pairs} ring pair, "
          f"{sum(row[3] for row in rows)} cells", file=sys.stderr)
    return rst_table(("Cluster", "x (um)", "y (um)", "Cells", "Placed"), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", choices=TABLES)
    parser.add_argument("--build", default="build", help="build folder with both levels laid out")
    arguments = parser.parse_args()

    if arguments.table == "notch_pins":
        print(notch_pins(arguments.build))
    elif arguments.table == "payload_pins":
        print(payload_pins(arguments.build))
    else:
        print(spares(arguments.build, arguments.table.split("_", 1)[1]))


if __name__ == "__main__":
    main()
