"""Usage: openroad -python -exit flow/xec_cluster/scan_chains.py DATABASE TILE_CHAINS OUTPUT"""

import json
import sys

import odb

CHAINS = 19
TILE_CHAINS = 4
TOP_PHASES = {16: 0, 17: 1, 18: 3}
PASS_THROUGH = ("BUF", "HB", "INV")


def driver_output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def chain_loads(net, inversion):
    """What a net reaches through buffers and inverters: scan inputs, lockup latches, tile scan inputs
    and output ports, each with the inversion on the way."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm, inversion))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock():
            if pin.startswith("scan_in["):
                found.append(("tile", iterm, inversion))
        elif pin == "SI" or (master.getName().startswith("DLL") and pin == "D"):
            found.append(("cell", iterm, inversion))
        elif master.getName().startswith(PASS_THROUGH):
            output = driver_output(inst)
            if output is not None and output.getNet() is not None:
                flip = master.getName().startswith("INV")
                found.extend(chain_loads(output.getNet(), inversion ^ flip))
    return found


def trace(block, chain, tile_chains):
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    net = block.findBTerm(port_in).getNet()
    inverted = False
    elements = []
    seen = set()
    while True:
        loads = [load for load in chain_loads(net, False)
                 if load[0] != "port" or load[1].getName() == port_out]
        loads = [load for load in loads if load[0] == "port" or load[1].getInst().getName() not in seen]
        if len(loads) != 1:
            sys.exit(f"scan_chains: {port_in} has {len(loads)} chain loads after {len(elements)} elements")
        kind, obj, inversion = loads[0]
        inverted ^= inversion
        if kind == "port":
            return elements, inverted
        inst = obj.getInst()
        seen.add(inst.getName())
        if kind == "tile":
            tile_pin = obj.getMTerm().getName()
            index = int(tile_pin[len("scan_in["):-1])
            definition = tile_chains[index]
            elements.append({"tile": inst.getName(), "chain": definition["name"],
                             "scan_in": tile_pin, "scan_out": definition["scan_out"],
                             "length": definition["length"], "inverted": inverted})
            inverted ^= definition["scan_out_inverted"]
            net = inst.findITerm(definition["scan_out"]).getNet()
        elif obj.getMTerm().getName() == "SI":
            elements.append({"instance": inst.getName().replace("\\", ""), "kind": "flop", "inverted": inverted})
            net = inst.findITerm("QN").getNet()
            inverted = not inverted
        else:
            elements.append({"instance": inst.getName().replace("\\", ""), "kind": "lockup", "inverted": inverted})
            net = inst.findITerm("Q").getNet()
        if net is None:
            sys.exit(f"scan_chains: {port_in} ends at {inst.getName()}")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py DATABASE TILE_CHAINS OUTPUT")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    with open(sys.argv[2]) as file:
        tile_definition = json.load(file)
    tile_chains = {int(chain["scan_in"][len("scan_in["):-1]): chain for chain in tile_definition["chains"]}

    chains = []
    for chain in range(CHAINS):
        elements, out_inverted = trace(block, chain, tile_chains)
        phase = TOP_PHASES.get(chain, chain // TILE_CHAINS)
        length = sum(element.get("length", 1) for element in elements if element.get("kind") != "lockup")
        entry = {"name": f"chain{chain}", "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                 "phase": phase, "shift_clock": f"clk_scan_ph{phase}", "length": length,
                 "scan_out_inverted": out_inverted}
        entry["elements"] = elements
        chains.append(entry)
        tiles = [element for element in elements if "tile" in element]
        print(f"scan_chains: chain {chain}, phase {phase}, {length} flops, {len(tiles)} tile segments, "
              f"{len(elements) - len(tiles)} top cells, output {'inverted' if out_inverted else 'true'}")

    definition = {
        "design": block.getName(),
        "scan_enable": {"port": "scan_en", "shift": 1},
        "test_mode": {"port": "test_mode", "shift": 1},
        "elements": "in shift order from scan_in: tile segments, named by tile instance and tile chain, and "
                    "cells of the top",
        "inverted": "true where a cell holds, or the output port shows, the complement of the bit that entered "
                    "at scan_in; for a tile segment, at the tile's scan input",
        "tile_chains": sys.argv[2],
        "chains": chains,
    }
    with open(sys.argv[3], "w") as file:
        json.dump(definition, file, indent=2)
        file.write("\n")


main()
