#!/usr/bin/env python3
"""Where a strobe enters the next-state logic of some registers, in a routed netlist."""

import argparse
import collections
import fnmatch
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
SEQUENTIAL = ("sg13g2_sdfrbp", "sg13g2_dfrbp", "sg13g2_dlh", "tdec_engine", "RM_IHPSG13")


def fail(message):
    print(f"eco cones: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|tdec_engine)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--registers", required=True, action="append", help="glob of the registers' cells")
    parser.add_argument("--strobe", required=True, help="register whose Q starts the strobe")
    args = parser.parse_args()

    # Index drivers and loads
    cells = read_netlist(args.netlist)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if args.strobe not in cells:
        fail(f"no register {args.strobe}")
    strobe_net = cells[args.strobe][1].get("Q")

    # Collect the combinational cone of each register's D pin
    def sequential(name):
        return cells[name][0].startswith(SEQUENTIAL)

    cone = set()
    targets = sorted(name for name in cells if any(fnmatch.fnmatchcase(name, glob) for glob in args.registers))
    if not targets:
        fail("no register matches " + " ".join(args.registers))
    pending = [cells[name][1]["D"] for name in targets]
    while pending:
        net = pending.pop()
        if net not in drivers:
            continue
        name = drivers[net][0]
        if sequential(name) or name in cone:
            continue
        cone.add(name)
        pending += [net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS]

    # Mark the nets that depend on the strobe register
    memo = {}

    def carries(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        if net == strobe_net:
            memo[net] = True
        elif net in drivers and not sequential(drivers[net][0]):
            memo[net] = any(carries(other) for pin, other in cells[drivers[net][0]][1].items()
                            if pin not in OUTPUT_PINS)
        return memo[net]

    # Report each net that brings the strobe into the cone and also serves other logic
    print(f"eco cones: {len(targets)} registers, {len(cone)} cells in their next-state logic")
    entries = 0
    for net in sorted({net for name in cone for pin, net in cells[name][1].items()
                       if pin not in OUTPUT_PINS and carries(net)}):
        inside = [f"{name}/{pin}" for name, pin in loads[net] if name in cone]
        outside = [f"{name}/{pin}" for name, pin in loads[net] if name not in cone]
        if not outside:
            continue
        driver = drivers.get(net, ("port", ""))[0]
        master = cells[driver][0] if driver in cells else "port"
        print(f"entry {net} driven by {driver} ({master}): inside {' '.join(inside)}; outside {len(outside)} loads")
        entries += 1
    print(f"eco cones: {entries} entry nets")


if __name__ == "__main__":
    main()
