#!/usr/bin/env python3
"""Judge the plane's flat timing at each corner from the figures of the flat session."""
import argparse
import sys

from figures import Judge, judge_inputs, read_figures

CLASSES = ["top_to_partition", "partition_to_top", "partition_to_partition", "within_partition", "within_top"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder holding CORNER.figures")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--partial", required=True, help="the session's note of stand-in inputs")
    args = parser.parse_args()

    judge = Judge("flat timing")
    for corner in args.corners:
        figures = read_figures(judge, f"{args.figures}/{corner}.figures")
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

        # worst path of each class
        for side, name in (("max", "setup"), ("min", "hold")):
            for kind in CLASSES:
                path = figures.paths.get(f"{side} {kind}")
                if path is None:
                    judge.fail(f"{corner} {name} {kind}: no line in the figures")
                elif path == "none":
                    print(f"    {corner} {name:5} {kind:23} no path")
                else:
                    slack, count, start_level, end_level, start, end = path
                    print(f"    {corner} {name:5} {kind:23} {slack:9.1f} ps {count:6d} failing  "
                          f"{start_level} to {end_level}: {start} -> {end}")
    judge_inputs(judge, args.partial)
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
