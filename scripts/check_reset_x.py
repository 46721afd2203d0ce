#!/usr/bin/env python3
"""Judge the four-state reset run: the simulator's exit status and the bench's closing line."""
import argparse
import re
import sys

from figures import Judge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    args = parser.parse_args()

    judge = Judge("four-state reset")
    try:
        text = open(args.log).read()
    except OSError as error:
        judge.fail(f"{args.log}: {error.strerror}")
        return judge.finish()
    for line in re.findall(r"^ERROR: .*$", text, re.M)[:5]:
        print(f"    {line}")
    found = re.search(r"^reset x: (\d+) unknown control outputs in (\d+) cycles after reset, (\d+) forwarded$", text, re.M)
    if not found:
        judge.fail("the bench's closing line is missing (the run stopped early)")
    else:
        unknown, cycles, forwarded = (int(value) for value in found.groups())
        judge.limit(f"{unknown} unknown control outputs in {cycles} cycles after reset, "
                    f"{forwarded} forwarded requests", unknown == 0)
    if args.status != 0:
        judge.fail(f"the simulator exited with {args.status}")
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
