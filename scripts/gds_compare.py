#!/usr/bin/env python3
"""GDS comparison of base layers."""

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb

METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
VIAS = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
ANNOTATION_PURPOSES = {"pin", "text", "label"}
TEXT_LAYERS = {"TEXT"}
SHOWN = 5
TILE_UM = 250.0
DUMP_LIMIT = 20000


class CompareError(Exception):
    pass


def default_layer_table():
    pdk_root = os.environ.get("PDK_ROOT", "")
    return os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def layer_kind(name):
    layer, _, purpose = name.partition(".")
    if layer in METALS:
        return "metal"
    if layer in VIAS:
        return "via"
    if purpose in ANNOTATION_PURPOSES:
        return purpose
    if layer in TEXT_LAYERS:
        return "text"
    return "base"


def read_layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer table {path}: {error}")
    table = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        kinds = {layer_kind(name)}
        if key in table:
            name = f"{table[key][0]}|{name}"
            kinds.add(table[key][1])
        table[key] = (name, "base" if "base" in kinds else sorted(kinds)[0])
    if not table:
        raise CompareError(f"the layer table {path} holds no layer with a number")
    if not any(kind == "base" for _, kind in table.values()):
        raise CompareError(f"the layer table {path} yields no base layer")
    return table


def layer_text(key, table):
    name = table[key][0] if key in table else "unknown"
    return f"{name} {key[0]}/{key[1]}"


def print_layer_choice(path, table):
    groups = defaultdict(list)
    for key in sorted(table):
        name, kind = table[key]
        groups["base" if kind == "base" else "routing" if kind in ("metal", "via") else "annotation"].append(
            f"{name} {key[0]}/{key[1]}")
    print(f"layer table: {path}, {len(table)} layers, {len(groups['base'])} base, "
          f"{len(groups['routing']) + len(groups['annotation'])} left out")
    titles = {"base": "base layers, judged", "routing": "left out, metal and via",
              "annotation": "left out, pin, text and label"}
    for group, title in titles.items():
        print(textwrap.fill(", ".join(groups[group]), width=110, initial_indent=f"{title}: ",
                            subsequent_indent="    "))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class Gds:
    def __init__(self, path, top, label):
        self.path = path
        if not os.path.isfile(path):
            raise CompareError(f"cannot read {path}: no such file")
        start = time.time()
        self.sha256 = sha256(path)
        self.layout = kdb.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            raise CompareError(f"cannot read {path}: {error}")
        if self.layout.cell(top) is None:
            raise CompareError(f"top cell {top} missing in {path}")
        self.dbu = self.layout.dbu
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.cells = {name: self.layout.cell(index) for index, name in self.names.items()}

        # Keep only layers that hold shapes
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if any(not cell.shapes(index).is_empty() for cell in self.cells.values()):
                self.layers[(info.layer, info.datatype)] = index
        self.seconds = time.time() - start
        print(f"read {label} {path} in {self.seconds:.1f} s: {len(self.cells)} cells, {len(self.layers)} layers, "
              f"sha256 {self.sha256}")

    def shapes(self, name, key):
        index = self.layers.get(key)
        if index is None:
            return None
        return self.cells[name].shapes(index)

    def judged_below(self, judged):
        below = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            layers = {key for key in judged if key in self.layers and not cell.shapes(self.layers[key]).is_empty()}
            for child in cell.each_child_cell():
                layers |= below[self.names[child]]
            below[cell.name] = layers
        return below

    def instances(self, name, judged_children):
        table = Counter()
        routing = Counter()
        for inst in self.cells[name].each_inst():
            child = self.names[inst.cell_index]
            if child in judged_children:
                table[instance_key(child, inst)] += 1
            else:
                routing[child] += 1
        return table, routing

    def instance_details(self, name, keys):
        details = defaultdict(list)
        for inst in self.cells[name].each_inst():
            key = instance_key(self.names[inst.cell_index], inst)
            if key in keys:
                properties = inst.properties() if inst.prop_id else {}
                label = " ".join(str(value) for value in properties.values()) or "unnamed"
                placement = (inst.dcplx_trans if inst.is_complex() else inst.dtrans).to_s()
                if inst.is_regular_array():
                    placement += f" array {inst.na}x{inst.nb} step {inst.da} {inst.db}"
                details[key].append((label, placement))
        return details


def instance_key(child, inst):
    placement = inst.cplx_trans.to_s() if inst.is_complex() else inst.trans.to_s()
    if inst.is_regular_array():
        placement += f" array {inst.a} {inst.b} {inst.na}x{inst.nb}"
    return (child, placement)


def texts(shapes):
    if shapes is None:
        return []
    return sorted(str(shape.text) for shape in shapes.each(kdb.Shapes.STexts))


def dump(shapes):
    if shapes is None:
        return []
    return sorted(shape.to_s() for shape in shapes.each())


def compare_shapes(old, new, name, key, threads):
    old_shapes = old.shapes(name, key)
    new_shapes = new.shapes(name, key)
    old_count = old_shapes.size() if old_shapes is not None else 0
    new_count = new_shapes.size() if new_shapes is not None else 0
    if old_count == 0 and new_count == 0:
        return None
    texts_equal = texts(old_shapes) == texts(new_shapes)

    # Take equal dumps as equal, then fall back on geometry since shapes can be split or renamed
    if max(old_count, new_count) <= DUMP_LIMIT:
        if dump(old_shapes) == dump(new_shapes):
            return old_count, new_count, 0, kdb.Box(), texts_equal
        old_region = kdb.Region(old_shapes) if old_shapes is not None else kdb.Region()
        new_region = kdb.Region(new_shapes) if new_shapes is not None else kdb.Region()
        xor = old_region ^ new_region
        return old_count, new_count, xor.count(), xor.bbox(), texts_equal

    # Cut large layers into tiles and compare them on several threads
    count, _, box = tiled_xor(old, new, name, key, threads, own_only=True)
    return old_count, new_count, count, box, texts_equal


class Report:
    def __init__(self):
        self.differences = defaultdict(list)
        self.changed_cells = defaultdict(list)
        self.shape_counts = defaultdict(lambda: [0, 0])
        self.instance_changes = defaultdict(list)

    def add(self, keys, cell, message):
        for key in keys:
            self.differences[key].append((cell, message))

    def add_instance(self, keys, cell, change, label, child, placement):
        self.instance_changes[cell].append({"change": change, "instance": label, "cell": child,
                                            "placement": placement})
        self.add(keys, cell, f"instance {label} ({child}) {change} {placement}")


def compare_cells(old, new, judged, report, threads):
    below_old = old.judged_below(judged)
    below_new = new.judged_below(judged)
    below = {name: below_old.get(name, set()) | below_new.get(name, set())
             for name in set(below_old) | set(below_new)}
    layers = sorted(set(old.layers) | set(new.layers))

    # Report cells found in one file only
    for name in sorted(set(old.cells) ^ set(new.cells)):
        where = "new" if name in new.cells else "old"
        layers_below = sorted(below[name])
        note = f" with base shapes on {len(layers_below)} layers" if layers_below else " without base shapes"
        print(f"cell {name}: in the {where} file only{note}")
        report.add(layers_below, name, f"in the {where} file only")

    # Compare each cell's own shapes layer by layer
    start = time.time()
    for name in sorted(set(old.cells) & set(new.cells)):
        for key in layers:
            result = compare_shapes(old, new, name, key, threads)
            if result is None:
                continue
            old_count, new_count, xor_count, xor_box, texts_equal = result
            report.shape_counts[key][0] += old_count
            report.shape_counts[key][1] += new_count
            if xor_count == 0 and texts_equal:
                continue
            report.changed_cells[key].append(name)
            if key in judged:
                where = xor_box.to_dtype(old.dbu).to_s() if xor_count else "texts only"
                report.add([key], name, f"own shapes differ, {old_count} to {new_count} shapes, "
                                        f"{xor_count} xor pieces in {where}")
    print(f"compared the own shapes of {len(set(old.cells) & set(new.cells))} cells on {len(layers)} layers "
          f"in {time.time() - start:.1f} s")

    # Compare each cell's instances with their exact placement
    start = time.time()
    judged_children = {name for name, layers in below.items() if layers}
    routing_changes = {}
    instance_count = 0
    for name in sorted(set(old.cells) & set(new.cells)):
        old_table, old_routing = old.instances(name, judged_children)
        new_table, new_routing = new.instances(name, judged_children)
        instance_count += sum(new_table.values()) + sum(new_routing.values())
        if old_routing != new_routing:
            routing_changes[name] = (sum(old_routing.values()), sum(new_routing.values()))
        removed = old_table - new_table
        added = new_table - old_table
        if not removed and not added:
            continue
        report_instances(name, old.instance_details(name, removed), new.instance_details(name, added),
                         removed, added, below, report)
    print(f"compared {instance_count} instances in {time.time() - start:.1f} s")
    return routing_changes


def report_instances(name, old_details, new_details, removed, added, below, report):
    removed_by_label = {}
    for key, count in removed.items():
        for label, placement in old_details[key][:count]:
            removed_by_label.setdefault(label, []).append((key[0], placement))
    for key, count in added.items():
        child = key[0]
        for label, placement in new_details[key][:count]:
            before = removed_by_label.get(label) if label != "unnamed" else None
            if not before:
                report.add_instance(below[child], name, "added", label, child, f"at {placement}")
                continue
            old_child, old_placement = before.pop(0)
            layers = below[child] | below[old_child]
            if old_child == child:
                report.add_instance(layers, name, "moved", label, child, f"from {old_placement} to {placement}")
            else:
                report.add_instance(layers, name, "changed", label, child,
                                    f"from {old_child} at {old_placement} to {placement}")
    for label, entries in sorted(removed_by_label.items()):
        for child, placement in entries:
            report.add_instance(below[child], name, "removed", label, child, f"from {placement}")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def name_group(label):
    match = re.match(r"[A-Za-z]+", label)
    return match.group(0) if match else label


def print_instance_changes(report):
    for cell, changes in sorted(report.instance_changes.items()):
        counts = Counter(change["change"] for change in changes)
        print(f"instance changes in {cell}: " + ", ".join(f"{counts[kind]} {kind}" for kind in
                                                           ("added", "removed", "moved", "changed") if counts[kind]))
        groups = defaultdict(list)
        for change in changes:
            groups[(change["change"], name_group(change["instance"]))].append(change)
        for (kind, group), members in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]))):
            cells = Counter(member["cell"] for member in members)
            named = "without a name" if group == "unnamed" else f"named {group}*"
            print(f"  {kind} {len(members)} {named}: " +
                  ", ".join(f"{child} {count}" for child, count in cells.most_common()))
            for member in members[:SHOWN]:
                print(f"    {member['instance']} ({member['cell']}) {member['placement']}")
            if len(members) > SHOWN:
                print(f"    and {len(members) - SHOWN} more")


class CountReceiver(kdb.TileOutputReceiver):
    def __init__(self):
        self.count = 0
        self.area = 0
        self.box = kdb.Box()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.count += obj.count()
        self.area += obj.area()
        self.box += obj.bbox()


def tiled_xor(old, new, name, key, threads, own_only):
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = old.dbu
    for label, gds in (("a", old), ("b", new)):
        index = gds.layers[key] if key in gds.layers else gds.layout.layer()
        iterator = kdb.RecursiveShapeIterator(gds.layout, gds.cells[name], index)
        if own_only:
            iterator.max_depth = 0
        processor.input(label, iterator)
    receiver = CountReceiver()
    processor.output("o", receiver)
    processor.queue("_output(o, a ^ b)")
    processor.execute("xor")
    return receiver.count, receiver.area * old.dbu * old.dbu, receiver.box


def check_identical(pairs):
    failures = []
    results = {}
    for pair in pairs:
        name, _, paths = pair.partition("=")
        files = paths.split(",")
        if not name or len(files) != 2:
            failures.append(f"--identical {pair} is not NAME=OLD,NEW")
            continue
        hashes = []
        for path in files:
            if not os.path.isfile(path):
                failures.append(f"identical {name}: cannot read {path}")
                break
            hashes.append(sha256(path))
        if len(hashes) != 2:
            continue
        same = hashes[0] == hashes[1]
        results[name] = {"old": files[0], "new": files[1], "old_sha256": hashes[0], "new_sha256": hashes[1],
                         "identical": same}
        if same:
            print(f"identical {name}: PASS, sha256 {hashes[0]} in both")
        else:
            print(f"identical {name}: FAIL, sha256 {hashes[0]} old, {hashes[1]} new")
            failures.append(f"{name} differs")
    return results, failures


def parse_layer(text, table):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if match:
        return (int(match.group(1)), int(match.group(2)))
    for key, (name, _) in table.items():
        if name == text:
            return key
    raise CompareError(f"--xor {text} names no layer of the table")


def write_json(path, summary):
    if path:
        with open(path, "w") as stream:
            json.dump(summary, stream, indent=1, sort_keys=True)
            stream.write("\n")


def main():
    parser = argparse.ArgumentParser(description="GDS comparison of base layers")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json")
    parser.add_argument("--identical", action="append", default=[], metavar="NAME=OLD,NEW")
    parser.add_argument("--layers", default=default_layer_table())
    parser.add_argument("--xor", action="append", default=[], metavar="LAYER",
                        help="flat xor of a layer (1/0, Activ.drawing or base)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    summary = {"old": args.old, "new": args.new, "top": args.top, "layer_table": args.layers}

    try:
        table = read_layer_table(args.layers)
        print_layer_choice(args.layers, table)
        with ThreadPoolExecutor(2) as pool:
            reads = [pool.submit(Gds, args.old, args.top, "old"), pool.submit(Gds, args.new, args.top, "new")]
            old, new = [read.result() for read in reads]
        if abs(old.dbu - new.dbu) > 1e-12:
            raise CompareError(f"database units differ: {old.dbu} old, {new.dbu} new")
        xor_layers = []
        for text in args.xor:
            if text == "base":
                xor_layers += [key for key in sorted(set(old.layers) | set(new.layers))
                               if table.get(key, ("", "base"))[1] == "base"]
            else:
                xor_layers.append(parse_layer(text, table))
    except CompareError as error:
        print(f"gds compare: FAIL {error}")
        summary.update(result="FAIL", reason=str(error))
        write_json(args.json, summary)
        return 1
    summary.update(old_sha256=old.sha256, new_sha256=new.sha256)

    # Classify the layers that the files hold
    present = sorted(set(old.layers) | set(new.layers))
    unknown = [key for key in present if key not in table]
    for key in unknown:
        print(f"layer {key[0]}/{key[1]}: in no layer table, so it cannot be classified")
    judged = {key for key in present if key in unknown or table[key][1] == "base"}
    print("base layers present: " + ", ".join(layer_text(key, table) for key in present if key in judged))

    report = Report()
    routing_changes = compare_cells(old, new, judged, report, args.threads)

    # Judge the base layers
    print("base layers:")
    layer_results = {}
    for key in sorted(judged):
        messages = report.differences.get(key, [])
        old_count, new_count = report.shape_counts[key]
        by_cell = Counter(cell for cell, _ in messages)
        layer_results[layer_text(key, table)] = {"differences": len(messages), "cells": dict(by_cell),
                                                 "own_shapes_old": old_count, "own_shapes_new": new_count}
        if not messages:
            print(f"  {layer_text(key, table)}: unchanged, {old_count} shapes in cell definitions")
            continue
        print(f"  {layer_text(key, table)}: {plural(len(messages), 'difference')} in " +
              ", ".join(f"{cell} {count}" for cell, count in sorted(by_cell.items())))
        shown = set()
        for cell, message in messages:
            if cell not in shown and len(shown) < SHOWN:
                shown.add(cell)
                print(f"    {cell}: {message}")
    print_instance_changes(report)

    # Report the routing and annotation layers without judging them
    print("left-out layers, not judged:")
    info = {}
    for key in present:
        if key in judged:
            continue
        cells = report.changed_cells.get(key, [])
        old_count, new_count = report.shape_counts[key]
        state = f"changed in {plural(len(cells), 'cell')} ({', '.join(cells[:SHOWN])})" if cells else "unchanged"
        info[layer_text(key, table)] = {"changed_cells": cells, "own_shapes_old": old_count,
                                        "own_shapes_new": new_count}
        print(f"  {layer_text(key, table)}: {state}, {old_count} to {new_count} own shapes")
    for name, (old_count, new_count) in sorted(routing_changes.items()):
        print(f"  cell {name}: instances of cells without base shapes changed in count, {old_count} to {new_count}")

    # Run the flat xor where asked for
    xor_results = {}
    xor_failures = []
    for key in xor_layers:
        xor_start = time.time()
        count, area, _ = tiled_xor(old, new, args.top, key, args.threads, own_only=False)
        seconds = time.time() - xor_start
        xor_results[layer_text(key, table)] = {"pieces": count, "area_um2": area, "seconds": seconds}
        print(f"flat xor {layer_text(key, table)}: {count} pieces, {area:.4f} um2, in {seconds:.1f} s")
        if count and key in judged:
            xor_failures.append(layer_text(key, table))

    identical, identical_failures = check_identical(args.identical)

    changed = [layer_text(key, table) for key in sorted(judged) if report.differences.get(key)]
    failures = []
    if unknown:
        numbers = ", ".join(f"{key[0]}/{key[1]}" for key in unknown)
        failures.append(f"{plural(len(unknown), 'layer')} in no table ({numbers})")
    if changed:
        failures.append(f"{plural(len(changed), 'base layer')} changed ({', '.join(changed)})")
    if xor_failures:
        failures.append(f"flat xor differs on {', '.join(xor_failures)}")
    failures += identical_failures
    seconds = time.time() - start
    summary.update(base_layers=layer_results, instance_changes=report.instance_changes, left_out_layers=info,
                   unknown_layers=[f"{key[0]}/{key[1]}" for key in unknown], flat_xor=xor_results,
                   identical=identical, seconds=round(seconds, 1), result="FAIL" if failures else "PASS",
                   failures=failures)
    write_json(args.json, summary)
    if failures:
        print(f"gds compare: FAIL {', '.join(failures)}, in {seconds:.0f} s")
        return 1
    extra = f", identical: {', '.join(sorted(identical))}" if identical else ""
    print(f"gds compare: PASS {len(judged)} base layers unchanged over {len(set(old.cells) | set(new.cells))} cells"
          f"{extra}, in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    # Count a crash as a failure, with its trace
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("gds compare: FAIL the comparison stopped on an error")
        sys.exit(1)
