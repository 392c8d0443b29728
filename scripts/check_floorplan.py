import argparse
import json
import os
import re
import sys

import odb

TARGETS = {
    "xec_tile": {
        "utilization": 0.52,
        "utilization_tolerance": 0.015,
        "aspect_ratio": 1.5,
        "aspect_tolerance": 0.02,
        "outer_ports": ("op_valid", "op_word"),
        "centre_ports": ("clk_core", "clk_ring"),
        "centre_tolerance_um": 2.0,
        "lane_share": 0.9,
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "channel_um": 10.0,
        "macro_orientations": ("R0", "MX", "MY", "R180"),
        "scan_enable": "scan_en",
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "chains": 4,
        "chain_balance": 1,
        "ring_chain": 3,
        "core_clock": "clk_core",
        "ring_clock": "clk_ring",
        "checks": ("utilization", "outline", "pins", "layers", "macros", "channels", "keepouts", "lanes", "scan"),
    },
    "xec_cluster": {
        "tile_master": "xec_tile",
        "tile_rows": ("n", "s"),
        "tile_columns": 4,
        "reset_pin": "rst_core_n",
        "reset_distance_um": 10.0,
        "reset_chain": 0,
        "checks": ("resets",),
    },
}

SCAN_FLOP = re.compile(r"^SDFH")
NON_SCAN_FLOP = re.compile(r"^DFF")
# delay cells (HB) are buffers too: hold repair can put one on an input port
BUFFER = re.compile(r"^(BUF|HB)")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
LOCKUP = re.compile(r"^DLL")
SYNCHRONIZER = re.compile(r"(^|\.)u_sync\w*\.")


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def load_block(arguments):
    db = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(db, arguments.odb)
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(platform, "asap7_tech_1x_201209.lef"))
        odb.read_lef(db, os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"))
        odb.read_def(db.getTech(), arguments.def_file)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 0


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, problems, detail):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {detail}")
            for problem in problems[:10]:
                print(f"    {problem}")
            if len(problems) > 10:
                print(f"    and {len(problems) - 10} more")
        else:
            print(f"PASS {name}: {detail}")


def inst_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def check_utilization(block, settings, target, report):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = sum(inst_area(block, inst) for inst in block.getInsts())
    utilization = used / core_area if core_area else 0.0
    problems = []
    if abs(float(settings.get("utilization", "nan")) - target["utilization"]) > 1e-6:
        problems.append(f"flow setting utilization {settings.get('utilization')} against {target['utilization']}")

    # A routed database is held to the target itself. Before routing, the clock tree, hold buffers and repair
    # on routed wires are still to come, and the placed cells are held to the share of the core that the
    # flow's growth settings leave them.
    expected = target["utilization"]
    stage = "routed"
    if not any(net.getWire() is not None for net in block.getNets()):
        stage = "before routing"
        try:
            placement = float(settings["placement_growth"])
            routed = float(settings["routed_growth"])
            expected *= (1 + placement) / (1 + routed)
        except (KeyError, ValueError):
            problems.append("flow settings placement_growth and routed_growth are missing or not numbers")
    if abs(utilization - expected) > target["utilization_tolerance"]:
        problems.append(f"placed utilization {100 * utilization:.1f}% against {100 * expected:.1f}% {stage}")
    cells = sum(1 for inst in block.getInsts() if inst.getMaster().getType() != "CORE_WELLTAP")
    report.item("utilization", problems,
                f"{100 * utilization:.1f}% of {core_area:.0f} um2 ({used:.0f} um2, {cells} cells besides taps), "
                f"{100 * expected:.1f}% planned {stage}")


def check_outline(block, settings, target, report):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    ratio = width / height if height else 0.0
    problems = []
    if abs(ratio - target["aspect_ratio"]) > target["aspect_tolerance"] * target["aspect_ratio"]:
        problems.append(f"core is {width:.2f} x {height:.2f} um, ratio {ratio:.3f}")
    if abs(float(settings.get("aspect_ratio", "nan")) - target["aspect_ratio"]) > 1e-6:
        problems.append(f"flow setting aspect_ratio {settings.get('aspect_ratio')}")
    report.item("outline", problems, f"core {width:.2f} x {height:.2f} um, ratio {ratio:.3f}")


def pin_boxes(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            yield pin, box


def lane_of_port(name):
    match = re.match(r"^op_valid\[(\d+)\]$", name)
    if match:
        return int(match.group(1))
    match = re.match(r"^op_word\[(\d+)\]$", name)
    if match:
        return int(match.group(1)) // 32
    return None


def lane_count(block):
    return sum(1 for bterm in block.getBTerms() if re.match(r"^op_valid\[\d+\]$", bterm.getName()))


def check_pins(block, target, report):
    die = block.getDieArea()
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    slice_width = core.dx() / max(lane_count(block), 1)
    tolerance = target["centre_tolerance_um"] * block.getDbUnitsPerMicron()
    problems = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = list(pin_boxes(bterm))
        if not boxes or not all(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED") for pin, _ in boxes):
            problems.append(f"{name} is not placed")
            continue
        counted += 1
        box = boxes[0][1]
        outer = name.split("[")[0] in target["outer_ports"]
        on_north = box.yMax() == die.yMax()
        on_south = box.yMin() == die.yMin()
        if outer and not on_north:
            problems.append(f"{name} is not on the outer (north) edge")
        if not outer and not on_south:
            problems.append(f"{name} is not on the spine (south) edge")
        x = (box.xMin() + box.xMax()) / 2
        if not core.xMin() <= x <= core.xMax():
            problems.append(f"{name} lies beyond the core's x span")
        if name in target["centre_ports"] and abs(x - centre) > tolerance:
            problems.append(f"{name} is {microns(block, x - centre):+.2f} um from the spine edge's centre")
        lane = lane_of_port(name)
        if lane is not None:
            left = core.xMin() + lane * slice_width
            if not left <= x <= left + slice_width:
                problems.append(f"{name} is not above lane {lane}'s slice")
    report.item("pins", problems, f"{counted} signal pins, operations north in lane order, the rest south")


def check_layers(block, settings, target, report):
    top = layer_number(target["top_layer"])
    problems = []
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        layers = [layer_number(name) for name in value.split("-")]
        if not value or max(layers) > top:
            problems.append(f"flow setting {key} = '{value}' goes above {target['top_layer']}")
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for _, box in pin_boxes(bterm):
            layer = box.getTechLayer().getName()
            if supply and layer != target["supply_pin_layer"]:
                problems.append(f"supply pin {bterm.getName()} on {layer}")
            if not supply and layer_number(layer) > top:
                problems.append(f"pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer_number(layer.getName()) > top:
                    problems.append(f"{net.getName()} has a supply wire on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer_number(layer.getName()) > top:
                    problems.append(f"{net.getName()} is routed on {layer.getName()}")
                    break
                opcode = decoder.next()
    routing_top = block.getTech().findRoutingLayer(block.getMaxRoutingLayer())
    if routing_top is not None and layer_number(routing_top.getName()) > top:
        problems.append(f"the database allows routing up to {routing_top.getName()}")
    supply_pins = sum(1 for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND"))
    report.item("layers", problems, f"signals up to {target['top_layer']}, {supply_pins} supply ports on "
                f"{target['supply_pin_layer']}")


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(block, target, report):
    die = block.getDieArea()
    grid = block.getTech().getManufacturingGrid()
    macros = macros_of(block)
    problems = []
    for macro in macros:
        box = rect(macro.getBBox())
        name = macro.getName()
        if macro.getOrient() not in target["macro_orientations"]:
            problems.append(f"{name} is {macro.getOrient()}")
        if not (box.xMin() >= die.xMin() and box.yMin() >= die.yMin()
                and box.xMax() <= die.xMax() and box.yMax() <= die.yMax()):
            problems.append(f"{name} leaves the die")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{name} is off the manufacturing grid")
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED"):
            problems.append(f"{name} is not fixed")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if rect(first.getBBox()).overlaps(rect(second.getBBox())):
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    report.item("macros", problems, f"{len(macros)} macros")


def check_channels(block, target, report):
    limit = target["channel_um"] * block.getDbUnitsPerMicron()
    boxes = [(macro.getName(), rect(macro.getBBox())) for macro in macros_of(block)]
    problems = []
    for index, (name, box) in enumerate(boxes):
        for other_name, other in boxes[index + 1:]:
            facing_x = other.yMin() < box.yMax() and box.yMin() < other.yMax()
            facing_y = other.xMin() < box.xMax() and box.xMin() < other.xMax()
            gap_x = max(other.xMin() - box.xMax(), box.xMin() - other.xMax())
            gap_y = max(other.yMin() - box.yMax(), box.yMin() - other.yMax())
            if facing_x and gap_x > limit or facing_y and gap_y > limit:
                gap = gap_x if facing_x else gap_y
                problems.append(f"{microns(block, gap):.1f} um between {name} and {other_name}")
    detail = (f"no channel between facing macros is wider than {target['channel_um']:.0f} um"
              if boxes else "no macros, so no channels")
    report.item("channels", problems, detail)


def check_keepouts(block, target, report):
    core = block.getCoreArea()
    halos = []
    for macro in macros_of(block):
        box = macro.getBBox()
        halo = macro.getHalo()
        if halo is not None:
            halos.append((macro.getName(), odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                                                    box.xMax() + halo.xMax(), box.yMax() + halo.yMax())))
    for blockage in block.getBlockages():
        halos.append(("blockage", rect(blockage.getBBox())))
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = rect(inst.getBBox())
        if not (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()):
            problems.append(f"{inst.getName()} lies outside the core")
        for owner, keepout in halos:
            if box.overlaps(keepout) and box.intersect(keepout).area() > 0:
                problems.append(f"{inst.getName()} lies in the keep-out of {owner}")
    report.item("keepouts", problems, f"every cell inside the core and out of {len(halos)} keep-outs")


def check_lanes(block, settings, target, report):
    pattern = re.compile(settings.get("lane_pattern", "^$"))
    core = block.getCoreArea()
    lanes = lane_count(block)
    slice_width = core.dx() / max(lanes, 1)
    inside = {}
    total = {}
    for inst in block.getInsts():
        match = pattern.match(inst.getName())
        if not match:
            continue
        lane = int(match.group(1))
        x = inst.getBBox().xMin() + inst.getMaster().getWidth() / 2
        left = core.xMin() + lane * slice_width
        total[lane] = total.get(lane, 0) + 1
        if left <= x <= left + slice_width:
            inside[lane] = inside.get(lane, 0) + 1
    problems = []
    if not lanes or sorted(total) != list(range(lanes)):
        problems.append(f"found the cells of lanes {sorted(total)} for {lanes} operation ports")
    shares = {lane: inside.get(lane, 0) / total[lane] for lane in total}
    for lane, share in sorted(shares.items()):
        if share < target["lane_share"]:
            problems.append(f"lane {lane}: {100 * share:.0f}% of its {total[lane]} cells in its slice")
    worst = min(shares.values()) if shares else 0.0
    report.item("lanes", problems, f"{len(total)} lanes, at least {100 * worst:.0f}% of each lane's cells in its slice")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def first_input(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net):
    """The port that drives a net, through buffers."""
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
            return None
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
        if not inputs or inputs[0].getNet() is None:
            return None
        net = inputs[0].getNet()
    return None


def clock_port(iterm):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        elif PASS_CELL.match(master):
            net = first_input(inst).getNet()
        else:
            return None
    return None


def chain_loads(net, inversion, seen):
    """Scan inputs, lockup latch inputs and output ports that a net reaches through buffers and inverters."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm, inversion))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI" or (LOCKUP.match(master) and pin == "D"):
            if inst.getName() not in seen:
                found.append(("pin", iterm, inversion))
        elif PASS_CELL.match(master) and not CLOCK_GATE.match(master):
            output = output_of(inst)
            if output is not None and output.getNet() is not None:
                found += chain_loads(output.getNet(), inversion ^ master.startswith("INV"), seen)
    return found


def trace_chain(block, port_in, seen):
    """The cells of one chain from its input port: (instance, kind, inverted), and the output port reached."""
    net = block.findBTerm(port_in).getNet()
    inverted = False
    cells = []
    while net is not None:
        loads = chain_loads(net, inverted, seen)
        ports = [(bterm, inversion) for kind, bterm, inversion in loads if kind == "port"]
        pins = [(iterm, inversion) for kind, iterm, inversion in loads if kind == "pin"]
        if len(pins) != 1:
            return cells, (ports[0][0].getName(), ports[0][1]) if ports and not pins else None, len(pins)
        iterm, inverted = pins[0]
        inst = iterm.getInst()
        seen.add(inst.getName())
        if iterm.getMTerm().getName() == "SI":
            cells.append((inst, "flop", inverted))
            net = inst.findITerm("QN").getNet()
            inverted = not inverted
        else:
            cells.append((inst, "lockup", inverted))
            net = inst.findITerm("Q").getNet()
    return cells, None, 0


def check_scan(block, target, chain_file, report):
    problems = []
    scan_flops = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if NON_SCAN_FLOP.match(master):
            problems.append(f"{inst.getName()} is a {master}, not a scan flop")
        elif SCAN_FLOP.match(master):
            scan_flops.append(inst)
    enable_source = {}
    stitched = 0
    for flop in scan_flops:
        enable = flop.findITerm("SE").getNet()
        data = flop.findITerm("D").getNet()
        shift = flop.findITerm("SI").getNet()
        if enable is None:
            problems.append(f"{flop.getName()}/SE is not connected")
            continue
        key = enable.getName()
        if key not in enable_source:
            enable_source[key] = source_port(enable)
        if enable_source[key] != target["scan_enable"]:
            problems.append(f"{flop.getName()}/SE is not driven from {target['scan_enable']}")
        if shift is None or (driver_of(shift) is None and not shift.getBTerms()):
            problems.append(f"{flop.getName()}/SI is not driven")
        elif shift != data:
            stitched += 1
    if stitched:
        chain_problems, detail = check_chains(block, scan_flops, target, chain_file)
        problems += chain_problems
    else:
        detail = (f"{len(scan_flops)} scan flops, SE from {target['scan_enable']}; "
                  f"chains not stitched yet (SI takes D)")
    if not scan_flops:
        problems.append("no scan flops")
    report.item("scan", problems, detail)


def check_chains(block, scan_flops, target, chain_file):
    problems = []
    seen = set()
    chains = []
    for chain in range(target["chains"]):
        port_in = f"{target['scan_in']}[{chain}]"
        port_out = f"{target['scan_out']}[{chain}]"
        port = block.findBTerm(port_in)
        if port is None or port.getNet() is None:
            problems.append(f"{port_in} drives no chain")
            chains.append(([], None))
            continue
        cells, end, branches = trace_chain(block, port_in, seen)
        flops = [cell for cell in cells if cell[1] == "flop"]
        if end is None or end[0] != port_out:
            reason = f"branches to {branches} scan inputs" if branches > 1 else "does not end on " + port_out
            problems.append(f"chain {chain} ({len(flops)} flops) {reason}")
        chains.append((cells, end))

        # clock domains along the chain
        domains = [clock_port(inst.findITerm("CLK")) for inst, kind, _ in cells if kind == "flop"]
        changes = [index for index in range(1, len(domains)) if domains[index] != domains[index - 1]]
        lockups = [(index, inst) for index, (inst, kind, _) in enumerate(cells) if kind == "lockup"]
        if chain == target["ring_chain"]:
            ring = [index for index, domain in enumerate(domains) if domain == target["ring_clock"]]
            if ring and (ring != list(range(len(domains) - len(ring), len(domains))) or len(changes) != 1):
                problems.append(f"chain {chain}: the {target['ring_clock']} flops are not one segment at its end")
            if len(lockups) != 1:
                problems.append(f"chain {chain}: {len(lockups)} lockup latches, not one")
            else:
                index, latch = lockups[0]
                before = sum(1 for inst, kind, _ in cells[:index] if kind == "flop")
                if ring and before != len(domains) - len(ring):
                    problems.append(f"chain {chain}: the lockup latch is not at the start of the ring segment")
                if clock_port(latch.findITerm("CLK")) != target["core_clock"]:
                    problems.append(f"chain {chain}: the lockup latch is not clocked from {target['core_clock']}")
        else:
            if changes:
                problems.append(f"chain {chain} changes clock domain {len(changes)} times")
            if lockups:
                problems.append(f"chain {chain} has {len(lockups)} lockup latches")
        if flops and SYNCHRONIZER.search(flops[-1][0].getName()):
            problems.append(f"chain {chain} ends on the synchronizer stage {flops[-1][0].getName()}")

    missing = len(scan_flops) - sum(1 for cells, _ in chains for cell in cells if cell[1] == "flop")
    if missing:
        problems.append(f"{missing} scan flops are on no chain")
    lengths = [sum(1 for cell in cells if cell[1] == "flop") for cells, _ in chains]
    if lengths and max(lengths) - min(lengths) > target["chain_balance"]:
        problems.append(f"chain lengths {lengths} differ by more than {target['chain_balance']}")
    if chain_file:
        problems += compare_definition(chains, target, chain_file)
    detail = f"{len(scan_flops)} scan flops in {target['chains']} chains of {', '.join(map(str, lengths))}"
    if chain_file:
        detail += f", as {os.path.basename(chain_file)} defines them"
    return problems, detail


def compare_definition(chains, target, chain_file):
    """The definition file must give each chain's ports, order and polarity as traced."""
    problems = []
    with open(chain_file) as file:
        definition = json.load(file)
    defined = definition.get("chains", [])
    if len(defined) != len(chains):
        return [f"{chain_file} defines {len(defined)} chains, the layout has {len(chains)}"]
    for index, ((cells, end), entry) in enumerate(zip(chains, defined)):
        if entry.get("scan_in") != f"{target['scan_in']}[{index}]" or \
                entry.get("scan_out") != f"{target['scan_out']}[{index}]":
            problems.append(f"chain {index}: the definition gives the ports {entry.get('scan_in')} and "
                            f"{entry.get('scan_out')}")
        traced = [(inst.getName().replace("\\", ""), kind, bool(inverted)) for inst, kind, inverted in cells]
        listed = [(cell["instance"], cell["kind"], cell["inverted"]) for cell in entry.get("cells", [])]
        if traced != listed:
            first = next((position for position, (a, b) in enumerate(zip(traced, listed)) if a != b),
                         min(len(traced), len(listed)))
            problems.append(f"chain {index}: the definition departs from the layout at cell {first} "
                            f"({len(listed)} cells listed, {len(traced)} traced)")
        flops = sum(1 for cell in cells if cell[1] == "flop")
        if entry.get("length") != flops:
            problems.append(f"chain {index}: length {entry.get('length')} defined, {flops} traced")
        if end is not None and entry.get("scan_out_inverted") != bool(end[1]):
            problems.append(f"chain {index}: scan_out polarity is defined wrongly")
    return problems


def clock_mux(iterm):
    """The clock multiplexer instance behind a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        match = re.match(r"^u_scan_clocks\.(u_mux_\w+)\.u_mux$", inst.getName())
        if match:
            return match.group(1)
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        elif PASS_CELL.match(master):
            net = first_input(inst).getNet()
        else:
            return None
    return None


def reset_register(iterm):
    """The register that drives a tile's reset pin through buffers and inverters."""
    net = iterm.getNet()
    for _ in range(8):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster()
        if SCAN_FLOP.match(master.getName()) or NON_SCAN_FLOP.match(master.getName()):
            return inst
        if not PASS_CELL.match(master.getName()):
            return None
        net = first_input(inst).getNet()
    return None


def scan_source(iterm):
    """The pin that drives a scan input through buffers and inverters: (instance name, pin name)."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if not PASS_CELL.match(inst.getMaster().getName()) or inst.getMaster().isBlock():
            return inst.getName(), driver.getMTerm().getName()
        net = first_input(inst).getNet()
    return None


def check_resets(block, target, report):
    """Each tile's reset register: its own, behind its column's core multiplexer, beside the tile's reset pin,
    and in the column's chain between the two tiles."""
    if "reset_pin" not in target:
        report.item("resets", [f"{block.getName()} has no tile reset registers to check"], "no targets")
        return
    problems = []
    registers = {}
    limit = target["reset_distance_um"]
    chain = target["reset_chain"]
    worst = 0.0
    for column in range(target["tile_columns"]):
        for row in target["tile_rows"]:
            name = f"u_tile_{row}{column}"
            tile = block.findInst(name)
            if tile is None or tile.getMaster().getName() != target["tile_master"]:
                problems.append(f"{name}: no such tile")
                continue
            pin = tile.findITerm(target["reset_pin"])
            register = reset_register(pin)
            if register is None:
                problems.append(f"{name}: its reset pin is driven by no register")
                continue
            if register.getName() in registers:
                problems.append(f"{name}: its reset register {register.getName()} also drives "
                                f"{registers[register.getName()]}")
                continue
            registers[register.getName()] = name
            mux = clock_mux(register.findITerm("CLK"))
            if mux != f"u_mux_core_column{column}":
                problems.append(f"{name}: its reset register {register.getName()} is clocked from {mux}, "
                                f"not u_mux_core_column{column}")
            pin_box = pin.getBBox()
            register_box = register.getBBox()
            pin_x, pin_y = pin_box.xMin() + pin_box.xMax(), pin_box.yMin() + pin_box.yMax()
            register_x, register_y = register_box.xMin() + register_box.xMax(), register_box.yMin() + register_box.yMax()
            distance = microns(block, (abs(pin_x - register_x) + abs(pin_y - register_y)) / 2)
            worst = max(worst, distance)
            if distance > limit:
                problems.append(f"{name}: its reset register {register.getName()} stands {distance:.1f} um "
                                f"from the reset pin (at most {limit:.1f})")
        north = reset_register(block.findInst(f"u_tile_n{column}").findITerm(target["reset_pin"])) \
            if block.findInst(f"u_tile_n{column}") else None
        south = reset_register(block.findInst(f"u_tile_s{column}").findITerm(target["reset_pin"])) \
            if block.findInst(f"u_tile_s{column}") else None
        if north is None or south is None or north.getName() == south.getName():
            continue
        expected = [(north, (f"u_tile_n{column}", f"scan_out[{chain}]")), (south, (north.getName(), "QN"))]
        if SCAN_FLOP.match(north.getMaster().getName()) and SCAN_FLOP.match(south.getMaster().getName()):
            for register, source in expected:
                found = scan_source(register.findITerm("SI"))
                if found != source:
                    problems.append(f"column {column}: {register.getName()} takes its scan input from {found}, "
                                    f"not {source}")
            tile_in = block.findInst(f"u_tile_s{column}").findITerm(f"scan_in[{chain}]")
            found = scan_source(tile_in)
            if found != (south.getName(), "QN"):
                problems.append(f"column {column}: u_tile_s{column} scan_in[{chain}] is driven from {found}, "
                                f"not {south.getName()}")
        else:
            problems.append(f"column {column}: the reset registers are no scan flops")
    report.item("resets", problems, f"{len(registers)} tile reset registers, each behind its column's "
                f"multiplexer, at most {worst:.1f} um from its tile's reset pin, in chain {chain} of its column")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="scan chain definition to hold the layout to")
    parser.add_argument("--only", help="comma-separated checks to run")
    arguments = parser.parse_args()

    block = load_block(arguments)
    settings = read_settings(arguments.settings)
    name = block.getName()
    if name not in TARGETS:
        print(f"FAIL design: no targets for {name}")
        return 1
    target = TARGETS[name]
    report = Report()
    checks = {
        "utilization": lambda: check_utilization(block, settings, target, report),
        "outline": lambda: check_outline(block, settings, target, report),
        "pins": lambda: check_pins(block, target, report),
        "layers": lambda: check_layers(block, settings, target, report),
        "macros": lambda: check_macros(block, target, report),
        "channels": lambda: check_channels(block, target, report),
        "keepouts": lambda: check_keepouts(block, target, report),
        "lanes": lambda: check_lanes(block, settings, target, report),
        "scan": lambda: check_scan(block, target, arguments.chains, report),
        "resets": lambda: check_resets(block, target, report),
    }
    chosen = arguments.only.split(",") if arguments.only else list(target["checks"])
    for name in chosen:
        if name not in checks:
            print(f"FAIL {name}: no such check")
            report.failures += 1
            continue
        checks[name]()
    print(f"{report.failures} failed" if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
