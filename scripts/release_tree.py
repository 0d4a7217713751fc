#!/usr/bin/env python3
"""Source tree of a release: the frozen sources with each ECO's patches applied in order."""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

SOURCES = ("rtl", "tb", "tests/formal", "designs")
PATCHES = ("rtl.patch", "tb.patch")


def fail(message, stream=sys.stdout):
    print(f"release tree: FAIL {message}", file=stream)
    sys.exit(1)


def list_files(design_path):
    """Print the source files of a tree's design description, for a recipe's command line."""
    try:
        with open(design_path) as handle:
            patterns = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the files of {design_path}: {error}", sys.stderr)
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            fail(f"{pattern} of {design_path} matches no file", sys.stderr)
        files += matches
    print(" ".join(files))


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--files":
        list_files(sys.argv[2])
        return
    parser = argparse.ArgumentParser(description=__doc__, epilog="--files DESIGN.json prints a tree's source files")
    parser.add_argument("out", help="folder of the tree, emptied first")
    parser.add_argument("releases", nargs="*", help="ECO folders under eco/, oldest first")
    args = parser.parse_args()

    # Copy the frozen sources
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for source in SOURCES:
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(args.out, source))
    print(f"release tree: {args.out} from the frozen sources")

    # Apply each release's patches, refusing fuzz and offsets that would hide a stale patch
    for release in args.releases:
        for name in PATCHES:
            path = os.path.join("eco", release, name)
            if not os.path.isfile(path):
                continue
            result = subprocess.run(
                ["patch", "-d", args.out, "-p1", "--forward", "--batch", "--fuzz=0",
                 "--no-backup-if-mismatch", "-i", os.path.abspath(path)],
                capture_output=True, text=True)
            if result.returncode != 0 or "offset" in result.stdout:
                print(result.stdout + result.stderr)
                fail(f"{path} no longer applies")
            print(f"release tree: applied {path}")

    # Point the design descriptions at the tree's own files
    for name in sorted(os.listdir(os.path.join(args.out, "designs"))):
        path = os.path.join(args.out, "designs", name)
        with open(path) as handle:
            design = json.load(handle)
        design["files"] = [os.path.join(args.out, item) for item in design["files"]]
        bench = design.get("bench", {})
        for key in ("files", "inc"):
            bench[key] = [os.path.join(args.out, item) for item in bench.get(key, [])]
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
    print(f"release tree: {args.out} ready")


if __name__ == "__main__":
    main()
