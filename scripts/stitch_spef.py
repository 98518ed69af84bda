#!/usr/bin/env python3

import re
import sys


def read_spef(path):
    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    net = None
    with open(path) as spef:
        for line in spef:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if section == "header":
                if word == "*NAME_MAP":
                    section = "names"
                elif word == "*PORTS":
                    section = "ports"
                elif word == "*D_NET":
                    section = "nets"
                else:
                    header.append(line)
                    continue
            if section == "names":
                if word == "*NAME_MAP" or not word:
                    continue
                if word == "*PORTS":
                    section = "ports"
                elif word == "*D_NET":
                    section = "nets"
                else:
                    key, name = line.split()
                    names[key] = name
                    continue
            if section == "ports":
                if word == "*PORTS" or not word:
                    continue
                if word == "*D_NET":
                    section = "nets"
                else:
                    ports.append(line)
                    continue
            if word == "*D_NET":
                _, name, cap = line.split()
                net = {"name": name, "cap": float(cap), "conn": [], "cap_lines": [], "res": [], "part": None}
                nets.append(net)
                continue
            if word in ("*CONN", "*CAP", "*RES"):
                net["part"] = word
                continue
            if word == "*END":
                net = None
                continue
            if net is None or not word:
                continue
            if net["part"] == "*CONN":
                net["conn"].append(line.split())
            elif net["part"] == "*CAP":
                net["cap_lines"].append(line.split())
            elif net["part"] == "*RES":
                net["res"].append(line.split())
    return header, names, ports, nets


def expand(token, names):
    """Replace a name map index at the start of a node or pin name."""
    match = re.match(r"(\*\d+)(.*)$", token)
    if match and match.group(1) in names:
        return names[match.group(1)] + match.group(2)
    return token


def node_index(node, net_name):
    if node.startswith(net_name + ":"):
        suffix = node[len(net_name) + 1:]
        if suffix.isdigit():
            return int(suffix)
    return None


# OpenSTA keeps one parasitic network for each driver, so a net that crosses
# a partition pin loses the partition's side when each level's SPEF is read
# on its own. Each partition port net is therefore appended to the top net at
# that pin, and left out of the partition SPEF that is read with -path.
def main():
    top_path, partition_path, instances, out_top, out_partition = sys.argv[1:6]
    instances = instances.split(",")

    header, top_names, top_ports, top_nets = read_spef(top_path)
    _, part_names, _, part_nets = read_spef(partition_path)

    # PARTITION PORT NETS
    port_nets = {}
    for net in part_nets:
        name = expand(net["name"], part_names)
        for entry in net["conn"]:
            if entry[0] == "*P":
                port_nets[expand(entry[1], part_names)] = net
                net["expanded"] = name

    # TOP NETS
    joined = 0
    with open(out_top, "w") as out:
        out.writelines(header)
        out.write("\n*PORTS\n")
        for line in top_ports:
            fields = line.split()
            out.write(" ".join([expand(fields[0], top_names)] + fields[1:]) + "\n")
        out.write("\n")
        for net in top_nets:
            name = expand(net["name"], top_names)
            conn = [[entry[0], expand(entry[1], top_names)] + entry[2:] for entry in net["conn"]]
            caps = [[fields[0]] + [expand(field, top_names) for field in fields[1:-1]] + [fields[-1]]
                    for fields in net["cap_lines"]]
            res = [[fields[0], expand(fields[1], top_names), expand(fields[2], top_names), fields[3]]
                   for fields in net["res"]]
            total = net["cap"]
            used = [node_index(node, name) for fields in caps + res for node in fields[1:-1]]
            next_index = max([index for index in used if index is not None], default=0) + 1

            for entry in list(conn):
                instance, _, pin = entry[1].partition(":")
                if entry[0] != "*I" or instance not in instances or pin not in port_nets:
                    continue
                inner = port_nets[pin]
                inner_name = inner["expanded"]
                mapping = {}

                def rename(token):
                    node = expand(token, part_names)
                    if node == pin:
                        return entry[1]
                    index = node_index(node, inner_name)
                    if index is not None:
                        if index not in mapping:
                            nonlocal_index[0] += 1
                            mapping[index] = f"{name}:{nonlocal_index[0]}"
                        return mapping[index]
                    pin_instance, _, pin_name = node.partition(":")
                    return f"{instance}/{pin_instance}:{pin_name}"

                nonlocal_index = [next_index]
                for inner_entry in inner["conn"]:
                    if inner_entry[0] == "*I":
                        conn.append(["*I", rename(inner_entry[1])] + inner_entry[2:])
                own = {pin} | {expand(inner_entry[1], part_names) for inner_entry in inner["conn"]}
                for fields in inner["cap_lines"]:
                    # Coupling to another partition net is kept as ground
                    # capacitance on this net's node, as OpenSTA treats it
                    # without -keep_capacitive_coupling.
                    nodes = [expand(node, part_names) for node in fields[1:-1]]
                    node = next(node for node in nodes if node in own or node_index(node, inner_name) is not None)
                    caps.append([f"{len(caps) + 1}", rename(node), fields[-1]])
                for fields in inner["res"]:
                    res.append([f"{len(res) + 1}", rename(fields[1]), rename(fields[2]), fields[3]])
                next_index = nonlocal_index[0] + 1
                total += inner["cap"]
                joined += 1

            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            out.writelines(" ".join(entry) + "\n" for entry in conn)
            out.write("*CAP\n")
            out.writelines(f"{number} " + " ".join(fields[1:]) + "\n" for number, fields in enumerate(caps, 1))
            out.write("*RES\n")
            out.writelines(f"{number} " + " ".join(fields[1:]) + "\n" for number, fields in enumerate(res, 1))
            out.write("*END\n\n")

    # PARTITION WITHOUT ITS PORT NETS
    skipped = {id(net) for net in port_nets.values()}
    with open(partition_path) as source, open(out_partition, "w") as out:
        keep = True
        net_iter = iter(part_nets)
        for line in source:
            if line.startswith("*D_NET"):
                keep = id(next(net_iter)) not in skipped
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = True

    print(f"joined {joined} partition port nets into {out_top}, {len(port_nets)} port nets left out of {out_partition}")
    if joined == 0:
        sys.exit("no partition pin found in the top SPEF")


if __name__ == "__main__":
    main()
