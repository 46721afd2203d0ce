#!/usr/bin/env python3
"""Scan chains of a netlist: trace each from its scan_in to its scan_out, then write a shift testbench.

trace: prints each chain's length and polarity and writes chains.json; fails on a chain that is
missing, branches or ends elsewhere, and with --balance on chains of unequal length. judge: reads
the simulation's log against chains.json.
"""
import argparse
import json
import re
import sys

from figures import Judge
from netlist import NetlistError, read_netlist

REPEATER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LOCKUP = re.compile(r"^DLL")
SPARE = "spare_"
PARTITION = "chp_port"


class Level:
    """Loads of each net bit of one module, with the chains of the partition it instantiates."""

    def __init__(self, module, partition_chains):
        self.module = module
        self.partition_chains = partition_chains
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if master == PARTITION:
                        width = len(bits)
                        port_bit = f"{pin}[{width - 1 - position}]" if width > 1 or pin in ("scan_in", "scan_out") else pin
                        self.loads.setdefault(bit, []).append((name, master, port_bit))
                    else:
                        self.loads.setdefault(bit, []).append((name, master, pin))
        for targets, sources in module.assigns:
            for target, source in zip(targets, sources):
                self.loads.setdefault(source, []).append(("assign", "assign", target))

    def output_of(self, name, pin):
        master, pins = self.module.instances[name]
        bits = pins.get(pin)
        if not bits:
            raise NetlistError(f"{name} ({master}) has no net on {pin}")
        return bits[0]

    def partition_output(self, name, port_bit):
        _master, pins = self.module.instances[name]
        found = re.fullmatch(r"(\w+)\[(\d+)\]", port_bit)
        bits = pins[found.group(1)]
        return bits[len(bits) - 1 - int(found.group(2))]

    def next_stop(self, net):
        """The one chain element that a net reaches through repeaters, with the inversions on the way."""
        found = []
        seen = {net}
        frontier = [(net, 0)]
        while frontier:
            bit, parity = frontier.pop()
            for name, master, pin in self.loads.get(bit, []):
                if master == "assign":
                    if pin not in seen:
                        seen.add(pin)
                        frontier.append((pin, parity))
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        found.append(("out", pin, parity))
                    continue
                if master == PARTITION:
                    if pin.startswith("scan_in"):
                        found.append(("partition", (name, pin), parity))
                    continue
                if (REPEATER.match(master) or INVERTER.match(master)) and pin == "A":
                    child = self.output_of(name, "Y")
                    if child not in seen:
                        seen.add(child)
                        frontier.append((child, parity ^ (1 if INVERTER.match(master) else 0)))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, parity))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("latch", name, parity))
            if re.fullmatch(r"scan_out\[\d+\]", bit) and self.module.ports.get("scan_out") == "output":
                found.append(("out", bit, parity))
        return found

    def trace(self, chain):
        """{length, invert, end, flops} of the chain that starts at scan_in[chain]."""
        net = f"scan_in[{chain}]"
        length, invert, flops, path = 0, 0, [], []
        visited = set()
        while True:
            stops = self.next_stop(net)
            if not stops:
                raise NetlistError(f"chain {chain}: {net} reaches no scan flop, lockup latch or scan output "
                                   f"after {length} flops")
            if len(stops) > 1:
                raise NetlistError(f"chain {chain}: {net} branches to {', '.join(str(stop[1]) for stop in stops[:4])}")
            kind, where, parity = stops[0]
            invert ^= parity
            if where in visited:
                raise NetlistError(f"chain {chain}: loops back to {where}")
            visited.add(where if isinstance(where, str) else where[0] + where[1])
            if kind == "out":
                end = int(re.search(r"\[(\d+)\]", where).group(1))
                return {"length": length, "invert": invert, "end": end, "flops": flops, "path": path}
            if kind == "flop":
                length += 1
                invert ^= 1
                flops.append(where)
                net = self.output_of(where, "QN")
            elif kind == "latch":
                net = self.output_of(where, "Q")
            else:
                name, port_bit = where
                inner = int(re.search(r"\[(\d+)\]", port_bit).group(1))
                chain_inside = self.partition_chains[str(inner)]
                length += chain_inside["length"]
                invert ^= chain_inside["invert"]
                path.append(f"{name}:{inner}")
                net = self.partition_output(name, f"scan_out[{chain_inside['end']}]")


def trace_command(args):
    judge = Judge(f"scan chains traced in {args.top}")
    try:
        modules = read_netlist(args.netlist)
        partition_chains = {}
        if args.partition_chains:
            partition_chains = json.load(open(args.partition_chains))["chains"]
        module = modules[args.top]
    except (NetlistError, OSError, KeyError, ValueError) as error:
        judge.fail(f"cannot read the netlist or the partition's chains: {error}")
        return judge.finish()

    level = Level(module, partition_chains)
    width = int(module.widths.get("scan_in", ("0", "0"))[0]) + 1
    chains = {}
    for chain in range(width):
        try:
            found = level.trace(chain)
        except NetlistError as error:
            judge.fail(str(error))
            continue
        if found["end"] != chain:
            judge.fail(f"chain {chain} ends at scan_out[{found['end']}]")
        chains[str(chain)] = {key: found[key] for key in ("length", "invert", "end")}
        through = f" through {' '.join(found['path'])}" if found["path"] else ""
        print(f"    chain {chain}: {found['length']} flops, {'inverting' if found['invert'] else 'plain'}, "
              f"own flops {len(found['flops'])}{through}")

    # every scan flop of this level sits on exactly one chain, and every spare flop on none
    own = [name for chain in range(width) for name in (level.trace(chain)["flops"] if str(chain) in chains else [])]
    spares = {name for name, (master, _pins) in module.instances.items() if FLOP.match(master) and name.startswith(SPARE)}
    scan_flops = {name for name, (master, _pins) in module.instances.items() if SCAN_FLOP.match(master)} - spares
    other_flops = sum(1 for name, (master, _pins) in module.instances.items()
                      if FLOP.match(master) and not SCAN_FLOP.match(master) and name not in spares)
    if len(own) != len(set(own)):
        judge.fail("a scan flop sits on two chains")
    stitched_spares = spares & set(own)
    if stitched_spares:
        judge.fail(f"{len(stitched_spares)} spare flops sit on a chain, such as {min(stitched_spares)}")
    missing = scan_flops - set(own)
    judge.limit(f"{len(chains)} of {width} chains traced, {len(set(own) - spares)} of {len(scan_flops)} scan flops on them "
                f"({other_flops} flops without scan, {len(spares)} spare flops left out)", not missing and len(chains) == width)

    if args.balance is not None:
        judge_balance(judge, chains, [chain for chain in range(width) if chain not in args.apart], args.balance)
    json.dump({"top": args.top, "width": width, "chains": chains}, open(args.out, "w"), indent=1)
    return judge.finish()


def judge_balance(judge, chains, balanced, percent):
    """The chains that are not kept apart must lie within a percentage of their mean length."""
    named = f"chains {balanced[0]} to {balanced[-1]}" if balanced == list(range(balanced[0], balanced[-1] + 1)) \
        else "chains " + ", ".join(str(chain) for chain in balanced)
    untraced = [chain for chain in balanced if str(chain) not in chains]
    if untraced:
        judge.fail(f"{named}: balance not judged, chain {untraced[0]} is untraced")
        return
    lengths = [chains[str(chain)]["length"] for chain in balanced]
    mean = sum(lengths) / len(lengths)
    if not mean:
        judge.fail(f"{named}: no flops on them")
        return
    low, high = (100.0 * (length - mean) / mean for length in (min(lengths), max(lengths)))
    judge.limit(f"{named} within {percent:g}% of their mean of {mean:.1f} flops: {min(lengths)} to {max(lengths)} "
                f"({low:+.2f}% to {high:+.2f}%)", max(-low, high) <= percent)


def bench_command(args):
    """A testbench that shifts a random pattern through every traced chain and logs what comes out."""
    chains = json.load(open(args.chains))
    module = read_netlist(args.netlist)[chains["top"]]
    width = chains["width"]
    longest = max([chain["length"] for chain in chains["chains"].values()] + [0])
    total = longest + args.pattern + 4
    connections = []
    for port, kind in sorted(module.ports.items()):
        if kind != "input":
            connections.append(f"    .{port}()")
            continue
        if port.endswith("clk"):
            value = "clock"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    connections = [line if not line.startswith("    .scan_out") else "    .scan_out(scan_out)" for line in connections]
    lengths = ", ".join(str(chains["chains"].get(str(chain), {"length": -1})["length"]) for chain in range(width))
    inverts = ", ".join(str(chains["chains"].get(str(chain), {"invert": 0})["invert"]) for chain in range(width))
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {width};
  localparam int TOTAL = {total};
  localparam int PATTERN = {args.pattern};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][TOTAL];
  bit seen [CHAINS][TOTAL];

  {chains["top"]} dut (
{(","+chr(10)).join(connections)}
  );

  always #5 clock = ~clock;

  initial begin
    int unsigned seed;
    seed = {args.seed};
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < TOTAL; cycle++) begin
        sent[chain][cycle] = 1'($urandom(seed));
        seed = seed * 1103515245 + 12345;
      end
    end

    // drive each bit in the low phase, read the chain ends in the high phase
    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      @(negedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][cycle];
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;
      errors = 0;
      found = -1;
      if (LENGTH[chain] < 0) begin
        $display("chain %0d untraced", chain);
        continue;
      end
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (seen[chain][bit_index + LENGTH[chain]] != (sent[chain][bit_index] ^ INVERT[chain])) errors++;
      end
      // where the pattern came out instead, for the log
      for (int delay = 0; delay + PATTERN <= TOTAL && found < 0; delay++) begin
        for (int invert = 0; invert < 2 && found < 0; invert++) begin
          int wrong;
          wrong = 0;
          for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
            if (seen[chain][bit_index + delay] != (sent[chain][bit_index] ^ 1'(invert))) wrong++;
          end
          if (wrong == 0) found = 2 * delay + invert;
        end
      end
      if (errors == 0)
        $display("chain %0d shifted length %0d invert %0d", chain, LENGTH[chain], INVERT[chain]);
      else if (found >= 0)
        $display("chain %0d wrong %0d bits; came out after %0d cycles, invert %0d", chain, errors, found / 2, found % 2);
      else
        $display("chain %0d wrong %0d bits; the pattern never came out", chain, errors);
    end
    $display("scan shift done");
    $finish;
  end
endmodule
"""
    open(args.out, "w").write(bench)

    # an instance named like a net is refused by Verilator, so the copy that it reads renames it
    clashes = set(module.instances) & (module.wires | set(module.ports))
    text = open(args.netlist).read()
    if clashes:
        print(f"note: {len(clashes)} instances share a net's name, such as {sorted(clashes)[0]}; "
              f"they are renamed in {args.netlist_copy}")
        pattern = re.compile(r"^(\s*\S+\s+)(\\?)(" + "|".join(re.escape(name) for name in sorted(clashes)) + r")(\s*\()", re.M)
        text = pattern.sub(lambda found: f"{found.group(1)}{found.group(2)}instance_{found.group(3)}{found.group(4)}", text)
    open(args.netlist_copy, "w").write(text)

    # models the Liberty leaves out: clock gates from the project's model, and empty fill, decap and taps
    have = set(re.findall(r"^module\s+(\S+?)\s*\(", open(args.models).read(), re.M))
    used = set()
    for path in [args.netlist] + args.more:
        for module in read_netlist(path).values():
            used.update(master for master, _pins in module.instances.values())
    gate = open(args.clock_gate).read()
    gate_name = re.search(r"^module\s+(\w+)", gate, re.M).group(1)
    extra = []
    for master in sorted(used - have - set(read_netlist(args.netlist)) - {PARTITION}):
        if master.startswith("ICG"):
            extra.append(gate.replace(gate_name, master))
        elif re.match(r"^(FILLER|DECAP|TAPCELL)", master):
            extra.append(f"module {master}();\nendmodule\n")
        elif not master.startswith("fakeregfile"):
            print(f"FAIL scan shift bench: no model for {master}")
            return 1
    open(args.extra, "w").write("\n".join(extra))
    return 0


def judge_command(args):
    chains = json.load(open(args.chains))
    judge = Judge(f"scan shift of {chains['top']}")
    try:
        log = open(args.log).read().splitlines()
    except OSError as error:
        judge.fail(f"{args.log}: {error.strerror}")
        return judge.finish()
    if "scan shift done" not in log:
        judge.fail("the simulation did not finish")
    shifted = 0
    for chain in range(chains["width"]):
        lines = [line for line in log if line.startswith(f"chain {chain} ")]
        if len(lines) != 1:
            judge.fail(f"chain {chain}: {len(lines)} result lines in the log")
        elif " shifted " in lines[0]:
            shifted += 1
            print(f"    {lines[0]}")
        else:
            judge.fail(lines[0])
    judge.limit(f"{shifted} of {chains['width']} chains shifted with the traced length and polarity",
                shifted == chains["width"])
    if args.trace_failed:
        judge.fail("the trace failed, see above")
    if args.partial:
        judge.fail(f"not the final netlist: {args.partial}")
    return judge.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--partition-chains", help="chains.json of the partition, for a top that instantiates it")
    trace.add_argument("--out", required=True)
    trace.add_argument("--balance", type=float, help="percentage of their mean length within which the chains must lie")
    trace.add_argument("--apart", type=int, nargs="*", default=[], help="chains left out of the balance")
    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--pattern", type=int, default=200)
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--out", required=True)
    bench.add_argument("--models", required=True, help="cell models made from the Liberty")
    bench.add_argument("--clock-gate", required=True, help="the clock gate's model, copied for each ICG cell")
    bench.add_argument("--more", nargs="*", default=[], help="other netlists of the design")
    bench.add_argument("--extra", required=True, help="file for the models written here")
    bench.add_argument("--netlist-copy", required=True, help="the netlist as the simulator reads it")
    judge = commands.add_parser("judge")
    judge.add_argument("--chains", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--partial", default="", help="why the netlist is not the final one")
    judge.add_argument("--trace-failed", action="store_true", help="the trace failed, on a chain or a judgment")
    args = parser.parse_args()
    return {"trace": trace_command, "bench": bench_command, "judge": judge_command}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
