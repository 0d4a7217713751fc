#!/usr/bin/env python3
"""Count the markers of KLayout report databases by rule.

Prints one line a rule that has markers, with its count, and a total line. It
exits 0 only when every report reads and none holds a marker; a report that
does not parse, or that has no categories element, fails.

Usage:
    lyrdb_summary.py REPORT.lyrdb [REPORT.lyrdb ...]
"""

import collections
import sys
import xml.etree.ElementTree as ElementTree


def count_report(path):
    """Return the marker count by category of one report, or raise ValueError."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ValueError(f"{path}: {error}") from error
    if root.find("categories") is None or root.find("items") is None:
        raise ValueError(f"{path}: no categories or items element")
    counts = collections.Counter()
    for item in root.find("items").iter("item"):
        category = item.findtext("category")
        if category is None:
            raise ValueError(f"{path}: a marker without a category")
        counts[category.strip().strip("'")] += 1
    return counts


def main(paths):
    total = 0
    failed = False
    for path in paths:
        try:
            counts = count_report(path)
        except ValueError as error:
            print(f"lyrdb_summary: unread {error}")
            failed = True
            continue
        print(f"report {path}: {sum(counts.values())} markers in {len(counts)} rules")
        for rule, count in sorted(counts.items()):
            print(f"  {rule} {count}")
        total += sum(counts.values())
    print(f"total {total} markers")
    return 1 if failed or total else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
