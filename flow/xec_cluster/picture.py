"""Usage: openroad -python -exit flow/xec_cluster/picture.py CLUSTER.odb OUT.png [TILE.odb]

Once placement has removed the regions, every cell takes the colour of its unit, and with the tile's database
each tile instance shows the tile's own cells."""

import struct
import sys
import zlib

import odb

WIDTH_PIXELS = 1600
MARGIN_PIXELS = 8
WHITE = (255, 255, 255)
OUTLINE = (40, 40, 40)
TILE = (214, 214, 214)
SRAM = (120, 150, 200)
REGION = {
    "north": (222, 240, 222),
    "south": (215, 236, 236),
    "memory": (252, 232, 210),
    "spine": (250, 222, 222),
    "east": (236, 224, 246),
}
CELL = {
    "north": (40, 140, 40),
    "south": (20, 130, 130),
    "memory": (220, 120, 20),
    "spine": (200, 40, 40),
    "east": (130, 60, 180),
    None: (90, 90, 90),
}
TAP = (185, 185, 185)
UNIT = {
    "u_memx.": (220, 120, 20),
    "u_spine.": (200, 40, 40),
    "u_ring_top.": (40, 140, 40),
    "u_reset_": (20, 130, 130),
    "u_scan_clocks.": (20, 130, 130),
    "hold": (150, 150, 60),
    "clk": (30, 30, 200),
    "clock_": (30, 30, 200),
}
LANE = ((70, 110, 170), (110, 150, 205))
TILE_SHARED = (150, 90, 160)
FILL_TYPES = ("CORE_SPACER",)


def unit_colour(name):
    for prefix, colour in UNIT.items():
        if name.startswith(prefix):
            return colour
    return CELL[None]


def is_fill(master):
    return master.getType() in FILL_TYPES or master.getName().startswith(("FILLER", "DECAP"))


def tile_cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master) or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        name = inst.getName()
        if name.startswith("g_lane"):
            lane = int(name.split("[")[1].split("]")[0].strip("\\"))
            colour = LANE[lane % 2]
        elif name.startswith(("clk", "clock")):
            colour = UNIT["clk"]
        else:
            colour = TILE_SHARED
        box = inst.getBBox()
        cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour))
    return block.getDieArea().dy(), cells


class Canvas:
    def __init__(self, die, units):
        self.scale = (WIDTH_PIXELS - 2 * MARGIN_PIXELS) / (die.xMax() - die.xMin())
        self.width = WIDTH_PIXELS
        self.height = int((die.yMax() - die.yMin()) * self.scale) + 2 * MARGIN_PIXELS
        self.die = die
        self.pixels = bytearray(WHITE * (self.width * self.height))

    def box(self, x_low, y_low, x_high, y_high, colour, border=None):
        left = MARGIN_PIXELS + int((x_low - self.die.xMin()) * self.scale)
        right = MARGIN_PIXELS + max(int((x_high - self.die.xMin()) * self.scale), left + 1)
        top = self.height - MARGIN_PIXELS - max(int((y_high - self.die.yMin()) * self.scale), 1)
        bottom = self.height - MARGIN_PIXELS - int((y_low - self.die.yMin()) * self.scale)
        for row in range(max(top, 0), min(bottom, self.height)):
            for column in range(max(left, 0), min(right, self.width)):
                edge = row in (top, bottom - 1) or column in (left, right - 1)
                offset = 3 * (row * self.width + column)
                self.pixels[offset:offset + 3] = bytes(border if border and edge else colour)

    def write(self, path):
        rows = b"".join(
            b"\x00" + bytes(self.pixels[3 * row * self.width:3 * (row + 1) * self.width])
            for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                       + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    canvas = Canvas(die, block.getDbUnitsPerMicron())
    canvas.box(die.xMin(), die.yMin(), die.xMax(), die.yMax(), WHITE, OUTLINE)

    for region in block.getRegions():
        for box in region.getBoundaries():
            canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), REGION.get(region.getName(), WHITE))

    # macros under the cells, cells by the region of their group
    insts = list(block.getInsts())
    for inst in insts:
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            colour = SRAM if inst.getMaster().getName().startswith("fakeram") else TILE
            canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour, OUTLINE)
    by_unit = not list(block.getRegions())
    if len(sys.argv) > 3:
        tile_height, cells = tile_cells(sys.argv[3])
        for inst in insts:
            if inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("fakeram"):
                x, y = inst.getLocation()
                mirrored = inst.getOrient() == "MX"
                for x_low, y_low, x_high, y_high, colour in cells:
                    if mirrored:
                        y_low, y_high = tile_height - y_high, tile_height - y_low
                    canvas.box(x + x_low, y + y_low, x + x_high, y + y_high, colour)
    for inst in insts:
        master = inst.getMaster()
        if master.isBlock() or (by_unit and is_fill(master)):
            continue
        box = inst.getBBox()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), TAP)
            continue
        if by_unit:
            canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), unit_colour(inst.getName()))
            continue
        group = inst.getGroup()
        region = group.getRegion().getName() if group is not None else None
        canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), CELL.get(region, CELL[None]))

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            canvas.box(box.xMin(), box.yMin(), box.xMax(), box.yMax(), OUTLINE)
    canvas.write(sys.argv[2])


main()
