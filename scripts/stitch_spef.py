#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py
# Joins partition and top SPEFs into one flat SPEF
# ============================================================================

# OpenSTA keeps one parasitic network per flat net, so a net that crosses a
# partition edge must be one D_NET. Reading each level's SPEF on its own
# leaves the inner part of every crossing net without parasitics.

import argparse
import sys
from pathlib import Path


class Spef:
    def __init__(self, path):
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.units = {}
        section = "header"
        net = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                if text.startswith("*D_NET"):
                    net = {"head": text.split(), "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = "net"
                    continue
                if text.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if text.startswith("*PORTS"):
                    section = "ports"
                    continue
                if section == "header":
                    self.header.append(text)
                    words = text.split()
                    if words[0] in ("*R_UNIT", "*C_UNIT", "*DIVIDER"):
                        self.units[words[0]] = " ".join(words[1:])
                elif section == "names":
                    index, name = text.split(maxsplit=1)
                    self.names[index] = name
                elif section == "ports":
                    self.ports.append(text)
                elif text in ("*CONN", "*CAP", "*RES"):
                    section = text[1:].lower()
                elif text == "*END":
                    section = "between"
                elif section in ("conn", "cap", "res"):
                    net[section].append(text.split())
        if not self.nets:
            raise RuntimeError(f"{path} holds no D_NET")
        if self.header[:1] and not self.header[0].startswith("*SPEF"):
            raise RuntimeError(f"{path} is no SPEF")

    def name(self, token):
        head, colon, tail = token.partition(":")
        return self.names.get(head, head) + colon + tail


def unit_value(text):
    number, unit = text.split()
    return float(number) * {"OHM": 1.0, "KOHM": 1e3, "FF": 1e-15, "PF": 1e-12}[unit.upper()]


def join_node(net_name, number):
    return f"{net_name}:{10000000 + number}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    partition = Spef(args.partition)
    if top.units.get("*DIVIDER") != partition.units.get("*DIVIDER"):
        raise RuntimeError("the two SPEFs have different dividers")
    scale = {unit: unit_value(partition.units[unit]) / unit_value(top.units[unit])
             for unit in ("*R_UNIT", "*C_UNIT")}

    # Partition nets that reach a port, by port name
    port_nets = {}
    for net in partition.nets:
        ports = [partition.name(entry[1]) for entry in net["conn"] if entry[0] == "*P"]
        if len(ports) > 1:
            raise RuntimeError(f"partition net {partition.name(net['head'][1])} joins ports {ports}")
        if ports:
            port_nets[ports[0]] = net
    instances = set(args.instances)
    divider = top.units["*DIVIDER"]

    # Top nets that reach partition pins
    joins = {}
    for index, net in enumerate(top.nets):
        for entry in net["conn"]:
            if entry[0] != "*I":
                continue
            pin = top.name(entry[1])
            instance, _, port = pin.rpartition(":")
            if instance in instances:
                joins.setdefault(index, []).append((instance, port, pin))
    joined = set()

    with open(args.out, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for line in top.ports:
            words = line.split()
            out.write(" ".join([top.name(words[0])] + words[1:]) + "\n")

        def write_net(name, total, conn, cap, res):
            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for entry in conn:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for number, entry in enumerate(cap, 1):
                out.write(" ".join([str(number)] + entry) + "\n")
            out.write("*RES\n")
            for number, entry in enumerate(res, 1):
                out.write(" ".join([str(number)] + entry) + "\n")
            out.write("*END\n")

        def partition_part(net, instance, port_node):
            def node(token):
                head, colon, tail = partition.name(token).partition(":")
                if port_node and not colon and head in port_node:
                    return port_node[head]
                return f"{instance}{divider}{head}{colon}{tail}"
            conn = [[entry[0], node(entry[1])] + entry[2:] for entry in net["conn"] if entry[0] != "*P"]
            cap = [[node(token) for token in entry[1:-1]] + [f"{float(entry[-1]) * scale['*C_UNIT']:.6g}"]
                   for entry in net["cap"]]
            res = [[node(entry[1]), node(entry[2]), f"{float(entry[3]) * scale['*R_UNIT']:.6g}"]
                   for entry in net["res"]]
            return float(net["head"][2]) * scale["*C_UNIT"], conn, cap, res

        # Top nets, each with the inner part of every partition pin it reaches
        for index, net in enumerate(top.nets):
            name = top.name(net["head"][1])
            total = float(net["head"][2])
            boundary = {}
            for number, (instance, port, pin) in enumerate(joins.get(index, [])):
                boundary[pin] = (instance, port, join_node(name, number))

            def node(token):
                resolved = top.name(token)
                return boundary[resolved][2] if resolved in boundary else resolved
            conn = [[entry[0], top.name(entry[1])] + entry[2:] for entry in net["conn"]
                    if not (entry[0] == "*I" and top.name(entry[1]) in boundary)]
            cap = [[node(token) for token in entry[1:-1]] + entry[-1:] for entry in net["cap"]]
            res = [[node(entry[1]), node(entry[2]), entry[3]] for entry in net["res"]]

            for instance, port, joint in boundary.values():
                inner = port_nets.get(port)
                if inner is None:
                    continue
                joined.add((instance, port))
                part_total, part_conn, part_cap, part_res = partition_part(inner, instance, {port: joint})
                total += part_total
                conn += part_conn
                cap += part_cap
                res += part_res
            write_net(name, total, conn, cap, res)

        # Inner nets of every partition
        for instance in args.instances:
            for net in partition.nets:
                ports = [partition.name(entry[1]) for entry in net["conn"] if entry[0] == "*P"]
                if ports and (instance, ports[0]) in joined:
                    continue
                name = f"{instance}{divider}{partition.name(net['head'][1])}"
                port_node = {ports[0]: join_node(name, 0)} if ports else None
                write_net(name, *partition_part(net, instance, port_node))

    print(f"{len(top.nets)} top nets, {len(partition.nets)} partition nets x {len(args.instances)}, "
          f"{len(joined)} edge crossings joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
