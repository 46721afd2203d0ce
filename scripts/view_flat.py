"""Compare hold slack on the partitions' views with flat timing, endpoint by endpoint.

For every top endpoint whose worst hold path starts in a partition, the slack that the top reads on
the partitions' timing views (scripts/views_timing.tcl with VIEW_ENDPOINTS) is set against the slack
of the flat session over both netlists (scripts/flat_timing.tcl, CORNER.endpoints). A positive
difference means the views are optimistic. Every line of both files must parse, and the two must
share endpoints, or the comparison fails.
"""
import argparse
import sys


def read(path, fields):
    rows = {}
    for number, line in enumerate(open(path), 1):
        parts = line.split()
        if len(parts) != fields:
            sys.exit(f"FAIL: {path}:{number}: line not understood: {line.rstrip()}")
        try:
            slack = float(parts[-1])
        except ValueError:
            sys.exit(f"FAIL: {path}:{number}: slack not a number: {line.rstrip()}")
        rows[parts[-3]] = (parts[-2], slack) if fields == 3 else (parts[0], parts[2], slack)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="endpoint, startpoint, slack from the views")
    parser.add_argument("--flat", required=True, help="class, endpoint, startpoint, slack from the flat session")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    views = read(args.views, 3)
    flat = {end: row for end, row in read(args.flat, 4).items() if row[0] == "partition_to_top"}
    common = sorted(set(views) & set(flat))
    if not common:
        sys.exit("FAIL: no endpoint is in both files")
    differences = sorted((views[end][1] - flat[end][2], end) for end in common)
    values = [d for d, _ in differences]
    print(f"endpoints: {len(views)} on the views, {len(flat)} flat, {len(common)} in both")
    print(f"views minus flat, ps: min {values[0]:+.2f} median {values[len(values) // 2]:+.2f} "
          f"max {values[-1]:+.2f}")
    for bound in (0, 5, 10, 15, 20):
        print(f"views optimistic by more than {bound} ps: {sum(1 for d in values if d > bound)}")
    print(f"worst hold slack: views {min(v[1] for v in views.values()):+.2f}, "
          f"flat {min(f[2] for f in flat.values()):+.2f}")
    print("most optimistic endpoints (difference, views, flat, endpoint, flat startpoint):")
    for difference, end in reversed(differences[-args.worst:]):
        print(f"  {difference:+7.2f} {views[end][1]:+8.2f} {flat[end][2]:+8.2f} {end} {flat[end][1]}")
    print("lowest flat slack (difference, views, flat, endpoint):")
    for end in sorted(common, key=lambda e: flat[e][2])[:args.worst]:
        print(f"  {views[end][1] - flat[end][2]:+7.2f} {views[end][1]:+8.2f} {flat[end][2]:+8.2f} {end}")


if __name__ == "__main__":
    main()
