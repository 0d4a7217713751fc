#!/usr/bin/env python3
"""SRAM read limit from the kit's Liberty"""

import argparse
import bisect
import os
import re
import sys

CORNERS = {
    "slow": ("slow_1p08V_125C", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    "fast": ("fast_1p32V_m55C", "sg13g2_stdcell_fast_1p32V_m40C.lib"),
}
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
READ_CAPTURE = "sg13g2_sdfbbp_1"
PLAIN_SCAN = "sg13g2_sdfrbpq_1"
LAUNCH = "sg13g2_sdfrbpq_1"
SRAM_INPUTS = ["A_DIN", "A_ADDR", "A_MEN", "A_WEN", "A_REN"]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or name in group.args)]


def strip(value):
    return value[1:-1] if value.startswith('"') else value


def parse(text):
    """Parse Liberty text into nested groups"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # A simple attribute holds one value, and some lines of the kit's views end without a semicolon
            stack[-1].attributes[name] = strip(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(strip(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            position += 1
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def read_cell(path, cell):
    """Read a library's header and one cell, without parsing the whole file"""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        sys.exit("sram read limit: FAIL no cell %s in %s" % (cell, path))
    first_cell = re.search(r"\bcell\s*\(", text)
    depth = 0
    for end in range(match.end() - 1, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    library = parse(text[:first_cell.start()] + "}")
    library = library.groups[0]
    body = parse(text[match.start():end + 1]).groups[0]
    return library, body


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.axes = []
        for index in (1, 2):
            key = "index_%d" % index
            axis = group.complex.get(key) or (template.complex.get(key) if template else None)
            if axis is None:
                break
            self.axes.append(numbers(axis))
            variable = template.attributes.get("variable_%d" % index) if template else None
            self.variables.append(variable)
        rows = [numbers([value]) for value in group.complex["values"]]
        self.values = rows

    def lookup(self, **variables):
        """Interpolate, and extrapolate linearly beyond the axes, as a timer does"""
        points = [variables[name] for name in self.variables]
        if len(self.axes) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.axes[0], row, points[0])
        column = [interpolate(self.axes[1], row, points[1]) for row in self.values]
        return interpolate(self.axes[0], column, points[0])


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    fraction = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


class Library:
    def __init__(self, path, cell):
        self.path = path
        self.header, self.cell = read_cell(path, cell)
        self.templates = {}
        for kind in ("lu_table_template",):
            for group in self.header.find(kind):
                self.templates[group.args[0]] = group
        attributes = self.header.attributes
        self.slew_derate = float(attributes.get("slew_derate_from_library", "1"))
        self.slew_span = (float(attributes.get("slew_upper_threshold_pct_rise", "80"))
                          - float(attributes.get("slew_lower_threshold_pct_rise", "20"))) / 100.0

    def pins(self, name):
        """Pin groups of one pin or bus, the bus itself included"""
        found = []
        for group in self.cell.groups:
            if group.kind in ("pin", "bus") and any(arg == name or arg.startswith(name + "[") for arg in group.args):
                found.append(group)
                found.extend(inner for inner in group.groups if inner.kind == "pin")
        if not found:
            sys.exit("sram read limit: FAIL no pin %s of %s in %s" % (name, self.cell.args[0], self.path))
        return found

    def arcs(self, pin, timing_type, related):
        arcs = []
        for group in self.pins(pin):
            for timing in group.find("timing"):
                if (timing.attributes.get("timing_type") == timing_type
                        and timing.attributes.get("related_pin") == related):
                    arcs.append(timing)
        if not arcs:
            sys.exit("sram read limit: FAIL no %s arc from %s to %s of %s in %s"
                     % (timing_type, related, pin, self.cell.args[0], self.path))
        return arcs

    def tables(self, arc, kinds):
        return [Table(group, self.templates) for group in arc.groups if group.kind in kinds]

    def to_ramp(self, slew):
        """A table slew as the full ramp between 0 and 100%"""
        return slew * self.slew_derate / self.slew_span

    def from_ramp(self, ramp):
        return ramp * self.slew_span / self.slew_derate


def clock_to_output(library, pin, clock_slew, load, latest=True):
    """Clock-to-output delay of each output edge, the latest or earliest over the arcs, with its slew"""
    edges = {}
    for arc in library.arcs(pin, "rising_edge", library.clock_pin):
        for edge, delay, slew in (("rise", "cell_rise", "rise_transition"), ("fall", "cell_fall", "fall_transition")):
            delay_tables = library.tables(arc, (delay,))
            slew_tables = library.tables(arc, (slew,))
            if not delay_tables:
                continue
            arguments = dict(input_net_transition=clock_slew, total_output_net_capacitance=load)
            value = (delay_tables[0].lookup(**arguments), slew_tables[0].lookup(**arguments))
            if edge not in edges or (value > edges[edge]) == latest:
                edges[edge] = value
    return edges


def constraint(library, pin, kind, clock_slew, data_slews=None):
    """Worst setup or hold of a pin over both data edges, at each edge's slew or else the table's fastest"""
    worst = None
    for arc in library.arcs(pin, kind, library.clock_pin):
        for edge in ("rise", "fall"):
            for table in library.tables(arc, (edge + "_constraint",)):
                if data_slews is None:
                    data_slew = min(table.axes[table.variables.index("constrained_pin_transition")])
                else:
                    data_slew = data_slews[edge]
                value = table.lookup(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
                worst = value if worst is None else max(worst, value)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--period", type=float, default=7.143)
    parser.add_argument("--clock-slew", type=float, default=0.15)
    parser.add_argument("--load", type=float, default=0.0051, help="pF on each read data pin")
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("--setup-uncertainty", type=float, default=0.23)
    parser.add_argument("--hold-uncertainty", type=float, default=0.05)
    parser.add_argument("--advance", type=float, nargs="+", default=[0.0, 0.18, 0.21, 0.25, 0.30])
    parser.add_argument("--advance-limit", type=float, default=0.30)
    arguments = parser.parse_args()
    if not arguments.pdk_root:
        sys.exit("sram read limit: FAIL set PDK_ROOT or give --pdk-root")
    references = os.path.join(arguments.pdk_root, "ihp-sg13g2", "libs.ref")

    # Read each corner's SRAM and flip-flop views
    rows = {}
    for corner, (sram_suffix, cell_file) in CORNERS.items():
        cell_path = os.path.join(references, "sg13g2_stdcell", "lib", cell_file)
        print("sram read limit: reading %s" % cell_path, file=sys.stderr)
        flops = {}
        for cell in (READ_CAPTURE, PLAIN_SCAN, LAUNCH):
            flop = Library(cell_path, cell)
            flop.clock_pin = "CLK"
            flops[cell] = flop
        for macro in MACROS:
            sram_path = os.path.join(references, "sg13g2_sram", "lib", "%s_%s.lib" % (macro, sram_suffix))
            print("sram read limit: reading %s" % sram_path, file=sys.stderr)
            sram = Library(sram_path, macro)
            sram.clock_pin = "A_CLK"

            # Take the read from the clock to the capturing register's D
            # Convert the read data slew to the flip-flops' thresholds, as a timer does between views
            reads = clock_to_output(sram, "A_DOUT", arguments.clock_slew, arguments.load)
            access = max(delay for delay, _ in reads.values())
            data_slews = {edge: flops[READ_CAPTURE].from_ramp(sram.to_ramp(slew))
                          for edge, (_, slew) in reads.items()}
            setups = {cell: constraint(flops[cell], "D", "setup_rising", arguments.clock_slew, data_slews)
                      for cell in (READ_CAPTURE, PLAIN_SCAN)}

            # Take each input's hold at the fastest data slew of the table, its largest value
            holds = {pin: constraint(sram, pin, "hold_rising", arguments.clock_slew) for pin in SRAM_INPUTS}
            launches = clock_to_output(flops[LAUNCH], "Q", arguments.clock_slew, arguments.load, latest=False)
            launch = min(delay for delay, _ in launches.values())
            rows[(corner, macro)] = dict(access=access, setups=setups, holds=holds, launch=launch)

    # Print the read limit
    print("SRAM read limit, %.2f ns clock slew, %.1f fF on each read data pin, late derate %.2f, "
          "setup uncertainty %.2f ns, core_clk %.3f ns" % (arguments.clock_slew, arguments.load * 1000,
                                                           arguments.late_derate, arguments.setup_uncertainty,
                                                           arguments.period))
    print()
    header = "%-6s %-32s %8s %8s %9s %9s" % ("corner", "macro", "access", "derated", "setup", "setup")
    header2 = "%-6s %-32s %8s %8s %9s %9s" % ("", "", "", "", READ_CAPTURE[7:], PLAIN_SCAN[7:])
    advances = " ".join("%8s" % ("a=%.2f" % advance) for advance in arguments.advance)
    print(header + "  min period at advance a / margin at %.3f ns" % arguments.period)
    print(header2 + "  " + advances)
    needed = {}
    for (corner, macro), row in rows.items():
        derated = row["access"] * arguments.late_derate
        base = derated + row["setups"][READ_CAPTURE] + arguments.setup_uncertainty
        periods = " ".join("%8.3f" % (base - advance) for advance in arguments.advance)
        margins = " ".join("%8.3f" % (arguments.period - base + advance) for advance in arguments.advance)
        print("%-6s %-32s %8.3f %8.3f %9.3f %9.3f  %s" % (corner, macro, row["access"], derated,
                                                         row["setups"][READ_CAPTURE], row["setups"][PLAIN_SCAN],
                                                         periods))
        print("%-6s %-32s %8s %8s %9s %9s  %s" % ("", "  margin", "", "", "", "", margins))
        needed[(corner, macro)] = max(0.0, base - arguments.period)

    # Print the advance that each read needs and the skew it leaves
    print()
    print("Advance of the SRAM clock that each read needs before any wire, %s capture" % READ_CAPTURE)
    for (corner, macro), advance in needed.items():
        with_plain = rows[(corner, macro)]["access"] * arguments.late_derate + \
            rows[(corner, macro)]["setups"][PLAIN_SCAN] + arguments.setup_uncertainty - arguments.period
        print("%-6s %-32s %6.3f ns (%6.3f ns with %s), %6.3f ns left of the %.2f ns share" % (
            corner, macro, advance, max(0.0, with_plain), PLAIN_SCAN, arguments.advance_limit - advance,
            arguments.advance_limit))

    # Print the hold at the SRAM inputs
    print()
    print("Hold at the SRAM inputs, fastest data slew, early derate %.2f, hold uncertainty %.2f ns, "
          "launch by %s" % (arguments.early_derate, arguments.hold_uncertainty, LAUNCH))
    print("%-6s %-32s %s %8s   %s" % ("corner", "macro", " ".join("%7s" % pin for pin in SRAM_INPUTS),
                                      "clk-q", "A_DIN delay to add at advance " +
                                      " ".join("%.2f" % advance for advance in arguments.advance)))
    for (corner, macro), row in rows.items():
        launch = row["launch"] * arguments.early_derate
        adds = " ".join("%6.3f" % max(0.0, row["holds"]["A_DIN"] + arguments.hold_uncertainty - advance - launch)
                        for advance in arguments.advance)
        print("%-6s %-32s %s %8.3f   %s" % (corner, macro, " ".join("%7.3f" % row["holds"][pin] for pin in SRAM_INPUTS),
                                            row["launch"], adds))
    print("sram read limit: done, %d macros at %d corners" % (len(MACROS), len(CORNERS)), file=sys.stderr)


if __name__ == "__main__":
    main()
