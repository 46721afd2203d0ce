#!/usr/bin/env python3
"""Partition utilization from its own layout, and the channels between neighbouring partitions in the top's layout."""
import argparse
import sys

from figures import Judge
from layout import LayoutError, read_def, read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel, um")
    parser.add_argument("--partial", default="", help="why the top's layout is not the final one")
    args, _ = parser.parse_known_args()

    judge = Judge("utilization and channels")
    masters = read_lef(args.lef)
    try:
        die, components = read_def(args.partition_def)
        top_die, top_components = read_def(args.top_def)
    except LayoutError as error:
        judge.fail(str(error))
        return judge.finish()

    # partition utilization: cells, taps and macros over the die, fill and decap left out
    area = 0.0
    for name, (master, *_place) in components.items():
        if master not in masters:
            judge.fail(f"no LEF for {master} ({name})")
            continue
        width, height, kind = masters[master]
        if not kind.startswith("CORE SPACER"):
            area += width * height
    width, height = die[2] - die[0], die[3] - die[1]
    utilization = 100.0 * area / (width * height)
    judge.limit(f"partition utilization {utilization:.3f}% (target {args.utilization:g} +- {args.tolerance:g})",
                abs(utilization - args.utilization) <= args.tolerance)

    # partitions in the top, with the outline of the partition's own layout
    boxes = {}
    for name, (master, x, y, orient) in top_components.items():
        if master != "chp_port":
            continue
        if x is None:
            judge.fail(f"{name} is not placed")
            continue
        if orient not in ("N", "S", "FN", "FS"):
            judge.fail(f"{name} is turned ({orient}), so its outline is not the partition's")
        boxes[name] = (x, y, x + width, y + height)
    if len(boxes) != 8:
        judge.fail(f"{len(boxes)} partitions found in {args.top_def}, expected 8")

    # neighbours: side by side, overlapping in y; the channel is the gap between them
    others = []
    for name, (master, x, y, orient) in top_components.items():
        if master == "chp_port" or x is None:
            continue
        if master not in masters:
            judge.fail(f"no LEF for {master} ({name})")
            continue
        cell_width, cell_height, kind = masters[master]
        others.append((name, x, y, x + cell_width, y + cell_height))
    ordered = sorted(boxes.items(), key=lambda item: (item[1][1], item[1][0]))
    channels = 0
    widest = 0.0
    for left_name, left in ordered:
        right_name, right = None, None
        for name, box in ordered:
            overlap = min(left[3], box[3]) - max(left[1], box[1])
            if box[0] >= left[2] and overlap > 0 and (right is None or box[0] < right[0]):
                right_name, right = name, box
        if right is None:
            continue
        channels += 1
        gap = right[0] - left[2]
        widest = max(widest, gap)
        channel = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
        inside = [cell for cell in others if cell[1] < channel[2] and channel[0] < cell[3]
                  and cell[2] < channel[3] and channel[1] < cell[4]]
        print(f"    channel {left_name}-{right_name}: {gap:.2f} um, {len(inside)} cells")
        if gap > args.channel:
            judge.fail(f"channel {left_name}-{right_name} is {gap:.2f} um, over {args.channel:g}")
        if inside:
            judge.fail(f"channel {left_name}-{right_name} holds {len(inside)} cells, such as {inside[0][0]}")
    # five partitions in the south row and three in the north give six channels
    if channels != 6:
        judge.fail(f"{channels} channels found, expected 6")
    judge.limit(f"widest channel {widest:.2f} um (limit {args.channel:g}) over {channels} channels",
                widest <= args.channel)
    if args.partial:
        judge.fail(f"not the final layout: {args.partial}")
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
