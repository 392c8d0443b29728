#!/usr/bin/env python3
"""Usage: scripts/scan_flush.py --netlist NETLIST --chains CHAINS --build DIR [--tile-netlist NETLIST]
[--tile-chains CHAINS] [--table TABLE] [--seed N] [--simulator verilator|icarus] [--inject FAULT]"""

import argparse
import collections
import glob
import gzip
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = "tb/scan_flush/xec_scan_flush_tb.sv"
CLOCK_GATE = "tb/scan_flush/models/scan_flush_clock_gate.v"
SRAM_MODEL = "tb/models/fakeram_256x64.v"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "RVT", "SLVT")
EXTRA_SHIFTS = 32
CAPTURE_WINDOW_PS = 20000
INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)")
COUNTER = ("u_scan_clocks.u_count0", "u_scan_clocks.u_count1")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule"}


class Chain:
    def __init__(self, name, port, phase, length, out_inverted, elements):
        self.name = name
        self.port = port
        self.phase = phase
        self.length = length
        self.out_inverted = out_inverted
        # (tile instance or "", cell instance, kind, inverted, flop index); a lockup latch holds the bit of the
        # flop before it
        self.elements = elements


def port_index(name):
    return int(re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name).group(1))


def tile_elements(tile_chain, tile, inverted):
    elements = []
    flops = 0
    for cell in tile_chain["cells"]:
        flop_index = flops if cell["kind"] == "flop" else flops - 1
        elements.append((tile, cell["instance"], cell["kind"], cell["inverted"] ^ inverted, flop_index))
        flops += cell["kind"] == "flop"
    return elements


def load_chains(path, tile_path):
    with open(path) as file:
        definition = json.load(file)
    design = definition["design"]
    # the testbench holds scan_en, and test_mode at the cluster, high in shift
    if definition["scan_enable"] != {"port": "scan_en", "shift": 1} or \
            definition.get("test_mode", {"port": "test_mode", "shift": 1}) != {"port": "test_mode", "shift": 1}:
        sys.exit(f"FAIL inputs: {path} asks for another shift setting than scan_en and test_mode high")
    chains = []
    if design == "xec_tile":
        for chain in definition["chains"]:
            chains.append(Chain(chain["name"], port_index(chain["scan_in"]), 0, chain["length"],
                                chain["scan_out_inverted"], tile_elements(chain, "", False)))
        return design, chains

    with open(tile_path) as file:
        tile_chains = {chain["name"]: chain for chain in json.load(file)["chains"]}
    for chain in definition["chains"]:
        if "elements" not in chain:
            sys.exit(f"FAIL inputs: {chain['name']} has no ordered list of elements")
        elements = []
        offset = 0
        for element in chain["elements"]:
            if "tile" in element:
                tile_chain = tile_chains[element["chain"]]
                segment_elements = tile_elements(tile_chain, element["tile"], element["inverted"])
                flops = sum(item[2] == "flop" for item in segment_elements)
                if flops != element["length"]:
                    sys.exit(f"FAIL inputs: {chain['name']} takes {element['length']} flops from {element['tile']}, "
                             f"whose {element['chain']} lists {flops}")
                elements += [item[:4] + (item[4] + offset,) for item in segment_elements]
                offset += flops
            else:
                flop_index = offset if element["kind"] == "flop" else offset - 1
                elements.append(("", element["instance"], element["kind"], element["inverted"], flop_index))
                offset += element["kind"] == "flop"
        chains.append(Chain(chain["name"], port_index(chain["scan_in"]), chain["phase"], chain["length"],
                            chain["scan_out_inverted"], elements))
    return design, chains


def read_table(path):
    """The chains of a hand-off chain table (scripts/scan_table.py): design, and for each chain its ports,
    phase, length, output polarity and ordered cells."""
    design = None
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "protocol":
                continue
            if fields[0] == "design" and len(fields) == 2:
                design = fields[1]
            elif fields[0] == "chain" and len(fields) == 8:
                name, scan_in, scan_out, _, phase, length, output = fields[1:]
                chains[name] = {"scan_in": scan_in, "scan_out": scan_out, "phase": phase, "length": int(length),
                                "out_inverted": output == "inverted", "cells": []}
            elif fields[0] == "cell" and len(fields) == 8 and fields[1] in chains:
                position, kind, instance, bit, polarity, _ = fields[2:]
                tile, _, cell = instance.rpartition("/")
                chains[fields[1]]["cells"].append((int(position), tile, cell, kind, polarity == "inverted",
                                                   int(bit)))
            else:
                sys.exit(f"FAIL table: {path} line {number} is no record of a chain table")
    return design, chains


def describe(cell):
    position, tile, instance, kind, inverted, bit = cell
    return f"{tile + '/' if tile else ''}{instance} {kind} bit {bit} {'inverted' if inverted else 'true'}"


def compare_table(path, design, chains):
    """Differences between the chain table and the definition that the flush simulates."""
    table_design, table = read_table(path)
    differences = []
    if table_design != design:
        differences.append(f"the table is of {table_design}, the definition of {design}")
    names = [chain.name for chain in chains]
    for name in sorted(set(table) ^ set(names)):
        differences.append(f"{name} stands in {'the table' if name in table else 'the definition'} alone")
    for chain in chains:
        entry = table.get(chain.name)
        if entry is None:
            continue
        found = []
        ports = (f"scan_in[{chain.port}]", f"scan_out[{chain.port}]")
        if (entry["scan_in"], entry["scan_out"]) != ports:
            found.append(f"ports {entry['scan_in']} {entry['scan_out']}, defined {ports[0]} {ports[1]}")
        # the tile's chains shift on the phase of its column, which the flush takes as phase 0
        phase = "column" if design == "xec_tile" else str(chain.phase)
        if entry["phase"] != phase:
            found.append(f"phase {entry['phase']}, defined {phase}")
        if entry["length"] != chain.length:
            found.append(f"length {entry['length']}, defined {chain.length}")
        if entry["out_inverted"] != bool(chain.out_inverted):
            found.append(f"output {'inverted' if entry['out_inverted'] else 'true'}, defined "
                         f"{'inverted' if chain.out_inverted else 'true'}")
        if len(entry["cells"]) != len(chain.elements):
            found.append(f"{len(entry['cells'])} cells, defined {len(chain.elements)}")
        for position, (cell, element) in enumerate(zip(entry["cells"], chain.elements)):
            defined = (position, element[0], element[1], element[2], bool(element[3]), element[4])
            if cell != defined:
                found.append(f"cell {position}: {describe(cell)}, defined {describe(defined)}")
        differences += [f"{chain.name}: {text}" for text in found[:3]]
        if len(found) > 3:
            differences.append(f"{chain.name}: {len(found) - 3} more differences")
    return differences


def verilog_name(name):
    return "\\" + name + " "


def hierarchical(tile, instance):
    return "dut." + (tile + "." if tile else "") + verilog_name(instance)


def netlist_cells(path):
    """Cell types of a netlist, each with whether any instance has a connection."""
    cells = {}
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                connected = match.group(3) not in ("", ")")
                cells[match.group(1)] = cells.get(match.group(1), False) or connected
    return cells


def netlist_modules(path):
    with open(path) as file:
        return set(re.findall(r"^module\s+(\w+)", file.read(), re.M))


def liberty_files():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms/asap7")
    files = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            # the kit ships some groups in two releases: take the older, as the flow does
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                sys.exit(f"FAIL models: no {group} {flavour} TT Liberty file under {platform}")
            files.append(found[0])
    return files


def clock_gate_cells(files):
    cells = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and "clock_gating_integrated_cell" in line and "latch_posedge" in line:
                    cells.add(cell)
    return cells


def write_models(build, netlists):
    """Kit cells as yosys reads them from Liberty, with the clock gates on the hand-written latch model and
    empty modules for cells that have no pins in the netlist (fillers, decaps, taps)."""
    files = liberty_files()
    kit = os.path.join(build, "kit_cells.v")
    script = os.path.join(build, "kit_cells.ys")
    with open(script, "w") as file:
        for path in files:
            file.write(f"read_liberty -ignore_miss_func {path}\n")
        file.write(f"write_verilog -noattr {kit}\n")
    run(["yosys", "-q", "-l", os.path.join(build, "kit_cells.log"), script], "yosys read_liberty")
    modelled = netlist_modules(kit)
    gates = clock_gate_cells(files)

    used = {}
    defined = set()
    for path in netlists:
        defined |= netlist_modules(path)
        for cell, connected in netlist_cells(path).items():
            used[cell] = used.get(cell, False) or connected
    defined.add("fakeram_256x64")

    extra = []
    missing = []
    for cell, connected in sorted(used.items()):
        if cell in modelled or cell in defined:
            continue
        if cell in gates:
            extra.append(f"module {cell} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n\n"
                         f"  scan_flush_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
        elif not connected:
            extra.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit(f"FAIL models: no model for {' '.join(missing)}")
    generated = os.path.join(build, "extra_cells.v")
    with open(generated, "w") as file:
        file.write("// written by scripts/scan_flush.py\n" + "\n".join(extra))
    return [kit, generated]


def tie_pin(source, target, instances, pin, value):
    """A copy of the netlist with one pin of some cells tied to a constant."""
    with open(source) as file:
        text = file.read()
    for instance in instances:
        start = text.find(f" {verilog_name(instance)} (")
        if start < 0:
            sys.exit(f"inject: {instance} is not in {source}")
        end = text.find(";", start)
        cell = text[start:end]
        tied = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({value})", cell, count=1)
        if tied == cell:
            sys.exit(f"inject: {instance} has no {pin} pin")
        text = text[:start] + tied + text[end:]
    with open(target, "w") as file:
        file.write(text)


def write_includes(build, chains):
    count = max(chain.port for chain in chains) + 1
    phases = ["2'd0"] * count
    for chain in chains:
        phases[chain.port] = f"2'd{chain.phase}"
    with open(os.path.join(build, "scan_flush_params.svh"), "w") as file:
        file.write(f"localparam int CHAINS = {count};\n")
        file.write(f"localparam logic [2*CHAINS-1:0] PHASES = {{{', '.join(reversed(phases))}}};\n")

    # A flop holds the complement of QN, a lockup latch its Q.
    lines = []
    for chain in chains:
        lines.append(f'$fwrite(log, "peek {chain.port} ");')
        for first in range(0, len(chain.elements), 32):
            group = chain.elements[first:first + 32]
            values = [f"~{hierarchical(tile, instance)}.QN" if kind == "flop" else
                      f"{hierarchical(tile, instance)}.Q" for tile, instance, kind, _, _ in group]
            lines.append(f'$fwrite(log, "{"%b" * len(group)}", {", ".join(values)});')
        lines.append('$fwrite(log, "\\n");')
    with open(os.path.join(build, "scan_flush_peek.svh"), "w") as file:
        file.write("\n".join(lines) + "\n")
    return count


def stimulus(chains, count, seed):
    """The three cases as testbench commands. Every chain shifts on every command, so the longest chain sets
    the counts and a shorter chain sees more bits."""
    generator = random.Random(seed)
    longest = max(chain.length for chain in chains)
    # scan_en starts high, so the first fall clears the shift counter
    commands = [("mode", 0), ("mode", 1)]

    def shifts(number):
        for _ in range(number):
            commands.append(("shift", generator.getrandbits(count)))

    commands.append(("case", 1))
    shifts(2 * longest + EXTRA_SHIFTS)

    # Each mode change follows a shift that stops after phase 1 or 2, so the counter must be cleared for
    # the next shift to begin at phase 0.
    commands.append(("case", 2))
    shifts(longest)
    commands.append(("part", 2, generator.getrandbits(count)))
    commands += [("peek",), ("mode", 0), ("wait", CAPTURE_WINDOW_PS), ("mode", 1), ("peek",), ("observe",)]
    shifts(longest)

    commands.append(("case", 3))
    shifts(longest)
    commands.append(("part", 3, generator.getrandbits(count)))
    commands += [("mode", 0), ("wait", CAPTURE_WINDOW_PS // 2), ("capture",), ("wait", CAPTURE_WINDOW_PS // 2),
                 ("mode", 1), ("observe",)]
    shifts(2 * longest)
    commands.append(("end",))
    return commands


def write_commands(path, commands, count):
    digits = (count + 3) // 4
    with open(path, "w") as file:
        for command in commands:
            if command[0] == "shift":
                file.write(f"shift {command[1]:0{digits}x}\n")
            elif command[0] == "part":
                file.write(f"part {command[1]} {command[2]:0{digits}x}\n")
            else:
                file.write(" ".join(str(part) for part in command) + "\n")


def run(command, label, log=None):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        sys.exit(f"FAIL {label}: {command[0]} not found")
    if log:
        with open(log, "w") as file:
            file.write(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-30:]))
        sys.exit(f"FAIL {label}: exit status {result.returncode}")
    return result.stdout


def prune(directory, keep=6):
    """Keeps the simulations compiled or used last."""
    entries = [os.path.join(directory, name) for name in os.listdir(directory)]
    entries = [entry for entry in entries if os.path.exists(os.path.join(entry, "done"))]
    entries.sort(key=lambda entry: os.path.getmtime(os.path.join(entry, "done")), reverse=True)
    for entry in entries[keep:]:
        shutil.rmtree(entry)


class Tally:
    def __init__(self):
        self.checked = 0
        self.misses = []

    def compare(self, expected, seen, where):
        self.checked += 1
        if seen != str(expected):
            self.misses.append(f"{where}: expected {expected}, seen {seen}")


def judge(chains, commands, log_path):
    with open(log_path) as file:
        lines = [line.split() for line in file if line.strip()]
    if not lines or lines[-1] != ["end"]:
        return None, ["the simulation log ends early"]

    # content[i] is the bit that entered at scan_in and now stands at flop i: 0, 1, None (unknown) or
    # ("captured", bit before the capture)
    content = {chain.port: collections.deque([None] * chain.length, maxlen=chain.length) for chain in chains}
    tallies = {}
    peeks = {}
    capture_changed = {chain.port: 0 for chain in chains}
    capture_unknown = {chain.port: 0 for chain in chains}
    errors = []
    case = 0
    position = 0
    shift_number = 0

    def next_line(kind):
        nonlocal position
        while position < len(lines) and lines[position][0] == "case":
            position += 1
        if position >= len(lines) or lines[position][0] != kind:
            errors.append(f"the simulation log is out of step at line {position + 1}")
            return None
        position += 1
        return lines[position - 1]

    def compare_outputs(bits, where, slots=4):
        for chain in chains:
            if chain.phase >= slots:
                continue
            seen = bits[len(bits) - 1 - chain.port]
            held = content[chain.port][-1] if chain.length else None
            tally = tallies.setdefault((case, chain.port), Tally())
            if isinstance(held, tuple):
                if seen not in "01":
                    capture_unknown[chain.port] += 1
                elif held[1] is not None and int(seen) != held[1] ^ chain.out_inverted:
                    capture_changed[chain.port] += 1
            elif held is not None:
                tally.compare(held ^ chain.out_inverted, seen, f"case {case} {chain.name} {where}")

    for command in commands:
        kind = command[0]
        if kind == "case":
            case = command[1]
            shift_number = 0
        elif kind in ("shift", "part"):
            slots, bits = (4, command[1]) if kind == "shift" else command[1:]
            shift_number += 1
            for chain in chains:
                if chain.phase < slots:
                    content[chain.port].appendleft((bits >> chain.port) & 1)
            line = next_line("out")
            if line is None:
                break
            compare_outputs(line[1], f"shift {shift_number}", slots)
        elif kind == "observe":
            line = next_line("out")
            if line is None:
                break
            compare_outputs(line[1], f"before shift {shift_number + 1}")
        elif kind == "capture":
            for chain in chains:
                content[chain.port] = collections.deque((("captured", bit) for bit in content[chain.port]),
                                                        maxlen=chain.length)
        elif kind == "peek":
            for chain in chains:
                line = next_line("peek")
                if line is None or int(line[1]) != chain.port:
                    errors.append(f"peek of {chain.name} missing")
                    break
                values = line[2] if len(line) > 2 else ""
                tally = peeks.setdefault((case, chain.port), Tally())
                for (tile, instance, _, inverted, index), seen in zip(chain.elements, values):
                    where = f"case {case} {chain.name} {tile + '.' if tile else ''}{instance}"
                    if not 0 <= index < chain.length:
                        tally.checked += 1
                        tally.misses.append(f"{where}: beyond the chain length")
                        continue
                    held = content[chain.port][index]
                    if held is not None and not isinstance(held, tuple):
                        tally.compare(held ^ inverted, seen, where)
    for chain in chains:
        if capture_changed[chain.port] == 0:
            errors.append(f"{chain.name}: the capture pulse changed no bit, so it did not reach the chain")
    return (tallies, peeks, capture_changed, capture_unknown), errors


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist", default="build/xec_tile/final.v")
    parser.add_argument("--tile-chains", default="build/xec_tile/scan_chains.json")
    parser.add_argument("--build", required=True)
    parser.add_argument("--table", help="a hand-off chain table, which must list the chains as the definition does")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--compiled", default="build/scan_flush/compiled",
                        help="compiled simulations, kept by the hash of their sources")
    parser.add_argument("--inject", help="length:CHAIN lengthens a chain by one, phase:CHAIN moves it to the next "
                        "phase, cut:CHAIN:CELL ties a scan input low, edge adds a clock pulse between the mode "
                        "changes of case 2, clear ties the clear of the shift counter off")
    options = parser.parse_args()
    os.chdir(ROOT)
    build = options.build
    os.makedirs(build, exist_ok=True)

    for path in (options.netlist, options.chains):
        if not os.path.exists(path):
            sys.exit(f"FAIL inputs: {path} does not exist")
    design, chains = load_chains(options.chains, options.tile_chains)
    if options.table:
        if not os.path.exists(options.table):
            sys.exit(f"FAIL inputs: {options.table} does not exist")
        differences = compare_table(options.table, design, chains)
        if differences:
            print("\n".join(f"FAIL table {difference}" for difference in differences))
            sys.exit(f"FAIL scan flush: {options.table} does not list the chains of {options.chains}")
        cells = sum(len(chain.elements) for chain in chains)
        print(f"table: {options.table} lists the {len(chains)} chains and {cells} cells of {options.chains}")
    netlists = [options.netlist]
    if design == "xec_cluster":
        for path in (options.tile_netlist, options.tile_chains):
            if not os.path.exists(path):
                sys.exit(f"FAIL inputs: {path} does not exist")
        netlists.append(options.tile_netlist)

    # injected faults
    stray_edge = False
    if options.inject:
        fields = options.inject.split(":")
        chain = None
        if len(fields) > 1:
            chain = next(chain for chain in chains if chain.name == f"chain{fields[1]}")
        if fields[0] == "length":
            chain.length += 1
            print(f"inject: {chain.name} defined one flop longer ({chain.length})")
        elif fields[0] == "phase":
            chain.phase = (chain.phase + 1) % 4
            print(f"inject: {chain.name} defined on phase {chain.phase}")
        elif fields[0] == "cut":
            tile, instance = chain.elements[int(fields[2])][:2]
            target = 1 if tile else 0
            cut = os.path.join(build, "cut_" + os.path.basename(netlists[target]))
            tie_pin(netlists[target], cut, [instance], "SI", "1'b0")
            netlists[target] = cut
            print(f"inject: scan input of {instance} ({chain.name} cell {fields[2]}) tied low")
        elif fields[0] == "clear":
            cut = os.path.join(build, "clear_" + os.path.basename(netlists[0]))
            tie_pin(netlists[0], cut, COUNTER, "RESETN", "1'b1")
            netlists[0] = cut
            print(f"inject: RESETN of {' and '.join(COUNTER)} tied high")
        elif fields[0] == "edge":
            stray_edge = True
            print("inject: a core and ring clock pulse in the window of case 2")
        else:
            sys.exit(f"unknown fault {options.inject}")

    models = write_models(build, netlists)
    count = write_includes(build, chains)
    commands = stimulus(chains, count, options.seed)
    command_file = os.path.join(build, "commands.txt")
    if stray_edge:
        window = commands.index(("wait", CAPTURE_WINDOW_PS))
        write_commands(command_file, commands[:window] + [("capture",)] + commands[window:], count)
    else:
        write_commands(command_file, commands, count)

    # compile, or take the simulation compiled from the same sources
    defines = ["-DXEC_CLUSTER"] if design == "xec_cluster" else []
    sources = [TESTBENCH, CLOCK_GATE, SRAM_MODEL] + models + netlists
    includes = [os.path.join(build, name) for name in ("scan_flush_params.svh", "scan_flush_peek.svh")]
    digest = hashlib.sha256(" ".join([options.simulator] + defines).encode())
    for path in sources + includes:
        with open(path, "rb") as file:
            digest.update(file.read())
    compiled_dir = os.path.join(options.compiled, digest.hexdigest()[:16])
    done = os.path.join(compiled_dir, "done")
    begin = time.time()
    if options.simulator == "verilator":
        program = [os.path.join(compiled_dir, "scan_flush")]
        compile_command = ["verilator", "--binary", "--timing", "--threads", "1", "-j", "4", "-Wno-fatal",
                           "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--top-module", "xec_scan_flush_tb",
                           "-Mdir", compiled_dir, "-o", "scan_flush", "-I" + build]
    else:
        program = ["vvp", "-n", os.path.join(compiled_dir, "scan_flush.vvp")]
        compile_command = ["iverilog", "-g2012", "-o", program[-1], "-s", "xec_scan_flush_tb", "-I", build]
    if not os.path.exists(done):
        os.makedirs(compiled_dir, exist_ok=True)
        run(compile_command + defines + sources, options.simulator, os.path.join(build, "compile.log"))
        with open(done, "w") as file:
            file.write(" ".join(sources) + "\n")
    os.utime(done)
    prune(options.compiled)
    compiled = time.time()

    log_path = os.path.join(build, "shift.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    arguments = [f"+commands={command_file}", f"+log={log_path}", f"+seed={options.seed}"]
    if options.simulator == "verilator":
        # flops, latches and counters start from random values
        arguments += ["+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"]
    run(program + arguments, "simulation", os.path.join(build, "simulation.log"))
    finished = time.time()

    results, errors = judge(chains, commands, log_path)
    pulses = "four clk_scan pulses" if design == "xec_cluster" else "one phase pulse"
    shifts = sum(command[0] in ("shift", "part") for command in commands)
    heading = [f"scan flush of {design}: {options.netlist}, {options.chains}",
               f"{len(chains)} chains, {shifts} shifts of {pulses}, "
               f"seed {options.seed}, {options.simulator}, compile {compiled - begin:.0f} s, "
               f"simulation {finished - compiled:.0f} s"]
    text = "\n".join(heading + report(chains, results, errors)) + "\n"
    with open(os.path.join(build, "report.txt"), "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(0 if text.endswith("PASS scan flush\n") else 1)


def report(chains, results, errors):
    lines = [""]
    failures = [f"FAIL {error}" for error in errors]
    if results:
        tallies, peeks, changed, unknown = results
        lines.append(f"{'chain':<8} {'phase':>5} {'length':>6} {'out':>4} {'case 1':>12} {'case 2':>12} "
                     f"{'case 3':>12} {'cells':>12} {'capture':>14}")
        totals = [0, 0]
        for chain in chains:
            columns = [tallies.get((case, chain.port), Tally()) for case in (1, 2, 3)]
            cells = Tally()
            for key, tally in peeks.items():
                if key[1] == chain.port:
                    cells.checked += tally.checked
                    cells.misses += tally.misses
            columns.append(cells)
            lines.append(f"{chain.name:<8} {chain.phase:>5} {chain.length:>6} "
                         f"{'inv' if chain.out_inverted else 'true':>4} "
                         + " ".join(f"{f'{tally.checked}/{len(tally.misses)}':>12}" for tally in columns)
                         + f" {f'{changed[chain.port]} ch {unknown[chain.port]} x':>14}")
            misses = sum(len(tally.misses) for tally in columns)
            totals[0] += sum(tally.checked for tally in columns)
            totals[1] += misses
            if misses:
                failures.append(f"FAIL {chain.name}: {misses} misses")
                failures += [f"miss {miss}" for tally in columns for miss in tally.misses[:3]]
            if any(tally.checked == 0 for tally in columns):
                failures.append(f"FAIL {chain.name}: a case checked no bit")
        lines += ["", "case columns: bits checked at scan_out / misses; cells: chain cells read before and after "
                  "the mode changes of case 2 / misses; capture: bits that the capture pulse changed, and X",
                  f"{totals[0]} bits checked, {totals[1]} misses"]
    elif not failures:
        failures.append("FAIL no result")
    return lines + failures + ["FAIL scan flush" if failures else "PASS scan flush"]

main()
