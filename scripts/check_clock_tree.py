#!/usr/bin/env python3
"""Judge the plane's clock from the flat session: tap spread, insertion and flat skew at each corner."""
import argparse
import sys

from figures import Judge, judge_inputs, read_figures

TAPS = [f"u_port{index}" for index in range(8)] + ["top"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder holding CORNER.figures")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--spread", type=float, default=20.0, help="tap spread limit, ps")
    parser.add_argument("--insertion", type=float, default=600.0, help="root-to-flop insertion limit, ps")
    parser.add_argument("--skew", type=float, default=100.0, help="flat skew limit, ps")
    parser.add_argument("--partial", required=True, help="the session's note of stand-in inputs")
    args = parser.parse_args()

    judge = Judge("clock tree")
    for corner in args.corners:
        figures = read_figures(judge, f"{args.figures}/{corner}.figures")
        if figures is None:
            continue
        print(f"{corner}: top netlist {figures.text('top_netlist')}, top parasitics {figures.text('top_spef')}")

        # taps
        arrivals = {}
        for tap in TAPS:
            found = figures.taps.get(tap)
            if found is None:
                judge.fail(f"{corner} tap {tap}: no line in the figures")
            elif found[1] is None:
                judge.fail(f"{corner} tap {tap}: not found ({found[0]})")
            else:
                arrivals[tap] = found[0]
                print(f"    {corner} tap {tap:8} {found[0]:8.1f} ps  {found[1]}")
        if len(arrivals) == len(TAPS):
            spread = max(arrivals.values()) - min(arrivals.values())
            judge.limit(f"{corner} tap spread {spread:.1f} ps (limit {args.spread:g})", spread <= args.spread)
        else:
            judge.fail(f"{corner} tap spread: {len(arrivals)} of {len(TAPS)} taps found")

        # insertion and skew of each clock
        if "core_clk" not in figures.clocks:
            judge.fail(f"{corner}: no figures for core_clk")
        for clock, kinds in sorted(figures.clocks.items()):
            if not kinds or "insertion" not in kinds or "skew" not in kinds:
                judge.fail(f"{corner} {clock}: no flops found")
                continue
            count, insertion, where = kinds["insertion"]
            judge.limit(f"{corner} {clock} insertion {insertion:.1f} ps (limit {args.insertion:g}) over {count} flops",
                        insertion <= args.insertion)
            print(f"      latest at {where[0]}")
            count, skew, where = kinds["skew"]
            judge.limit(f"{corner} {clock} skew {skew:.1f} ps (limit {args.skew:g})", skew <= args.skew)
            print(f"      earliest {where[1]} ps at {where[0]}, latest {where[3]} ps at {where[2]}")
    judge_inputs(judge, args.partial)
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
