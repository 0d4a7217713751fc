"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNER_LIBRARIES = {
    "slow": ("slow_1p08V_125C",),
    "typ": ("typ_1p20V_25C",),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

ABSTRACT_NOTE = ("estimate: the four engines are timed by their own timing views at this corner, "
                 "not flat")
NOMINAL_NOTE = ("the slow and fast files hold the same nominal extraction, because the kit's "
                "extraction rules have one model")


def views():
    """Each view as (file, kind, name inside the file, note)."""
    listed = []
    for level in ("tdec_engine", "tdec_top"):
        note = "the four engines and all SRAMs merged by the ECO stage" if level == "tdec_top" else ""
        listed.append((f"{level}.gds", "gds", level, note))
    listed.append(("tdec_engine.lef", "lef", "tdec_engine", ""))
    listed.append(("tdec_top.lef", "lef", "tdec_top",
                   "L outline on the overlap layer, every layer in use closed over the L, the notch open"))
    for corner in CORNER_LIBRARIES:
        listed.append((f"tdec_engine_{corner}.lib", "lib", f"tdec_engine_{corner}", "engine"))
        note = ABSTRACT_NOTE
        if corner == "typ":
            note += "; the top is timed on its nominal extraction"
        listed.append((f"tdec_top_{corner}.lib", "lib", f"tdec_top_{corner}", note))
    for level in ("tdec_engine", "tdec_top"):
        listed.append((f"{level}.v", "verilog", level, ""))
        listed.append((f"{level}_power.v", "verilog", level, "with supply pins"))
    listed.append(("tdec_top_flat.v", "verilog", "tdec_top", "tdec_top and the tdec_engine module once"))
    listed.append(("tdec_top_flat_power.v", "verilog", "tdec_top",
                   "tdec_top and the tdec_engine module once, with supply pins"))
    for level in ("tdec_engine", "tdec_top"):
        for corner in ("slow", "fast"):
            listed.append((f"{level}_{corner}.spef", "spef", level, "nominal"))
    for level in ("tdec_engine", "tdec_top"):
        for mode in ("func", "scan_shift"):
            listed.append((f"{level}_{mode}.sdc", "sdc", level, ""))
    for corner in ("slow", "fast"):
        listed.append((f"port_budgets_{corner}.txt", "text", "Engine port budgets", "budgets"))
    for corner in ("slow", "fast"):
        listed.append((f"clock_{corner}.rpt", "text", "core_clk latency", "clock"))
        listed.append((f"clock_{corner}_sinks.rpt", "text", "core_clk insertion at every", "flat"))
    return listed


class ManifestError(Exception):
    pass


def read_head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size)


def check_kind(path, kind, name):
    """Raise ManifestError unless the file starts as a file of its kind should."""
    head = read_head(path)
    text = head.decode("latin-1")
    if kind == "gds":
        # A GDSII stream opens with a HEADER record of six bytes
        if head[:4] != b"\x00\x06\x00\x02":
            raise ManifestError(f"{path} does not start with a GDSII header record")
        return
    if kind == "lef":
        whole = open(path, encoding="latin-1").read()
        if not re.search(rf"^MACRO {re.escape(name)}$", whole, re.M) or f"END {name}" not in whole:
            raise ManifestError(f"{path} holds no whole MACRO {name}")
        return
    if kind == "lib":
        if not re.search(rf"library \({re.escape(name)}\)", text):
            raise ManifestError(f"{path} is not the library {name}")
        return
    if kind == "verilog":
        if not re.search(rf"^module {re.escape(name)} ", open(path, encoding="latin-1").read(), re.M):
            raise ManifestError(f"{path} defines no module {name}")
        return
    if kind == "spef":
        if not text.startswith("*SPEF") or f'*DESIGN "{name}"' not in text:
            raise ManifestError(f"{path} is not a SPEF of {name}")
        return
    if kind == "sdc":
        if f"current_design {name}" not in text or "create_clock" not in open(path, encoding="latin-1").read():
            raise ManifestError(f"{path} holds no clocks of {name}")
        return
    if name not in text:
        raise ManifestError(f"{path} does not start as its report should ({name})")


HASHES = {}


def sha256(path):
    if path in HASHES:
        return HASHES[path]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    HASHES[path] = digest.hexdigest()
    return HASHES[path]


def read_records(path):
    """{view: (step, source, command)} from the records that the make steps appended."""
    records = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ManifestError(f"cannot read the step records {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ManifestError(f"{path}:{number}: unparsed record: {line}")
        view, step, source, command = fields
        if view in records:
            raise ManifestError(f"{path}:{number}: {view} recorded twice")
        records[view] = (step, source, command)
    return records


def commit_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise ManifestError(f"git rev-parse HEAD failed: {head.stderr.strip()}")
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if status.returncode != 0:
        raise ManifestError(f"git status failed: {status.stderr.strip()}")
    lines = status.stdout.splitlines()
    changed = [line for line in lines if not line.startswith("??")]
    untracked = len(lines) - len(changed)
    commit = head.stdout.strip()
    if changed or untracked:
        commit += f" (dirty: {len(changed)} tracked files changed, {untracked} untracked)"
    return commit


def engine_session_note(build, corner):
    """Check that the engine's view of a corner was written in a session that read that corner alone."""
    log = os.path.join(build, "tdec_engine", "logs", f"abstract_{corner}.log")
    try:
        text = open(log).read()
    except OSError as error:
        raise ManifestError(f"cannot read {log}: {error.strerror}")
    read = re.findall(r"^read \S+_((?:slow|typ|fast)_[0-9p]+V_m?[0-9]+C)\.lib", text, re.M)
    if not read:
        raise ManifestError(f"{log} names no Liberty file read")
    others = sorted({name for name in read if name not in CORNER_LIBRARIES[corner]})
    if others:
        raise ManifestError(f"{log} also read {', '.join(others)}: the {corner} view shares its session")
    if f"abstract: wrote the {corner} view of tdec_engine" not in text:
        raise ManifestError(f"{log} does not say that it wrote the {corner} view")
    return f"written in a session of its own ({log} reads only {', '.join(sorted(set(read)))})"


def last_line(path, pattern):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ManifestError(f"cannot read {path}: {error.strerror}")
    found = [line for line in lines if re.match(pattern, line)]
    if not found:
        raise ManifestError(f"{path} has no line matching {pattern}")
    return found[-1]


def note_for(view, note, build, handoff):
    logs = os.path.join(handoff, "logs")
    if note == "engine":
        corner = re.match(r"tdec_engine_(\w+)\.lib$", view).group(1)
        return engine_session_note(build, corner)
    if note == "nominal":
        level, corner = re.match(r"(\w+)_(slow|fast)\.spef$", view).groups()
        other = os.path.join(handoff, f"{level}_{'fast' if corner == 'slow' else 'slow'}.spef")
        if os.path.exists(other) and sha256(os.path.join(handoff, view)) == sha256(other):
            return NOMINAL_NOTE
        return ""
    if note == "flat":
        return "flat timing of both levels' routed netlists and SPEF"
    if note == "budgets":
        corner = re.match(r"port_budgets_(\w+)\.txt$", view).group(1)
        summary = last_line(os.path.join(logs, f"budgets_{corner}.log"), r"^budgets: wrote ")
        groups = re.search(r"(\d+) groups, (\d+) untimed$", summary)
        if not groups:
            raise ManifestError(f"unparsed summary in budgets_{corner}.log: {summary}")
        return (f"flat timing of both levels' routed netlists and SPEF; {groups.group(1)} port groups, "
                f"{groups.group(2)} untimed")
    if note == "clock":
        corner = re.match(r"clock_(\w+)\.rpt$", view).group(1)
        verdict = last_line(os.path.join(logs, f"clock_report_{corner}.log"), r"^clock report: (PASS|FAIL) ")
        return f"flat timing of both levels; {verdict}; misses stand in signoff/pending"
    return note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder that the views come from")
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--records", required=True, help="records of the make steps, one a view")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    handoff = os.path.abspath(args.handoff)
    failures = []
    rows = []
    try:
        commit = commit_state()
        records = read_records(args.records)
    except ManifestError as error:
        print(f"manifest: FAIL {error}")
        return 1

    listed = views()
    for view, kind, name, note in listed:
        path = os.path.join(handoff, view)
        try:
            if not os.path.isfile(path):
                raise ManifestError(f"missing view {view}")
            if os.path.getsize(path) == 0:
                raise ManifestError(f"empty view {view}")
            if view not in records:
                raise ManifestError(f"no step recorded {view}")
            check_kind(path, kind, name)
            step, source, command = records[view]
            text = note_for(view, note, build, handoff)
        except ManifestError as error:
            failures.append(str(error))
            print(f"manifest: FAIL {error}")
            continue
        written = [datetime.datetime.fromtimestamp(os.path.getmtime(part)).strftime("%Y-%m-%d %H:%M")
                   for part in source.split() if os.path.exists(part)]
        if written:
            source = f"{source} (written {', '.join(written)})"
        rows.append((view, str(os.path.getsize(path)), sha256(path), build, commit, source, command, text))
        print(f"manifest: {view} {os.path.getsize(path)} bytes")

    unlisted = sorted(set(records) - {view for view, *_ in listed})
    for view in unlisted:
        failures.append(f"recorded view {view} is not in the list")
        print(f"manifest: FAIL recorded view {view} is not in the list")

    with open(os.path.join(handoff, "manifest.tsv"), "w") as out:
        out.write(f"# Hand-off views of {build}, commit {commit}\n")
        out.write("file\tbytes\tsha256\trun\tcommit\tsource\tcommand\tnote\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
        for failure in failures:
            out.write(f"# FAIL {failure}\n")

    if failures:
        print(f"manifest: FAIL {len(failures)} of {len(listed)} views, see {handoff}/manifest.tsv")
        return 1
    print(f"manifest: PASS {len(rows)} views in {handoff}/manifest.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
