#!/usr/bin/env python3
"""Static IR drop of both levels."""

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
DROP = re.compile(r"^(-?\d+(?:\.\d+)?(?:[eE]-?\d+)?) % \(at most [^)]*\), (-?\d+(?:\.\d+)?(?:[eE]-?\d+)?) mV at (.+)$")


def fail(message):
    print(f"ir total: FAIL {message}")
    sys.exit(1)


def read_drops(path):
    """Return (level, {rail: (percent, millivolts, place)}) from a sign-off report."""
    try:
        with open(path) as text:
            report = json.load(text)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path} is no JSON report: {error}")

    level = report.get("name")
    check = report.get("checks", {}).get("ir")
    if not level or check is None:
        fail(f"{path}: no ir check in the report")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check of {level} did not run (status {check.get('status')})")

    # Read one drop a rail
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = DROP.match(item.get("text", ""))
        if not found:
            fail(f"{path}: unparsed {name} of {level}: '{item.get('text', '')}'")
        rail = name[len("drop/"):]
        if rail in drops:
            fail(f"{path}: {name} given twice for {level}")
        drops[rail] = (float(found.group(1)), float(found.group(2)), found.group(3))
    if not drops:
        fail(f"{path}: no drop figure in the ir check of {level}")

    # Hold the rails to the level's own worst figure
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if worst is None:
        fail(f"{path}: no ir_drop_pct figure for {level}")
    if abs(max(percent for percent, _, _ in drops.values()) - worst) > 1e-3:
        fail(f"{path}: the rails of {level} disagree with its ir_drop_pct of {worst:.4f}%")
    return level, drops


def supply_volts(percent, millivolts):
    return None if percent <= 0.0 else millivolts / percent / 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    arguments = parser.parse_args()
    if len(arguments.reports) < 2:
        fail("give the report of every level, at least two")

    levels = [read_drops(path) for path in arguments.reports]
    for (level, drops), path in zip(levels, arguments.reports):
        for rail, (percent, millivolts, place) in sorted(drops.items()):
            print(f"ir total: {level} {rail} {percent:.4f}% ({millivolts:.3f} mV at {place}), from {path}")

    # Check that every level names the same rails
    first_level, rails = levels[0][0], set(levels[0][1])
    for level, drops in levels[1:]:
        for rail in sorted(rails - set(drops)):
            fail(f"no {rail} figure for {level}")
        for rail in sorted(set(drops) - rails):
            fail(f"no {rail} figure for {first_level}")

    # Check that the levels were judged at one supply, so that their percentages add
    supplies = [supply_volts(*drops[rail][:2]) for _, drops in levels for rail in rails]
    supplies = [volts for volts in supplies if volts is not None]
    if supplies and max(supplies) - min(supplies) > 0.01 * max(supplies):
        fail(f"the levels were judged at supplies from {min(supplies):.3f} to {max(supplies):.3f} V")
    if supplies:
        print(f"ir total: every level judged at {max(supplies):.3f} V")

    # Add the levels on each rail
    misses = []
    for rail in sorted(rails):
        total = sum(drops[rail][0] for _, drops in levels)
        millivolts = sum(drops[rail][1] for _, drops in levels)
        met = total <= LIMIT_PCT
        if not met:
            misses.append(rail)
        print(f"ir total: {rail} {total:.4f}% ({millivolts:.3f} mV) over {len(levels)} levels, limit {LIMIT_PCT}%, "
              f"{'met' if met else 'MISSED'}")
    if misses:
        fail(f"drop above {LIMIT_PCT}% on {', '.join(misses)}")
    print(f"ir total: PASS, {len(rails)} rails")


if __name__ == "__main__":
    main()
