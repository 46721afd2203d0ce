"""Join the top's parasitics with the partitions' at their pins, for the flat session.

Each SPEF names a net that crosses a partition's edge from its own side: the top's from the driver or
loads in the top to the partition's pin, the partition's from its pin to the cells inside. Read one
beside the other, a timer that times the plane flat finds neither network whole from the driver to
its loads, and times the net with pin capacitance alone. This script writes the top's SPEF again, with
every net that touches a partition pin joined to that partition's net of the same port: the
partition's cells become connections of the top's net, its wire joins at a node where the pin was, and
its coupling capacitance is grounded, as the timer grounds it by default.

Every line inside a net must parse, every partition pin must have a net of its port in the
partition's SPEF, and the units of the two files must agree, or the script fails.
"""
import argparse
import os
import re
import sys

UNIT_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


def fail(text):
    sys.exit(f"FAIL: {text}")


def read_header(path):
    """The unit lines and the name map of a SPEF file."""
    units, names = {}, {}
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] in UNIT_KEYS:
                units[words[0]] = " ".join(words[1:])
            elif words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1]
            elif in_map:
                in_map = False
    return units, names


def expand(token, names):
    """A node or pin name with its name-map index replaced by the name."""
    if not token.startswith("*"):
        return token
    base, sep, rest = token.partition(":")
    if base not in names:
        fail(f"name {base} is not in the name map")
    return names[base] + sep + rest


def read_nets(path):
    """Yield (header line, list of section lines) for every net, and the lines between nets."""
    with open(path) as spef:
        block = None
        for line in spef:
            if block is None:
                if line.startswith("*D_NET"):
                    block = [line]
                else:
                    yield None, line
            else:
                block.append(line)
                if line.startswith("*END"):
                    yield block[0], block
                    block = None
        if block is not None:
            fail(f"{path}: a net does not end with *END")


def sections(block, path):
    """The *CONN, *CAP and *RES lines of a net."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:-1]:
        words = line.split()
        if not words:
            continue
        if words[0] in parts:
            current = words[0]
            continue
        if current is None:
            fail(f"{path}: line outside a section: {line.rstrip()}")
        parts[current].append(words)
    return parts


def partition_ports(path, names):
    """Each port's net in the partition: its cells' connections, capacitance and resistance."""
    ports = {}
    for header, block in read_nets(path):
        if header is None:
            continue
        parts = sections(block, path)
        port = [words for words in parts["*CONN"] if words[0] == "*P"]
        if not port:
            continue
        if len(port) != 1:
            fail(f"{path}: net {header.split()[1]} has {len(port)} ports")
        name = expand(port[0][1], names)
        ports[name] = (header.split()[1], parts)
    return ports


def node(token, names, prefix, port_node, net_index, offset):
    """A partition node's name in the joined net: its pin under the instance, its own internal
    nodes renumbered into the top's net, and the port where the top's pin node stands."""
    full = expand(token, names)
    if full == port_node[0]:
        return port_node[1]
    base, sep, rest = token.partition(":")
    if base == net_index and sep:
        return f"{port_node[2]}:{offset + int(rest)}"
    if not sep:
        fail(f"partition node {full} is neither the port nor a cell pin")
    return prefix + full


def local(words, is_local, where):
    """The node of a capacitance line that lies on the net: the only one of a ground capacitance,
    and of a coupling capacitance the one of the two that belongs to the net."""
    if len(words) == 3:
        return words[1]
    if is_local(words[1]):
        return words[1]
    if is_local(words[2]):
        return words[2]
    fail(f"{where}: neither node of a coupling capacitance is on the net: {' '.join(words)}")


def join(block, top_names, port_names, instances, ports, path, offset_step=1000000):
    """The top's net with each partition pin replaced by the partition's net of that port."""
    header = block[0].split()
    net = header[1]
    parts = sections(block, path)
    pins = []
    for words in parts["*CONN"]:
        if words[0] == "*I":
            full = expand(words[1], top_names)
            instance, _, pin = full.partition(":")
            if instance in instances:
                pins.append((words[1], instance, pin))
    if not pins:
        return None
    conn = [" ".join(words) for words in parts["*CONN"]
            if not (words[0] == "*I" and words[1] in {token for token, _, _ in pins})]
    ground = {}
    order = []

    def add_cap(name, value):
        if name not in ground:
            ground[name] = 0.0
            order.append(name)
        ground[name] += value

    resistors = []
    # the top's own wire, its pin node renamed to a node of the net, coupling grounded
    pin_nodes = {}
    for index, (token, instance, pin) in enumerate(pins):
        pin_nodes[token] = f"{net}:{offset_step * (index + 1)}"
    top_pins = {words[1] for words in parts["*CONN"]}

    def top_local(token):
        return token in top_pins or token.partition(":")[0] == net

    for words in parts["*CAP"]:
        if len(words) not in (3, 4):
            fail(f"{path}: net {net}: capacitance line not understood: {' '.join(words)}")
        here = local(words, top_local, f"{path}: net {net}")
        add_cap(pin_nodes.get(here, here), float(words[-1]))
    for words in parts["*RES"]:
        if len(words) != 4:
            fail(f"{path}: net {net}: resistance line not understood: {' '.join(words)}")
        resistors.append((pin_nodes.get(words[1], words[1]), pin_nodes.get(words[2], words[2]), words[3]))
    # each partition's wire from its pin to its cells
    for index, (token, instance, pin) in enumerate(pins):
        if pin not in ports:
            fail(f"{path}: net {net}: pin {instance}:{pin} has no net of its port in the partition's parasitics")
        port_index, port_parts = ports[pin]
        prefix = instance + "/"
        offset = offset_step * (index + 1)
        port_node = (pin, pin_nodes[token], net)
        for words in port_parts["*CONN"]:
            if words[0] == "*I":
                conn.append(" ".join(["*I", prefix + expand(words[1], port_names)] + words[2:]))
        port_pins = {words[1] for words in port_parts["*CONN"]}

        def port_local(token):
            return token in port_pins or expand(token, port_names) == pin or token.partition(":")[0] == port_index

        for words in port_parts["*CAP"]:
            if len(words) not in (3, 4):
                fail(f"partition net of {pin}: capacitance line not understood: {' '.join(words)}")
            here = local(words, port_local, f"partition net of {pin}")
            add_cap(node(here, port_names, prefix, port_node, port_index, offset), float(words[-1]))
        for words in port_parts["*RES"]:
            if len(words) != 4:
                fail(f"partition net of {pin}: resistance line not understood: {' '.join(words)}")
            resistors.append((node(words[1], port_names, prefix, port_node, port_index, offset),
                              node(words[2], port_names, prefix, port_node, port_index, offset), words[3]))
    total = sum(ground.values())
    lines = [f"*D_NET {net} {total:.6g}", "*CONN"] + conn + ["*CAP"]
    lines += [f"{number} {name} {ground[name]:.6g}" for number, name in enumerate(order, 1)]
    lines += ["*RES"] + [f"{number} {a} {b} {value}" for number, (a, b, value) in enumerate(resistors, 1)]
    lines += ["*END", ""]
    return "\n".join(lines) + "\n", len(pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--partition", required=True, help="the partition's SPEF, the same for every instance")
    parser.add_argument("--instances", required=True, nargs="+", help="the partition's instances in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    top_units, top_names = read_header(args.top)
    port_units, port_names = read_header(args.partition)
    for key in UNIT_KEYS:
        if top_units.get(key) != port_units.get(key):
            fail(f"{key} differs: top {top_units.get(key)}, partition {port_units.get(key)}")
    ports = partition_ports(args.partition, port_names)
    instances = set(args.instances)
    missing = sorted(instances - set(top_names.values()))
    if missing:
        fail(f"instances not in the top's parasitics: {' '.join(missing)}")
    joined = pins = 0
    with open(args.out + ".part", "w") as out:
        for header, block in read_nets(args.top):
            if header is None:
                out.write(block)
                continue
            result = join(block, top_names, port_names, instances, ports, args.top)
            if result is None:
                out.writelines(block)
                continue
            text, count = result
            out.write(text)
            joined += 1
            pins += count

    os.replace(args.out + ".part", args.out)
    expected = len(ports) * len(instances)
    print(f"stitched {joined} nets of the top to {pins} partition pins "
          f"({len(ports)} ports a partition, {len(instances)} instances, {expected} pins in all)")
    if joined == 0:
        fail("no net of the top touches a partition pin")


if __name__ == "__main__":
    main()
