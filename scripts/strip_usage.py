"""Use of each routing layer's free track length in the port-buffer strips, window by window, from the routed DEF."""
import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# the platform's preferred directions
HORIZONTAL = {"M2", "M4", "M6"}


class DefError(Exception):
    pass


def read_def(path, block):
    units = None
    die = None
    tracks = {}
    partitions = []
    signal = defaultdict(list)
    supply = defaultdict(list)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("TRACKS"):
                    words = stripped.split()
                    layer = words[words.index("LAYER") + 1]
                    # the preferred direction's tracks: horizontal layers have tracks at fixed Y
                    axis = words[1]
                    if (layer in HORIZONTAL) == (axis == "Y"):
                        tracks.setdefault(layer, []).append((int(words[2]), int(words[4]), int(words[6])))
                elif stripped.startswith("COMPONENTS"):
                    section = "components"
                elif stripped.startswith("SPECIALNETS"):
                    section = "specialnets"
                elif stripped.startswith("NETS"):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found and found.group(2) == block:
                    partitions.append((found.group(1), int(found.group(3)), int(found.group(4)), found.group(5)))
            elif section in ("nets", "specialnets"):
                wires(text, signal if section == "nets" else supply, section == "specialnets")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    missing = [layer for layer in LAYERS if layer not in tracks]
    if missing:
        raise DefError(f"{path}: no preferred tracks for {missing}")
    if not partitions:
        raise DefError(f"{path}: no instance of {block}")
    return units, die, tracks, partitions, signal, supply


def wires(text, shapes, special):
    """Add each straight piece of a routed net as (x1, y1, x2, y2, half width) on its layer."""
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] not in LAYERS + ["M1", "M8", "M9"]:
            continue
        layer = words[0]
        half = int(words[1]) // 2 if special and len(words) > 1 and words[1].isdigit() else 0
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                index = words.index(")", index) + 1
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), half))


def overlap(low, high, start, end):
    return max(0, min(high, end) - max(low, start))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--block", default="chp_port")
    parser.add_argument("--window", type=float, default=10.8, help="window along x, um")
    parser.add_argument("--size", type=float, default=98.82, help="the partition's side, um")
    args = parser.parse_args()
    try:
        units, die, tracks, partitions, signal, supply = read_def(args.def_path, args.block)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL strip usage: {error}")
        return 1
    window = round(args.window * units)
    size = round(args.size * units)
    worst = {}
    print(f"{'strip':8} {'window um':>14} " + " ".join(f"{layer:>6}" for layer in LAYERS))
    for name, x, y, orient in sorted(partitions):
        # a south partition stands upright with its link edge down, a north one mirrored with it up
        if orient == "N":
            strip_low, strip_high = die[1], y
        elif orient == "FS":
            strip_low, strip_high = y + size, die[3]
        else:
            print(f"FAIL strip usage: {name} stands in orientation {orient}")
            return 1
        for start in range(x, x + size - window // 2, window):
            end = start + window
            cells = []
            for layer in LAYERS:
                step = min(pattern[2] for pattern in tracks[layer]) if len(tracks[layer]) == 1 else \
                    min(abs(a[0] - b[0]) for a in tracks[layer] for b in tracks[layer] if a != b)
                if layer in HORIZONTAL:
                    across = (strip_low, strip_high)
                    along = (start, end)
                else:
                    across = (start, end)
                    along = (strip_low, strip_high)
                track_count = sum(1 for first, count, pitch in tracks[layer] for index in range(count)
                                  if across[0] <= first + index * pitch < across[1])
                capacity = track_count * (along[1] - along[0])
                blocked = 0
                for x1, y1, x2, y2, half in supply[layer]:
                    if layer in HORIZONTAL:
                        covered = overlap(x1, x2, start, end) if overlap(y1 - half, y2 + half + 1, strip_low, strip_high) else 0
                        tracks_under = max(1, round((2 * half) / step)) if half else 1
                        blocked += covered * tracks_under if y1 == y2 else 0
                    else:
                        covered = overlap(y1, y2, strip_low, strip_high) if overlap(x1 - half, x2 + half + 1, start, end) else 0
                        tracks_under = max(1, round((2 * half) / step)) if half else 1
                        blocked += covered * tracks_under if x1 == x2 else 0
                used = 0
                for x1, y1, x2, y2, _half in signal[layer]:
                    if layer in HORIZONTAL and y1 == y2 and strip_low <= y1 < strip_high:
                        used += overlap(x1, x2, start, end)
                    elif layer not in HORIZONTAL and x1 == x2 and start <= x1 < end:
                        used += overlap(y1, y2, strip_low, strip_high)
                free = capacity - blocked
                share = used / free if free > 0 else float("inf")
                cells.append(share)
                key = layer
                if key not in worst or share > worst[key][0]:
                    worst[key] = (share, name, start / units)
            print(f"{name:8} {start / units:6.1f}-{end / units:6.1f} " + " ".join(f"{100 * share:5.0f}%" for share in cells))
    print("worst use of the free track length in a window, by layer:")
    for layer in LAYERS:
        share, name, start = worst[layer]
        print(f"  {layer}: {100 * share:.0f}% in {name}'s strip at x = {start:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
