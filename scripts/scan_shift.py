#!/usr/bin/env python3
"""Scan shift simulation."""

import argparse
import os
import re
import subprocess
import sys

PERIOD_NS = 25.0
CHECKED_BITS = 64
STAGES_PER_CHAIN = 2
HELD_HIGH = ("test_mode", "scan_en", "core_rst_n", "ring_rst_n")
SRAMS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
)

# The kit's Liberty describes the clock gates by a state table, which Yosys does not model.
CLOCK_GATES = """
module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK, GATE;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK, GATE, SCE;
  output GCLK;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    """Chains as (index, clock, length, stages, spares), from lines 'chain INDEX CLOCK LENGTH stages N spares N'.

    LENGTH counts the chain's flip-flops less its pin stages, so a chain shifts LENGTH plus stages bits.
    """
    chains = []
    line_form = re.compile(r"chain (\d+) (\S+) (\d+) stages (\d+) spares (\d+)")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            found = line_form.fullmatch(" ".join(line.split()))
            if not found:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            index, clock, length, stages, spares = found.groups()
            chains.append((int(index), clock, int(length), int(stages), int(spares)))
    if not chains:
        fail(f"{path}: no chains")
    indices = [chain[0] for chain in chains]
    if len(set(indices)) != len(indices):
        fail(f"{path}: a chain index is listed twice")
    if min(chain[2] for chain in chains) < 1:
        fail(f"{path}: a chain of no flip-flops")
    return chains


def parse_indices(text):
    """Chain indices from a list such as '0-3,5-8,10'."""
    indices = set()
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            fail(f"unparsed chain list '{text}'")
        indices.update(range(int(first), int(last or first) + 1))
    return indices


def check_stages(chains, staged):
    """Each listed chain has one stage at its head and one at its tail, every other chain none."""
    faults = []
    for index, _, _, stages, _ in chains:
        expected = STAGES_PER_CHAIN if index in staged else 0
        if stages != expected:
            faults.append(f"chain {index}: {stages} stages, expected {expected}")
    missing = staged - {chain[0] for chain in chains}
    if missing:
        faults.append(f"staged chains {sorted(missing)} are not in the report")
    if faults:
        fail("; ".join(faults))


def count_spare_flops(paths, top):
    """Spare scan flip-flops under the top module, each submodule counted once an instance."""
    modules = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for path in paths:
        with open(path) as text:
            source = text.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", source, re.S | re.M):
            cells = []
            for line in body.splitlines():
                found = instance.match(line)
                if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    cells.append((found.group(1), found.group(2).lstrip("\\")))
            modules[name] = cells
    if top not in modules:
        fail(f"no module {top} in {' '.join(paths)}")

    def count(name, depth):
        if depth > 16:
            fail(f"module {name} nests too deep")
        total = 0
        for cell, inst in modules[name]:
            if cell in modules:
                total += count(cell, depth + 1)
            elif cell.startswith("sg13g2_sdf") and inst.rsplit(".", 1)[-1].startswith("spare_"):
                total += 1
        return total

    return count(top, 0)


def read_ports(paths, top):
    """Ports of the top module as {name: (direction, width)}."""
    for path in paths:
        with open(path) as text:
            source = text.read()
        found = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", source, re.S | re.M)
        if not found:
            continue
        ports = {}
        declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)
        for direction, high, low, name in declaration.findall(found.group(1)):
            width = abs(int(high) - int(low)) + 1 if high else 1
            ports[name] = (direction, width)
        if not ports:
            fail(f"{path}: no ports read for {top}")
        return ports
    fail(f"no module {top} in {' '.join(paths)}")


def write_testbench(path, top, ports, chains, period):
    clocks = sorted({chain[1] for chain in chains})
    for name in clocks + ["scan_in", "scan_out"]:
        if name not in ports:
            fail(f"{top} has no port {name}")
    for index, *_ in chains:
        if index >= ports["scan_in"][1] or index >= ports["scan_out"][1]:
            fail(f"{top} has no scan_in[{index}] or scan_out[{index}]")
    shifted = [length + stages for _, _, length, stages, _ in chains]
    cycles = max(shifted) + CHECKED_BITS
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int INDEX [CHAINS] = '{" + ", ".join(str(chain[0]) for chain in chains) + "};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(bits) for bits in shifted) + "};",
        "  logic shift_clock = 1'b0;",
        f"  always #{period / 2.0} shift_clock = ~shift_clock;",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  wire {vector}{name} = shift_clock;")
        elif name == "scan_in":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            value = "'1" if name in HELD_HIGH else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += [
        "  bit history [CHAINS][CYCLES];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  logic [31:0] state [CHAINS];",
        "  int failed;",
        "",
        "  // Advance each chain's own sequence and drive its next bit",
        "  task automatic drive(input int cycle);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};",
        "      history[chain][cycle] = state[chain][0];",
        "      scan_in[INDEX[chain]] = state[chain][0];",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (INDEX[chain] + 1));",
        "    end",
        "    drive(0);",
        "    for (int cycle = 1; cycle < CYCLES; cycle++) begin",
        "      @(posedge shift_clock);",
        "      @(negedge shift_clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          compared[chain]++;",
        "          if (scan_out[INDEX[chain]] !== history[chain][cycle - LENGTH[chain]]) mismatches[chain]++;",
        "        end",
        "      end",
        "      drive(cycle);",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        '      $display("scan shift: chain %0d length %0d compared %0d mismatches %0d",',
        "               INDEX[chain], LENGTH[chain], compared[chain], mismatches[chain]);",
        "      if (mismatches[chain] != 0) failed++;",
        "    end",
        '    $display("scan shift: done, %0d chains failed", failed);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run(command, log_path, cwd):
    print(f"scan shift: running {command[0]}, log {log_path}")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]))
        fail(f"{command[0]} exited with {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="routed netlists, the top's last")
    parser.add_argument("--top", required=True, help="module to shift through")
    parser.add_argument("--chains", required=True,
                        help="chain report, one 'chain INDEX CLOCK LENGTH stages N spares N' a line")
    parser.add_argument("--staged", default="",
                        help="chains with a pin stage at each end, such as 0-3,5-8; every other chain has none")
    parser.add_argument("--work", required=True, help="build folder for the models and the simulator")
    parser.add_argument("--period", type=float, default=PERIOD_NS, help="shift clock period in ns")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    for path in arguments.netlists + [arguments.chains]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cell_library = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_libraries = [os.path.join(kit, "sg13g2_sram", "lib", f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS]
    for path in [cell_library] + sram_libraries:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    chains = read_chains(arguments.chains)
    staged = parse_indices(arguments.staged)
    ports = read_ports(arguments.netlists, arguments.top)
    for index, clock, length, stages, spares in chains:
        print(f"scan shift: chain {index} on {clock}, {length} flip-flops ({spares} spares) and {stages} stages")
    check_stages(chains, staged)

    # Hold the spare flops of the netlists to those that the chains carry
    spare_flops = count_spare_flops(arguments.netlists, arguments.top)
    listed_spares = sum(chain[4] for chain in chains)
    print(f"scan shift: {spare_flops} spare flip-flops in the netlists, {listed_spares} on the listed chains")
    if spare_flops > listed_spares:
        fail(f"{spare_flops - listed_spares} spare flip-flops on no chain")
    if listed_spares > spare_flops:
        fail(f"the chain report lists {listed_spares} spare flip-flops, the netlists hold {spare_flops}")

    # Build cell models from Liberty, and empty SRAMs
    # SRAM outputs are left undriven, because no chain passes through a macro and shift never reads one.
    script = [f"read_liberty -ignore_miss_func {cell_library}", f"write_verilog -noattr {work}/cells.v", "design -reset"]
    script += [f"read_liberty -lib {path}" for path in sram_libraries]
    script += [f"write_verilog -noattr -blackboxes {work}/srams.v"]
    run(["yosys", "-q", "-p", "; ".join(script)], f"{work}/models.log", work)
    with open(f"{work}/clock_gates.v", "w") as out:
        out.write(CLOCK_GATES)

    # Write the testbench and build the simulator
    write_testbench(f"{work}/scan_shift_tb.sv", arguments.top, ports, chains, arguments.period)
    sources = [f"{work}/cells.v", f"{work}/clock_gates.v", f"{work}/srams.v"]
    sources += [os.path.abspath(path) for path in arguments.netlists] + [f"{work}/scan_shift_tb.sv"]
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
         "-O1", "--Mdir", f"{work}/obj", "-o", "scan_shift_sim"] + sources, f"{work}/build.log", work)

    # Shift from a random start state
    run([f"{work}/obj/scan_shift_sim", "+verilator+rand+reset+2", "+verilator+seed+7"], f"{work}/run.log", work)

    # Judge every listed chain
    results = {}
    with open(f"{work}/run.log") as log:
        for line in log:
            found = re.match(r"scan shift: chain (\d+) length (\d+) compared (\d+) mismatches (\d+)", line)
            if found:
                index, length, compared, mismatches = map(int, found.groups())
                results[index] = (compared, mismatches)
    misses = []
    for index, clock, length, stages, _ in chains:
        if index not in results:
            fail(f"chain {index} missing from the simulation log")
        compared, mismatches = results[index]
        verdict = "ok" if mismatches == 0 and compared >= CHECKED_BITS else "BAD"
        print(f"scan shift: chain {index} {clock} length {length} stages {stages}: {compared} bits compared, "
              f"{mismatches} wrong, {verdict}")
        if verdict != "ok":
            misses.append(str(index))
    if misses:
        fail(f"chains {', '.join(misses)} did not shift their pattern through")
    stages = sum(chain[3] for chain in chains)
    flops = sum(chain[2] + chain[3] for chain in chains)
    print(f"scan shift: PASS, {len(chains)} chains, {stages} stages, {flops} flip-flops shifted, "
          f"{listed_spares} of them spares")


if __name__ == "__main__":
    main()
