#!/usr/bin/env python3
"""Usage: scripts/handoff_check.py layout|liberty|mode --handoff DIR --design DESIGN --log LOG [options]"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT_S = 1800


def run(command, log, handoff, environment=None):
    """Runs a tool in the hand-off folder, with its log; a time-out or a missing tool is a failure."""
    try:
        result = subprocess.run(command, cwd=handoff, env=dict(os.environ, **(environment or {})),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        return 127, f"{command[0]} not found"
    except subprocess.TimeoutExpired:
        return 124, f"{command[0]} timed out after {TIMEOUT_S} s"
    with open(log, "w") as file:
        file.write(result.stdout)
    return result.returncode, result.stdout


def first_error(text):
    for pattern in (r"\[ERROR", r"Error"):
        errors = [line for line in text.splitlines() if re.match(pattern, line)]
        if errors:
            return errors[0]
    return text.strip().splitlines()[-1] if text.strip() else "no output"


def layout(options, failures, lines):
    report = os.path.abspath(options.log) + ".txt"
    status, text = run(["klayout", "-zz", "-r", os.path.join(ROOT, "scripts", "handoff_layout.py"),
                        "-rd", f"lef_file={options.lef}", "-rd", f"gds_file={options.gds}",
                        "-rd", f"report_file={report}"], options.log, options.handoff)
    found = [line for line in text.splitlines() if re.match(r"(size:|pins:|FAIL |PASS )", line)]
    lines += found
    if status != 0 and not any(line.startswith("FAIL") for line in found):
        failures.append(f"klayout: exit status {status}, {first_error(text)}")
    elif status != 0:
        failures.append("layout: the GDS does not hold the LEF")
    elif not any(line.startswith("PASS layout") for line in found):
        failures.append("layout: no verdict in the klayout log")


def timing(options, step, environment, failures, lines):
    environment = dict(environment, HANDOFF_STEP=step, HANDOFF_DESIGN=options.design, HANDOFF_VIEWS=options.views,
                       HANDOFF_CORNER=options.corner)
    status, text = run(["openroad", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "handoff_timing.tcl")],
                       options.log, options.handoff, environment)
    if status != 0:
        failures.append(f"openroad: exit status {status}, {first_error(text)}")
    return text


def liberty(options, failures, lines):
    text = timing(options, "liberty", {}, failures, lines)
    pins = re.search(r"^handoff: pins (.*), (\d+) differences$", text, re.M)
    wrapper = re.search(r"^handoff: wrapper .*, (\d+) timing paths$", text, re.M)
    lines += [line[len("handoff: "):] for line in text.splitlines() if line.startswith("handoff: ")]
    if not pins or not wrapper:
        failures.append("liberty: the log gives no pin comparison or no timing of the wrapper")
        return
    if int(pins.group(2)):
        failures.append(f"liberty: {pins.group(2)} pins differ between the LEF and the Liberty")
    if not int(wrapper.group(1)):
        failures.append("liberty: report_checks found no path through the view")


def mode(options, failures, lines):
    environment = {"HANDOFF_MODE": options.mode, "HANDOFF_SDC": options.sdc}
    if options.tile_views:
        environment["HANDOFF_TILE_VIEWS"] = options.tile_views
    text = timing(options, "mode", environment, failures, lines)
    link = re.search(r"^handoff: link (\d+) instances, (\d+) without a Liberty cell(.*)$", text, re.M)
    annotation = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    sdc = re.search(rf"^handoff: sdc {options.mode} begin$(.*?)^handoff: sdc {options.mode} end$", text, re.M | re.S)
    slack = re.search(r"^handoff: setup (\S+) ps, hold (\S+) ps$", text, re.M)
    clocks = re.search(r"^handoff: clocks (.*)$", text, re.M)
    if link:
        lines.append(f"link: {link.group(1)} instances, {link.group(2)} without a Liberty cell{link.group(3)}")
        if int(link.group(2)):
            failures.append(f"link: {link.group(2)} instances have no Liberty cell")
    else:
        failures.append("link: the netlist was not linked")
    if annotation:
        lines.append(f"spef: {annotation.group(1)} drivers without parasitics")
    if sdc:
        complaints = [line for line in sdc.group(1).splitlines() if re.match(r"\[(WARNING|ERROR)|Error|Warning", line)]
        lines.append(f"sdc: {options.sdc} read with {len(complaints)} warnings or errors")
        failures += [f"sdc: {line}" for line in complaints[:20]]
    else:
        failures.append(f"sdc: {options.sdc} was not read to its end")
    if clocks and slack:
        lines.append(f"checks: clocks {clocks.group(1)}; worst setup {slack.group(1)} ps, hold {slack.group(2)} ps "
                     f"at {options.corner}")
    else:
        failures.append("checks: report_checks did not run")


def main():
    parser = argparse.ArgumentParser(description="reads a hand-off view back into the tool that will use it")
    parser.add_argument("step", choices=("layout", "liberty", "mode"))
    parser.add_argument("--handoff", required=True, help="the hand-off folder, where the tools run")
    parser.add_argument("--design", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--lef", help="layout: the abstract")
    parser.add_argument("--gds", help="layout: the layout")
    parser.add_argument("--views", help="liberty, mode: the folder of the level's views, from the hand-off folder")
    parser.add_argument("--tile-views", help="mode: the folder of the tile's views, for the cluster")
    parser.add_argument("--mode", help="mode: func, shift or capture")
    parser.add_argument("--sdc", help="mode: the mode's constraints, from the hand-off folder")
    parser.add_argument("--corner", default="SS")
    options = parser.parse_args()
    options.log = os.path.abspath(options.log)
    os.makedirs(os.path.dirname(options.log), exist_ok=True)

    failures = []
    lines = []
    if options.step == "layout":
        layout(options, failures, lines)
        subject = f"{options.lef} against {options.gds}"
    elif options.step == "liberty":
        liberty(options, failures, lines)
        subject = f"{options.views}/{options.design}_{options.corner}.lib against {options.views}/{options.design}.lef"
    else:
        mode(options, failures, lines)
        subject = f"{options.sdc} on {options.views}/final.v at {options.corner}"

    heading = f"{options.step} {options.design}{' ' + options.mode if options.mode else ''}: {subject}"
    verdict = f"{'FAIL' if failures else 'PASS'} {options.step} {options.design}"
    print("\n".join([heading] + [f"  {line}" for line in lines] + [f"FAIL {failure}" for failure in failures] +
                    [verdict]))
    sys.exit(1 if failures else 0)


main()
