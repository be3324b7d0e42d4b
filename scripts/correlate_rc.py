#!/usr/bin/env python3
# ============================================================================
# correlate_rc.py
# Pre-route layer R and C against extraction
# ============================================================================

import argparse
import math
import random
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

import odb
import openroad

SPEF_SCALE = {"OHM": 1e-3, "KOHM": 1.0, "PF": 1e3, "FF": 1.0}


# ----------------------------------------------------------------------------
# Pre-route values
# ----------------------------------------------------------------------------

def tech_settings(tech_tcl):
    text = Path(tech_tcl).read_text()
    values = {}
    for layer, resistance, capacitance in re.findall(
            r"^set tech\(layer_rc,(\w+)\)\s+\{(\S+)\s+(\S+)\}", text, re.M):
        values[layer] = [float(resistance), float(capacitance)]
    for cut, resistance in re.findall(r"^set tech\(via_rc,(\w+)\)\s+(\S+)", text, re.M):
        values[cut] = [float(resistance), 0.0]
    settings = dict(re.findall(r"^set tech\(([\w,]+)\)\s+(\{[^}]*\}|\S+)\s*$", text, re.M))
    return values, settings


def apply_table(values, table):
    for line in Path(table).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_layer_rc" or not {"-layer", "-via"} & set(words):
            continue
        if "-layer" in words:
            layer = words[words.index("-layer") + 1]
        else:
            layer = words[words.index("-via") + 1]
        for index, key in enumerate(["-resistance", "-capacitance"]):
            if key in words:
                values.setdefault(layer, [0.0, 0.0])[index] = float(words[words.index(key) + 1])


# ----------------------------------------------------------------------------
# Routed lengths
# ----------------------------------------------------------------------------

# Centre-line length (um) of every signal net on each layer, and its count
# of vias on each cut layer. Nets with a non-default rule (the clock trunks)
# are left out, since the layer values describe minimum-width wires.
def routed_lengths(block):
    scale = 1.0 / block.getDbUnitsPerMicron()
    lengths = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None or net.getNonDefaultRule() is not None:
            continue
        per_layer = defaultdict(float)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        # The path objects are refilled on every step, so points are copied.
        while paths.getNextPath(path):
            previous = (path.point.x(), path.point.y())
            while paths.getNextShape(shape):
                point = (shape.point.x(), shape.point.y())
                if shape.shape.isSegment():
                    step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    per_layer[shape.layer.getName()] += step * scale
                elif shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    per_layer["V" + via.getBottomLayer().getName()[1:]] += 1
                previous = point
        lengths[plain(net.getName())] = dict(per_layer)
    return lengths


def wire_length(per_layer):
    return sum(length for name, length in per_layer.items() if name.startswith("M"))


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Extracted values
# ----------------------------------------------------------------------------

# Total resistance (kohm) and capacitance with coupling (fF) of every net
def spef_totals(path):
    names = {}
    totals = {}
    resistance_scale = capacitance_scale = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                words = line.split()
                resistance_scale = float(words[1]) * SPEF_SCALE[words[2].upper()]
            elif line.startswith("*C_UNIT"):
                words = line.split()
                capacitance_scale = float(words[1]) * SPEF_SCALE[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                totals[net] = [0.0, float(words[2]) * capacitance_scale]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CONN", "*CAP", "*END")):
                section = None
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    totals[net][0] += float(words[3]) * resistance_scale
            elif net is None and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split(maxsplit=1)
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].strip()
    if resistance_scale is None or capacitance_scale is None or not totals:
        raise RuntimeError(f"{path} has no units or no nets")
    return totals


# The wires are measured before extraction, which leaves them unreadable
# to the path iterator.
def measure_and_extract(odb_path, rules, spef_path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(odb_path))
    lengths = routed_lengths(design.getBlock())
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString(f"extract_parasitics -ext_model_file {rules}")
    design.evalTclString(f"write_spef {spef_path}")
    return lengths


def measure(odb_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(odb_path))
    lengths = routed_lengths(database.getChip().getBlock())
    odb.dbDatabase.destroy(database)
    return lengths


# Nets over the minimum length of every run, keyed by run and net name,
# and every net's lengths for the layer shares. Only the first database is
# extracted here, and the SPEFs of the others must come from this script's
# earlier runs on them.
def routed_nets(odb_paths, spef_paths, rules, min_length, reuse):
    if len(odb_paths) != len(spef_paths):
        raise RuntimeError("give one --spef for each --odb")
    nets = {}
    every = []
    for index, (odb_path, spef_path) in enumerate(zip(odb_paths, spef_paths)):
        if index == 0 and not reuse:
            lengths = measure_and_extract(odb_path, rules, spef_path)
        elif not Path(spef_path).is_file():
            raise RuntimeError(f"{spef_path} is missing, extract {odb_path} first")
        else:
            lengths = measure(odb_path)
        extracted = spef_totals(spef_path)
        found = {(index, name): (per_layer, extracted[name]) for name, per_layer in lengths.items()
                 if name in extracted and wire_length(per_layer) > min_length}
        missing = sum(1 for name in lengths if name not in extracted)
        print(f"{odb_path}: {len(found)} routed nets longer than {min_length:g} um, "
              f"{missing} routed nets missing from the SPEF")
        nets.update(found)
        every.extend(lengths.values())
    return nets, every


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# For each net that runs mostly on one layer, the unit value that the
# extraction implies for that layer, once the other layers' share is taken
# off at their pre-route values. Returns {layer: [(net, implied), ...]} for
# index 0 (R) or 1 (C).
def implied_values(nets, values, index, layers, share):
    found = defaultdict(list)
    for name, (per_layer, extracted) in nets.items():
        wires = {name: length for name, length in per_layer.items() if name.startswith("M")}
        total = sum(wires.values())
        layer = max(wires, key=wires.get)
        if layer not in layers or per_layer[layer] < share * total:
            continue
        others = sum(length * values.get(other, [0.0, 0.0])[index]
                     for other, length in per_layer.items() if other != layer)
        implied = (extracted[index] - others) / per_layer[layer]
        if implied > 0:
            found[layer].append((name, implied))
    return found


# Range that holds 90% of the medians of the errors resampled with
# replacement, which shows how far a layer's median can move with the
# choice of nets alone
def median_interval(errors, draws=1000):
    generator = random.Random(1)
    medians = sorted(statistics.median(generator.choices(errors, k=len(errors))) for _ in range(draws))
    return medians[draws // 20], medians[draws - draws // 20 - 1]


def fit(nets, values, layers, share, rounds=8):
    fitted = {layer: list(values[layer]) for layer in values}
    for _ in range(rounds):
        for index in (0, 1):
            for layer, rows in implied_values(nets, fitted, index, layers, share).items():
                fitted[layer][index] = statistics.median(implied for _, implied in rows)
    return fitted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, action="append",
                        help="routed database, once for each run")
    parser.add_argument("--run", action="append", help="name of each run, for the fitted table")
    parser.add_argument("--level", required=True, help="uora_ant or uora_top")
    parser.add_argument("--tech-tcl", default="build/tech/tech.tcl")
    parser.add_argument("--table", help="fitted set_layer_rc table read after the kit's values")
    parser.add_argument("--spef", required=True, action="append",
                        help="extracted SPEF of each database, written here for the first")
    parser.add_argument("--reuse", action="store_true",
                        help="read the first database's SPEF instead of extracting it")
    parser.add_argument("--report", required=True)
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--limit-pct", type=float, default=5.0)
    parser.add_argument("--share", type=float, default=0.6)
    parser.add_argument("--min-nets", type=int, default=20)
    parser.add_argument("--minor-pct", type=float, default=1.0,
                        help="a layer with fewer nets and less of the wire than this is not judged")
    parser.add_argument("--fit", help="write a fitted table here instead of judging")
    args = parser.parse_args()

    values, settings = tech_settings(args.tech_tcl)
    if args.table:
        apply_table(values, args.table)
    order = settings["layers"].strip("{}").split() if "layers" in settings else sorted(values)
    bottom = order.index(settings["route_bottom"])
    top = order.index(settings[f"route_top,{args.level}"])
    layers = order[bottom:top + 1]

    nets, every = routed_nets(args.odb, args.spef, settings["rcx_rules"], args.min_length, args.reuse)
    runs = args.run or [Path(path).name for path in args.odb]
    if len(runs) != len(args.odb):
        raise RuntimeError("give one --run for each --odb")

    if args.fit:
        fitted = fit(nets, values, layers, args.share)
        counted = {layer: max(len(implied_values(nets, fitted, index, layers, args.share).get(layer, []))
                              for index in (0, 1)) for layer in layers}
        with open(args.fit, "w") as handle:
            handle.write("# " + "=" * 76 + "\n")
            handle.write(f"# {Path(args.fit).name}\n")
            handle.write("# Generated by scripts/correlate_rc.py --fit from routed runs\n")
            handle.write("# " + "=" * 76 + "\n\n")
            handle.write(f"# {args.level} from {', '.join(runs)}, {len(nets)} nets over "
                         f"{args.min_length:g} um, kohm and fF per um\n")
            for layer in layers:
                if counted[layer] < args.min_nets:
                    handle.write(f"# {layer} keeps the kit's values, {counted[layer]} nets run mostly on it\n")
                    continue
                resistance, capacitance = fitted[layer]
                handle.write(f"set_layer_rc -layer {layer:<3} -resistance {resistance:.5e} "
                             f"-capacitance {capacitance:.5e}\n")
        print(f"wrote {args.fit}")
        return 0

    total = sum(wire_length(per_layer) for per_layer in every)
    usage = {layer: 100.0 * sum(per_layer.get(layer, 0.0) for per_layer in every) / total
             for layer in layers}
    failures = []
    notes = []
    lines = [f"{'layer':<6} {'value':<3} {'pre-route':>10} {'extracted':>10} {'median_pct':>10} "
             f"{'abs_pct':>8} {'nets':>6} {'wire_pct':>8} {'median_90pct':>16}"]
    for index, label in ((0, "R"), (1, "C")):
        found = implied_values(nets, values, index, layers, args.share)
        for layer in layers:
            rows = found.get(layer, [])
            used = values[layer][index]
            if len(rows) < args.min_nets:
                lines.append(f"{layer:<6} {label:<3} {used:>10.4g} {'-':>10} {'-':>10} {'-':>8} {len(rows):>6} "
                             f"{usage[layer]:>8.2f}")
                if usage[layer] < args.minor_pct:
                    notes.append(f"{layer} {label}: not judged, {len(rows)} nets run mostly on it "
                                 f"and it holds {usage[layer]:.2f}% of the wire")
                else:
                    failures.append(f"{layer} {label}: {len(rows)} nets run mostly on it, "
                                    f"{args.min_nets} are needed")
                continue
            errors = [100.0 * (used - implied) / implied for _, implied in rows]
            median = statistics.median(errors)
            spread = statistics.median(abs(error) for error in errors)
            middle = statistics.median(implied for _, implied in rows)
            low, high = median_interval(errors)
            lines.append(f"{layer:<6} {label:<3} {used:>10.4g} {middle:>10.4g} {median:>+10.2f} "
                         f"{spread:>8.2f} {len(rows):>6} {usage[layer]:>8.2f} "
                         f"{f'{low:+.1f}..{high:+.1f}':>16}")
            if not math.isfinite(median) or abs(median) > args.limit_pct:
                failures.append(f"{layer} {label}: median error {median:+.2f}%, "
                                f"limit {args.limit_pct:g}%")

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for note in notes:
        print(f"note rc {args.level}: {note}")
    for failure in failures:
        print(f"FAIL rc {args.level}: {failure}")
    if failures:
        return 1
    print(f"PASS rc {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
