import argparse
import glob
import gzip
import itertools
import os
import re
import sys

import odb

CASE = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]")
HOLD_EXCEPTION = re.compile(r"^\s*set_false_path\s+-hold\s")
OBJECTS = re.compile(r"-(from|through|to)\s+\[(get_ports|get_cells|get_pins)\s+(\{[^}]*\}|\S+?)\]")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")


# sdc
def sdc_commands(sdc):
    """Each command with the line that it starts on, continued lines joined."""
    commands = []
    start = None
    with open(sdc) as file:
        for number, line in enumerate(file, 1):
            if start is None:
                start, text = number, ""
            text += line.rstrip("\n")
            if text.endswith("\\"):
                text = text[:-1] + " "
                continue
            commands.append((start, text))
            start = None
    return commands


def read_exceptions(sdc):
    cases = {}
    exceptions = []
    for number, line in sdc_commands(sdc):
        match = CASE.match(line)
        if match:
            cases[match.group(2)] = int(match.group(1))
        if HOLD_EXCEPTION.match(line):
            exception = {"line": number}
            for option, command, names in OBJECTS.findall(line):
                exception.setdefault(option, []).append((command, names.strip("{}").split()))
            exceptions.append(exception)
    return cases, exceptions


# liberty
def library_cells(library_dir):
    cells = {}
    for path in sorted(glob.glob(os.path.join(library_dir, "*SEQ*_SS_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [match.start() for match in re.finditer(r"\n  cell \(", text)] + [len(text)]
        for start, end in zip(starts, starts[1:]):
            body = text[start:end]
            name = re.match(r"\n  cell \((\S+)\)", body).group(1)
            cell = {}
            match = re.search(r'next_state\s*:\s*"([^"]+)"', body)
            if match:
                cell["next_state"] = match.group(1)
                cell["clock"] = re.search(r'clocked_on\s*:\s*"([^"]+)"', body).group(1).strip("!")
            if re.search(r"\blatch\s*\(", body):
                cell["latch"] = True
            if "clock_gating_integrated_cell" in body:
                pins = re.findall(r"pin \((\w+)\)\s*\{([^{}]*)", body)
                for pin, attributes in pins:
                    for role in ("enable", "test", "clock"):
                        if f"clock_gate_{role}_pin : true" in attributes:
                            cell[f"gate_{role}"] = pin
                match = re.search(r'statetable\s*\("([^"]+)",\s*"(\w+)"\)\s*\{[\s\\]*table\s*:\s*"([^"]+)"', body)
                cell["statetable"] = (match.group(1).split(), [
                    [field.split() for field in row.replace("\\", "").split(":")]
                    for row in match.group(3).split(",")])
            if cell:
                cells[name] = cell
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}, dict(values)))


def inputs_of(function):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", function)))


def gate_state(statetable, values):
    names, rows = statetable
    for inputs, _, (output,) in rows:
        if all(level == "-" or level == "LH"[values[name]] for name, level in zip(names, inputs)):
            return output
    return None


# netlist
class Level:
    """One block of the hierarchy, with the instance that places it in its parent."""

    def __init__(self, block, parent=None, instance=None):
        self.block = block
        self.parent = parent
        self.instance = instance
        self.prefix = "" if parent is None else parent.prefix + instance.getName() + "/"


def name_of(inst):
    return inst.getName().replace("\\", "")


def driving_port(net, inverted=False, depth=0):
    """The port or tie cell that drives a net through buffers and inverters, with the inversion on the way."""
    for bterm in net.getBTerms():
        return bterm.getName(), inverted
    if depth > 32:
        return None, inverted
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if PASS_CELL.match(master) or INVERTER.match(master):
            source = inst.findITerm("A").getNet()
            return driving_port(source, inverted ^ bool(INVERTER.match(master)), depth + 1)
        if TIE.match(master):
            return int(TIE.match(master).group(1) == "HI"), inverted
        return None, inverted
    return None, inverted


def held_value(level, iterm, cases):
    """The value that case analysis or a tie cell holds on a pin, traced through buffers and inverters and
    up through the ports of each enclosing level, or None."""
    net = iterm.getNet() if iterm else None
    inverted = False
    while net is not None:
        port, flip = driving_port(net)
        inverted ^= flip
        if port is None:
            return None
        if isinstance(port, int):
            return port ^ int(inverted)
        if level.parent is None:
            return cases[port] ^ int(inverted) if port in cases else None
        net = level.instance.findITerm(port).getNet()
        level = level.parent
    return None


def fanout(level, net, tiles):
    """Sink pins of a net with their level, leaving a block through its ports and entering a tile
    through its pins."""
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster()
        if master.isBlock() and master.getName() in tiles:
            inner = Level(tiles[master.getName()], level, inst)
            bterm = inner.block.findBTerm(pin)
            if bterm is not None and bterm.getNet() is not None:
                sinks.extend(fanout(inner, bterm.getNet(), tiles))
                continue
        sinks.append((level, iterm))
    for bterm in net.getBTerms():
        if bterm.getIoType() != "OUTPUT":
            continue
        if level.parent is None:
            sinks.append((level, bterm))
        else:
            outer = level.instance.findITerm(bterm.getName()).getNet()
            if outer is not None:
                sinks.extend(fanout(level.parent, outer, tiles))
    return sinks


def cone(level, nets, cells, tiles):
    """Every sequential or unknown pin that the nets reach through combinational cells."""
    ends = []
    seen = set()
    queue = [(level, net) for net in nets]
    while queue:
        level, net = queue.pop()
        key = (level.prefix, net.getName())
        if key in seen:
            continue
        seen.add(key)
        for sink_level, sink in fanout(level, net, tiles):
            if isinstance(sink, odb.dbBTerm):
                ends.append((sink_level, sink))
                continue
            master = sink.getInst().getMaster()
            if master.getName() in cells or master.isBlock():
                ends.append((sink_level, sink))
                continue
            for output in sink.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append((sink_level, output.getNet()))
    return ends


def matches(pattern, name):
    # as in the timer: * and ? are wild, brackets are part of the name
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def match_instances(block, pattern):
    return [inst for inst in block.getInsts() if matches(pattern, name_of(inst))]


def excepted_pins(exception, top, cells, tiles):
    """The endpoints of an exception: its -to pins, or else the cone of its -from objects."""
    block = top.block
    if "to" in exception:
        pins = []
        for command, names in exception["to"]:
            if command != "get_pins":
                raise ValueError(f"-to {command} is not read, name the excepted pins")
            for pattern in names:
                cell_pattern, pin = pattern.rsplit("/", 1)
                matched = match_instances(block, cell_pattern)
                if not matched:
                    raise ValueError(f"{pattern} matches no cell")
                for inst in matched:
                    iterm = inst.findITerm(pin)
                    if iterm is None:
                        raise ValueError(f"{name_of(inst)} has no pin {pin}")
                    pins.append((top, iterm))
        return pins
    if "through" in exception:
        raise ValueError("-through without -to is not read")
    nets = []
    for command, names in exception.get("from", []):
        for pattern in names:
            if command == "get_ports":
                matched = [bterm for bterm in block.getBTerms() if matches(pattern, bterm.getName())]
                nets.extend(bterm.getNet() for bterm in matched)
            elif command == "get_cells":
                matched = match_instances(block, pattern)
                nets.extend(iterm.getNet() for inst in matched for iterm in inst.getITerms()
                            if iterm.isOutputSignal() and iterm.getNet() is not None)
            else:
                raise ValueError(f"-from {command} is not read")
            if not matched:
                raise ValueError(f"{pattern} matches nothing")
    if not nets:
        raise ValueError("no -from or -to objects")
    return cone(top, nets, cells, tiles)


# proof of one endpoint
def clock_gates_open(level, inst, clock_pin, cells, cases):
    """Follows a register's clock back through buffers, inverters and clock gates to its source, and
    returns the gates on the way whose test pin is not held at 1, and where the trace stopped."""
    closed = []
    iterm = inst.findITerm(clock_pin)
    for _ in range(256):
        net = iterm.getNet()
        if net is None:
            return closed, "an unconnected clock pin"
        bterms = list(net.getBTerms())
        if bterms:
            if level.parent is None:
                return closed, f"port {bterms[0].getName()}"
            iterm = level.instance.findITerm(bterms[0].getName())
            level = level.parent
            continue
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return closed, f"undriven net {net.getName()}"
        driver = drivers[0].getInst()
        master = driver.getMaster()
        cell = cells.get(master.getName(), {})
        if master.isBlock():
            return closed, f"{level.prefix}{name_of(driver)} ({master.getName()})"
        if "gate_test" in cell:
            if held_value(level, driver.findITerm(cell["gate_test"]), cases) != 1:
                closed.append(f"{level.prefix}{name_of(driver)}")
            iterm = driver.findITerm(cell["gate_clock"])
        elif PASS_CELL.match(master.getName()) or INVERTER.match(master.getName()):
            iterm = driver.findITerm("A")
        else:
            return closed, f"{level.prefix}{name_of(driver)} ({master.getName()})"
    return closed, "a clock path of more than 256 cells"


def prove(level, iterm, cells, cases, used, sources):
    """The reasons why the pin can change its register in this mode, none if it cannot."""
    inst = iterm.getInst()
    name = level.prefix + name_of(inst)
    master = inst.getMaster().getName()
    pin = iterm.getMTerm().getName()
    cell = cells.get(master)
    if cell is None or cell.get("latch"):
        return [f"{name}/{pin}: {master} is no scan flop or clock gate"]

    reasons = []
    if "gate_enable" in cell:
        clock_pin = cell["gate_clock"]
        test = held_value(level, inst.findITerm(cell["gate_test"]), cases)
        if pin != cell["gate_enable"]:
            reasons.append(f"{name}/{pin}: not the enable of the clock gate")
        elif test is None:
            reasons.append(f"{name}: the test pin {cell['gate_test']} is not held by the mode's case analysis")
        else:
            states = {gate_state(cell["statetable"], {clock_pin: 0, pin: enable, cell["gate_test"]: test})
                      for enable in (0, 1)}
            if len(states) != 1 or None in states:
                reasons.append(f"{name}/{pin}: the gate's state depends on {pin} with {cell['gate_test']}={test}")
            used.add(f"{master} with {cell['gate_test']}={test}")
    else:
        clock_pin = cell["clock"]
        function = cell["next_state"]
        variables = inputs_of(function)
        used.add(function)

        # every input held by case analysis is traced to its port
        held = {}
        for variable in variables:
            value = held_value(level, inst.findITerm(variable), cases)
            if value is not None:
                held[variable] = value

        # the excepted pin must not change the next state for any value of the other free inputs
        free = [variable for variable in variables if variable not in held and variable != pin]
        if pin not in variables:
            reasons.append(f"{name}/{pin}: not an input of the next state {function}")
        elif not held:
            reasons.append(f"{name}: no input is held by the mode's case analysis")
        else:
            for values in itertools.product((False, True), repeat=len(free)):
                assignment = dict(zip(free, values))
                assignment.update({variable: bool(value) for variable, value in held.items()})
                if evaluate(function, {**assignment, pin: False}) != evaluate(function, {**assignment, pin: True}):
                    reasons.append(f"{name}/{pin}: the next state {function} depends on {pin} with "
                                   f"{', '.join(f'{key}={int(value)}' for key, value in sorted(assignment.items()))}")
                    break

    # the register must take its clock in this mode, so every clock gate before it is held open
    closed, source = clock_gates_open(level, inst, clock_pin, cells, cases)
    sources.add(re.sub(r"^u_tile_\w+/", "", source))
    reasons.extend(f"{name}: clock gate {gate} is not held open by the mode's case analysis" for gate in closed)
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=ODB",
                        help="a hardened block's database, followed behind its pins")
    arguments = parser.parse_args()

    cases, exceptions = read_exceptions(arguments.sdc)
    if not exceptions:
        print(f"FAIL {arguments.sdc}: no hold exception found")
        return 1

    def load(path):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        if chip is None:
            raise SystemExit(f"FAIL {path}: no design in the database")
        return chip.getBlock()

    top = Level(load(arguments.odb))
    tiles = {}
    for entry in arguments.block:
        master, path = entry.split("=", 1)
        tiles[master] = load(path)
        print(f"{master} followed behind its pins in {path}")
    cells = library_cells(arguments.liberty_dir)

    failures = []
    used = set()
    total = 0
    for exception in exceptions:
        label = f"{arguments.sdc}:{exception['line']}"
        try:
            endpoints = excepted_pins(exception, top, cells, tiles)
        except ValueError as error:
            failures.append(f"{label}: {error}")
            continue
        if not endpoints:
            failures.append(f"{label}: reaches no register")
            continue
        own = []
        unproved = 0
        sources = set()
        for level, pin in endpoints:
            if isinstance(pin, odb.dbBTerm):
                reasons = [f"{pin.getName()}: output port"]
            else:
                reasons = prove(level, pin, cells, cases, used, sources)
            unproved += bool(reasons)
            own.extend(reasons)
        total += len(endpoints)
        registers = len({(level.prefix, pin.getInst().getName()) for level, pin in endpoints
                         if not isinstance(pin, odb.dbBTerm)})
        inner = sum(1 for level, _ in endpoints if level.parent is not None)
        summary = f"{label}: {len(endpoints)} excepted pins on {registers} registers and clock gates"
        if inner:
            summary += f", {inner} of them inside hardened blocks"
        if own:
            print(f"FAIL {summary}, {unproved} can change their register in this mode")
            failures.extend(f"{label}: {reason}" for reason in own)
        else:
            print(f"PASS {summary}, clocked from {', '.join(sorted(sources))}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"{len(failures)} reasons against the exceptions of {arguments.sdc}")
        return 1
    print(f"{total} excepted pins in {arguments.sdc}: with the case analysis held, none can change the state "
          f"of its register, and every clock gate before them is held open ({', '.join(sorted(used))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
