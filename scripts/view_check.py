#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_common import MODES, ROOT, number, read_ranges, run_session, read_view, write_wrapper  # noqa: E402

LIMIT = 5.0
CLASSES = [
    ("operations", r"op_"),
    ("exchange and load", r"(bus_in|bus_out|ld_)"),
    ("memory", r"mem_"),
    ("ring", r"ring_"),
    ("scan", r"scan_"),
    ("reset and test", r"(rst_|test_|tile_id)"),
    ("results", r"res_"),
]
TILES = [f"u_tile_{row}{column}" for row in "ns" for column in range(4)]


def pin_class(name):
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    return "other"






def range_points(ranges):
    data = ranges["data_edge"]
    clock = ranges["clock_edge"]
    load = ranges["output_load"]
    # the four ends, and two points inside that fall between the table writer's points
    middle = [round((low + high) / 2, 2) for low, high in (data, clock, load)]
    eighth = [round(low + (high - low) / 8, 2) for low, high in (data, clock, load)]
    return [
        ("slow_data_fast_clock", data[1], clock[0], load[1]),
        ("fast_data_slow_clock", data[0], clock[1], load[1]),
        ("fast_data_fast_clock", data[0], clock[0], load[0]),
        ("slow_data_slow_clock", data[1], clock[1], load[0]),
        ("middle", *middle),
        ("eighth", *eighth),
    ]




def run_all(sessions, jobs):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        failures = [result for result in pool.map(lambda item: run_session(*item), sessions) if result]
    return failures


def read_alone(path):
    rows = {}
    with open(path) as channel:
        for line in channel:
            point, clock, pin, check, rise, fall = line.rstrip("\n").split("\t")
            rows[(point, clock, pin, check)] = (number(rise), number(fall))
    return rows


class Tally:
    def __init__(self):
        self.worst = {}
        self.over = collections.Counter()
        self.compared = collections.Counter()
        self.missing = collections.defaultdict(list)

    def add(self, key, optimism, where):
        self.compared[key] += 1
        if key not in self.worst or optimism > self.worst[key][0]:
            self.worst[key] = (optimism, where)
        if optimism > LIMIT:
            self.over[key] += 1

    def lack(self, key, where):
        self.missing[key].append(where)

    def failed(self):
        return bool(self.over) or bool(self.missing)


def compare_alone(layout, view, tally, mode, corner):
    for (point, clock, pin, check), values in layout.items():
        if check == "slew":
            continue
        other = view.get((point, clock, pin, check), (None, None))
        for edge, truth, model in zip(("rise", "fall"), values, other):
            if truth is None:
                continue
            key = (pin_class(pin), mode, corner, check)
            where = f"{pin} {edge} {clock} at {point}: layout {truth:.1f}"
            if model is None:
                tally.lack(key, where + ", no arc in the view")
                continue
            optimism = model - truth if check == "min" else truth - model
            tally.add(key, optimism, where + f", view {model:.1f}")


def read_placed(path):
    rows = {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            rows[(fields[0], fields[1])] = fields
    return rows


def compare_inplace(flat, placed, tally, mode, corner, edges):
    for key, fields in placed.items():
        tile, pin = key
        direction = fields[2]
        if direction not in ("input", "output") or pin in ("VDD", "VSS"):
            continue
        truth_fields = flat.get(key)
        if pin.startswith("clk_"):
            if fields[8] != "-":
                edges[(pin, mode, corner)].append(float(fields[8]))
            continue
        if truth_fields is None:
            tally.lack((pin_class(pin), mode, corner, "pin"), f"{tile}/{pin}: not in the flat netlist")
            continue
        if direction == "input" and fields[8] != "-":
            edges[(pin_class(pin), mode, corner)].append(max(float(value) for value in fields[8:10] if value != "-"))
        for column, check, edge in ((4, "setup", "rise"), (5, "setup", "fall"), (6, "hold", "rise"),
                                    (7, "hold", "fall")):
            if direction == "output":
                check = "max" if check == "setup" else "min"
            truth = number(truth_fields[column])
            model = number(fields[column])
            if truth is None:
                continue
            label = (pin_class(pin), mode, corner, check)
            where = f"{tile}/{pin} {edge}: flat slack {truth:.1f}"
            if model is None:
                tally.lack(label, where + ", no arc in the view")
                continue
            tally.add(label, model - truth, where + f", slack on the view {model:.1f}")


def report(tally, title, out):
    lines = [f"{title}: optimism of the view against the layout, ps (positive is optimistic, limit {LIMIT:.0f})"]
    lines.append(f"{'class':18s} {'mode':8s} {'corner':6s} {'check':6s} {'compared':>8s} {'over':>6s} {'worst':>8s}  where")
    for key in sorted(tally.compared):
        optimism, where = tally.worst[key]
        lines.append(f"{key[0]:18s} {key[1]:8s} {key[2]:6s} {key[3]:6s} {tally.compared[key]:8d} "
                     f"{tally.over[key]:6d} {optimism:8.1f}  {where}")
    summary = collections.defaultdict(lambda: -math.inf)
    for key, (optimism, _) in tally.worst.items():
        summary[(key[0], key[1])] = max(summary[(key[0], key[1])], optimism)
    lines.append("")
    lines.append(f"{title}: worst optimism per class and mode over corners and checks, ps")
    for key in sorted(summary):
        verdict = "FAIL" if summary[key] > LIMIT else "PASS"
        lines.append(f"{verdict} {key[0]:18s} {key[1]:8s} {summary[key]:8.1f}")
    for key in sorted(tally.missing):
        wheres = tally.missing[key]
        lines.append(f"FAIL {key[0]} {key[1]} {key[2]} {key[3]}: {len(wheres)} without an arc, first {wheres[0]}")
    text = "\n".join(lines) + "\n"
    with open(out, "w") as channel:
        channel.write(text)
    print(text)


def alone(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    ranges = read_ranges(arguments.ranges, arguments.level)
    points = os.path.join(arguments.out, "points.txt")
    with open(points, "w") as channel:
        for point in range_points(ranges):
            channel.write(" ".join(str(value) for value in point) + "\n")
    sessions = []
    failures = []
    for corner in arguments.corners:
        lib = os.path.join(arguments.views, f"{arguments.level}_{corner}.lib")
        if not os.path.isfile(lib):
            failures.append(f"input {lib} is missing")
            continue
        wrapper = os.path.join(arguments.out, f"wrapper_{corner}.v")
        write_wrapper(read_view(lib), f"{arguments.level}_wrapper", wrapper)
        for mode in arguments.modes:
            for side in ("layout", "view"):
                stem = os.path.join(arguments.out, f"{side}_{mode}_{corner}")
                environment = {
                    "THREADS": arguments.threads, "VIEW_LEVEL": arguments.level, "VIEW_SIDE": side,
                    "VIEW_MODE": mode, "VIEW_CORNER": corner, "VIEW_OUT": stem + ".tsv",
                    "VIEW_PINS": os.path.join(arguments.out, f"pins_{corner}.tsv"), "VIEW_POINTS": points,
                    "NETLIST": arguments.netlist, "SPEF": arguments.spef, "VIEW_LIB": lib, "WRAPPER": wrapper,
                    "TILE_NETLIST": arguments.tile_netlist or "", "TILE_SPEF": arguments.tile_spef or "",
                    "VIEW_ARC_EARLY": ranges["arc_derate"][0], "VIEW_ARC_LATE": ranges["arc_derate"][1],
                }
                sessions.append((environment, stem + ".log"))
    failures += run_all(sessions, arguments.jobs)
    tally = Tally()
    for corner in arguments.corners:
        for mode in arguments.modes:
            stems = [os.path.join(arguments.out, f"{side}_{mode}_{corner}.tsv") for side in ("layout", "view")]
            if all(os.path.isfile(stem) for stem in stems):
                compare_alone(read_alone(stems[0]), read_alone(stems[1]), tally, mode, corner)
    report(tally, f"{arguments.level} alone", os.path.join(arguments.out, "report.txt"))
    return finish(failures, tally, arguments.level + " alone")


def inplace(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    sessions = []
    failures = []
    for corner in arguments.corners:
        lib = os.path.join(arguments.tile_views, f"xec_tile_{corner}.lib")
        if not os.path.isfile(lib):
            failures.append(f"input {lib} is missing")
            continue
        for mode in arguments.modes:
            for side in ("flat", "placed"):
                stem = os.path.join(arguments.out, f"{side}_{mode}_{corner}")
                environment = {
                    "THREADS": arguments.threads, "VIEW_LEVEL": "xec_cluster", "VIEW_SIDE": side,
                    "VIEW_MODE": mode, "VIEW_CORNER": corner, "VIEW_OUT": stem + ".tsv",
                    "VIEW_SDC": f"constraints/xec_cluster/{mode}.sdc", "NETLIST": arguments.netlist,
                    "SPEF": arguments.spef, "TILE_NETLIST": arguments.tile_netlist,
                    "TILE_SPEF": arguments.tile_spef, "VIEW_LIB": lib,
                }
                sessions.append((environment, stem + ".log"))
    failures += run_all(sessions, arguments.jobs)
    tally = Tally()
    edges = collections.defaultdict(list)
    for corner in arguments.corners:
        for mode in arguments.modes:
            stems = [os.path.join(arguments.out, f"{side}_{mode}_{corner}.tsv") for side in ("flat", "placed")]
            if all(os.path.isfile(stem) for stem in stems):
                compare_inplace(read_placed(stems[0]), read_placed(stems[1]), tally, mode, corner, edges)
    report(tally, "xec_tile in place", os.path.join(arguments.out, "report.txt"))
    with open(os.path.join(arguments.out, "edges.txt"), "w") as channel:
        channel.write("edges at the tile pins in place, ps: pin class or clock, mode, corner, pins, fastest, slowest\n")
        for key in sorted(edges):
            values = edges[key]
            channel.write(f"{key[0]:18s} {key[1]:8s} {key[2]:6s} {len(values):6d} {min(values):8.1f} {max(values):8.1f}\n")
    return finish(failures, tally, "xec_tile in place")


def finish(failures, tally, title):
    for failure in failures:
        print(f"FAIL view_check: {failure}")
    if not tally.compared:
        failures.append("nothing was compared")
        print("FAIL view_check: nothing was compared")
    if failures or tally.failed():
        print(f"view check {title} FAILED")
        return 1
    print(f"view check {title} passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("alone", "inplace"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--spef", required=True)
        command.add_argument("--tile-netlist")
        command.add_argument("--tile-spef")
        command.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
        command.add_argument("--out", required=True)
        command.add_argument("--jobs", type=int, default=3)
        command.add_argument("--threads", type=int, default=4)
    commands.choices["alone"].add_argument("--level", required=True, choices=sorted(MODES))
    commands.choices["alone"].add_argument("--views", required=True)
    commands.choices["alone"].add_argument("--ranges", default=os.path.join(ROOT, "scripts/view_ranges.toml"))
    commands.choices["alone"].add_argument("--modes", nargs="+")
    commands.choices["inplace"].add_argument("--tile-views", required=True)
    commands.choices["inplace"].add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    arguments = parser.parse_args()
    if arguments.command == "alone":
        arguments.modes = arguments.modes or MODES[arguments.level]
        if arguments.level == "xec_cluster" and not (arguments.tile_netlist and arguments.tile_spef):
            parser.error("the cluster's layout needs --tile-netlist and --tile-spef")
        return alone(arguments)
    if not (arguments.tile_netlist and arguments.tile_spef):
        parser.error("the tiles in place need --tile-netlist and --tile-spef")
    return inplace(arguments)


if __name__ == "__main__":
    sys.exit(main())
