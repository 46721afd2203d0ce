#!/usr/bin/env python3
"""Judge the plane's flat timing at each corner from the figures of the flat session."""
import argparse
import sys

from figures import Judge, judge_inputs, read_figures

CLASSES = ["top_to_partition", "partition_to_top", "partition_to_partition", "within_partition", "within_top"]
SCAN_CLASSES = [f"scan_{kind}" for kind in CLASSES]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder holding CORNER.figures, or MODE.CORNER.figures")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--chains", type=int, default=10, help="scan chains of the plane, the last on ahb_clk")
    parser.add_argument("--partial", required=True, help="the session's note of stand-in inputs")
    args = parser.parse_args()

    shift = args.mode == "shift"
    judge = Judge("flat timing" if not shift else "flat timing in shift")
    for corner in args.corners:
        name = f"{corner}.figures" if not shift else f"shift.{corner}.figures"
        figures = read_figures(judge, f"{args.figures}/{name}")
        if figures is None:
            continue
        print(f"{corner}: top netlist {figures.text('top_netlist')}, top parasitics {figures.text('top_spef')}")
        if figures.text("partitions") != "8":
            judge.fail(f"{corner}: {figures.text('partitions')} partition instances linked, expected 8")
        for name in ("setup", "hold"):
            wns = figures.number(f"{name}_wns_ps")
            tns = figures.number(f"{name}_tns_ps")
            if wns is not None and tns is not None:
                judge.limit(f"{corner} {name} WNS {wns:.1f} ps TNS {tns:.1f} ps", wns >= 0.0)

        # shift holds every clock gate open and every scan flop shifting
        if shift:
            if figures.text("mode") != "shift":
                judge.fail(f"{corner}: the figures are of mode {figures.text('mode')}, not shift")
            for key, what in (("clock_gates_open", "clock gates open"), ("scan_enables_high", "scan flops shifting"),
                              ("spare_flops_held_low", "spare flops held out of shift")):
                counts = figures.text(key).split()
                if len(counts) != 2 or not all(count.isdigit() for count in counts):
                    judge.fail(f"{corner}: {key} is {figures.text(key)!r}, not two counts")
                    continue
                held, total = map(int, counts)
                spare = key == "spare_flops_held_low"
                judge.limit(f"{corner} {what} {held} of {total}", (spare or total > 0) and held == total)

        # worst path of each class, and in shift of each class's scan hops, which the shift mode
        # must find in every class
        kinds = CLASSES + (SCAN_CLASSES if shift else [])
        width = max(len(kind) for kind in kinds)
        for side, name in (("max", "setup"), ("min", "hold")):
            for kind in kinds:
                path = figures.paths.get(f"{side} {kind}")
                if path is None:
                    judge.fail(f"{corner} {name} {kind}: no line in the figures")
                elif path == "none":
                    if shift:
                        judge.fail(f"{corner} {name} {kind}: no path found")
                    else:
                        print(f"    {corner} {name:5} {kind:{width}} no path")
                else:
                    slack, count, start_level, end_level, start, end = path
                    print(f"    {corner} {name:5} {kind:{width}} {slack:9.1f} ps {count:6d} failing  "
                          f"{start_level} to {end_level}: {start} -> {end}")
                    if slack < 0.0:
                        judge.fail(f"{corner} {name} {kind} {slack:.1f} ps, {count} failing, {start} -> {end}")

        # scan ports, each on its chain's clock
        if shift:
            for chain in range(args.chains):
                clock = "ahb_clk" if chain == args.chains - 1 else "core_clk"
                for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                    for side, name in (("max", "setup"), ("min", "hold")):
                        found = figures.ports.get(f"{side} {port}")
                        if found is None:
                            judge.fail(f"{corner} {name} {port}: no line in the figures")
                            continue
                        if found == "none":
                            judge.fail(f"{corner} {name} {port}: no path found")
                            continue
                        slack, launch, capture, start, end = found
                        print(f"    {corner} {name:5} {port:12} {slack:9.1f} ps  {launch} to {capture}: {start} -> {end}")
                        if slack < 0.0:
                            judge.fail(f"{corner} {name} {port} {slack:.1f} ps, {start} -> {end}")
                        if launch != clock or capture != clock:
                            judge.fail(f"{corner} {name} {port}: launched by {launch} and captured by {capture}, "
                                       f"not by {clock}")
    judge_inputs(judge, args.partial)
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
