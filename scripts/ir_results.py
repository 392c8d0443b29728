#!/usr/bin/env python3
"""Usage: scripts/ir_results.py --tile-signoff DIR... --cluster-signoff DIR... --tile-shift REPORT
--cluster-shift REPORT --out DIR [--build DIR]"""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("xec_tile", "xec_cluster")
RAILS = ("VDD", "VSS")
WORKLOAD_SCALE = 1.25
CHIP_TARGET_PCT = 3.0
MAP_BIN_UM = {"xec_tile": 0.5, "xec_cluster": 2.0}
ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)")
SHIFT_DROP = re.compile(r"^(VDD) worst drop\s+([0-9.]+) mV|^(VSS) worst bounce\s+([0-9.]+) mV", re.M)


def fail(message):
    sys.exit(f"FAIL ir_results: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def digest(path):
    with open(need(path), "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def built(path, build):
    """A path of the form build/..., as the flow names it, in the build folder given."""
    return os.path.join(build, path[len("build/"):]) if path.startswith("build/") else path


def signoff_run(level, folders, build):
    """The newest sign-off run of the level with an ir result, taken on the files that stand in the build
    folder now."""
    candidates = []
    for folder in folders:
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            continue
        with open(report) as file:
            run = json.load(file)
        if run.get("name") != level or run["checks"].get("ir", {}).get("status") not in ("pass", "fail", "open"):
            continue
        # every built file that the run read must stand unchanged, the level's database above all
        database = f"build/{level}/final.odb"
        stale = [path for path, seen in run["inputs"].items() if path.startswith("build/")
                 and (os.path.isfile(built(path, build)) or path == database) and
                 (not os.path.isfile(built(path, build)) or digest(built(path, build)) != seen)]
        if database not in run["inputs"]:
            stale.append(database)
        if stale:
            print(f"{folder}: left out, it read another {', '.join(stale)}")
            continue
        candidates.append((os.path.getmtime(report), folder, run))
    if not candidates:
        fail(f"no sign-off run of {level} with an ir result on the database in {build} among {' '.join(folders)}")
    return max(candidates, key=lambda candidate: candidate[0])[1:]


def supply_volts(folder):
    with open(need(os.path.join(folder, "ir", "VDD.log"))) as file:
        match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V", file.read(), re.M)
    if not match:
        fail(f"{folder}/ir/VDD.log gives no supply voltage")
    return float(match.group(1))


def functional(level, folder, run, supply):
    drops = {}
    items = {item["name"]: item for item in run["checks"]["ir"]["items"]}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = ITEM.match(item["text"]) if item else None
        if not match:
            fail(f"{folder}/report.json: no drop/{rail} item of the form that sign-off writes")
        # the item rounds its millivolts harder than its percentage
        percent, limit, _, where, x, y = match.groups()
        drops[rail] = {"pct": float(percent), "limit": float(limit), "mv": 10 * float(percent) * supply,
                       "where": f"{where} ({x}, {y})", "status": item["status"]}
    power = run["checks"]["power"]["figures"]["power_mw"]["value"]
    return drops, power


def voltages(path, supply):
    """Instance, x, y and drop in mV of each node of a voltage file."""
    nodes = []
    with open(need(path)) as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            drop = supply - volts if supply else volts
            nodes.append((row["Instance"], float(row["X location"]), float(row["Y location"]), 1e3 * drop))
    if not nodes:
        fail(f"{path} holds no voltage")
    return nodes


def shift(level, report, build, supply):
    with open(need(report)) as file:
        text = file.read()
    match = re.search(r"^database (\S+) \(([0-9a-f]{64})\)", text, re.M)
    if not match:
        fail(f"{report} names no database")
    database = built(match.group(1), build)
    if not os.path.isfile(database) or digest(database) != match.group(2):
        fail(f"{report} is of another {match.group(1)} than the one in {build}")
    if f"of {level} at" not in text.splitlines()[0]:
        fail(f"{report} is not a report of {level}")
    power = re.search(r"^power ([0-9.]+) mW", text, re.M)
    found = {(a or c): float(b or d) for a, b, c, d in SHIFT_DROP.findall(text)}
    if not power or set(found) != set(RAILS):
        fail(f"{report} gives no power or no drop of each rail")
    drops = {}
    for rail in RAILS:
        nodes = voltages(f"{report}.{rail}.voltage.csv", supply if rail == "VDD" else 0.0)
        instance, x, y, worst = max(nodes, key=lambda node: node[3])
        # the file and the report come from one analyze_power_grid run, to the report's rounding
        if abs(worst - found[rail]) > 0.01:
            fail(f"{report}: {rail} worst drop {found[rail]} mV, its voltage file {worst:.3f} mV")
        drops[rail] = {"mv": found[rail], "pct": 100 * found[rail] / (1e3 * supply),
                       "where": f"{instance} ({x:g}, {y:g})", "nodes": nodes}
    return drops, float(power.group(1))


def draw(csv_path, png, supply, bin_um):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "ir_map.py"), csv_path, png,
                             "--supply", str(supply), "--bin-um", str(bin_um)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"ir_map.py on {csv_path}: {result.stdout.strip()}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="static IR drop of both levels for the hand-off")
    parser.add_argument("--tile-signoff", nargs="+", required=True, help="sign-off output folders of the tile")
    parser.add_argument("--cluster-signoff", nargs="+", required=True, help="sign-off output folders of the cluster")
    parser.add_argument("--tile-shift", required=True, help="report of scripts/shift_ir.tcl on the tile")
    parser.add_argument("--cluster-shift", required=True, help="report of scripts/shift_ir.tcl on the cluster")
    parser.add_argument("--build", default="build", help="the build folder that the runs name as build/")
    parser.add_argument("--out", required=True, help="hand-off folder; each level's results go to LEVEL/ir")
    options = parser.parse_args()

    results = {}
    for level, folders, report in (("xec_tile", options.tile_signoff, options.tile_shift),
                                   ("xec_cluster", options.cluster_signoff, options.cluster_shift)):
        folder, run = signoff_run(level, folders, options.build)
        supply = supply_volts(folder)
        func, func_power = functional(level, folder, run, supply)
        for rail in RAILS:
            func[rail]["nodes"] = voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"),
                                           supply if rail == "VDD" else 0.0)
        shift_drops, shift_power = shift(level, report, options.build, supply)
        results[level] = {"folder": folder, "supply": supply, "func": func, "func_power": func_power,
                          "shift": shift_drops, "shift_power": shift_power, "report": report}

    for level in LEVELS:
        write_level(level, results, options.out)


def write_level(level, results, out):
    result = results[level]
    supply_mv = 1e3 * result["supply"]
    folder = os.path.join(out, level, "ir")
    os.makedirs(folder, exist_ok=True)
    limit = result["func"]["VDD"]["limit"]
    estimate = level == "xec_cluster"

    lines = [f"static IR drop of {level} at SS, {result['supply']:.2f} V",
             f"func: sign-off's ir item in {result['folder']}/report.json, at {result['func_power']:.2f} mW, "
             f"the sustained workload",
             f"shift: {result['report']}, at {result['shift_power']:.2f} mW, every scan flop on its 200 MHz "
             f"phase and half the scan data toggling",
             f"The grid is linear and its loads draw fixed currents, so a drop scales with the power drawn: at "
             f"{WORKLOAD_SCALE} times the workload every func drop is {WORKLOAD_SCALE} times the figure.",
             f"The level's share of the {CHIP_TARGET_PCT:g}% target at {WORKLOAD_SCALE} times the workload is "
             f"{limit:g}% at the workload itself ({WORKLOAD_SCALE * limit:g}% at {WORKLOAD_SCALE} times).", ""]
    if estimate:
        lines += ["Estimates (marked e): func rests on each sram at the 3 mW of power.macro_mw, shift on the "
                  "sram's leakage from its one typical Liberty view.", ""]
    lines.append(f"{'mode':<6} {'power':>6} {'rail':<4} {'mV':>7} {'%':>7} {'share %':>8}  where")
    for mode, scale in (("func", 1.0), ("func", WORKLOAD_SCALE), ("shift", 1.0)):
        for rail in RAILS:
            drop = result[mode][rail]
            percent = scale * 100 * drop["mv"] / supply_mv
            lines.append(f"{mode:<6} {scale:>5.2f}x {rail:<4} {scale * drop['mv']:>7.3f} {percent:>6.3f}"
                         f"{'e' if estimate else ' '} {scale * limit:>8.2f}  {drop['where']}")

    if level == "xec_cluster":
        tile = results["xec_tile"]
        lines += ["", f"Each tile: the top's drop at the tile's supply pins and the tile's own worst drop, added, "
                  f"against the {CHIP_TARGET_PCT:g}% target. func is at {WORKLOAD_SCALE} times the workload, "
                  f"shift as run. Every sum rests on the top's figures and is an estimate.", "",
                  f"{'tile':<10} {'mode':<6} {'rail':<4} {'top mV':>7} {'tile mV':>8} {'sum mV':>7} {'sum %':>6} "
                  f"{'target':>6}"]
        tiles = sorted({node[0] for node in result["func"]["VDD"]["nodes"] if re.fullmatch(r"u_tile_[ns]\d", node[0])})
        if len(tiles) != 8:
            fail(f"the cluster's voltage file gives {len(tiles)} tiles, not 8")
        worst_sum = 0.0
        for mode, scale in (("func", WORKLOAD_SCALE), ("shift", 1.0)):
            for name in tiles:
                for rail in RAILS:
                    at_tile = [node[3] for node in result[mode][rail]["nodes"] if node[0] == name]
                    if not at_tile:
                        fail(f"the cluster's {mode} {rail} voltages hold no node of {name}")
                    top_mv = scale * max(at_tile)
                    tile_mv = scale * tile[mode][rail]["mv"]
                    percent = 100 * (top_mv + tile_mv) / supply_mv
                    worst_sum = max(worst_sum, percent)
                    lines.append(f"{name:<10} {mode:<6} {rail:<4} {top_mv:>7.3f} {tile_mv:>8.3f} "
                                 f"{top_mv + tile_mv:>7.3f} {percent:>6.3f} "
                                 f"{'over' if percent > CHIP_TARGET_PCT else 'within':>6}")
        lines += ["", f"worst tile sum {worst_sum:.3f}% against {CHIP_TARGET_PCT:g}%"]

    maps = []
    for mode in ("func", "shift"):
        for rail in RAILS:
            source = (os.path.join(result["folder"], "ir", f"{rail}.voltage.csv") if mode == "func"
                      else f"{result['report']}.{rail}.voltage.csv")
            png = os.path.join(folder, f"{mode}_{rail}.png")
            maps.append(draw(source, png, result["supply"] if rail == "VDD" else 0.0, MAP_BIN_UM[level]))
    lines += ["", "maps (drawn by scripts/ir_map.py, worst drop of each bin, blue low to red at the worst):"]
    lines += [f"  {os.path.basename(line)}" for line in maps]

    with open(os.path.join(folder, "ir.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
