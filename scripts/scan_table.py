#!/usr/bin/env python3
"""Usage: scripts/scan_table.py --chains CHAINS [--tile-chains CHAINS] --table TABLE --scandef DEF"""

import argparse
import hashlib
import json
import sys

PHASES = 4
SCAN_PERIOD_NS = 1.25

TABLE_FORMAT = """\
# One record a line, fields separated by blanks; names hold no blank, and a tile's cells are named
# TILE/INSTANCE.
#   design NAME
#   protocol KEY TEXT
#   chain NAME SCAN_IN SCAN_OUT CLOCK PHASE LENGTH OUTPUT
#   cell CHAIN POSITION KIND INSTANCE BIT POLARITY CLOCK_PIN
# PHASE is the pulse of clk_scan, 0 to 3, that shifts the chain; at the tile it is "column", the phase of
# the column that the tile stands in. LENGTH counts flops. OUTPUT is "true" or "inverted": whether
# scan_out shows the bit that entered at scan_in or its complement. POSITION counts every cell from
# scan_in, from 0. KIND is "flop" (scan in SI, scan out QN) or "lockup" (a latch, D to Q, that holds the
# bit of the flop before it). BIT is the flop's place in the chain from scan_in, from 0, and for a
# lockup latch that of the flop before it. POLARITY tells whether the cell holds the bit that entered at
# scan_in ("true") or its complement ("inverted"). CLOCK_PIN is the clock port of the tile that clocks the
# cell, or "top" for a cell of the cluster's own logic.
"""


def fail(message):
    sys.exit(f"FAIL scan_table: {message}")


def load(path):
    try:
        with open(path) as file:
            return json.load(file), hashlib.sha256(open(path, "rb").read()).hexdigest()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def tile_cells(chain, tile, inverted):
    """(instance, kind, inverted, clock pin) of a tile chain, inverted where the segment enters inverted."""
    return [((f"{tile}/" if tile else "") + cell["instance"], cell["kind"], cell["inverted"] ^ inverted,
             cell.get("clock", "top")) for cell in chain["cells"]]


def flatten(definition, tile_definition):
    """Each chain with its ports, phase and ordered cells, tile segments opened."""
    chains = []
    if definition["design"] == "xec_tile":
        for chain in definition["chains"]:
            chains.append(dict(chain, phase="column", elements=chain["cells"], cells=tile_cells(chain, "", False)))
        return chains

    tile_chains = {chain["name"]: chain for chain in tile_definition["chains"]}
    for chain in definition["chains"]:
        if "elements" not in chain:
            fail(f"{chain['name']} has no ordered list of elements")
        cells = []
        for element in chain["elements"]:
            if "tile" in element:
                tile_chain = tile_chains.get(element["chain"])
                if tile_chain is None or tile_chain["length"] != element["length"]:
                    fail(f"{chain['name']}: segment {element['tile']} {element['chain']} is not the tile's chain")
                cells += tile_cells(tile_chain, element["tile"], element["inverted"])
            else:
                cells.append((element["instance"], element["kind"], element["inverted"], "top"))
        chains.append(dict(chain, cells=cells))
    return chains


def protocol(design):
    lines = ["scan_enable scan_en high in shift, low in capture"]
    if design == "xec_cluster":
        lines += [
            "test_mode test_mode high in shift and capture",
            "mode_change scan_en and test_mode change only while clk_core, clk_ring and clk_scan are all parked low",
            f"shift_clock clk_scan, {SCAN_PERIOD_NS} ns ({1000 / SCAN_PERIOD_NS:.0f} MHz), rising edge, parked low "
            "outside shift",
            f"phases one shift is {PHASES} clk_scan pulses; pulse p clocks the chains of phase p, phases 0 to 3 "
            "in order, one a tile column",
            "first_pulse the first pulse of every shift is phase 0, so a shift that stops early must be "
            "completed or the phase counter cleared by a mode change",
        ]
    else:
        lines += [
            "mode_change scan_en changes only while clk_core and clk_ring are both parked low",
            f"shift_clock clk_core and clk_ring both carry clk_scan_ph, the tile column's phase of the cluster's "
            f"clk_scan: one pulse in {PHASES}, {PHASES * SCAN_PERIOD_NS:g} ns, rising edge",
        ]
    return lines


def write_table(path, design, source, digest, chains):
    with open(path, "w") as file:
        file.write(f"# {design} scan chains, written by scripts/scan_table.py from {source} (sha256 {digest})\n")
        file.write(TABLE_FORMAT)
        file.write(f"design {design}\n")
        for line in protocol(design):
            file.write(f"protocol {line}\n")
        for chain in chains:
            clock = "clk_scan" if design == "xec_cluster" else "clk_scan_ph"
            output = "inverted" if chain["scan_out_inverted"] else "true"
            file.write(f"chain {chain['name']} {chain['scan_in']} {chain['scan_out']} {clock} {chain['phase']} "
                       f"{chain['length']} {output}\n")
            flops = 0
            for position, (instance, kind, inverted, clock_pin) in enumerate(chain["cells"]):
                bit = flops if kind == "flop" else flops - 1
                flops += kind == "flop"
                file.write(f"cell {chain['name']} {position} {kind} {instance} {bit} "
                           f"{'inverted' if inverted else 'true'} {clock_pin}\n")
            if flops != chain["length"]:
                fail(f"{chain['name']} lists {flops} flops and gives its length as {chain['length']}")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_scandef(path, design, source, chains):
    lines = [f"# written by scripts/scan_table.py from {source}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', f"DESIGN {design} ;", "", f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines += [f"  - {chain['name']}", f"    + START PIN {chain['scan_in']}", "    + ORDERED"]
        # a tile segment is the tile instance with the length of its chain
        for element in chain["elements"]:
            if "tile" in element:
                lines.append(f"      {element['tile']} ( IN {element['scan_in']} ) ( OUT {element['scan_out']} ) "
                             f"( BITS {element['length']} )")
            else:
                pins = "( IN SI ) ( OUT QN )" if element["kind"] == "flop" else "( IN D ) ( OUT Q ) ( BITS 0 )"
                lines.append(f"      {def_name(element['instance'])} {pins}")
        lines.append(f"    + STOP PIN {chain['scan_out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="chain table and ScanDEF from the flow's chain definition")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-chains", help="the tile's definition, for the cluster's tile segments")
    parser.add_argument("--table", required=True)
    parser.add_argument("--scandef", required=True)
    options = parser.parse_args()

    definition, digest = load(options.chains)
    design = definition["design"]
    tile_definition = None
    if design == "xec_cluster":
        if not options.tile_chains:
            fail("the cluster's table needs --tile-chains")
        tile_definition, _ = load(options.tile_chains)
    chains = flatten(definition, tile_definition)

    write_table(options.table, design, options.chains, digest, chains)
    write_scandef(options.scandef, design, options.chains, chains)
    cells = sum(len(chain["cells"]) for chain in chains)
    lockups = sum(kind == "lockup" for chain in chains for _, kind, _, _ in chain["cells"])
    print(f"{design}: {len(chains)} chains, {cells} cells of which {lockups} lockup latches, "
          f"to {options.table} and {options.scandef}")


main()
