#!/usr/bin/env python3
"""Merge the top's SPEF and its partitions' SPEFs into one flat SPEF.

OpenSTA's read_spef -path annotates a partition's nets inside its instance,
and the top's SPEF annotates the top's nets, but a net that crosses a
partition's edge keeps only one of its two parts: the driver inside a
partition never sees the top's wire to its loads (report_parasitic_annotation
lists such drivers as partially unannotated). This script joins the two
parts of every such net into one network, so that flat timing sees the
whole wire.

Usage: merge_spef.py OUT_DIR TOP.spef INSTANCE=PARTITION.spef [INSTANCE=...]

Writes OUT_DIR/top.spef, for read_spef, and OUT_DIR/INSTANCE.spef for each
instance, for read_spef -path INSTANCE.

For each top net that touches a partition pin INSTANCE:PORT, the
partition's net of PORT is folded into the top's net: its pins move into
the instance (INSTANCE|pin, the SPEF's divider being '|'), its nodes are
renumbered, and its port node and the top's pin node become one internal
node of the merged net. The partition's own file then leaves that net out.
OpenSTA finds a partition's own nets only through read_spef -path, since
their names hold '/', so a coupling capacitance between a folded net and a
partition's own net is counted as a capacitance to ground on the node of
the folded net, and the partition's net loses it.
"""
import pathlib
import re
import sys

TOKEN = re.compile(r"\*(\d+)")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.parse(path)

    def expand(self, token):
        """Replace a leading *N with its name."""
        match = TOKEN.match(token)
        if not match:
            return token
        return self.names[match.group(1)] + token[match.end():]

    def parse(self, path):
        section = "header"
        net = None
        with open(path) as handle:
            for raw in handle:
                line = raw.rstrip("\n")
                if section == "header":
                    if line.startswith("*NAME_MAP"):
                        section = "names"
                        continue
                    elif line.startswith("*PORTS"):
                        section = "ports"
                        continue
                    elif line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        if line.strip():
                            self.header.append(line)
                        continue
                if section == "names":
                    if line.startswith("*PORTS"):
                        section = "ports"
                        continue
                    if line.startswith("*D_NET"):
                        section = "nets"
                    elif line.strip():
                        index, name = line.split(None, 1)
                        self.names[index[1:]] = name.strip()
                        continue
                    else:
                        continue
                if section == "ports":
                    if line.startswith("*D_NET"):
                        section = "nets"
                    elif line.strip():
                        self.ports.append(line.split())
                        continue
                    else:
                        continue
                # nets
                if line.startswith("*D_NET"):
                    _, name, cap = line.split()
                    net = {"name": self.expand(name), "cap": float(cap), "conn": [], "cap_lines": [], "res_lines": []}
                    part = None
                elif line.startswith("*CONN"):
                    part = "conn"
                elif line.startswith("*CAP"):
                    part = "cap"
                elif line.startswith("*RES"):
                    part = "res"
                elif line.startswith("*END"):
                    self.nets.append(net)
                    net = None
                elif line.strip() and net is not None:
                    fields = line.split()
                    if part == "conn":
                        net["conn"].append([fields[0], self.expand(fields[1])] + fields[2:])
                    elif part == "cap":
                        net["cap_lines"].append([self.expand(f) if f.startswith("*") else f for f in fields[1:]])
                    elif part == "res":
                        net["res_lines"].append([self.expand(f) if f.startswith("*") else f for f in fields[1:]])


def split_node(node):
    """A node is NAME:SUFFIX, or a bare port name; the divider ':' ends the name."""
    if ":" in node:
        name, suffix = node.rsplit(":", 1)
        return name, suffix
    return node, None


def write_net(handle, net):
    handle.write(f"*D_NET {net['name']} {net['cap']:.6g}\n*CONN\n")
    for entry in net["conn"]:
        handle.write(" ".join(entry) + "\n")
    handle.write("*CAP\n")
    for number, fields in enumerate(net["cap_lines"], 1):
        handle.write(f"{number} " + " ".join(fields) + "\n")
    handle.write("*RES\n")
    for number, fields in enumerate(net["res_lines"], 1):
        handle.write(f"{number} " + " ".join(fields) + "\n")
    handle.write("*END\n\n")


def write_spef(path, spef, nets):
    with open(path, "w") as handle:
        for line in spef.header:
            handle.write(line + "\n")
        handle.write("\n*PORTS\n")
        for port in spef.ports:
            handle.write(" ".join([spef.expand(port[0])] + port[1:]) + "\n")
        handle.write("\n")
        for net in nets:
            write_net(handle, net)


def _is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    top = Spef(sys.argv[2])
    partitions = {}
    for argument in sys.argv[3:]:
        instance, path = argument.split("=", 1)
        partitions[instance] = path
    loaded = {}
    for path in set(partitions.values()):
        loaded[path] = Spef(path)

    # Each partition's port nets, by port name as *CONN gives it
    port_nets = {}
    net_ports = {}
    for path, spef in loaded.items():
        table = {}
        names = {}
        for net in spef.nets:
            for entry in net["conn"]:
                if entry[0] == "*P":
                    table[entry[1]] = net
                    names[net["name"].replace("\\", "")] = entry[1]
        port_nets[path] = table
        net_ports[path] = names

    # The top net that each partition pin is on, and the node it becomes
    joins = {}
    for net in top.nets:
        for entry in net["conn"]:
            if entry[0] != "*I":
                continue
            name, pin = split_node(entry[1])
            if name in partitions and pin in port_nets[partitions[name]]:
                joins[(name, pin)] = (net["name"], f"{net['name']}:{900000 + len(joins)}")

    # The pins inside partitions that folded nets reach
    folded_pins = set()
    for (instance, port) in joins:
        for entry in port_nets[partitions[instance]][port]["conn"]:
            if entry[0] != "*P":
                folded_pins.add(f"{instance}|{entry[1]}")

    offsets = {}

    def offset_of(instance, port):
        if (instance, port) not in offsets:
            offsets[(instance, port)] = 1000000 * (len(offsets) + 1)
        return offsets[(instance, port)]

    def port_of(path, token):
        """The port whose net a partition node is on, or None."""
        name, suffix = split_node(token)
        key = name.replace("\\", "")
        if suffix is None:
            return key if key in port_nets[path] else None
        if suffix.isdigit():
            return net_ports[path].get(key)
        return None

    def folded_node(instance, path, token):
        """A node of a folded port net, renamed into the merged top net."""
        name, suffix = split_node(token)
        port = port_of(path, token)
        if port is not None and (instance, port) in joins:
            top_name, boundary = joins[(instance, port)]
            if suffix is None:
                return boundary
            return f"{top_name}:{offset_of(instance, port) + int(suffix)}"
        if suffix is None:
            return None
        if suffix.isdigit():
            return None          # an internal node of the partition's own net
        return f"{instance}|{name}:{suffix}"

    # The top's nets, with the partition side of every boundary net folded in
    merged = []
    for net in top.nets:
        conn = []
        caps = []
        ress = []
        total = net["cap"]

        def top_node(token):
            name, suffix = split_node(token)
            if (name, suffix) in joins:
                return joins[(name, suffix)][1]
            return token

        for entry in net["conn"]:
            name, pin = split_node(entry[1])
            if entry[0] == "*I" and (name, pin) in joins:
                path = partitions[name]
                part = port_nets[path][pin]
                total += part["cap"]
                for inner in part["conn"]:
                    if inner[0] != "*P":
                        conn.append([inner[0], folded_node(name, path, inner[1])] + inner[2:])
                own = {folded_node(name, path, inner[1]) for inner in part["conn"] if inner[0] != "*P"}
                own.add(joins[(name, pin)][1])

                def mine(node):
                    return node in own or (node or "").startswith(net["name"] + ":")

                for fields in part["cap_lines"]:
                    nodes = [folded_node(name, path, f) for f in fields[:-1]]
                    # A pin of a partition's own net is out of reach: to ground
                    nodes = [None if n is not None and "|" in n and n not in folded_pins else n for n in nodes]
                    if len(nodes) == 2 and None not in nodes:
                        # A coupling capacitance to another top net: this net's node first
                        if mine(nodes[1]) and not mine(nodes[0]):
                            nodes.reverse()
                        caps.append(nodes + [fields[-1]])
                    else:
                        # To ground, or to a partition's own net: to ground on this net's node
                        kept = [n for n in nodes if mine(n)]
                        if kept:
                            caps.append([kept[0], fields[-1]])
                for fields in part["res_lines"]:
                    ress.append([folded_node(name, path, fields[0]), folded_node(name, path, fields[1])] + fields[2:])
                continue
            conn.append(entry)
        for fields in net["cap_lines"]:
            caps.append([top_node(f) for f in fields[:-1]] + [fields[-1]])
        for fields in net["res_lines"]:
            ress.append([top_node(fields[0]), top_node(fields[1])] + fields[2:])
        merged.append({"name": net["name"], "cap": total, "conn": conn, "cap_lines": caps, "res_lines": ress})
    write_spef(out / "top.spef", top, merged)

    # Each instance's own nets, without the folded port nets
    for instance, path in partitions.items():
        spef = loaded[path]
        nets = []
        for net in spef.nets:
            ports = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
            if any((instance, port) in joins for port in ports):
                continue
            caps = []
            for fields in net["cap_lines"]:
                if len(fields) == 3:
                    others = [f for f in fields[:2] if (port_of(path, f) or None) is not None
                              and (instance, port_of(path, f)) in joins]
                    if others:
                        keep = [f for f in fields[:2] if f not in others]
                        if keep:
                            caps.append([keep[0], fields[2]])
                        continue
                caps.append(fields)
            nets.append({"name": net["name"], "cap": net["cap"], "conn": net["conn"],
                         "cap_lines": caps, "res_lines": net["res_lines"]})
        write_spef(out / f"{instance}.spef", spef, nets)

    print(f"merge_spef: {len(merged)} top nets, {len(joins)} partition ports joined to them; "
          f"{', '.join(partitions)} written with their own nets")


if __name__ == "__main__":
    main()
