# ============================================================================
# final_layout_faults.py
# Copies a level's database with layout target faults
# ============================================================================

import argparse
import os
import re
import sys

import odb

SLVT_SWAP_SHARE = 0.45
REMOVED_SHARE   = 0.25
CHANNEL_SHIFT   = 8.0


def dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if inst.getMaster().getType() == "CORE" and re.search(r"_ASAP7_75t_[LR]$", inst.getMaster().getName())]


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def swap_to_slvt(db, block):
    cells = logic_cells(block)
    count = int(len(cells) * SLVT_SWAP_SHARE)
    swapped = 0
    for inst in cells[:count]:
        name = re.sub(r"_ASAP7_75t_[LR]$", "_ASAP7_75t_SL", inst.getMaster().getName())
        master = db.findMaster(name)
        if master is not None and inst.swapMaster(master):
            swapped += 1
    print(f"swapped {swapped} of {len(cells)} LVT and RVT cells to SLVT")


def remove_cells(block):
    cells = logic_cells(block)
    removed = cells[::int(round(1 / REMOVED_SHARE))]
    for inst in removed:
        odb.dbInst.destroy(inst)
    print(f"removed {len(removed)} cells")


def widen_channel(block):
    inst = block.findInst("u_ant3")
    if inst is None:
        sys.exit("ERROR no u_ant3 in the top")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + dbu(block, CHANNEL_SHIFT), y)
    print(f"moved u_ant3 {CHANNEL_SHIFT:g} um east")


def intrude_keepout(db, block):
    tech = db.getTech()
    die = block.getDieArea()
    x0 = die.xMin()
    y0 = die.yMin()
    m2 = tech.findLayer("M2")
    m3 = tech.findLayer("M3")
    m4 = tech.findLayer("M4")

    # a cell with obstructions, and so with its pins, moved into the square
    cell = next(inst for inst in logic_cells(block) if inst.getMaster().getObstructions())
    cell.setPlacementStatus("PLACED")
    cell.setLocation(x0 + dbu(block, 10.0), y0 + dbu(block, 10.8))
    print(f"moved {cell.getName()} ({cell.getMaster().getName()}) into the keep-out")

    # a routed net with an M2 segment, a via and an M3 segment, ending on a block pin
    net = odb.dbNet.create(block, "keepout_probe")
    net.setSigType("SIGNAL")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m2, "ROUTED")
    encoder.addPoint(x0 + dbu(block, 20.0), y0 + dbu(block, 20.0))
    encoder.addPoint(x0 + dbu(block, 30.0), y0 + dbu(block, 20.0))
    via = next(via for via in tech.getVias()
               if via.getBottomLayer().getName() == "M2" and via.getTopLayer().getName() == "M3")
    encoder.addTechVia(via)
    encoder.addPoint(x0 + dbu(block, 30.0), y0 + dbu(block, 30.0))
    encoder.end()

    term = odb.dbBTerm.create(net, "keepout_probe")
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, m4, x0, y0 + dbu(block, 20.0), x0 + dbu(block, 0.2), y0 + dbu(block, 20.2))
    pin.setPlacementStatus("PLACED")

    # a special wire on M3 with a via down to M2
    ground = next(net for net in block.getNets() if net.getSigType() == "GROUND")
    swire = odb.dbSWire.create(ground, "ROUTED")
    odb.dbSBox.create(swire, m3, x0 + dbu(block, 5.0), y0 + dbu(block, 35.0),
                      x0 + dbu(block, 40.0), y0 + dbu(block, 35.5), "STRIPE")
    odb.dbSBox.create(swire, via, x0 + dbu(block, 5.2), y0 + dbu(block, 35.2), "STRIPE")
    print("added an M2/M3 wire, a via, an M4 block pin and an M3 special wire in the keep-out")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(prog="final_layout_faults.py")
parser.add_argument("--level", required=True, choices=["uora_ant", "uora_top"])
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args(sys.argv[1:])

if not os.path.isfile(arguments.odb):
    sys.exit(f"ERROR no database {arguments.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()

if arguments.level == "uora_ant":
    swap_to_slvt(db, block)
    remove_cells(block)
else:
    swap_to_slvt(db, block)
    widen_channel(block)
    intrude_keepout(db, block)

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
odb.write_db(db, arguments.out)
print(f"wrote {arguments.out}")
