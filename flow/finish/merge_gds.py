"""Stream a routed DEF to GDS and merge in the GDS of every cell it places."""

import argparse
import hashlib
import os
import sys

import klayout.db as db

# Cells of the SRAM layouts that the kit ships empty on purpose
EMPTY_ALLOWED = ("RM_IHPSG13_1P_BITKIT_16x2_", "RM_IHPSG13_2P_BITKIT_16x2_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    # Read the routed DEF with empty cells in place of the LEF macros
    # The reader takes relative LEF and map paths from the DEF's folder: with a relative build folder it
    # found no engine LEF, and placed the mirrored engine at the top a whole engine height too low.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.abspath(args.map)
    config.macro_resolution_mode = 1
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge: read {args.def_file}, top cell {top.name}")

    # Fill the empty cells from the streams, the last stream winning
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for stream in args.gds:
        layout.read(stream, merge)
        print(f"merge: read {stream}")

    # Fail on a placed cell that no stream gave
    empty = [
        cell.name for cell in layout.each_cell()
        if cell.is_empty() and cell.name in placed and not cell.name.startswith(EMPTY_ALLOWED)
    ]
    if empty:
        print(f"merge: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")
        return 1

    # Keep only what hangs below the design
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Write no time stamps, so that the same layout always gives the same file and the same hash,
    # by which a sign-off run of this GDS is found again.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    with open(args.out, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    print(f"merge: wrote {args.out}, {sum(1 for _ in layout.each_cell())} cells, sha256 {digest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
