"""Hold buffers of one level by the class of path that they delay, from the final netlist and the LEFs."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import NetlistError, read_netlist

# hold repair names each buffer it inserts hold<N>
HOLD_NAME = re.compile(r"^hold\d+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def pin_directions(paths):
    """{master: {pin: direction}} from LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
                # a bus pin's bits share the bus's direction
                directions[master][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def classify(args):
    directions = pin_directions(args.lef)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"{args.netlist}: no module {args.top}")
    module = modules[args.top]

    drivers = {}
    loads = defaultdict(list)
    for port, kind in module.ports.items():
        bits = module.bits(port + (f"[{module.widths[port][0]}:{module.widths[port][1]}]" if port in module.widths else ""))
        for bit in bits:
            if kind == "input":
                drivers[bit] = ("port", port)
            else:
                loads[bit].append(("port", port))
    for name, (master, pins) in module.instances.items():
        if master not in directions:
            raise NetlistError(f"{name}: no LEF gives the pins of {master}")
        for pin, bits in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise NetlistError(f"{name}: {master} has no pin {pin} in the LEFs")
            for bit in bits:
                if bit.startswith("1'b"):
                    continue
                if direction == "output":
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))

    def kind_of(end, side):
        name, pin = end
        if name == "port":
            return "port"
        master = module.instances[name][0]
        if master == args.block:
            return "partition"
        if SEQUENTIAL.match(master) or master.startswith("fakeregfile"):
            return "scan" if side == "sink" and pin == "SI" else "register"
        return "logic"

    def inputs_of(name):
        master, pins = module.instances[name]
        return [bit for pin, bits in pins.items() if directions[master][pin] == "input" for bit in bits
                if not bit.startswith("1'b")]

    def outputs_of(name):
        master, pins = module.instances[name]
        return [bit for pin, bits in pins.items() if directions[master][pin] == "output" for bit in bits]

    def start_kinds(net, depth=0, seen=None):
        """Kinds of the start points that reach a net through logic."""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return {"undriven"}
        kind = kind_of(driver, "source")
        if kind != "logic" and not HOLD_NAME.match(driver[0]):
            return {kind}
        if depth > 40:
            return {"deep logic"}
        found = set()
        for bit in inputs_of(driver[0]):
            found |= start_kinds(bit, depth + 1, seen)
        return found

    def end_kinds(net, depth=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        found = set()
        for load in loads.get(net, []):
            kind = kind_of(load, "sink")
            if kind != "logic" and not HOLD_NAME.match(load[0]):
                found.add(kind)
            elif depth > 40:
                found.add("deep logic")
            else:
                for bit in outputs_of(load[0]):
                    found |= end_kinds(bit, depth + 1, seen)
        return found

    counts = Counter()
    areas = Counter()
    holds = [name for name in module.instances if HOLD_NAME.match(name)]
    if not holds:
        raise NetlistError(f"{args.netlist}: no hold buffers")
    for name in holds:
        master, _pins = module.instances[name]
        inputs = inputs_of(name)
        outputs = outputs_of(name)
        starts = start_kinds(inputs[0]) if inputs else {"undriven"}
        ends = set()
        for bit in outputs:
            ends |= end_kinds(bit)
        if "scan" in ends:
            label = "scan shift (into SI)"
        elif ends == {"partition"}:
            label = "link input into a partition" if starts == {"port"} else "top into a partition"
        elif "partition" in starts and ends <= {"register", "port"}:
            label = "partition into the top"
        elif starts == {"port"}:
            label = "input port into the level"
        elif ends == {"port"}:
            label = "top to an output port"
        elif ends <= {"register"} and starts <= {"register"}:
            label = "within the level"
        else:
            label = "mixed: from " + "+".join(sorted(starts)) + " to " + "+".join(sorted(ends))
        counts[label] += 1
        areas[label] += args.area.get(master, 0.0) if args.area else 0.0
    return counts, len(holds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", default="", help="a hardened partition's master, if the level has one")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    args.area = None
    try:
        counts, total = classify(args)
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"FAIL hold classes: {error}")
        return 1
    for label, count in counts.most_common():
        print(f"{count:7d} {100.0 * count / total:5.1f}%  {label}")
    print(f"{total:7d} hold buffers in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
