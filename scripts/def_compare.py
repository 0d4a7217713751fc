#!/usr/bin/env python3
"""DEF comparison of an ECO."""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
KEPT_STATUS = ("PLACED", "FIXED")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
READ_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "FILLS", "SLOTS", "GROUPS",
                    "SCANCHAINS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS",
                     "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
COMPONENT_KEYWORDS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "REGION", "EEQMASTER",
                      "GENERATE", "FOREIGN", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"SHIELDNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
                "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}
SPECIAL_KEYWORDS = {"VOLTAGE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT",
                    "PROPERTY"}
REQUIRED = ("DESIGN", "UNITS", "DIEAREA", "ROW") + READ_SECTIONS


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die_area = None
        self.rows = {}
        self.components = {}
        self.pins = {}
        self.special_nets = {}
        self.nets = {}
        self.seen = set()
        self.seconds = 0.0


is_number = re.compile(r"-?[0-9]+").fullmatch


def words_of(line, where):
    """Words of one line, with a quoted string kept whole."""
    words = []
    rest = line
    while rest:
        rest = rest.lstrip()
        if not rest:
            break
        if rest[0] == '"':
            end = rest.find('"', 1)
            if end < 0:
                raise DefError(f"{where}: unparsed line, quoted string without its end")
            words.append(rest[:end + 1])
            rest = rest[end + 1:]
        else:
            parts = rest.split(None, 1)
            word = parts[0]
            quote = word.find('"')
            if quote > 0:
                word = word[:quote]
                rest = rest[len(word):]
            else:
                rest = parts[1] if len(parts) > 1 else ""
            words.append(word)
    return words


def point(words, index, previous, where):
    """One ( x y [extension] ) point, with * taken from the previous point."""
    try:
        x = words[index + 1]
        y = words[index + 2]
        if words[index + 3] == ")":
            extension = ""
            after = index + 4
        elif words[index + 4] == ")":
            extension = words[index + 3]
            after = index + 5
        else:
            raise IndexError
    except IndexError:
        raise DefError(f"{where}: unparsed point near '{' '.join(words[index:index + 5])}'") from None
    if x == "*" or y == "*":
        if previous is None:
            raise DefError(f"{where}: unparsed point '*' without a previous point")
        if x == "*":
            x = previous[0]
        if y == "*":
            y = previous[1]
    if not (is_number(x) and is_number(y)) or (extension and not is_number(extension)):
        raise DefError(f"{where}: unparsed point '( {' '.join(word for word in (x, y, extension) if word)} )'")
    return (x, y, extension), after


def wiring(words, index, special, elements, where):
    """Segments, vias and shapes of one wiring group, from its ROUTED, FIXED, COVER or NOSHIELD."""
    status = words[index]
    index += 1
    count = len(words)
    while True:
        # Read the layer and the statement's attributes
        if index >= count or words[index] in ("+", ";", "(", "NEW"):
            raise DefError(f"{where}: unparsed wiring, no layer after {words[index - 1]}")
        layer = words[index]
        index += 1
        head = [status]
        if special:
            if index >= count or not is_number(words[index]):
                raise DefError(f"{where}: unparsed special wiring, no width on {layer}")
            head.append(words[index])
            index += 1
        mask = ""
        while index < count:
            word = words[index]
            if word == "+" and special and index + 2 < count and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                head.append(f"{words[index + 1]}={words[index + 2]}")
                index += 3
            elif word == "TAPER":
                head.append(word)
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                head.append(f"{word}={words[index + 1]}")
                index += 2
            else:
                break
        prefix = " ".join(head)

        # Split the path into segments and vias
        previous = None
        level = layer
        alone = False
        while index < count:
            word = words[index]
            if word == "(":
                # Take the usual ( x y ) at once and leave the rest to point()
                if index + 3 < count and words[index + 3] == ")":
                    x = words[index + 1]
                    y = words[index + 2]
                    if previous is not None:
                        if x == "*":
                            x = previous[0]
                        if y == "*":
                            y = previous[1]
                    if is_number(x) and is_number(y):
                        current = (x, y, "")
                        index += 4
                    else:
                        current, index = point(words, index, previous, where)
                else:
                    current, index = point(words, index, previous, where)
                if previous is not None:
                    first, second = (previous, current) if previous <= current else (current, previous)
                    elements.add(f"W {prefix} {level} {' '.join(first)} {' '.join(second)} {mask}")
                    alone = False
                else:
                    alone = True
                previous = current
                mask = ""
            elif word == "MASK":
                if index + 1 >= count:
                    raise DefError(f"{where}: unparsed MASK without a number")
                mask = words[index + 1]
                index += 2
            elif word == "RECT":
                if previous is None or index + 7 > count or words[index + 1] != "(" or words[index + 6] != ")" \
                        or not all(is_number(value) for value in words[index + 2:index + 6]):
                    raise DefError(f"{where}: unparsed RECT near '{' '.join(words[index:index + 7])}'")
                elements.add(f"R {prefix} {level} {' '.join(previous)} {' '.join(words[index + 2:index + 6])} {mask}")
                alone = False
                mask = ""
                index += 7
            elif word == "VIRTUAL":
                if previous is None or index + 1 >= count or words[index + 1] != "(":
                    raise DefError(f"{where}: unparsed VIRTUAL near '{' '.join(words[index:index + 5])}'")
                current, after = point(words, index + 1, previous, where)
                first, second = (previous, current) if previous <= current else (current, previous)
                elements.add(f"X {prefix} {level} {' '.join(first)} {' '.join(second)}")
                previous = current
                alone = False
                index = after
            elif word in ("NEW", "+", ";"):
                break
            elif word == ")":
                raise DefError(f"{where}: unparsed ')' in the wiring on {layer}")
            else:
                if previous is None:
                    raise DefError(f"{where}: unparsed via {word} before any point")
                index += 1
                extra = ""
                if index < count and words[index] in ORIENTATIONS:
                    extra = words[index]
                    index += 1
                if index < count and words[index] == "DO":
                    if index + 7 > count or words[index + 2] != "BY" or words[index + 4] != "STEP":
                        raise DefError(f"{where}: unparsed via array of {word}")
                    extra += " " + " ".join(words[index:index + 7])
                    index += 7
                elements.add(f"V {prefix} {word} {' '.join(previous)} {extra} {mask}")
                # The path goes on in the via's other layer
                level = f"{layer}>{word}"
                alone = False
                mask = ""
        if alone:
            elements.add(f"P {prefix} {level} {' '.join(previous)}")
        if index < count and words[index] == "NEW":
            index += 1
            continue
        return index


def skip_group(words, index, special_net):
    """Index of the next + that starts a group."""
    count = len(words)
    while index < count and words[index] != ";":
        if words[index] == "+" and not (special_net and index + 1 < count and words[index + 1] == "MASK"):
            return index
        index += 1
    return index


def connections(words, index, where):
    """Connections of a net up to its first group."""
    found = set()
    count = len(words)
    while index < count and words[index] not in ("+", ";"):
        prefix = ""
        if words[index] == "MUSTJOIN":
            prefix = "MUSTJOIN "
            index += 1
        if index + 3 >= count or words[index] != "(":
            raise DefError(f"{where}: unparsed connection near '{' '.join(words[index:index + 4])}'")
        end = index + 3
        if words[end] != ")":
            if words[end:end + 3] == ["+", "SYNTHESIZED", ")"]:
                end += 2
            else:
                raise DefError(f"{where}: unparsed connection near '{' '.join(words[index:index + 5])}'")
        found.add(f"{prefix}{words[index + 1]} {words[index + 2]}")
        index = end + 1
    return found, index


def read_component(layout, words, where):
    if len(words) < 4 or words[0] != "-":
        raise DefError(f"{where}: unparsed component '{' '.join(words[:6])}'")
    name = words[1]
    master = words[2]
    status = x = y = orientation = ""
    index = 3
    count = len(words)
    while index < count - 1:
        if words[index] != "+" or words[index + 1] not in COMPONENT_KEYWORDS:
            raise DefError(f"{where}: unparsed component {name} near '{' '.join(words[index:index + 3])}'")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if index + 7 > count or words[index + 2] != "(" or words[index + 5] != ")" \
                    or not is_number(words[index + 3]) or not is_number(words[index + 4]) \
                    or words[index + 6] not in ORIENTATIONS:
                raise DefError(f"{where}: unparsed placement of {name}")
            status, x, y, orientation = keyword, words[index + 3], words[index + 4], words[index + 6]
            index += 7
        else:
            if keyword == "UNPLACED":
                status = keyword
            index = skip_group(words, index + 2, False)
    if name in layout.components:
        raise DefError(f"{where}: component {name} given twice")
    layout.components[name] = (master, status, x, y, orientation)


def read_pin(layout, words, where):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"{where}: unparsed pin '{' '.join(words[:6])}'")
    name = words[1]
    groups = []
    for word in words[2:-1]:
        if word == "+":
            groups.append([])
        elif not groups:
            raise DefError(f"{where}: unparsed pin {name} near '{word}'")
        else:
            groups[-1].append(word)

    # Sort the shapes within each port, so that a reordered port is no change
    common = []
    ports = []
    for group in groups:
        text = " ".join(group)
        if not group:
            raise DefError(f"{where}: unparsed pin {name}, empty group")
        if group[0] == "PORT":
            ports.append([])
        elif ports and group[0] in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER", "MASK"):
            ports[-1].append(text)
        else:
            common.append(text)
    if name in layout.pins:
        raise DefError(f"{where}: pin {name} given twice")
    layout.pins[name] = (tuple(sorted(common)), tuple(sorted(tuple(sorted(port)) for port in ports)))


def read_net(layout, words, where, special):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"{where}: unparsed net '{' '.join(words[:6])}'")
    name = words[1]
    found, index = connections(words, 2, where)
    elements = set()
    count = len(words)
    keywords = SPECIAL_KEYWORDS if special else NET_KEYWORDS
    shape = ""
    while index < count - 1:
        if words[index] != "+" or index + 1 >= count:
            raise DefError(f"{where}: unparsed net {name} near '{' '.join(words[index:index + 3])}'")
        keyword = words[index + 1]
        if keyword in WIRING_KEYWORDS or (special and keyword == "SHIELD"):
            start = index + 1
            if keyword == "SHIELD":
                start += 1
            index = wiring(words, start, special, elements, f"{where} net {name}")
        elif special and keyword == "SHAPE" and index + 2 < count:
            shape = f"SHAPE={words[index + 2]} "
            index += 3
        elif special and keyword in SPECIAL_SHAPES:
            end = skip_group(words, index + 2, True)
            elements.add(shape + " ".join(words[index + 1:end]))
            shape = ""
            index = end
        elif keyword in keywords:
            index = skip_group(words, index + 2, False)
        else:
            raise DefError(f"{where}: unparsed net {name} near '+ {keyword}'")
    if special:
        if name in layout.special_nets:
            raise DefError(f"{where}: special net {name} given twice")
        layout.special_nets[name] = (frozenset(found), frozenset(elements))
    else:
        if name in layout.nets:
            raise DefError(f"{where}: net {name} given twice")
        digest = hashlib.blake2b("\n".join(sorted(elements)).encode(), digest_size=16).digest()
        layout.nets[name] = (frozenset(found), digest, len(elements))


def read_def(path):
    started = time.monotonic()
    layout = Layout(path)
    section = None
    declared = 0
    read = 0
    pending = []
    start = 0
    readers = {"COMPONENTS": read_component, "PINS": read_pin,
               "SPECIALNETS": lambda layout, words, where: read_net(layout, words, where, True),
               "NETS": lambda layout, words, where: read_net(layout, words, where, False)}
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None

    def statement(words, where):
        nonlocal section, declared, read
        if section is not None:
            readers[section](layout, words, where)
            read += 1
            return
        keyword = words[0]
        if keyword in READ_SECTIONS:
            if keyword in layout.seen:
                raise DefError(f"{where}: second {keyword} section")
            if len(words) != 3 or not words[1].isdigit():
                raise DefError(f"{where}: unparsed section start '{' '.join(words)}'")
            section = keyword
            declared = int(words[1])
            read = 0
        elif keyword == "DESIGN" and len(words) == 3:
            layout.design = words[1]
        elif keyword == "UNITS" and words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
            layout.units = words[3]
        elif keyword == "DIEAREA":
            layout.die_area = " ".join(words[1:-1])
        elif keyword == "ROW" and len(words) >= 8:
            if words[1] in layout.rows:
                raise DefError(f"{where}: row {words[1]} given twice")
            layout.rows[words[1]] = " ".join(words[2:-1])
        elif keyword in HEADER_STATEMENTS:
            pass
        else:
            raise DefError(f"{where}: unparsed statement '{' '.join(words[:6])}'")
        layout.seen.add(keyword)

    with handle:
        skipping = None
        number = 0
        try:
            for number, line in enumerate(handle, 1):
                # Pass over the sections that the comparison does not read
                if skipping is not None:
                    if line.lstrip().startswith(skipping):
                        skipping = None
                    continue
                words = words_of(line, f"{path}:{number}") if '"' in line else line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not pending:
                    start = number
                    keyword = words[0]
                    if keyword == "END":
                        if len(words) != 2:
                            raise DefError(f"{path}:{number}: unparsed END line")
                        if words[1] == "DESIGN":
                            if section is not None:
                                raise DefError(f"{path}:{number}: END DESIGN inside {section}")
                            layout.seen.add("END DESIGN")
                            break
                        if words[1] != section:
                            raise DefError(f"{path}:{number}: END {words[1]} outside its section")
                        if read != declared:
                            raise DefError(f"{path}:{number}: {section} declares {declared}, holds {read}")
                        section = None
                        continue
                    if section is None and keyword in SKIPPED_SECTIONS:
                        skipping = f"END {keyword}"
                        continue
                    if section is None and keyword == "BEGINEXT":
                        skipping = "ENDEXT"
                        continue
                elif words[0] == "END" and len(words) == 2 and words[1] in (section, "DESIGN"):
                    raise DefError(f"{path}:{start}: statement without its ';' before line {number}")
                if words[-1] == ";" and words.count(";") == 1:
                    pending.extend(words)
                    statement(pending, f"{path}:{start}")
                    pending = []
                elif ";" in words:
                    for word in words:
                        pending.append(word)
                        if word == ";":
                            statement(pending, f"{path}:{start}")
                            pending = []
                            start = number
                else:
                    pending.extend(words)
        except UnicodeDecodeError:
            raise DefError(f"{path}:{number}: not a text file") from None
        except IndexError:
            raise DefError(f"{path}:{start}: unparsed statement") from None
    if skipping is not None:
        raise DefError(f"{path}: ends inside a section, no '{skipping}'")
    if section is not None or pending:
        raise DefError(f"{path}: ends inside {section or 'a statement'}")
    missing = [name for name in REQUIRED + ("END DESIGN",) if name not in layout.seen]
    if missing:
        raise DefError(f"{path}: no {', '.join(missing)}")
    layout.seen = sorted(layout.seen)
    layout.seconds = time.monotonic() - started
    return layout


def read_safely(path):
    try:
        return read_def(path)
    except DefError as error:
        return str(error)
    except Exception as error:
        return f"{path}: reading stopped by {type(error).__name__}: {error}"


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def placement(record):
    master, status, x, y, orientation = record
    if not status or status == "UNPLACED":
        return status or "no placement"
    return f"{status} ( {x} {y} ) {orientation}"


def compare(base, eco, allowed, metal_only=False):
    """Changes from base to eco, as name lists by category, and the failures."""
    found = {key: [] for key in (
        "logic_cells_added", "logic_cells_removed", "logic_cells_removed_allowed", "logic_cells_resized",
        "logic_cells_moved", "logic_cells_status_changed", "fill_cells_added", "fill_cells_removed",
        "fill_cells_resized", "fill_cells_moved", "nets_added", "nets_removed", "nets_reconnected",
        "nets_rerouted", "nets_rerouted_untouched", "special_nets_wiring_changed",
        "special_nets_connections_changed", "rows_added", "rows_removed", "rows_changed", "pins_added",
        "pins_removed", "pins_changed", "die_area_changed")}
    details = {key: {} for key in found}
    failures = []

    # Compare the cells
    for name, record in eco.components.items():
        old = base.components.get(name)
        group = "fill_cells" if is_fill(old[0] if old else record[0]) else "logic_cells"
        if old is None:
            details[f"{group}_added"][name] = f"{record[0]} {placement(record)}"
            continue
        if old[0] != record[0]:
            details[f"{group}_resized"][name] = f"{old[0]} to {record[0]}"
        if old[1:] == record[1:]:
            continue
        # A change between PLACED and FIXED alone is no move, so the ECO may fix base cells in place
        moved = old[1] in KEPT_STATUS and (record[1] not in KEPT_STATUS or old[2:] != record[2:])
        key = f"{group}_moved" if moved or group == "fill_cells" else "logic_cells_status_changed"
        details[key][name] = f"{placement(old)} to {placement(record)}"
    for name, record in base.components.items():
        if name in eco.components:
            continue
        # Match the name with and without its escapes, so that a glob needs no backslashes
        if is_fill(record[0]):
            key = "fill_cells_removed"
        elif any(fnmatch.fnmatchcase(name, glob) or fnmatch.fnmatchcase(name.replace("\\", ""), glob)
                 for glob in allowed):
            key = "logic_cells_removed_allowed"
        else:
            key = "logic_cells_removed"
        details[key][name] = f"{record[0]} {placement(record)}"

    # Compare the nets
    changed = {}
    for key, text in (("logic_cells_resized", "resized"), ("fill_cells_resized", "resized"),
                      ("logic_cells_moved", "moved"), ("fill_cells_moved", "moved")):
        changed.update((name, text) for name in details[key])
    for name, (pins, digest, size) in eco.nets.items():
        old = base.nets.get(name)
        if old is None:
            details["nets_added"][name] = f"{len(pins)} connections, {size} segments and vias"
            continue
        touched = old[0] != pins
        rerouted = old[1] != digest
        if touched:
            added = [f"+{pin}" for pin in sorted(pins - old[0])]
            removed = [f"-{pin}" for pin in sorted(old[0] - pins)]
            wires = "rerouted" if rerouted else "wiring unchanged"
            details["nets_reconnected"][name] = f"{', '.join(added + removed)}; {wires}"
        if rerouted:
            key = "nets_rerouted" if touched else "nets_rerouted_untouched"
            note = f"{old[2]} to {size} segments and vias"
            instances = {pin.split(" ")[0] for pin in pins}
            cells = sorted(f"{changed[cell]} {cell}" for cell in instances if cell in changed)
            details[key][name] = f"{note}, at {', '.join(cells)}" if cells else note
    for name, (pins, digest, size) in base.nets.items():
        if name not in eco.nets:
            details["nets_removed"][name] = f"{len(pins)} connections"

    # Compare the special nets
    for name in sorted(set(base.special_nets) | set(eco.special_nets)):
        old = base.special_nets.get(name)
        new = eco.special_nets.get(name)
        if old is None or new is None:
            where = "ECO" if old is None else "base"
            details["special_nets_wiring_changed"][name] = f"only in the {where} DEF"
            continue
        if old[0] != new[0]:
            details["special_nets_connections_changed"][name] = \
                f"{len(new[0] - old[0])} added, {len(old[0] - new[0])} removed"
        if old[1] != new[1]:
            added = sorted(new[1] - old[1])
            removed = sorted(old[1] - new[1])
            example = f"+{added[0]}" if added else f"-{removed[0]}"
            details["special_nets_wiring_changed"][name] = \
                f"{len(added)} shapes added, {len(removed)} removed, such as '{' '.join(example.split())}'"

    # Compare the die area, rows and pins
    if base.die_area != eco.die_area:
        details["die_area_changed"]["DIEAREA"] = f"{base.die_area} to {eco.die_area}"
    for name, row in eco.rows.items():
        if name not in base.rows:
            details["rows_added"][name] = row
        elif base.rows[name] != row:
            details["rows_changed"][name] = f"{base.rows[name]} to {row}"
    for name, row in base.rows.items():
        if name not in eco.rows:
            details["rows_removed"][name] = row
    for name, pin in eco.pins.items():
        if name not in base.pins:
            details["pins_added"][name] = ""
        elif base.pins[name] != pin:
            details["pins_changed"][name] = ""
    for name in base.pins:
        if name not in eco.pins:
            details["pins_removed"][name] = ""
    for key, names in details.items():
        found[key] = list(names)

    # Judge
    causes = (("logic_cells_moved", "base cell moved", "base cells moved"),
              ("logic_cells_removed", "base cell removed", "base cells removed"),
              ("nets_rerouted_untouched", "net rerouted without a connection change",
               "nets rerouted without a connection change"),
              ("special_nets_wiring_changed", "special net with changed wiring", "special nets with changed wiring"),
              ("die_area_changed", "die area changed", "die area changed"),
              ("pins_added", "pin added", "pins added"),
              ("pins_removed", "pin removed", "pins removed"),
              ("pins_changed", "pin changed", "pins changed"))
    # A metal-only change also keeps every cell, fill included, and its master
    if metal_only:
        causes += (("logic_cells_added", "cell added in a metal-only change", "cells added in a metal-only change"),
                   ("logic_cells_resized", "base cell resized", "base cells resized"),
                   ("logic_cells_removed_allowed", "base cell removed", "base cells removed"),
                   ("fill_cells_added", "fill cell added", "fill cells added"),
                   ("fill_cells_removed", "fill cell removed", "fill cells removed"),
                   ("fill_cells_resized", "fill cell resized", "fill cells resized"),
                   ("fill_cells_moved", "fill cell moved", "fill cells moved"))
    for key, singular, plural in causes:
        if found[key]:
            failures.append((key, singular if len(found[key]) == 1 else plural))
    return found, details, failures


def show(label, names, details, limit):
    print(f"def compare: {label}: {len(names)}")
    for name in names[:limit]:
        detail = details.get(name)
        print(f"    {name}" + (f" ({detail})" if detail else ""))
    if len(names) > limit:
        print(f"    and {len(names) - limit} more (--all lists them)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF before the ECO")
    parser.add_argument("eco", help="routed DEF after the ECO")
    parser.add_argument("--allow-removed", action="append", default=[], metavar="GLOB",
                        help="base logic cells that the ECO may remove")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any cell added, removed, resized or moved, fill included")
    parser.add_argument("--limit", type=int, default=20, help="names listed in each category (20)")
    parser.add_argument("--all", action="store_true", help="list every name")
    parser.add_argument("--json", metavar="OUT", help="counts and name lists as JSON")
    parser.add_argument("--jobs", type=int, choices=(1, 2), default=2, help="DEFs read at once")
    arguments = parser.parse_args()
    limit = sys.maxsize if arguments.all else max(arguments.limit, 0)

    # Read both DEFs
    started = time.monotonic()
    print(f"def compare: reading {arguments.base} and {arguments.eco}", flush=True)
    if arguments.jobs == 2:
        with ProcessPoolExecutor(max_workers=2) as pool:
            layouts = list(pool.map(read_safely, (arguments.base, arguments.eco)))
    else:
        layouts = [read_safely(path) for path in (arguments.base, arguments.eco)]
    errors = [layout for layout in layouts if isinstance(layout, str)]
    for error in errors:
        print(f"def compare: FAIL {error}")
    if errors:
        sys.exit(1)
    base, eco = layouts
    for role, layout in (("base", base), ("eco", eco)):
        print(f"def compare: {role} {layout.design}: {len(layout.components)} components, {len(layout.pins)} pins, "
              f"{len(layout.special_nets)} special nets, {len(layout.nets)} nets, read in {layout.seconds:.1f} s")
    if base.design != eco.design or base.units != eco.units:
        print(f"def compare: FAIL cannot compare {base.design} at {base.units} units a micron "
              f"with {eco.design} at {eco.units}")
        sys.exit(1)

    found, details, failures = compare(base, eco, arguments.allow_removed, arguments.metal_only)

    # Report each category
    labels = (("logic_cells_added", "logic cells added"), ("logic_cells_removed", "logic cells removed"),
              ("logic_cells_removed_allowed", "logic cells removed by --allow-removed"),
              ("logic_cells_resized", "logic cells resized"), ("logic_cells_moved", "logic cells moved"),
              ("logic_cells_status_changed", "logic cells between PLACED and FIXED"),
              ("fill_cells_added", "fill and decap cells added"),
              ("fill_cells_removed", "fill and decap cells removed"),
              ("fill_cells_resized", "fill and decap cells resized"),
              ("fill_cells_moved", "fill and decap cells moved"),
              ("nets_added", "nets added"), ("nets_removed", "nets removed"),
              ("nets_reconnected", "nets with changed connections"),
              ("nets_rerouted", "nets rerouted with changed connections"),
              ("nets_rerouted_untouched", "nets rerouted without a connection change"),
              ("special_nets_wiring_changed", "special nets with changed wiring"),
              ("special_nets_connections_changed", "special nets with changed connections"),
              ("die_area_changed", "die area changes"), ("rows_added", "rows added"),
              ("rows_removed", "rows removed"), ("rows_changed", "rows changed"),
              ("pins_added", "pins added"), ("pins_removed", "pins removed"), ("pins_changed", "pins changed"))
    for key, label in labels:
        show(label, found[key], details[key], limit)
    seconds = time.monotonic() - started
    counts = {key: len(names) for key, names in found.items()}

    # Write the counts and names for the documents
    if arguments.json:
        record = {"base": arguments.base, "eco": arguments.eco, "design": base.design,
                  "status": "FAIL" if failures else "PASS", "failures": [key for key, _ in failures],
                  "allowed_removed": arguments.allow_removed, "seconds": round(seconds, 1),
                  "counts": counts, "names": found}
        try:
            with open(arguments.json, "w") as out:
                json.dump(record, out, indent=1)
                out.write("\n")
        except OSError as error:
            print(f"def compare: FAIL cannot write {arguments.json}: {error.strerror}")
            sys.exit(1)

    for key, text in failures:
        names = found[key]
        if key == "die_area_changed":
            print(f"def compare: FAIL {text}: {details[key]['DIEAREA']}")
            continue
        shown = ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")
        print(f"def compare: FAIL {len(names)} {text}: {shown}")
    if failures:
        sys.exit(1)
    print(f"def compare: PASS in {seconds:.1f} s with {sum(counts.values())} changes listed: "
          f"logic cells added {counts['logic_cells_added']}, resized {counts['logic_cells_resized']}, "
          f"removed as allowed {counts['logic_cells_removed_allowed']}, "
          f"fill added {counts['fill_cells_added']}, fill removed {counts['fill_cells_removed']}, "
          f"nets added {counts['nets_added']}, removed {counts['nets_removed']}, "
          f"reconnected {counts['nets_reconnected']}, rerouted {counts['nets_rerouted']}")

if __name__ == "__main__":
    main()
