import re
import sys

import pya

# Run as: klayout -zz -r scripts/handoff_layout.py -rd lef_file=... -rd gds_file=... -rd report_file=...
# Layers follow the platform's map: metal n on its own number, datatype 0 drawn, 251 pin, 2 label.
LAYERS = {f"M{index}": index * 10 for index in range(2, 10)}
LAYERS["M1"] = 19
DRAWN, PIN, LABEL = 0, 251, 2
DIEAREA = (235, 0)


def read_lef(path):
    """Macro name, size in um and pins, each {name: [(layer, (x1, y1, x2, y2))]}."""
    with open(path) as file:
        text = file.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not macro or not size:
        return None, None, {}
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in fields[1:5])))
        pins[match.group(1)] = shapes
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


lines = []
failures = []
name, size, pins = read_lef(lef_file)  # noqa: F821
if name is None:
    failures.append(f"lef: {lef_file} holds no MACRO with a SIZE")  # noqa: F821

layout = pya.Layout()
layout.read(gds_file)  # noqa: F821
cell = layout.cell(name) if name else None
if name and cell is None:
    failures.append(f"gds: {gds_file} has no cell {name}")  # noqa: F821

if cell is not None:
    dbu = layout.dbu

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return pya.Region() if index is None else pya.Region(cell.shapes(index))

    def labels(layer):
        index = layout.find_layer(layer, LABEL)
        found = {}
        if index is not None:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    found.setdefault(shape.text_string, []).append(shape.text.trans.disp)
        return found

    label_sets = {}

    # size: the LEF's against the die area and the extent of the cell
    die = region(*DIEAREA).bbox()
    width, height = size
    lef_box = pya.Box(0, 0, round(width / dbu), round(height / dbu))
    lines.append(f"size: LEF {width:g} x {height:g} um, GDS die area {die.width() * dbu:g} x {die.height() * dbu:g} "
                 f"um at ({die.left * dbu:g}, {die.bottom * dbu:g}), cell extent {cell.bbox().width() * dbu:g} x "
                 f"{cell.bbox().height() * dbu:g} um")
    if die != lef_box:
        failures.append(f"size: the GDS die area {die.to_dtype(dbu)} is not the LEF's {lef_box.to_dtype(dbu)}")
    if cell.bbox() != lef_box:
        failures.append(f"size: the GDS cell extends over {cell.bbox().to_dtype(dbu)}, the LEF's size is "
                        f"{lef_box.to_dtype(dbu)}")

    # pins: each LEF rectangle covered by shapes of its layer, and a label of the pin's name on one of them
    # The rectangles of a layer are judged in one operation, unmerged: a boolean for each rectangle took
    # minutes on the cluster.
    owners = {}
    unlabelled = []
    missing = []
    for pin, shapes in sorted(pins.items()):
        if not shapes:
            missing.append(f"{pin} has no shape in the LEF")
        labelled = False
        for layer, (x1, y1, x2, y2) in shapes:
            if layer not in LAYERS:
                missing.append(f"{pin} on {layer}, a layer outside the map")
                continue
            if layer not in label_sets:
                label_sets[layer] = labels(LAYERS[layer])
            box = pya.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            owners.setdefault(layer, {}).setdefault((box.left, box.bottom, box.right, box.top), []).append(pin)
            if any(box.contains(point) for point in label_sets[layer].get(pin, [])):
                labelled = True
        if shapes and not labelled:
            unlabelled.append(pin)
    rectangles = sum(len(pins_at) for boxes in owners.values() for pins_at in boxes.values())
    for layer, boxes in sorted(owners.items()):
        wanted = pya.Region()
        wanted.merged_semantics = False
        for left, bottom, right, top in boxes:
            wanted.insert(pya.Box(left, bottom, right, top))
        covered = region(LAYERS[layer], PIN) | region(LAYERS[layer], DRAWN)
        for polygon in wanted.not_inside(covered).each():
            box = polygon.bbox()
            for pin in boxes[(box.left, box.bottom, box.right, box.top)]:
                missing.append(f"{pin} {layer} ({box.left * dbu:g}, {box.bottom * dbu:g}) "
                               f"({box.right * dbu:g}, {box.top * dbu:g}) is not covered in the GDS")
    lines.append(f"pins: {len(pins)} LEF pins with {rectangles} rectangles, {len(missing)} not in the GDS, "
                 f"{len(unlabelled)} without a label of their name")
    failures += [f"pin {text}" for text in missing[:20]]
    failures += [f"label: {pin} has no label on its shapes in the GDS" for pin in unlabelled[:20]]
    if len(missing) + len(unlabelled) > 40:
        failures.append(f"pin: {len(missing) + len(unlabelled) - 40} more")

verdict = "FAIL" if failures else "PASS"
lines += [f"FAIL {failure}" for failure in failures]
lines.append(f"{verdict} layout {name}: {lef_file} against {gds_file}")  # noqa: F821
with open(report_file, "w") as file:  # noqa: F821
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
