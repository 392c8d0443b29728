#!/usr/bin/env python3
"""Usage: scripts/handoff_readme.py --handoff DIR"""

import argparse
import hashlib
import os
import re
import sys

LEVEL = r"(xec_tile|xec_cluster)"
CORNERS = {"SS": "SS (0.63 V, 100 C)", "TT": "TT", "FF": "FF"}

# each file of the hand-off folder, by its path, and one line on it
FILES = [
    (rf"{LEVEL}/final\.gds", "layout of {level}, streamed from the final DEF with the kit's cells"),
    (rf"{LEVEL}/final\.v", "final netlist of {level}, with scan and clock trees, written before extraction"),
    (rf"{LEVEL}/final\.spef", "extracted parasitics of {level}, for every corner"),
    (rf"{LEVEL}/{LEVEL}\.lef", "abstract of {level}: outline, pins and blocked layers"),
    (rf"{LEVEL}/{LEVEL}_(SS|TT|FF)\.lib", "timing view of {level} at {corner}, written in a session of its own"),
    (rf"constraints/{LEVEL}/(func|shift|capture)\.sdc", "constraints of {level} in {mode} mode, as sign-off reads them"),
    (rf"constraints/{LEVEL}/(tile|cluster)\.sdc", "margins, drivers, loads and port budgets of {level}, sourced by each mode"),
    (rf"{LEVEL}/scan/scan_chains\.json", "the flow's chain definition of {level}, traced from its final database"),
    (rf"{LEVEL}/scan/{LEVEL}_chains\.txt", "chain table of {level}: shift protocol, chains and their ordered cells"),
    (rf"{LEVEL}/scan/{LEVEL}_scan\.def", "the chains of {level} as a DEF SCANCHAINS section (ScanDEF)"),
    (rf"{LEVEL}/ir/ir\.txt", "static IR drop of {level} in func and shift, worst and where"),
    (rf"{LEVEL}/ir/(func|shift)_(VDD|VSS)\.png", "map of the {rail} drop of {level} in {mode} mode"),
    (r"check/report\.txt", "read-back of every view in KLayout and OpenROAD, one verdict each"),
    (r"check/bad\.txt", "the read-back on its bad inputs, each of which it must fail"),
    (r"check/layout_\S+\.log\.txt", "KLayout's report of one layout read-back"),
    (r"check/(layout|liberty|mode)_\S+\.log", "log of one read-back session"),
    (r"check/scan_flush_(xec_tile|xec_cluster)\.txt", "scan flush of {level} on this folder's netlists, with the chain table"),
    (r"check/scan_flush_bad\.txt", "the scan flush on a chain table with two cells swapped, which it must fail"),
    (r"check/ir_bad\.txt", "the IR collection on a missing and a wrong report, which it must fail"),
    (r"check/view_check_(xec_tile|xec_cluster)\.txt", "the views of {level} against its extracted layout, alone"),
    (r"check/view_check_in_place\.txt", "the tile's views against the tiles in place in the cluster"),
    (r"README", "this file, written by scripts/handoff_readme.py"),
    (r"MANIFEST", "sha256 of every other file listed here"),
]

TEXT = """\
Motmot-XEC hand-off views
=========================

The views of the evaluation tile (xec_tile, hardened once and placed eight times) and of the cluster
(xec_cluster), taken from the final databases of both levels by make handoff. This file is written by
scripts/handoff_readme.py. Figures stand in the files named below, each with the run it comes from.

Parasitics and corners
----------------------

The kit has one set of extraction rules, so each level has one SPEF, final.spef, which serves SS, TT and
FF alike with that corner's Liberty views. It is not copied once for each corner.

Constraints
-----------

The constraints are read with this folder as the working folder: each mode's SDC sources its level's
common file at constraints/LEVEL/. The common files in turn source /opt/signoff/sdc.tcl of the sign-off
installation for at_mean_arrival, from which the port budgets count. That file is not part of the
hand-off. Read the netlist's parasitics first and set ::clock_tree_built to 1 before read_sdc, so that the
budgets count from the propagated mean arrival as they do at sign-off.

The Liberty views give VDD and VSS as input pins without capacitance, as write_timing_model writes them,
while the abstracts give them as supply pins.

Timing views
------------

Every setup and hold constraint of the views is a table of the data edge and the clock pin's edge, and
every clock-to-output arc a table of the clock pin's edge and the load, measured on the extracted layout.
They hold within 5 ps over each input's max_transition, each output's max_capacitance and the clock edges
of the integration notes. The constraints include on-chip variation. The arcs do not: time them with a
late derate of 1.05 and an early derate of 0.90. The cluster's view covers func and capture. Shift is
timed at the next level from xec_cluster/final.v, final.spef and constraints/xec_cluster/shift.sdc, because
the cluster makes its shift phases inside.

Scan
----

The chain tables give the shift protocol in their protocol records and the format of every record in their
header. In short: scan_en, and test_mode at the cluster, are high in shift and change only while every
clock is parked low. The cluster shifts at 800 MHz on clk_scan, four pulses a shift, pulse p clocking the
chains of phase p (0 to 3, one a tile column), and the first pulse of every shift is phase 0. A tile
shifts on clk_scan_ph, its column's phase, on both clk_core and clk_ring. The ScanDEF gives the same order;
at the cluster each tile segment is the tile instance with the length of its chain.

IR drop
-------

LEVEL/ir/ir.txt holds the worst drop of each rail and where it lies: in func mode at the sustained
workload's power and at 1.25 times it, and in shift mode at 200 MHz with half the scan data toggling. The
cluster's file adds the tile's own drop to the top's at each tile, against the 3% target. Its figures rest
on the sram's estimated power and are marked as estimates.

Files
-----

"""


def describe(path):
    for pattern, text in FILES:
        match = re.fullmatch(pattern, path)
        if not match:
            continue
        fields = {"level": next((group for group in match.groups() if group and group.startswith("xec_")), "")}
        for group in match.groups():
            if group in CORNERS:
                fields["corner"] = CORNERS[group]
            elif group in ("func", "shift", "capture"):
                fields["mode"] = group
            elif group in ("VDD", "VSS"):
                fields["rail"] = group
            elif group in ("tile", "cluster"):
                fields["level"] = f"xec_{group}"
        return text.format(**fields)
    return None


def main():
    parser = argparse.ArgumentParser(description="README and MANIFEST of the hand-off folder")
    parser.add_argument("--handoff", required=True)
    options = parser.parse_args()

    paths = []
    for folder, folders, names in os.walk(options.handoff):
        # work holds the scan flush's simulations and the bad inputs, and is no part of the hand-off
        if os.path.relpath(folder, options.handoff) == ".":
            folders[:] = [name for name in folders if name != "work"]
        paths += [os.path.relpath(os.path.join(folder, name), options.handoff) for name in names]
    paths = sorted(set(paths) | {"README", "MANIFEST"})

    required = [f"{level}/{name}" for level in ("xec_tile", "xec_cluster") for name in
                ("final.gds", "final.v", "final.spef", f"{level}.lef", f"{level}_SS.lib", f"{level}_TT.lib",
                 f"{level}_FF.lib", f"scan/{level}_chains.txt", f"scan/{level}_scan.def", "ir/ir.txt")]
    required += [f"constraints/{level}/{mode}.sdc" for level in ("xec_tile", "xec_cluster")
                 for mode in ("func", "shift", "capture")]
    required += ["check/report.txt", "check/bad.txt"]
    missing = [path for path in required if path not in paths]
    unknown = [path for path in paths if describe(path) is None]
    if missing or unknown:
        sys.exit("FAIL handoff_readme: " + "; ".join([f"{path} is missing" for path in missing] +
                                                     [f"{path} has no description" for path in unknown]))

    width = max(len(path) for path in paths)
    lines = [f"{path:<{width}}  {describe(path)}" for path in paths]
    with open(os.path.join(options.handoff, "README"), "w") as file:
        file.write(TEXT + "\n".join(lines) + "\n")

    with open(os.path.join(options.handoff, "MANIFEST"), "w") as file:
        for path in paths:
            if path == "MANIFEST":
                continue
            with open(os.path.join(options.handoff, path), "rb") as data:
                file.write(f"{hashlib.sha256(data.read()).hexdigest()}  {path}\n")
    print(f"{options.handoff}/README: {len(paths)} files")


main()
