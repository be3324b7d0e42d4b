# ============================================================================
# check_floorplan.py
# Placed or routed level against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_PCT   = 52.0
UTILIZATION_SPAN  = 2.0
SLVT_MAX_PCT      = 32.0
KEEPOUT_UM        = 45.0
KEEPOUT_HALO_UM   = 2.0
KEEPOUT_LAYERS    = ["M1", "M2", "M3", "M4"]
KEEPOUT_CUTS      = ["V1", "V2", "V3"]
CHANNEL_MAX_UM    = 12.0
CHAIN_MAX_FLOPS   = 1000
EDGE_TOLERANCE_UM = 0.01

LEVELS = {
    "uora_ant": {"route_top": "M6", "chains": 6,
                 "checks": ["utilization", "slvt", "pins", "macros", "chains", "layers"]},
    "uora_top": {"route_top": "M7", "chains": 6,
                 "checks": ["slvt", "keepout", "channels", "pins", "macros", "chains", "layers"]},
}

TOP_SIDES = [
    (r"ant\d+_", "north"),
    (r"(trig|rpt)_", "east"),
    (r"ring_", "west"),
    (r"(clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)", "south"),
]

NORTH_ROW = ["u_ant0", "u_ant2", "u_ant4", "u_ant6"]
SOUTH_ROW = ["u_ant1", "u_ant3", "u_ant5", "u_ant7"]


class Result:
    def __init__(self):
        self.failed = []
        self.passed = []

    def record(self, name, problems, summary):
        if problems:
            self.failed.append(name)
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for line in problems[:20]:
                print(f"     {line}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            self.passed.append(name)
            print(f"PASS {name}: {summary}")


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.odb:
        if not os.path.isfile(arguments.odb):
            sys.exit(f"ERROR no database {arguments.odb}")
        odb.read_db(db, arguments.odb)
    else:
        if not os.path.isfile(arguments.def_file):
            sys.exit(f"ERROR no DEF {arguments.def_file}")
        for lef in arguments.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), arguments.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("ERROR the input holds no block")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return (outer[0] <= inner[0] + EDGE_TOLERANCE_UM and outer[1] <= inner[1] + EDGE_TOLERANCE_UM
            and outer[2] >= inner[2] - EDGE_TOLERANCE_UM and outer[3] >= inner[3] - EDGE_TOLERANCE_UM)


def signal_terms(block):
    return [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]


def term_boxes(block, term):
    return [box_um(block, box) for pin in term.getBPins() for box in pin.getBoxes()]


def term_layers(term):
    return {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}


def edge_of(block, boxes):
    die = box_um(block, block.getDieArea())
    sides = set()
    for box in boxes:
        if abs(box[3] - die[3]) <= EDGE_TOLERANCE_UM:
            sides.add("north")
        if abs(box[1] - die[1]) <= EDGE_TOLERANCE_UM:
            sides.add("south")
        if abs(box[2] - die[2]) <= EDGE_TOLERANCE_UM:
            sides.add("east")
        if abs(box[0] - die[0]) <= EDGE_TOLERANCE_UM:
            sides.add("west")
    return sides


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def vt_of(master_name):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master_name)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match[1]] if match else None


def census(block):
    """Cells, areas and threshold voltages, counted as the flow's report_stage counts them."""
    figures = {"cells": 0, "cell_um2": 0.0, "tap_um2": 0.0, "macro_um2": 0.0,
               "LVT": 0, "RVT": 0, "SLVT": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        kind = master.getType()
        if master.isBlock():
            figures["macro_um2"] += area
        elif kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            figures["tap_um2"] += area
        elif kind in ("CORE_SPACER", "CORE_ANTENNA"):
            continue
        elif master.getName().startswith(("DECAP", "FILLER")):
            continue
        else:
            figures["cells"] += 1
            figures["cell_um2"] += area
            vt = vt_of(master.getName())
            if vt:
                figures[vt] += 1
    return figures


def check_utilization(block, level, arguments, result):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    figures = census(block)
    used = figures["cell_um2"] + figures["tap_um2"] + figures["macro_um2"]
    percent = 100.0 * used / core_area if core_area else 0.0
    problems = []
    if abs(percent - UTILIZATION_PCT) > UTILIZATION_SPAN:
        problems.append(f"{percent:.2f}% of the {core_area:.0f} um2 core, target "
                        f"{UTILIZATION_PCT:g} +/- {UTILIZATION_SPAN:g}")
    result.record("utilization", problems, f"{percent:.2f}% of the {core_area:.0f} um2 core")


def check_slvt(block, level, arguments, result):
    figures = census(block)
    cells = figures["cells"]
    percent = 100.0 * figures["SLVT"] / cells if cells else 0.0
    split = f"SLVT {figures['SLVT']}, LVT {figures['LVT']}, RVT {figures['RVT']} of {cells} cells"
    problems = []
    if cells == 0:
        problems.append("the level has no standard cells")
    elif percent > SLVT_MAX_PCT:
        problems.append(f"SLVT share {percent:.1f}%, at most {SLVT_MAX_PCT:g}% ({split})")
    result.record("slvt", problems, f"SLVT share {percent:.1f}% ({split})")


def transformed(inst, box):
    """A master's box placed as the instance is."""
    transform = inst.getTransform()
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.x() for corner in corners]
    ys = [corner.y() for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def keepout_shapes(block, square):
    """Shapes on M1 to M4 and their vias inside the square, by kind."""
    layers = set(KEEPOUT_LAYERS) | set(KEEPOUT_CUTS)
    found = {kind: [] for kind in ("routing wires", "vias", "special wires", "block pins",
                                   "cell pins", "cell obstructions")}

    def inside(box):
        return overlaps(tuple(microns(block, value) for value in box), square)

    def corners(shape):
        return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    def note(kind, name, layer, box):
        found[kind].append(f"{name} on {layer} at "
                           f"({' '.join(f'{microns(block, value):.2f}' for value in box)})")

    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                piece = odb.dbWirePathShape()
                while paths.getNextShape(piece):
                    shape = piece.shape
                    box = corners(shape)
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        if via.getBottomLayer().getName() in KEEPOUT_LAYERS and inside(box):
                            note("vias", net.getName(), via.getName(), box)
                    elif shape.getTechLayer().getName() in KEEPOUT_LAYERS and inside(box):
                        note("routing wires", net.getName(), shape.getTechLayer().getName(), box)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    for part in sbox.getViaBoxes([]):
                        box = corners(part)
                        if part.getTechLayer().getName() in layers and inside(box):
                            note("special wires", net.getName(), f"via {part.getTechLayer().getName()}", box)
                            break
                else:
                    box = corners(sbox)
                    if sbox.getTechLayer().getName() in layers and inside(box):
                        note("special wires", net.getName(), sbox.getTechLayer().getName(), box)

    for term in block.getBTerms():
        for pin in term.getBPins():
            for pin_box in pin.getBoxes():
                box = corners(pin_box)
                if pin_box.getTechLayer().getName() in layers and inside(box):
                    note("block pins", term.getName(), pin_box.getTechLayer().getName(), box)

    # A cell's own shapes lie within its outline, so only cells over the square are opened.
    for inst in block.getInsts():
        if not inside(corners(inst.getBBox())):
            continue
        master = inst.getMaster()
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for pin_box in mpin.getGeometry():
                    layer = pin_box.getTechLayer()
                    box = transformed(inst, pin_box)
                    if layer is not None and layer.getName() in layers and inside(box):
                        note("cell pins", f"{inst.getName()}/{mterm.getName()}", layer.getName(), box)
        for obstruction in master.getObstructions():
            layer = obstruction.getTechLayer()
            box = transformed(inst, obstruction)
            if layer is not None and layer.getName() in layers and inside(box):
                note("cell obstructions", inst.getName(), layer.getName(), box)
    return found


def check_keepout(block, level, arguments, result):
    die = box_um(block, block.getDieArea())
    square = (die[0], die[1], die[0] + KEEPOUT_UM, die[1] + KEEPOUT_UM)
    haloed = (die[0], die[1], die[0] + KEEPOUT_UM + KEEPOUT_HALO_UM, die[1] + KEEPOUT_UM + KEEPOUT_HALO_UM)
    problems = []

    intruders = [inst for inst in block.getInsts() if overlaps(box_um(block, inst.getBBox()), haloed)]
    for kind, chosen in (("macros", [inst for inst in intruders if inst.getMaster().isBlock()]),
                         ("cells", [inst for inst in intruders if not inst.getMaster().isBlock()])):
        if chosen:
            first = chosen[0]
            problems.append(f"{kind} in the square or halo: {len(chosen)}, first {first.getName()} "
                            f"({first.getMaster().getName()}) at "
                            f"({' '.join(f'{value:.2f}' for value in box_um(block, first.getBBox()))})")

    shapes = keepout_shapes(block, square)
    for kind, notes in shapes.items():
        if notes:
            problems.append(f"{kind} on M1 to M4 in the square: {len(notes)}, first {notes[0]}")

    for layer in KEEPOUT_LAYERS:
        covered = [box_um(block, obstruction.getBBox()) for obstruction in block.getObstructions()
                   if obstruction.getBBox().getTechLayer() is not None
                   and obstruction.getBBox().getTechLayer().getName() == layer]
        if not any(contains(box, square) for box in covered):
            problems.append(f"no routing obstruction on {layer} covers the {KEEPOUT_UM:g} um square")
    result.record("keepout", problems, f"{KEEPOUT_UM:g} um square and {KEEPOUT_HALO_UM:g} um halo clear "
                  f"of cells and macros, no {'/'.join(KEEPOUT_LAYERS)} shapes in the square, "
                  f"{'/'.join(KEEPOUT_LAYERS)} obstructed")


def partitions(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "uora_ant"}


def check_channels(block, level, arguments, result):
    found = partitions(block)
    problems = []
    gaps = []
    for row in (NORTH_ROW, SOUTH_ROW):
        missing = [name for name in row if name not in found]
        if missing:
            problems.append(f"partitions missing: {' '.join(missing)}")
            continue
        boxes = sorted((box_um(block, found[name].getBBox()), name) for name in row)
        for (west, west_name), (east, east_name) in zip(boxes, boxes[1:]):
            gap = east[0] - west[2]
            gaps.append(gap)
            if gap > CHANNEL_MAX_UM + EDGE_TOLERANCE_UM or gap < 0:
                problems.append(f"{west_name} to {east_name}: {gap:.2f} um (0 to {CHANNEL_MAX_UM:g})")
    result.record("channels", problems, f"widest {max(gaps, default=0):.2f} um")


def check_pins(block, level, arguments, result):
    problems = []
    terms = signal_terms(block)
    if not terms:
        problems.append("the block has no signal pins")
    for term in terms:
        boxes = term_boxes(block, term)
        if not boxes:
            problems.append(f"{term.getName()} is not placed")
            continue
        sides = edge_of(block, boxes)
        if level == "uora_ant":
            wanted = "north"
        else:
            wanted = next((side for pattern, side in TOP_SIDES if re.match(pattern, term.getName())), None)
            if wanted is None:
                problems.append(f"{term.getName()} has no edge in the floorplan")
                continue
        if sides != {wanted}:
            problems.append(f"{term.getName()} on {'/'.join(sorted(sides)) or 'no edge'}, wanted {wanted}")
    if level == "uora_top":
        spans = []
        for antenna in range(8):
            xs = [x for term in terms if term.getName().startswith(f"ant{antenna}_")
                  for box in term_boxes(block, term) for x in (box[0], box[2])]
            if not xs:
                problems.append(f"no pins of antenna {antenna}")
                continue
            spans.append((antenna, min(xs), max(xs)))
        for (first, _, first_east), (second, second_west, _) in zip(spans, spans[1:]):
            if second_west <= first_east:
                problems.append(f"antenna {second} pins start at {second_west:.2f} um, "
                                f"west of antenna {first}'s end at {first_east:.2f} um")
    result.record("pins", problems, f"{len(terms)} signal pins on their edges")


def check_macros(block, level, arguments, result):
    problems = []
    checked = 0
    if level == "uora_ant":
        core = box_um(block, block.getCoreArea())
        centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
        srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
        if len(srams) != 5:
            problems.append(f"{len(srams)} SRAMs, the partition has 5")
        for inst in srams:
            checked += 1
            box = box_um(block, inst.getBBox())
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            pins = [box_um(block, iterm.getBBox()) for iterm in inst.getITerms()
                    if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
            if not pins:
                problems.append(f"{inst.getName()} has no signal pins")
                continue
            pin_x = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins)
            pin_y = sum((pin[1] + pin[3]) / 2 for pin in pins) / len(pins)
            facing = (pin_x - middle[0]) * (centre[0] - middle[0]) + (pin_y - middle[1]) * (centre[1] - middle[1])
            if facing <= 0:
                problems.append(f"{inst.getName()} ({inst.getOrient()}) has its pins away from the logic")
    else:
        found = partitions(block)
        die = box_um(block, block.getDieArea())
        for names, orient, row in ((NORTH_ROW, "MX", "north"), (SOUTH_ROW, "R0", "south")):
            for name in names:
                if name not in found:
                    problems.append(f"{name} is missing")
                    continue
                checked += 1
                inst = found[name]
                box = box_um(block, inst.getBBox())
                above = (box[1] + box[3]) / 2 > (die[1] + die[3]) / 2
                if inst.getOrient() != orient:
                    problems.append(f"{name} is {inst.getOrient()}, the {row} row is {orient}")
                if above != (row == "north"):
                    problems.append(f"{name} is not in the {row} row")
    result.record("macros", problems, f"{checked} macros face as planned")


def read_chains(path):
    """Rows of the stitcher's report: chain bit, clock port and length."""
    chains = []
    with open(path) as report:
        for line in report:
            match = re.match(r"\s*(\d+)\s+(\S+)\s+(\d+)\s", line)
            if match:
                chains.append((int(match[1]), match[2], int(match[3])))
    return chains


def clock_port(iterm):
    """The input port that a clock pin traces back to, through buffers and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [other for other in inst.getITerms() if other.isInputSignal()]
        clocks = [other for other in inputs if other.getMTerm().getName() == "CLK"]
        if clocks:
            iterm = clocks[0]
        elif len(inputs) == 1:
            iterm = inputs[0]
        else:
            return None
    return None


def buffer_output(net):
    """The output net of a one-input cell that the net drives, if any."""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        inputs = [other for other in inst.getITerms() if other.isInputSignal()]
        outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
        if len(inputs) == 1 and len(outputs) == 1 and inst.findITerm("CLK") is None:
            return outputs[0].getNet()
    return None


def walk_chain(block, bit):
    """The clock ports of the flops from scan_in[bit] to scan_out[bit], in order."""
    terms = [term for term in block.getBTerms() if term.getName().replace("\\", "") == f"scan_in[{bit}]"]
    net = terms[0].getNet() if terms else None
    ports = []
    while net is not None and len(ports) <= CHAIN_MAX_FLOPS * 2:
        following = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
        if not following:
            # Repair may put buffers on a long chain net, so the walk passes
            # through a one-input cell on the way to the next scan input.
            net = buffer_output(net)
            continue
        inst = following[0].getInst()
        clock = inst.findITerm("CLK")
        ports.append(clock_port(clock) if clock else None)
        output = inst.findITerm("QN") or inst.findITerm("Q")
        net = output.getNet() if output else None
    return ports


def check_chains(block, level, arguments, result):
    problems = []
    if not arguments.chains or not os.path.isfile(arguments.chains):
        result.record("chains", [f"no chain report {arguments.chains or ''}".strip()], "")
        return
    chains = read_chains(arguments.chains)
    wanted = LEVELS[level]["chains"]
    if len(chains) != wanted:
        problems.append(f"{len(chains)} chains in the report, {level} has {wanted}")
    for bit, clock, flops in chains:
        if flops > CHAIN_MAX_FLOPS:
            problems.append(f"chain {bit} has {flops} flops (at most {CHAIN_MAX_FLOPS})")
        walked = walk_chain(block, bit)
        if len(walked) != flops:
            problems.append(f"chain {bit} holds {len(walked)} flops in the database, {flops} in the report")
        domains = sorted({str(port) for port in walked})
        if len(domains) > 1 or (domains and domains[0] != clock):
            problems.append(f"chain {bit} on {clock} holds flops of {' '.join(domains)}")
    longest = max((flops for _, _, flops in chains), default=0)
    result.record("chains", problems, f"{len(chains)} chains of one domain each, longest {longest} flops")


def check_layers(block, level, arguments, result):
    problems = []
    wanted = LEVELS[level]["route_top"]
    tech = block.getDataBase().getTech()
    order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    setting = None
    if arguments.tech_tcl:
        if not os.path.isfile(arguments.tech_tcl):
            problems.append(f"no flow settings {arguments.tech_tcl}")
        else:
            text = open(arguments.tech_tcl).read()
            match = re.search(rf"^\s*set\s+tech\(route_top,{level}\)\s+(\S+)", text, re.M)
            setting = match[1] if match else None
            if setting != wanted:
                problems.append(f"the flow routes {level} up to {setting or 'an unset layer'}, wanted {wanted}")
    else:
        problems.append("no flow settings given")
    for term in signal_terms(block):
        for layer in term_layers(term):
            if order.get(layer, 0) > order[wanted]:
                problems.append(f"pin {term.getName()} on {layer}, above {wanted}")
    result.record("layers", problems, f"signals up to {setting}, pins at or below {wanted}")


CHECKS = {
    "utilization": check_utilization,
    "slvt": check_slvt,
    "keepout": check_keepout,
    "channels": check_channels,
    "pins": check_pins,
    "macros": check_macros,
    "chains": check_chains,
    "layers": check_layers,
}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tech-tcl", default="build/tech/tech.tcl")
    parser.add_argument("--chains")
    parser.add_argument("--only", help="checks to run, with commas between them")
    arguments = parser.parse_args(sys.argv[1:])

    if arguments.def_file and not arguments.lef:
        platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
        arguments.lef = sorted(glob.glob(f"{platform}/asap7_tech_*.lef")) + sorted(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_*.lef"))
        arguments.lef += [f"{platform}/fakeram_256x64.lef", f"{platform}/fakeram7_128x64.lef"]

    names = LEVELS[arguments.level]["checks"]
    if arguments.only:
        unknown = [name for name in arguments.only.split(",") if name not in CHECKS]
        if unknown:
            sys.exit(f"ERROR unknown checks {' '.join(unknown)}")
        names = arguments.only.split(",")

    db, block = load(arguments)
    print(f"{arguments.level}: {block.getName()} from {arguments.odb or arguments.def_file}")
    result = Result()
    for name in names:
        CHECKS[name](block, arguments.level, arguments, result)
    print(f"check_floorplan {arguments.level}: {len(result.passed)} checks clean, {len(result.failed)} failing")
    sys.exit(1 if result.failed else 0)


main()
