import os
import re
import subprocess
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = {"xec_tile": ["func", "shift", "capture"], "xec_cluster": ["func", "capture"]}



# cell, pins with direction, and each pin's timing groups by related pin and type
def read_view(path):
    with open(path) as channel:
        text = channel.read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if not cell:
        raise ValueError(f"{path}: no cell")
    buses = {}
    for name, body in re.findall(r'type\s*\(\s*"([^"]+)"\s*\)\s*\{(.*?)\}', text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        if width:
            buses[name] = int(width.group(1))
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\s*\(\s*"([^"]+)"\s*\)\s*\{', text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = set()
        for group in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)timing_type\s*:\s*(\w+)", body, re.S):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group[0])
            arcs.add((related.group(1) if related else "", group[1]))
        pins[name] = {"direction": direction.group(1) if direction else "", "arcs": arcs}
    return {"cell": cell.group(1), "pins": pins, "buses": buses}


def port_declarations(view):
    ports = []
    seen = set()
    for name, pin in view["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        if base in seen:
            continue
        seen.add(base)
        width = view["buses"].get(base) if match else None
        ports.append((base, pin["direction"], width))
    return ports


def write_wrapper(view, module, path):
    ports = port_declarations(view)
    lines = [f"module {module} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {view['cell']} u_block ({connections});")
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def number(text):
    return None if text == "-" else float(text)


def read_ranges(path, level):
    with open(path, "rb") as channel:
        ranges = tomllib.load(channel)
    if level not in ranges:
        raise SystemExit(f"FAIL view_check: {path} has no ranges for {level}")
    return ranges[level]


def run_session(environment, log):
    command = ["sta", "-no_init", "-no_splash", "-threads", str(environment.pop("THREADS")), "-exit",
               "scripts/view_timing.tcl"]
    full = dict(os.environ)
    full.update({key: str(value) for key, value in environment.items()})
    with open(log, "w") as channel:
        status = subprocess.run(command, cwd=ROOT, env=full, stdout=channel, stderr=subprocess.STDOUT).returncode
    with open(log) as channel:
        text = channel.read()
    done = re.search(r"^view_timing: .* done$", text, re.M)
    if status != 0 or not done:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        return f"session {os.path.basename(log)} failed (status {status}): {' '.join(errors[-2:])}"
    return None
