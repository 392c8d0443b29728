#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_common  # noqa: E402



def grid(ranges, count):
    low, high = ranges
    if count == 1:
        return [low]
    ratio = (high / low) ** (1 / (count - 1))
    values = [low * ratio**index for index in range(count)]
    values[-1] = high
    return [round(value, 2) for value in values]


def points(ranges, data_count, clock_count):
    data = grid(ranges["data_edge"], data_count)
    loads = grid(ranges["output_load"], data_count)
    clocks = grid(ranges["clock_edge"], clock_count)
    rows = []
    for clock_index, clock in enumerate(clocks):
        for data_index, (edge, load) in enumerate(zip(data, loads)):
            rows.append((f"g{clock_index}_{data_index}", edge, clock, load))
    return data, clocks, loads, rows


def measure(layout_tsv):
    values = collections.defaultdict(dict)
    with open(layout_tsv) as channel:
        for line in channel:
            point, clock, pin, check, rise, fall = line.rstrip("\n").split("\t")
            clock_index, data_index = (int(part) for part in point[1:].split("_"))
            values[(pin, clock, check)][(clock_index, data_index)] = (view_common.number(rise), view_common.number(fall))
    return values


def format_index(values):
    return '"' + ", ".join(f"{value:.2f}" for value in values) + '"'


def write_group(lines, indent, name, template, first, second, rows):
    lines.append(f"{indent}{name}({template}) {{")
    lines.append(f"{indent}  index_1({format_index(first)});")
    lines.append(f"{indent}  index_2({format_index(second)});")
    lines.append(f"{indent}  values({', '.join(rows)});")
    lines.append(f"{indent}}}")


def pin_groups(pin, direction, clocks, values, data, clock_edges, loads, late, guard):
    indent = "      "
    lines = []
    for clock in clocks:
        if direction == "input":
            for check, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
                measured = values.get((pin, clock, check))
                if not measured:
                    continue
                # index_1 the data edge, index_2 the clock edge
                shaped = {(data_index, clock_index): pair for (clock_index, data_index), pair in measured.items()}
                groups = []
                for transition, name in ((0, "rise_constraint"), (1, "fall_constraint")):
                    rows = table_rows(shaped, len(data), len(clock_edges), transition, 1.0, max, guard)
                    if rows:
                        groups.append((name, rows))
                if not groups:
                    continue
                lines.append(f"{indent}timing() {{")
                lines.append(f'{indent}  related_pin : "{clock}";')
                lines.append(f"{indent}  timing_type : {timing_type};")
                for name, rows in groups:
                    write_group(lines, indent + "  ", name, "check_template", data, clock_edges, rows)
                lines.append(f"{indent}}}")
        else:
            measured = values.get((pin, clock, "max"))
            slews = values.get((pin, clock, "slew"))
            if not measured:
                continue
            # index_1 the clock edge, index_2 the load
            shaped = {key: pair for key, pair in measured.items()}
            slew_shaped = {key: pair for key, pair in (slews or {}).items()}
            groups = []
            for transition, delay_name, slew_name in ((0, "cell_rise", "rise_transition"),
                                                       (1, "cell_fall", "fall_transition")):
                rows = table_rows(shaped, len(clock_edges), len(loads), transition, late, max, guard)
                slew_rows = table_rows(slew_shaped, len(clock_edges), len(loads), transition, 1.0, max, 0.0)
                if rows and slew_rows:
                    groups.append((delay_name, rows))
                    groups.append((slew_name, slew_rows))
            if not groups:
                continue
            lines.append(f"{indent}timing() {{")
            lines.append(f'{indent}  related_pin : "{clock}";')
            lines.append(f"{indent}  timing_type : rising_edge;")
            for name, rows in groups:
                write_group(lines, indent + "  ", name, "delay_template", clock_edges, loads, rows)
            lines.append(f"{indent}}}")
    return lines


def table_rows(shaped, first, second, transition, scale, pessimist, margin):
    found = [pair[transition] for pair in shaped.values() if pair[transition] is not None]
    if not found:
        return None
    fill = pessimist(found)
    rows = []
    for row in range(first):
        numbers = []
        for column in range(second):
            pair = shaped.get((row, column))
            value = pair[transition] if pair and pair[transition] is not None else fill
            numbers.append(f"{(value + margin) / scale:.3f}")
        rows.append('"' + ", ".join(numbers) + '"')
    return rows


def rewrite(skeleton, values, clocks, data, clock_edges, loads, ranges):
    with open(skeleton) as channel:
        text = channel.read()
    templates = [
        "  lu_table_template(check_template) {",
        "    variable_1 : constrained_pin_transition;",
        "    variable_2 : related_pin_transition;",
        f"    index_1({format_index(data)});",
        f"    index_2({format_index(clock_edges)});",
        "  }",
        "  lu_table_template(delay_template) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f"    index_1({format_index(clock_edges)});",
        f"    index_2({format_index(loads)});",
        "  }",
    ]
    text, count = re.subn(r"(\n  lu_table_template\(template_1\) \{)", "\n" + "\n".join(templates) + r"\1", text, 1)
    if count != 1:
        raise SystemExit(f"FAIL view_tables: {skeleton} has no lu_table_template(template_1)")
    output = []
    position = 0
    written = 0
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.M | re.S):
        name = match.group(1)
        body = match.group(2)
        output.append(text[position:match.start()])
        position = match.end()
        direction = re.search(r"direction : (\w+);", body).group(1)
        capacitance = re.search(r"capacitance : ([0-9.]+);", body).group(1)
        head = [f'    pin("{name}") {{', f"      direction : {direction};"]
        if name in clocks:
            output.append(match.group(0).replace(
                f"      capacitance : {capacitance};",
                f"      capacitance : {capacitance};\n      max_transition : {ranges['clock_edge'][1]:.2f};"))
            continue
        if name in ("VDD", "VSS"):
            output.append(match.group(0))
            continue
        head.append(f"      capacitance : {capacitance};")
        if direction == "input":
            head.append(f"      max_transition : {ranges['data_edge'][1]:.2f};")
        else:
            head.append(f"      max_capacitance : {ranges['output_load'][1]:.2f};")
        groups = pin_groups(name, direction, clocks, values, data, clock_edges, loads, ranges['arc_derate'][1],
                            ranges['guard'])
        if groups:
            written += 1
        output.append("\n".join(head + groups + ["    }"]) + "\n")
    output.append(text[position:])
    return "".join(output), written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(view_common.MODES))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--skeleton", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tile-netlist", default="")
    parser.add_argument("--tile-spef", default="")
    parser.add_argument("--ranges", default=os.path.join(view_common.ROOT, "scripts/view_ranges.toml"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--data-points", type=int, default=7)
    parser.add_argument("--clock-points", type=int, default=3)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    ranges = view_common.read_ranges(arguments.ranges, arguments.level)
    data, clock_edges, loads, rows = points(ranges, arguments.data_points, arguments.clock_points)
    points_file = os.path.join(arguments.work, f"grid_{arguments.corner}.txt")
    with open(points_file, "w") as channel:
        for row in rows:
            channel.write(" ".join(str(value) for value in row) + "\n")
    stem = os.path.join(arguments.work, f"grid_{arguments.corner}")
    environment = {
        "THREADS": arguments.threads, "VIEW_LEVEL": arguments.level, "VIEW_SIDE": "layout",
        "VIEW_MODE": "tables", "VIEW_CORNER": arguments.corner, "VIEW_OUT": stem + ".tsv",
        "VIEW_PINS": stem + "_pins.tsv", "VIEW_POINTS": points_file, "NETLIST": arguments.netlist,
        "SPEF": arguments.spef, "TILE_NETLIST": arguments.tile_netlist, "TILE_SPEF": arguments.tile_spef,
    }
    failure = view_common.run_session(environment, stem + ".log")
    if failure:
        raise SystemExit(f"FAIL view_tables: {failure}")
    values = measure(stem + ".tsv")
    text, written = rewrite(arguments.skeleton, values, ranges["clocks"], data, clock_edges, loads, ranges)
    # written aside and moved, so that a reader never sees half a view
    with open(arguments.out + ".new", "w") as channel:
        channel.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    print(f"view_tables: {arguments.out}: {written} pins with tables over {len(rows)} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
