#!/usr/bin/env python3
"""Shares of the plane's cells: SLVT cells by count, or hold buffers by area, per level and for the whole plane."""
import argparse
import re
import sys

from figures import Judge
from layout import LayoutError, logic_cells, read_def, read_lef

# hold repair names each buffer it inserts hold<N>
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")


def level_cells(judge, masters, path, before_path, blocks):
    """Logic cells of one level, and the hold buffers among them that the layout before repair lacks."""
    _die, components = read_def(path)
    cells = logic_cells(components, masters, path, blocks)
    before = set()
    if before_path:
        _die, earlier = read_def(before_path)
        before = set(earlier)
        named = sorted(name for name in before if HOLD_NAME.match(name))
        if named:
            judge.fail(f"{before_path} already has {len(named)} cells named as hold buffers, such as {named[0]}")
    hold = {}
    for name, (master, area) in cells.items():
        if HOLD_NAME.match(name) and name not in before:
            if not BUFFER_MASTER.match(master):
                judge.fail(f"{path}: {name} is named as a hold buffer but is a {master}")
            hold[name] = (master, area)
    return cells, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--share", choices=["slvt", "hold"], required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-before", help="the partition's layout before hold repair")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-before", help="the top's layout before hold repair")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--block", default="chp_port", help="the partition's name as a cell of the top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--partial", default="", help="why the top's layout is not the final one")
    args = parser.parse_args()

    judge = Judge("SLVT share" if args.share == "slvt" else "hold-buffer share")
    masters = read_lef(args.lef)
    try:
        partition, partition_hold = level_cells(judge, masters, args.partition_def, args.partition_before, ())
        top, top_hold = level_cells(judge, masters, args.top_def, args.top_before, (args.block,))
    except LayoutError as error:
        judge.fail(str(error))
        return judge.finish()

    levels = [("partition", partition, partition_hold, 1), ("top", top, top_hold, 1)]
    if args.share == "slvt":
        total_cells = total_slvt = 0
        for level, cells, _hold, _copies in levels:
            slvt = sum(1 for master, _area in cells.values() if master.endswith("_ASAP7_75t_SL"))
            print(f"    {level}: {slvt} of {len(cells)} cells SLVT, {100.0 * slvt / max(len(cells), 1):.2f}%")
        for cells, copies in ((partition, args.copies), (top, 1)):
            total_cells += copies * len(cells)
            total_slvt += copies * sum(1 for master, _area in cells.values() if master.endswith("_ASAP7_75t_SL"))
        if not total_cells:
            judge.fail("no cells found")
        else:
            share = 100.0 * total_slvt / total_cells
            judge.limit(f"plane SLVT {share:.2f}% of {total_cells} cells (limit {args.limit:g}%)", share <= args.limit)
    else:
        total_area = total_hold = 0.0
        for level, cells, hold, _copies in levels:
            area = sum(area for _master, area in cells.values())
            hold_area = sum(area for _master, area in hold.values())
            share = 100.0 * hold_area / area if area else 100.0
            judge.limit(f"{level} hold buffers {share:.2f}% of {area:.1f} um2 ({len(hold)} buffers, "
                        f"limit {args.limit:g}%)", share < args.limit)
        for cells, hold, copies in ((partition, partition_hold, args.copies), (top, top_hold, 1)):
            total_area += copies * sum(area for _master, area in cells.values())
            total_hold += copies * sum(area for _master, area in hold.values())
        share = 100.0 * total_hold / total_area if total_area else 100.0
        judge.limit(f"plane hold buffers {share:.2f}% of {total_area:.1f} um2 (limit {args.limit:g}%)",
                    share < args.limit)
    if args.partial:
        judge.fail(f"not the final layout: {args.partial}")
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
