import argparse
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict

from hold_classes import pin_directions
from layout import NOT_LOGIC, read_lef
from netlist import NetlistError, read_netlist

HOLD_NAME = re.compile(r"^hold\d+$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
LAYOUT_NAME = re.compile(r"^(rebuffer|load_slew|max_length|split|wire|input|output)\d+$")
SCAN = re.compile(r"scan|test_mode")
DRIVE = re.compile(r"x(p?\d+(?:p\d+)?)[A-Za-z]*$")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
IDLE = 0.01
ENABLES = {"rclk": "ren_in", "wclk": "wen_in"}

SAME_UNIT = {"u_ahb_slave": "u_csr", "u_ahb_rst_sync": "u_core_rst_sync", "u_core_rst_view": "u_core_rst_sync"}
LABELS = {
    "u_ibuf": "ingress buffer (u_ibuf)", "u_ebuf": "egress buffer (u_ebuf)",
    "u_pend": "pended-request store (u_pend)", "u_sb": "scoreboard (u_sb)", "u_earb": "egress arbiter (u_earb)",
    "u_rx": "link receiver (u_rx)", "u_tx": "link transmitter (u_tx)", "u_reqq": "request queue (u_reqq)",
    "u_req_arb": "request arbiter (u_req_arb)", "u_serializer": "serializer (u_serializer)",
    "u_bcast": "broadcast (u_bcast)", "u_merge": "response merge (u_merge)", "u_xbar": "crossbar (u_xbar)",
    "u_xbar_sched": "crossbar scheduler (u_xbar_sched)", "u_csr": "register port (u_csr, u_ahb_slave)",
    "u_core_rst_sync": "reset synchronizers (u_*_rst_*)", "top": "registers outside the units",
    "scan": "scan and test logic", "tree": "clock tree (clkbuf_*)", "htree": "H-tree (clk_htree_*, clk_top_tap)",
    "hold": "hold cells (hold*, HB*)", "": "between ports and partition pins", "locked": "macro_mw figure",
}
FUNCTIONS = {"register": "flops and latches", "lockup": "flops and latches", "gate": "clock gates",
             "tree": "clock buffers", "htree": "clock buffers", "hold": "hold cells"}


class PowerError(Exception):
    pass


def read_instances(path):
    rows = {}
    with open(path) as lines:
        if lines.readline().rstrip("\n").split("\t") != COLUMNS:
            raise PowerError(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], *(1e3 * float(value) for value in fields[2:]))
            except ValueError:
                raise PowerError(f"{path}:{number}: line not understood: {line.strip()[:100]}")
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


def read_activity(path):
    pins = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            # the file ends with the loop that applies the table
            if line.startswith("foreach "):
                return pins
            found = ACTIVITY.match(line.rstrip("\n"))
            if not found:
                raise PowerError(f"{path}:{number}: line not understood: {line.strip()[:100]}")
            pins[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    raise PowerError(f"{path}: no closing loop, so the file may be cut short")


def read_macro_liberty(paths):
    """{cell: ({pin: direction}, {clock pin: pJ per edge})}, energy being pF times V squared as the timer reads it."""
    cells, tables = {}, defaultdict(list)
    for path in paths:
        text = open(path).read()
        picojoules = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I)
        cell = pin = power = None
        clocks = set()
        for line in text.splitlines():
            found = re.match(r'\s*(cell|pin|bus|rise_power|fall_power)\s*\(\s*"?([^")]*?)"?\s*\)', line)
            if found:
                kind, name = found.groups()
                if kind == "cell":
                    cell, pin, clocks = name, None, set()
                    cells[cell] = ({}, {})
                elif kind.endswith("power"):
                    power = kind
                elif kind == "bus" or pin is None or not name.startswith(pin + "["):
                    # a bit of a bus keeps the bus's name, as the netlist connects it
                    pin = re.sub(r"\[\d+\]$", "", name)
                continue
            if pin is None:
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found:
                cells[cell][0].setdefault(pin, found.group(1))
            if re.match(r"\s*clock\s*:\s*true", line):
                clocks.add(pin)
            found = re.match(r'\s*values\s*\(\s*"([^"]*)"\s*\)', line)
            if found and power and pin in clocks:
                if not picojoules:
                    raise PowerError(f"{path}: clock pin energy without a capacitance unit of 1 pF")
                values = [float(value) for value in found.group(1).split(",")]
                tables[cell, pin].append(sum(values) / len(values))
                power = None
    # the mean of the rise and fall tables is the energy of one edge
    for (cell, pin), energies in tables.items():
        if len(energies) != 2:
            raise PowerError(f"clock pin {pin} of {cell} has {len(energies)} power tables, not a rise and a fall")
        cells[cell][1][pin] = sum(energies) / 2
    return cells


def table(title, header, rows, note=""):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    text = [title, "-" * len(title), ""] + ([note, ""] if note else [])
    return "\n".join(text + [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""])


def mw(value):
    return f"{value:.3f}" if abs(value) < 0.1 else f"{value:.2f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "n/a"


class Level:
    def __init__(self, args):
        self.instances = read_instances(os.path.join(args.power, "instances.tsv"))
        self.activity = read_activity(args.activity)
        report = json.load(open(args.report))
        self.figures, self.top = report["figures"], report["top"]
        self.total_item = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        lefs = args.lef or sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        if not lefs:
            raise PowerError(f"no standard-cell LEF in {args.platform}/lef")
        self.masters = read_lef(lefs)
        directions = pin_directions(lefs)
        self.macros = read_macro_liberty(sorted(glob.glob(os.path.join(args.power, "macro*.lib"))))
        directions.update({cell: pins for cell, (pins, _) in self.macros.items()})
        modules = read_netlist(args.netlist)
        if self.top not in modules:
            raise PowerError(f"{args.netlist}: no module {self.top}")
        self.module = modules[self.top]
        missing = set(self.module.instances) ^ set(self.instances)
        if missing:
            raise PowerError(f"{len(missing)} instances are in only one of the netlist and instances.tsv, "
                             f"such as {sorted(missing)[0]}")
        cells_mw = sum(row[4] for row in self.instances.values())
        kinds_mw = sum(self.figures[f"{kind}_power_mw"] for kind in ("internal", "switching", "leakage"))
        if abs(cells_mw - kinds_mw) > 1e-3 * max(kinds_mw, 1.0):
            raise PowerError(f"instances.tsv sums to {cells_mw:.3f} mW, sign-off's internal, switching and "
                             f"leakage to {kinds_mw:.3f} mW")

        # connectivity, a port standing as the instance ""
        self.drivers, self.loads, self.pins = {}, defaultdict(list), {}
        for port, kind in self.module.ports.items():
            for bit in self.module.bits(port):
                if kind == "input":
                    self.drivers[bit] = ("", bit)
                else:
                    self.loads[bit].append(("", bit))
        for name, (master, pins) in self.module.instances.items():
            if master not in directions:
                raise PowerError(f"{name}: no LEF or Liberty gives the pins of {master}")
            self.pins[name] = {"input": [], "output": []}
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction not in ("input", "output"):
                    raise PowerError(f"{name}: {master} has no pin {pin} of known direction")
                for bit in (bit for bit in bits if not bit.startswith("1'b")):
                    self.pins[name][direction].append((pin, bit))
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.roles = {name: self.role(name, master) for name, (master, _) in self.module.instances.items()}
        self.root_memo = {}

        # sign-off's macro figure is the macros' own Liberty power and the locked figure on top
        macros = [name for name, kind in self.roles.items() if kind == "macro"]
        self.liberty = sum(self.mw(name) for name in macros)
        self.locked = self.figures["macro_power_mw"] - self.liberty
        self.clock_pins = sum(energy * self.rate(f"{name}.{pin}")[0] * 1e-9 for name in macros
                              for pin, energy in self.macros[self.module.instances[name][0]][1].items())
        count = Counter(self.module.instances[name][0] for name in macros)
        self.macro_text = ", ".join(f"{number} {master}" for master, number in sorted(count.items()))

    def role(self, name, master):
        if master in self.macros:
            return "macro"
        if master not in self.masters:
            raise PowerError(f"{name}: no LEF for {master}")
        if self.masters[master][2].startswith(NOT_LOGIC):
            return "fill"
        if name.startswith("clk_htree_") or name == "clk_top_tap":
            return "htree"
        if name.startswith(("clkbuf_", "clk_top_delay_")):
            return "tree"
        if HOLD_NAME.match(name) or master.startswith("HB"):
            return "hold"
        if name.startswith("scan_lockup_"):
            return "lockup"
        if master.startswith("ICG"):
            return "gate"
        return "register" if REGISTER.match(master) else "logic"

    def layout_buffer(self, name):
        return LAYOUT_NAME.match(name) and re.match(r"(BUF|INV|CKINV)", self.module.instances[name][0])

    def mw(self, name):
        return self.instances[name][4]

    def rate(self, key):
        if key not in self.activity:
            raise PowerError(f"no activity for {key}")
        return self.activity[key]

    @staticmethod
    def unit(name):
        head = name.split(".")[0]
        return SAME_UNIT.get(head, head) if "." in name else "top"

    def end(self, name, pin):
        """What a pin reached through logic counts for, or None to walk on through its cell."""
        if name == "":
            return "scan" if SCAN.search(pin) else ""
        kind = self.roles[name]
        if kind in ("logic", "hold", "tree", "htree"):
            return None
        if kind == "lockup" or pin in ("SI", "SE"):
            return "scan"
        if kind == "macro" and "." not in name:
            return "scan" if SCAN.search(pin) else ""
        return self.unit(name)

    def walk(self, net, side, memo):
        key = ("net", net, side)
        if key not in memo:
            memo[key] = Counter()
            found = Counter()
            ends = self.loads.get(net, []) if side == "output" else [self.drivers[net]] if net in self.drivers else []
            for name, pin in ends:
                reached = self.end(name, pin)
                found.update({reached: 1} if reached is not None else self.spread(name, side, memo))
            memo[key] = found
        return memo[key]

    def spread(self, name, side, memo):
        """Shares, summing to one, of what a cell's outputs (or inputs) reach."""
        key = ("cell", name, side)
        if key not in memo:
            memo[key] = Counter()
            found = Counter()
            for _pin, bit in self.pins[name][side]:
                found.update(self.walk(bit, side, memo))
            total = sum(found.values())
            memo[key] = Counter({unit: value / total for unit, value in found.items()}) if total else found
        return memo[key]

    def attribute(self):
        """{instance: row} and, per row, how its unnamed cells were placed in it."""
        sys.setrecursionlimit(100000)
        memo, rows, method = {}, {}, defaultdict(Counter)
        for name, kind in self.roles.items():
            if kind in ("tree", "htree", "hold"):
                rows[name] = kind
            elif kind == "lockup":
                rows[name] = "scan"
            elif kind in ("register", "gate") or kind == "macro" and "." in name:
                rows[name] = self.unit(name)
            elif kind == "macro":
                rows[name] = "locked"
            elif kind == "logic":
                for side, label in (("output", "cone"), ("input", "inputs")):
                    found = {unit: value for unit, value in self.spread(name, side, memo).items() if unit != ""}
                    if found:
                        rows[name] = max(found, key=found.get)
                        method[rows[name]][label] += 1
                        method[rows[name]]["shared"] += max(found.values()) < 0.999
                        break
                else:
                    rows[name] = ""
                    method[""]["neither"] += 1
        return rows, method

    def clock_root(self, net):
        """The clock port behind a clock net, and the clock gate nearest the port on the way, if any."""
        path = []
        while net not in self.root_memo:
            path.append(net)
            if net not in self.drivers:
                raise PowerError(f"clock net {net} has no driver")
            name, pin = self.drivers[net]
            if name == "":
                self.root_memo[net] = (pin, None)
                path.pop()
                break
            inputs = [bit for input_pin, bit in self.pins[name]["input"] if input_pin in ("A", "CLK")]
            if len(inputs) != 1:
                raise PowerError(f"clock net {net}: {name} is not a buffer, inverter or clock gate")
            net = inputs[0]
        port, gate = self.root_memo[net]
        for earlier in reversed(path):
            name = self.drivers[earlier][0]
            gate = name if gate is None and self.roles[name] == "gate" else gate
            self.root_memo[earlier] = (port, gate)
        return port, gate

    def registers(self):
        """{register: (clock gate or None, share of its clock's cycles in which its output changes)}"""
        found = {}
        for name, kind in self.roles.items():
            if kind != "register":
                continue
            pins = dict(self.pins[name]["input"] + self.pins[name]["output"])
            outputs = [pin for pin in ("Q", "QN") if pin in pins]
            if "CLK" not in pins or not outputs:
                raise PowerError(f"{name}: no clock or output pin")
            port, gate = self.clock_root(pins["CLK"])
            found[name] = (gate, 2 * self.rate(f"{name}.{outputs[0]}")[0] / self.rate(port)[0])
        return found


def by_class(level):
    figures, total = level.figures, level.figures["power_mw"]
    liberty, locked, pins_mw = level.liberty, level.locked, level.clock_pins
    rows = [[kind, mw(figures[f"{kind}_power_mw"]), share(figures[f"{kind}_power_mw"], total)]
            for kind in ("internal", "switching", "leakage")]
    rows += [["macro_mw figure", mw(locked), share(locked, total)], ["total", mw(total), "100.0"]]
    text = table("By kind", ["Kind", "mW", "%"], rows,
                 "Internal, switching and leakage are the instances' sum. The macro_mw figure is sign-off's macro "
                 f"power less the macros' own Liberty power ({level.macro_text}), what the configuration's power.macro_mw "
                 "adds: locked for the register files, the partition's own sign-off for a hardened block.")

    mine = Counter()
    for name, kind in level.roles.items():
        mine[{"tree": "clock", "htree": "clock", "gate": "clock", "register": "sequential",
              "lockup": "sequential", "macro": "macro"}.get(kind, "combinational")] += level.mw(name)
    rows = [[kind, mw(figures[f"{kind}_power_mw"]), share(figures[f"{kind}_power_mw"], total), mw(mine[kind])]
            for kind in ("clock", "sequential", "combinational", "macro")]
    rows += [["macro, Liberty clock pins", mw(pins_mw), share(pins_mw, total), mw(pins_mw)],
             ["macro, Liberty other pins", mw(liberty - pins_mw), share(liberty - pins_mw, total),
              mw(liberty - pins_mw)],
             ["macro, macro_mw figure", mw(locked), share(locked, total), "n/a"],
             ["total", mw(total), "100.0", mw(sum(mine.values()))]]
    return text + "\n" + table(
        "By class", ["Class", "Sign-off mW", "%", "Instances mW"], rows,
        "Instances mW sorts instances.tsv by cell: clock-tree cells and clock gates are clock, registers and "
        "latches sequential. Clock-pin power is each macro clock pin's mean Liberty energy per edge times its "
        "transitions in the workload.")


def by_unit(level):
    rows_of, method = level.attribute()
    per_row = defaultdict(Counter)
    for name, row in rows_of.items():
        column = {"register": "registers", "lockup": "registers", "gate": "gates",
                  "macro": "macros"}.get(level.roles[name], "cells")
        per_row[row][column] += level.mw(name)
        per_row[row]["mw"] += level.mw(name)
        per_row[row]["count"] += level.roles[name] != "macro"
        if level.roles[name] == "logic" and level.layout_buffer(name):
            per_row[row]["layout"] += level.mw(name)
    per_row["locked"].update({"macros": level.locked, "mw": level.locked})
    special = ["top", "scan", "tree", "htree", "hold", "", "locked"]
    order = sorted((row for row in per_row if row not in special), key=lambda row: -per_row[row]["mw"])
    rows = []
    for row in order + [row for row in special if row in per_row]:
        values = per_row[row]
        rows.append([LABELS.get(row, row), f"{values['count']:,}" if values["count"] else "",
                     *(mw(values[column]) for column in ("registers", "gates", "cells", "layout", "macros", "mw")),
                     share(values["mw"], level.figures["power_mw"]),
                     *(f"{method[row][label]:,}" if method[row][label] else "" for label in
                       ("cone", "shared", "inputs", "neither"))])
    rows.append(["total", f"{sum(values['count'] for values in per_row.values()):,}", "", "", "", "", "",
                 mw(sum(values["mw"] for values in per_row.values())), "100.0", "", "", "", ""])
    return table(
        "By unit", ["Unit", "Cells", "Registers mW", "Clock gates mW", "Other cells mW",
                    "Layout buffers mW", "Macros mW", "Total mW",
                    "%", "By cone", "Shared", "By inputs", "Neither"], rows,
        "Registers, clock gates and register files keep their hierarchical names, and the clock tree, hold "
        "cells and lockups are known by theirs. Every other cell goes to the unit that most of its output cone "
        "reaches through logic (By cone): registers' D pins, clock gates' enables and macro pins count for their "
        "unit, SE, SI, lockups and scan ports for scan, and each cell passed on the way shares its weight over "
        "what it reaches. A cone that reaches only ports or partition pins falls back on its inputs' drivers "
        "(By inputs), and a cell that reaches a unit neither way has its own row (Neither). Shared counts cells "
        "whose choice reached more than one unit. Layout buffers are the part of other cells that the layout "
        f"flow inserted (see the area by function). The macro_mw figure is that of {level.macro_text}.")


def clocks(level, registers):
    gated, groups = defaultdict(list), defaultdict(list)
    for name, (gate, toggles) in registers.items():
        if gate:
            gated[gate].append((name, toggles))
    for name, kind in level.roles.items():
        if kind == "gate":
            opened = min(1.0, level.rate(f"{name}.ENA")[1] + level.rate(f"{name}.SE")[1])
            groups[re.sub(r"\.u_icg$", "", re.sub(r"\[\d+\]", "[*]", name))].append((name, opened))
    rows = []
    for group, gates in sorted(groups.items()):
        toggles = [toggle for name, _ in gates for _, toggle in gated[name]]
        busiest = [max((toggle for _, toggle in gated[name]), default=0.0) for name, _ in gates]
        mean = lambda values: sum(values) / len(values) if values else 0.0
        rows.append([group, len(gates), len(toggles), f"{100 * mean([opened for _, opened in gates]):.1f}",
                     f"{100 * mean(toggles):.1f}", f"{100 * mean(busiest):.1f}",
                     f"{100 * mean([max(0.0, opened - most) for (_, opened), most in zip(gates, busiest)]):.1f}",
                     mw(sum(level.mw(name) for name, _ in gates)),
                     mw(sum(level.mw(register) for name, _ in gates for register, _ in gated[name]))])
    text = table(
        "Clock gates", ["Gates", "Count", "Registers", "Open %", "Register toggles %", "Busiest register %",
                        "Open, none toggling %", "Gates mW", "Registers mW"], rows,
        "Open is the share of cycles with ENA or SE high (SE is 0 in the workload). Register toggles is the "
        "mean share of cycles in which a gated register's output changes, Busiest register that share for the "
        "busiest register of each gate, and Open, none toggling the open share less the busiest register's, a "
        "lower bound on the cycles in which a gate opens with nothing to load.") if rows else ""

    rows = []
    for name in sorted(name for name, kind in level.roles.items() if kind == "macro"):
        energies = level.macros[level.module.instances[name][0]][1]
        if not energies:
            continue
        inputs = dict(level.pins[name]["input"])
        pin_mw = idle_mw = 0.0
        figures = []
        for pin, energy in sorted(energies.items()):
            if pin not in ENABLES:
                raise PowerError(f"{name}: no enable known for the clock pin {pin}")
            edges = level.rate(f"{name}.{pin}")[0]
            enabled = level.rate(f"{name}.{ENABLES[pin]}")[1]
            clocked = edges / level.rate(level.clock_root(inputs[pin])[0])[0]
            pin_mw += energy * edges * 1e-9
            # cycles in which the pin has its edges with the enable low
            if clocked > 0:
                idle_mw += energy * edges * 1e-9 * max(0.0, clocked - enabled) / clocked
            figures += [f"{clocked:.2f}", f"{100 * enabled:.1f}"]
        rows.append([name, *figures, mw(pin_mw), mw(idle_mw), mw(level.mw(name))])
    if rows:
        text += "\n" + table(
            "Register files' clocks", ["Register file", "rclk / clock", "ren_in %", "wclk / clock",
                                       "wen_in %", "Clock pins mW", "Idle mW", "Liberty mW"], rows,
            "Pin / clock is the share of the clock's edges that reach the pin. Idle mW is the pins' power in "
            "the cycles in which they have their edges with the read enable (rclk) or write enable (wclk) low.")

    trees = defaultdict(Counter)
    for name, kind in level.roles.items():
        if kind in ("tree", "htree"):
            trees[LABELS[kind], level.module.instances[name][0]].update({"count": 1, "mw": level.mw(name)})
    rows = [[tree, master.replace("_ASAP7_75t", ""), values["count"], mw(values["mw"])]
            for (tree, master), values in sorted(trees.items(), key=lambda item: (item[0][0], -item[1]["mw"]))]
    if rows:
        text += "\n" + table("Clock-tree cells", ["Tree", "Cell", "Count", "mW"], rows)

    by_row = defaultdict(Counter)
    for name, (gate, toggles) in registers.items():
        for row in (LABELS.get(level.unit(name), level.unit(name)), "all"):
            values = by_row[row]
            values.update({"count": 1, "gated": gate is not None, "mw": level.mw(name)})
            if toggles < IDLE:
                values.update({"idle": 1, "idle mw": level.mw(name)})
                if gate is None:
                    values.update({"ungated": 1, "ungated mw": level.mw(name)})
    rows = [[row, f"{v['count']:,}", f"{v['gated']:,}", mw(v["mw"]), f"{v['idle']:,}", mw(v["idle mw"]),
             f"{v['ungated']:,}", mw(v["ungated mw"])]
            for row, v in sorted(by_row.items(), key=lambda item: (item[0] == "all", -item[1]["mw"]))]
    return text + "\n" + table(
        "Registers by activity", ["Unit", "Registers", "Gated", "mW", "Idle", "Idle mW", "Idle, ungated",
                                  "Idle, ungated mW"], rows,
        f"Idle registers change their output in under {100 * IDLE:g}% of their clock's cycles.")


def area(level):
    function, drive = defaultdict(Counter), defaultdict(Counter)
    for name, kind in level.roles.items():
        if kind in ("fill", "macro"):
            continue
        master = level.module.instances[name][0]
        label = FUNCTIONS.get(kind)
        if label is None and re.match(r"(BUF|INV|CKINV)", master):
            label = "buffers and inverters, " + ("layout" if level.layout_buffer(name) else "synthesis")
        strength = DRIVE.search(master.split("_ASAP7")[0])
        if not strength:
            raise PowerError(f"{name}: no drive strength in {master}")
        for values in (function[label or "logic"], drive["x" + strength.group(1)]):
            values.update({"count": 1, "area": level.masters[master][0] * level.masters[master][1],
                           "mw": level.mw(name)})
    whole = sum(values["area"] for values in function.values())
    labels = ["flops and latches", "clock gates", "clock buffers", "hold cells", "buffers and inverters, synthesis",
              "buffers and inverters, layout", "logic"]
    row = lambda label, v: [label, f"{v['count']:,}", f"{v['area']:.1f}", share(v["area"], whole), mw(v["mw"])]
    rows = [row(label, function[label]) for label in labels] + [row("all", sum(function.values(), Counter()))]
    text = table("Cell area by function", ["Function", "Cells", "Area um2", "%", "mW"], rows,
                 "Standard cells without fill, decap and taps. Layout buffers are those that the layout flow "
                 "inserted and named: rebuffer, load_slew and max_length for repair, input and output at ports. "
                 f"Sign-off's cell_area_um2 is {level.figures['cell_area_um2']:.1f}.")
    value = lambda key: float(key[1:].replace("p", "0.", 1) if key[1] == "p" else key[1:].replace("p", "."))
    rows = [row(key, drive[key]) for key in sorted(drive, key=value)]
    return text + "\n" + table("Cell area by drive strength", ["Drive", "Cells", "Area um2", "%", "mW"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", help="sign-off's output folder of the level")
    parser.add_argument("--power", help="default: SIGNOFF/power")
    parser.add_argument("--activity", help="default: SIGNOFF/activity/activity.tcl")
    parser.add_argument("--report", help="default: SIGNOFF/report.json")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--lef", action="append", help="standard-cell LEFs (default: the platform's)")
    parser.add_argument("--out", help="default: standard output")
    args = parser.parse_args()
    for option, default in (("power", "power"), ("activity", "activity/activity.tcl"), ("report", "report.json")):
        if getattr(args, option) is None:
            if args.signoff is None:
                parser.error(f"--{option} or --signoff is needed")
            setattr(args, option, os.path.join(args.signoff, default))
    try:
        level = Level(args)
        title = f"Power of {level.top}"
        text = "\n".join([
            title, "=" * len(title), "",
            f"Sign-off's power check gave {level.total_item}, over {level.figures['workload_ns']:.1f} ns of "
            f"workload. Instances are read from {args.power}/instances.tsv, activity from {args.activity} and "
            f"the netlist from {args.netlist}.", "",
            by_class(level), by_unit(level), clocks(level, level.registers()), area(level)])
    except (PowerError, NetlistError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"FAIL power report: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as output:
            output.write(text)
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
