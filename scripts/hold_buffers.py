#!/usr/bin/env python3
"""Hold buffer share of cell area."""

import argparse
import fnmatch
import os
import re
import sys

LIMIT_PCT = 2.0
DELAY_CELLS = "sg13g2_dlygate*"
BUFFER_CELLS = ("sg13g2_buf_*", "sg13g2_inv_*")
PHYSICAL_CELLS = ("sg13g2_fill_*", "sg13g2_decap_*")
MACROS = ("RM_IHPSG13_*", "tdec_engine*")
SPARE_PREFIX = "spare_"


def fail(message):
    print(f"hold buffers: FAIL {message}")
    sys.exit(1)


def read_cell_sizes(lef_path):
    sizes = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def read_def_cells(path):
    """Return (design, [(instance, master)]) from a DEF's COMPONENTS section."""
    design = None
    cells = []
    declared = None
    inside = False
    with open(path) as text:
        statement = ""
        for line in text:
            stripped = line.strip()
            if stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            elif stripped.startswith("COMPONENTS "):
                declared = int(stripped.split()[1])
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                statement += " " + stripped
                if statement.rstrip().endswith(";"):
                    words = statement.split()
                    if len(words) < 3 or words[0] != "-":
                        fail(f"{path}: unparsed component '{statement.strip()}'")
                    cells.append((words[1], words[2]))
                    statement = ""
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if declared != len(cells):
        fail(f"{path}: {len(cells)} components read of {declared} declared")
    return design, cells


def read_verilog_cells(path, known):
    """Return (module, [(instance, cell)]) for cells of the kit or macros in a flat netlist."""
    module = None
    cells = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as text:
        for line in text:
            if module is None:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                continue
            found = pattern.match(line)
            if not found or found.group(1) in ("module", "assign", "input", "output", "wire"):
                continue
            cell = found.group(1)
            if cell in known or any(fnmatch.fnmatch(cell, macro) for macro in MACROS):
                cells.append((found.group(2).lstrip("\\"), cell))
            elif cell.startswith("sg13g2_"):
                fail(f"{path}: cell {cell} is not in the kit's LEF")
    if module is None:
        fail(f"{path}: no module")
    return module, cells


def measure(path, sizes, prefix):
    if path.endswith(".def"):
        level, cells = read_def_cells(path)
    else:
        level, cells = read_verilog_cells(path, sizes)
    if not cells:
        fail(f"{path}: no cells")

    # Sum the standard-cell area, the spare cells and the hold buffers
    total = 0.0
    spare = 0.0
    hold = 0.0
    delay_count = 0
    named_count = 0
    for instance, master in cells:
        if any(fnmatch.fnmatch(master, macro) for macro in MACROS):
            continue
        if any(fnmatch.fnmatch(master, physical) for physical in PHYSICAL_CELLS):
            continue
        if master not in sizes:
            fail(f"{path}: no size for {master} ({instance})")
        area = sizes[master]
        total += area
        base = instance.rsplit("/", 1)[-1].rsplit(".", 1)[-1]
        if base.startswith(SPARE_PREFIX):
            spare += area
        elif fnmatch.fnmatch(master, DELAY_CELLS):
            hold += area
            delay_count += 1
        elif base.startswith(prefix) and any(fnmatch.fnmatch(master, buffer) for buffer in BUFFER_CELLS):
            hold += area
            named_count += 1
    if total - spare <= 0.0:
        fail(f"{path}: no standard-cell area besides spare cells")
    return level, total, spare, hold, delay_count, named_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="DEF or flat Verilog netlist of one level each")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold repair's buffers")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent, exclusive")
    parser.add_argument("--lef", default=None, help="standard-cell LEF")
    arguments = parser.parse_args()

    lef = arguments.lef or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    if not os.path.isfile(lef):
        fail(f"missing LEF {lef}")
    sizes = read_cell_sizes(lef)
    if not sizes:
        fail(f"no cell sizes in {lef}")

    # Judge each level on its own, with and without its spare cells
    # The spare cells serve no logic until a fix connects them, so the share without them is the larger.
    print(f"{'level':<14} {'cell area':<15} {'area um2':>12} {'hold um2':>10} {'delay cells':>12} {'named':>7} "
          f"{'share':>7}")
    misses = []
    for path in arguments.layouts:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        level, total, spare, hold, delay_count, named_count = measure(path, sizes, arguments.prefix)
        for basis, area in (("with_spares", total), ("without_spares", total - spare)):
            share = 100.0 * hold / area
            print(f"{level:<14} {basis:<15} {area:12.1f} {hold:10.1f} {delay_count:12d} {named_count:7d} "
                  f"{share:6.2f}%")
            if share >= arguments.limit:
                misses.append(f"{level} {share:.2f}% {basis.replace('_', ' ')}")
    if misses:
        fail(f"hold buffers at or above {arguments.limit}% of the cell area: {', '.join(misses)}")
    print(f"hold buffers: PASS, every level under {arguments.limit}% of its cell area with and without spares")


if __name__ == "__main__":
    main()
