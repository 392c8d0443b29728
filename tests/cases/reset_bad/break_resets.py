"""Usage: openroad -python -exit tests/cases/reset_bad/break_resets.py GOOD.odb BAD.odb

Writes a copy of a stitched cluster with three tile reset registers broken, for the reset check of
scripts/check_floorplan.py to fail on: column 2's north register clocked from column 1's, south tile 3's
register moved 40 um west, and north tile 0's reset pin driven by south tile 0's register."""

import sys

import odb


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def register_of(block, tile):
    net = block.findInst(tile).findITerm("rst_core_n").getNet()
    while True:
        inst = driver_of(net).getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return inst
        net = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

clock = register_of(block, "u_tile_n2").findITerm("CLK")
other_clock = register_of(block, "u_tile_n1").findITerm("CLK").getNet()
clock.disconnect()
clock.connect(other_clock)

moved = register_of(block, "u_tile_s3")
x, y = moved.getLocation()
moved.setPlacementStatus("PLACED")
moved.setLocation(x - 40 * block.getDbUnitsPerMicron(), y)

pin = block.findInst("u_tile_n0").findITerm("rst_core_n")
south_net = block.findInst("u_tile_s0").findITerm("rst_core_n").getNet()
pin.disconnect()
pin.connect(south_net)

odb.write_db(database, sys.argv[2])
