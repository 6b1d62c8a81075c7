#!/usr/bin/env python3
"""Stitch the partition's extracted parasitics into the top's, one copy for each partition instance.

The top's SPEF ends each net at a partition's pin, and the partition's SPEF starts each port net at the
port. Read one after the other, a net that crosses the edge stays two networks, and the timer annotates
only the half that holds the driver (a top driver's loads inside a partition, or a partition driver's loads
in the top, are then timed without their wires). This script writes one SPEF in which each crossing net is
a single network: the partition's port node becomes the top's node for that partition pin, the partition's
other nodes on the net are renumbered under the top net, and every other partition net is copied under the
instance's name. Capacitances are converted to the top's unit.

usage: stitch_spef.py TOP_SPEF PARTITION_SPEF OUT_SPEF

Every line of both files is either understood or the script stops with an error: a net that joins two top
nets through a partition, a partition port without a net, a name or node that cannot be placed, or
resistance units that differ. It exits 1 with a message on the first such line.
"""

import re
import sys


class StitchError(Exception):
    pass


UNIT_SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3}
NODE_INDEX = re.compile(r"^\*(\d+)(?::(.+))?$")


def parse(path):
    """Header lines, C and R unit in SI, name map {index: name}, ports, and the nets in order."""
    try:
        handle = open(path)
    except OSError as error:
        raise StitchError(f"{path}: {error.strerror}")
    header, names, ports, nets = [], {}, [], []
    c_unit = r_unit = None
    section = "header"
    net = None
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            words = line.split()
            where = f"{path}:{number}"
            if section == "header":
                if line == "*NAME_MAP":
                    section = "names"
                    continue
                if line == "*PORTS":
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                elif words[:1] == ["*C_UNIT"]:
                    c_unit = float(words[1]) * UNIT_SCALE[words[2].upper()]
                    header.append(None)
                    continue
                elif words[:1] == ["*R_UNIT"]:
                    r_unit = float(words[1]) * UNIT_SCALE[words[2].upper()]
                    header.append(line)
                    continue
                else:
                    header.append(line)
                    continue
            if section == "names":
                if not words:
                    continue
                if line == "*PORTS":
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                else:
                    match = re.match(r"^\*(\d+) (\S+)$", line)
                    if not match:
                        raise StitchError(f"{where}: unreadable name map line '{line}'")
                    names[int(match.group(1))] = match.group(2)
                    continue
            if section == "ports":
                if not words:
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                else:
                    if len(words) != 2:
                        raise StitchError(f"{where}: unreadable port line '{line}'")
                    ports.append(line)
                    continue
            # NETS
            if not words:
                continue
            if words[0] == "*D_NET":
                if net is not None or len(words) != 3:
                    raise StitchError(f"{where}: unexpected '{line}'")
                net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": [], "where": where}
                part = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise StitchError(f"{where}: '{line}' outside a net")
                part = words[0][1:].lower()
            elif words[0] == "*END":
                if net is None:
                    raise StitchError(f"{where}: '*END' outside a net")
                nets.append(net)
                net = None
            elif net is not None and part == "conn" and words[0] in ("*I", "*P"):
                net["conn"].append(words)
            elif net is not None and part == "cap" and len(words) in (3, 4):
                net["cap"].append(words)
            elif net is not None and part == "res" and len(words) == 4:
                net["res"].append(words)
            else:
                raise StitchError(f"{where}: unreadable line '{line}'")
    if net is not None:
        raise StitchError(f"{path}: the last net has no *END")
    if c_unit is None or r_unit is None:
        raise StitchError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise StitchError(f"{path}: no nets")
    return header, c_unit, r_unit, names, ports, nets


def main(argv):
    if len(argv) != 4:
        print("usage: stitch_spef.py TOP_SPEF PARTITION_SPEF OUT_SPEF", file=sys.stderr)
        return 2
    top_path, partition_path, out_path = argv[1:]
    top_header, top_c, top_r, top_names, top_ports, top_nets = parse(top_path)
    _, part_c, part_r, part_names, _, part_nets = parse(partition_path)
    if abs(top_r - part_r) > 1e-12 * max(top_r, part_r):
        raise StitchError(f"resistance units differ: {top_r} and {part_r} ohm")
    c_scale = part_c / top_c

    # PARTITION INSTANCES
    # A top instance whose pins connect as cell nsu_partition
    copies = {}
    for net in top_nets:
        for words in net["conn"]:
            if words[0] == "*I" and words[-1] == "nsu_partition":
                match = NODE_INDEX.match(words[1])
                if not match or match.group(2) is None:
                    raise StitchError(f"{net['where']}: unreadable partition pin {words[1]}")
                index = int(match.group(1))
                if index not in top_names:
                    raise StitchError(f"{net['where']}: {words[1]} is not in the name map")
                copies[index] = top_names[index]
    if not copies:
        raise StitchError(f"{top_path}: no pin of an nsu_partition instance")

    # PORT NETS OF THE PARTITION
    # port name -> partition net index; the net's port nodes are the port names themselves
    port_net = {}
    for net in part_nets:
        for words in net["conn"]:
            if words[0] == "*P":
                if words[1] in port_net:
                    raise StitchError(f"{net['where']}: port {words[1]} on two nets")
                match = NODE_INDEX.match(net["name"])
                if not match or match.group(2) is not None:
                    raise StitchError(f"{net['where']}: unreadable net name {net['name']}")
                port_net[words[1]] = int(match.group(1))
    for net in part_nets:
        ports_here = [words[1] for words in net["conn"] if words[0] == "*P"]
        if len(ports_here) > 1:
            raise StitchError(f"{net['where']}: net {net['name']} joins ports {' '.join(ports_here)}")

    # WHICH TOP NET TAKES EACH CROSSING PARTITION NET
    # (copy index, partition net index) -> top net name, and the top pin node of each port
    merged_into = {}
    for net in top_nets:
        for words in net["conn"]:
            if words[0] == "*I" and words[-1] == "nsu_partition":
                match = NODE_INDEX.match(words[1])
                copy, port = int(match.group(1)), match.group(2)
                if port not in port_net:
                    raise StitchError(f"{net['where']}: pin {port} of {copies[copy]} has no net in {partition_path}")
                key = (copy, port_net[port])
                if key in merged_into and merged_into[key] != net["name"]:
                    raise StitchError(f"{net['where']}: {copies[copy]} joins top nets {merged_into[key]} and {net['name']}")
                merged_into[key] = net["name"]

    # NUMBERING
    top_max = max(top_names) if top_names else 0
    part_span = (max(part_names) if part_names else 0) + 1
    offset = {copy: top_max + 1 + slot * part_span for slot, copy in enumerate(sorted(copies))}
    # Partition nodes of merged nets go under the top net with numbers above any the top uses
    node_base = {}
    for slot, key in enumerate(sorted(merged_into)):
        node_base[key] = 1_000_000 * (slot + 1)

    def top_net_node(copy, net_index, suffix):
        top_name = merged_into[(copy, net_index)]
        if not suffix.isdigit():
            raise StitchError(f"partition node *{net_index}:{suffix} of a port net is not a wire node")
        return f"{top_name}:{node_base[(copy, net_index)] + int(suffix)}"

    def rename(token, copy, port_nodes):
        """A partition node token in copy's numbering."""
        match = NODE_INDEX.match(token)
        if match:
            index, suffix = int(match.group(1)), match.group(2)
            if index not in part_names:
                raise StitchError(f"{partition_path}: {token} is not in the name map")
            if suffix is not None and suffix.isdigit() and (copy, index) in merged_into:
                return top_net_node(copy, index, suffix)
            return f"*{index + offset[copy]}" + (f":{suffix}" if suffix is not None else "")
        if token in port_net:
            return port_nodes[token]
        raise StitchError(f"{partition_path}: node {token} is neither a mapped name nor a port")

    def number(text, scale):
        value = float(text) * scale
        return f"{value:.6g}"

    with open(out_path, "w") as out:
        for line in top_header:
            if line is None:
                out.write(f"*C_UNIT {top_c / 1e-12:.6g} PF\n")
            else:
                out.write(line + "\n")
        out.write("*NAME_MAP\n")
        for index in sorted(top_names):
            out.write(f"*{index} {top_names[index]}\n")
        for copy in sorted(copies):
            for index in sorted(part_names):
                # A divider inside a partition name is part of the name, as the partition's netlist is
                # flat, so it is escaped below the instance
                local = re.sub(r"(?<!\\)/", r"\\/", part_names[index])
                out.write(f"*{index + offset[copy]} {copies[copy]}/{local}\n")
        out.write("\n*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")
        out.write("\n")

        # Partition nets, renamed for each copy; port nets of merged nets are held for their top net
        held = {}
        part_lines = []
        for copy in sorted(copies):
            port_nodes = {port: f"*{copy}:{port}" for port in port_net}
            for net in part_nets:
                index = int(NODE_INDEX.match(net["name"]).group(1))
                conn = [w for w in net["conn"] if w[0] == "*I"]
                conn = [[w[0], rename(w[1], copy, port_nodes), *w[2:]] for w in conn]
                ports_here = [w[1] for w in net["conn"] if w[0] == "*P"]
                caps = [[rename(t, copy, port_nodes) for t in w[1:-1]] + [number(w[-1], c_scale)] for w in net["cap"]]
                ress = [[rename(w[1], copy, port_nodes), rename(w[2], copy, port_nodes), w[3]] for w in net["res"]]
                total = float(net["total"]) * c_scale
                if (copy, index) in merged_into:
                    held.setdefault(merged_into[(copy, index)], []).append((total, conn, caps, ress))
                    continue
                # A port that the top leaves open keeps its own net, with the instance pin as its node
                part_lines.append((f"*{index + offset[copy]}", total, conn, caps, ress))

        def write_net(name, total, conn, caps, ress):
            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            for words in conn:
                out.write(" ".join(words) + "\n")
            out.write("*CAP\n")
            for number_, words in enumerate(caps, 1):
                out.write(f"{number_} {' '.join(words)}\n")
            out.write("*RES\n")
            for number_, words in enumerate(ress, 1):
                out.write(f"{number_} {' '.join(words)}\n")
            out.write("*END\n\n")

        for net in top_nets:
            total = float(net["total"])
            conn = [list(w) for w in net["conn"]]
            caps = [w[1:] for w in net["cap"]]
            ress = [w[1:] for w in net["res"]]
            for part_total, part_conn, part_caps, part_ress in held.pop(net["name"], []):
                total += part_total
                conn += part_conn
                caps += part_caps
                ress += part_ress
            write_net(net["name"], total, conn, caps, ress)
        if held:
            raise StitchError(f"partition nets held for top nets that never came: {sorted(held)[:3]}")
        for name, total, conn, caps, ress in part_lines:
            write_net(name, total, conn, caps, ress)
    print(f"stitch_spef: {len(top_nets)} top nets, {len(part_nets)} partition nets in each of "
          f"{len(copies)} copies ({', '.join(copies[c] for c in sorted(copies))}), "
          f"{len(merged_into)} crossing nets joined; partition capacitance scaled by {c_scale:.6g}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except StitchError as error:
        print(f"stitch_spef: {error}", file=sys.stderr)
        sys.exit(1)
