#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of every chain in a netlist
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MARGIN         = 16
PERIOD_NS      = 2.0
CLOCK_TO_Q_NS  = 0.02
TIMEOUT_S      = 900
STANDARD_CELL  = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
MODEL_VT       = "R"
MODEL_FILES    = "asap7sc7p5t_*_RVT_TT_*.v"


class ShiftError(Exception):
    pass


def fail(message):
    raise ShiftError(message)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chains file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()

    # The stitch writes no parity column. It states in its header that every
    # stage inverts, and a file without that line is not trusted.
    if not any(line.startswith("#") and "every stage inverts" in line for line in lines):
        fail(f"{path} does not say how the chain stages invert")

    chains = []
    for line in lines:
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "chain":
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}: unreadable line '{line}'")
        bit, clock, length, first, last = fields
        chains.append({"bit": int(bit), "clock": clock, "length": int(length),
                       "first": first, "last": last, "name": f"chain {bit}"})
    if not chains:
        fail(f"{path} lists no chains")
    return chains


# The partition's chains reach the top's ports as bits 6k to 6k+5 of u_antk.
def partition_chains(top_chains, partition, instances):
    per_partition = len(partition)
    chains = list(top_chains)
    for instance in instances:
        index = int(re.search(r"(\d+)$", instance).group(1))
        for chain in partition:
            chains.append(dict(chain, bit=index * per_partition + chain["bit"],
                               name=f"{instance} chain {chain['bit']}"))
    bits = [chain["bit"] for chain in chains]
    if len(set(bits)) != len(bits):
        fail("two chains share a scan port bit")
    return sorted(chains, key=lambda chain: chain["bit"])


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s+(\\\S+\s|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.?)", re.M)
MODULE   = re.compile(r"^\s*module\s+(\w+)", re.M)
PORT     = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = MODULE.findall(text)
    if not modules:
        fail(f"{path} defines no module")
    return text, modules


def cell_usage(texts):
    usage = {}
    for text in texts:
        for match in INSTANCE.finditer(text):
            cell = match.group(1).strip()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connected = match.group(3) not in (")", "")
            usage[cell] = usage.get(cell, False) or connected
    return usage


def module_ports(text, module):
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        fail(f"module {module} not found")
    end = text.find("endmodule", start.end())
    ports = []
    for direction, msb, lsb, name in PORT.findall(text[start.end():end]):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports.append((direction, name, width))
    return ports


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def read_models(folder):
    files = sorted(glob.glob(os.path.join(folder, MODEL_FILES)))
    if not files:
        fail(f"no cell models {MODEL_FILES} under {folder}")
    models = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, pins, body = match.groups()
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            models[name] = {"file": path,
                            "pins": [pin.strip() for pin in pins.split(",")],
                            "directions": directions,
                            "state": "altos_dff" in body or "altos_latch" in body}
    return models


def macro_models(paths, cells):
    chosen = []
    for path in paths:
        with open(path) as handle:
            names = MODULE.findall(handle.read())
        if any(name in cells for name in names):
            chosen.append((path, names))
    return chosen


# Every Vt is mapped onto the platform's RVT model, the only one it ships.
# A flop or latch is wrapped so that its output changes a little after the
# clock edge. With zero delay, a flop behind more clock buffers or a clock
# gate than its neighbour on the chain takes the neighbour's new value in
# the same edge, and the chain reads one stage short.
def map_cells(usage, defined, models, macros, out_dir):
    macro_names = {name for _, names in macros for name in names}
    mapping  = {}
    wrappers = {}
    stubs    = []
    missing  = []
    for cell, connected in sorted(usage.items()):
        if cell in defined or cell in macro_names:
            continue
        match = STANDARD_CELL.match(cell)
        model = f"{match.group(1)}_ASAP7_75t_{MODEL_VT}" if match else None
        if model in models:
            entry = models[model]
            if entry["state"] and "GCLK" not in entry["pins"]:
                wrapper = f"{match.group(1)}_shift"
                if wrapper not in wrappers:
                    wrappers[wrapper] = model
                    write_wrapper(out_dir, wrapper, model, entry)
                mapping[cell] = wrapper
            else:
                mapping[cell] = model
        elif not connected:
            stubs.append(cell)
        else:
            missing.append(cell)
    if missing:
        fail(f"no simulation model for {', '.join(missing[:10])}")
    return mapping, wrappers, stubs


def write_wrapper(out_dir, name, model, entry):
    outputs = [pin for pin in entry["pins"] if entry["directions"].get(pin) == "output"]
    inputs  = [pin for pin in entry["pins"] if entry["directions"].get(pin) == "input"]
    if len(outputs) != 1:
        fail(f"{model} has {len(outputs)} outputs, expected one")
    output = outputs[0]
    connections = ", ".join(f".{pin}({'state' if pin == output else pin})" for pin in entry["pins"])
    lines = [
        "`timescale 1ns/1ps",
        f"module {name} ({', '.join(entry['pins'])});",
        f"  output {output};",
        f"  input  {', '.join(inputs)};",
        "  wire   state;",
        f"  {model} model ({connections});",
        f"  assign #{CLOCK_TO_Q_NS} {output} = state;",
        "endmodule",
        "",
    ]
    with open(os.path.join(out_dir, "cells.v"), "a") as handle:
        handle.write("\n".join(lines))


def write_stubs(out_dir, stubs):
    with open(os.path.join(out_dir, "cells.v"), "a") as handle:
        for cell in stubs:
            handle.write(f"module {cell};\nendmodule\n")


def rewrite_netlist(text, mapping, path):
    def replace(match):
        cell = match.group(2)
        return match.group(1) + mapping.get(cell, cell) + match.group(3)
    text = re.sub(r"^(\s+)(\w+_ASAP7_75t_(?:L|R|SL))(\s)", replace, text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

# A walking one at an offset of its own, so that two crossed chains of equal
# length still differ, then its complement, then zeros until the longest
# chain has emptied.
def patterns(chains, margin):
    longest = max(chain["length"] for chain in chains)
    block   = longest + margin
    edges   = 2 * block + longest
    for index, chain in enumerate(chains):
        walking = [1 if position == index % block else 0 for position in range(block)]
        chain["stimulus"] = walking + [1 - bit for bit in walking] + [0] * longest
        chain["parity"]   = chain["length"] % 2
    return edges


def write_stimulus(path, chains, width, edges):
    by_bit = {chain["bit"]: chain["stimulus"] for chain in chains}
    with open(path, "w") as handle:
        for edge in range(edges):
            bits = [str(by_bit[bit][edge]) if bit in by_bit else "0" for bit in range(width)]
            handle.write("".join(reversed(bits)) + "\n")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Every input that is not a clock or a scan control is held unknown, the
# reset included, so that any path from the functional logic into a chain
# shows on scan_out.
def write_testbench(path, top, ports, clocks, edges):
    widths = {name: width for _, name, width in ports}
    for port in ["scan_en", "test_mode", "scan_in", "scan_out"] + sorted(clocks):
        if port not in widths:
            fail(f"{top} has no port {port}")
    scan_width = max(widths["scan_in"], 1)
    if widths["scan_out"] != widths["scan_in"]:
        fail("scan_in and scan_out differ in width")

    half = PERIOD_NS / 2
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  reg  [{scan_width - 1}:0] scan_in;",
        f"  wire [{scan_width - 1}:0] scan_out;",
        f"  reg  [{scan_width - 1}:0] stimulus [0:{edges - 1}];",
        "  reg  clock = 1'b0;",
        "  integer edge_count;",
        "  integer observed;",
        "",
    ]

    connections = []
    for direction, name, width in ports:
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({max(width, 1)}'bx)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")

    lines += [
        "",
        "  initial begin",
        '    $readmemb("stimulus.txt", stimulus);',
        '    observed = $fopen("observed.txt", "w");',
        f"    for (edge_count = 0; edge_count < {edges}; edge_count = edge_count + 1) begin",
        "      scan_in = stimulus[edge_count];",
        f"      #{half / 2} clock = 1'b1;",
        f"      #{half * 0.9} $fdisplay(observed, \"%b\", scan_out);",
        f"      #{half * 0.1} clock = 1'b0;",
        f"      #{half / 2};",
        "    end",
        "    $fclose(observed);",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-10:]
        fail(f"{command[0]} exited with {result.returncode}, see {log}\n  " + "\n  ".join(tail))


# ----------------------------------------------------------------------------
# Checking
# ----------------------------------------------------------------------------

def read_observed(path, width, edges):
    if not os.path.isfile(path):
        fail(f"no output {path}")
    with open(path) as handle:
        rows = handle.read().split()
    if len(rows) != edges or any(len(row) != width for row in rows):
        fail(f"{path} holds {len(rows)} rows, expected {edges} of {width} bits")
    return rows


def chain_output(rows, bit):
    return [row[len(row) - 1 - bit] for row in rows]


# Edge e shows the bit that entered at edge e - length + 1.
def compare(output, stimulus, length, parity):
    errors = []
    for edge in range(length - 1, len(output)):
        expected = str(stimulus[edge - length + 1] ^ parity)
        if output[edge] != expected:
            errors.append(edge)
    return errors


# The length and inversion that the output does match, to name the fault.
# Longer chains are not tried, since their window would miss the pattern.
def diagnose(output, stimulus, length, longest):
    window = output[length - 1:]
    unknown = sum(1 for sample in window if sample not in "01")
    if unknown == len(window):
        return "every sample unknown"
    if len(set(window)) == 1:
        return f"stuck at {window[0]}"
    for stages in range(1, longest + 2):
        for parity in (0, 1):
            if all(output[edge] == str(stimulus[edge - stages + 1] ^ parity)
                   for edge in range(stages - 1, len(output))):
                return f"behaves as {stages} stages, {'inverting' if parity else 'not inverting'}"
    if unknown:
        return f"{unknown} of {len(window)} samples unknown"
    return f"matches no chain of 1 to {longest + 1} stages"


def check(chains, rows):
    longest  = max(chain["length"] for chain in chains)
    failures = 0
    print(f"{'chain':<22} {'clock':<9} {'length':>6}  {'output':<10} result")
    for chain in chains:
        output = chain_output(rows, chain["bit"])
        errors = compare(output, chain["stimulus"], chain["length"], chain["parity"])
        polarity = "inverted" if chain["parity"] else "true"
        line = f"{chain['name']:<22} {chain['clock']:<9} {chain['length']:>6}  {polarity:<10} "
        if errors:
            failures += 1
            line += (f"FAIL  {len(errors)} wrong bits from edge {errors[0]},"
                     f" {diagnose(output, chain['stimulus'], chain['length'], longest)}")
        else:
            line += f"PASS  {len(output) - chain['length'] + 1} bits"
        print(line, flush=True)
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", help="module under test, default the last one in --netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--partition", default="uora_ant")
    parser.add_argument("--macro-models", nargs="*", default=sorted(glob.glob("rtl/models/*.sv")))
    parser.add_argument("--cell-models", default=None)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=MARGIN)
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
    parser.add_argument("--iverilog", default=os.environ.get("IVERILOG", "iverilog"))
    parser.add_argument("--vvp", default=os.environ.get("VVP", "vvp"))
    return parser.parse_args()


def cell_model_folder(given):
    if given:
        return given
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    return os.path.join(platform, "verilog/stdcell")


def main():
    options = arguments()
    start   = time.time()
    out_dir = os.path.abspath(options.out)
    os.makedirs(out_dir, exist_ok=True)
    for name in ("cells.v", "observed.txt"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))

    # Netlists
    text, modules = read_netlist(options.netlist)
    top   = options.top or modules[-1]
    texts = {"netlist.v": text}
    defined = set(modules)
    if options.partition_netlist:
        partition_text, partition_modules = read_netlist(options.partition_netlist)
        if defined & set(partition_modules):
            fail("the two netlists define the same module")
        texts["partition.v"] = partition_text
        defined |= set(partition_modules)
    usage = cell_usage(texts.values())

    # Chains
    chains = read_chains(options.chains)
    if options.partition_chains:
        instances = sorted(set(re.findall(rf"^\s+{options.partition}\s+(\S+)\s*\(", text, re.M)))
        if not instances:
            fail(f"{options.netlist} holds no {options.partition}")
        if options.partition not in defined:
            fail(f"no netlist given for {options.partition}")
        chains = partition_chains(chains, read_chains(options.partition_chains), instances)
    clocks = {chain["clock"] for chain in chains}

    # Models
    models  = read_models(cell_model_folder(options.cell_models))
    macros  = macro_models(options.macro_models, usage)
    mapping, wrappers, stubs = map_cells(usage, defined, models, macros, out_dir)
    write_stubs(out_dir, stubs)
    for name, netlist_text in texts.items():
        rewrite_netlist(netlist_text, mapping, os.path.join(out_dir, name))
    used_models = sorted({models[cell]["file"] for cell in list(mapping.values()) + list(wrappers.values())
                          if cell in models})

    # Testbench
    ports = module_ports(text, top)
    edges = patterns(chains, options.margin)
    scan_width = dict((name, width) for _, name, width in ports).get("scan_in", 0)
    for chain in chains:
        if chain["bit"] >= scan_width:
            fail(f"{chain['name']} uses scan bit {chain['bit']}, beyond the {scan_width} ports")
    write_testbench(os.path.join(out_dir, "scan_shift_tb.v"), top, ports, clocks, edges)
    write_stimulus(os.path.join(out_dir, "stimulus.txt"), chains, scan_width, edges)

    files = used_models + [path for path, _ in macros]
    if os.path.exists(os.path.join(out_dir, "cells.v")):
        files.append(os.path.join(out_dir, "cells.v"))
    files += [os.path.join(out_dir, name) for name in texts] + [os.path.join(out_dir, "scan_shift_tb.v")]
    with open(os.path.join(out_dir, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    print(f"scan shift: {top}, {len(chains)} chains, {sum(c['length'] for c in chains)} flops,"
          f" {edges} shifts, {len(wrappers)} flop masters wrapped, {len(stubs)} physical masters stubbed",
          flush=True)

    # Simulation
    compile_start = time.time()
    run([options.iverilog, "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp", "-c", "files.f"],
        os.path.join(out_dir, "compile.log"), out_dir, options.timeout)
    simulate_start = time.time()
    run([options.vvp, "-n", "scan_shift.vvp"], os.path.join(out_dir, "simulate.log"), out_dir,
        max(options.timeout - int(simulate_start - start), 1))
    os.remove(os.path.join(out_dir, "scan_shift.vvp"))
    with open(os.path.join(out_dir, "simulate.log")) as handle:
        if "SHIFT DONE" not in handle.read():
            fail("the simulation ended before the last shift")

    # Checking
    rows = read_observed(os.path.join(out_dir, "observed.txt"), scan_width, edges)
    failures = check(chains, rows)
    finish = time.time()
    print(f"scan shift: compile {simulate_start - compile_start:.0f} s, simulation {finish - simulate_start:.0f} s,"
          f" {len(chains) - failures} of {len(chains)} chains pass")
    return failures == 0


if __name__ == "__main__":
    try:
        passed = main()
    except ShiftError as error:
        print(f"scan shift: {error}")
        passed = False
    except Exception as error:
        print(f"scan shift: stopped by {type(error).__name__}: {error}")
        passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    sys.exit(0 if passed else 1)
