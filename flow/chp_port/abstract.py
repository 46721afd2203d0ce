import re
import sys

# the abstract with a way into each signal pin through the obstructions that the layout tool writes,
# which cover the pins and reach past the outline, so that every wire to a pin shorts against them.
# The cut reaches only as deep as the pin, and a pin's neighbours keep the rest. An obstruction counts
# as wide metal, and M5 keeps 0.072 um from wide metal: with 0.048 the router left 480 spacing
# violations at the M5 pins.
CLEARANCE = {"M3": 0.036, "M5": 0.072}


def merge(windows):
    merged = []
    for low, high, depth in sorted(windows):
        if merged and low <= merged[-1][1]:
            merged[-1] = [merged[-1][0], max(merged[-1][1], high), min(depth, merged[-1][2])]
        else:
            merged.append([low, high, depth])
    return merged


def rect(x0, y0, x1, y1):
    return f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def main(source, target):
    text = open(source).read()
    height = float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)\s*;", text).group(1))
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE SIGNAL" not in body:
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", body):
            for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects):
                pins.setdefault(layer, []).append([float(value) for value in box])

    def obstruction(match):
        layer = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        if layer not in CLEARANCE or layer not in pins:
            return match.group(0)
        gap = CLEARANCE[layer]
        top = [(p[0] - gap, p[2] + gap, p[1]) for p in pins[layer] if p[3] >= height - 1e-6]
        bottom = [(p[0] - gap, p[2] + gap, -p[3]) for p in pins[layer] if p[1] <= 1e-6]
        top_depth = min((w[2] for w in top), default=y1)
        bottom_depth = max((-w[2] for w in bottom), default=y0)
        boxes = [(x0, bottom_depth, x1, top_depth)]
        for windows, inner, outer, upward in ((merge(top), top_depth, y1, True), (merge(bottom), bottom_depth, y0, False)):
            left = x0
            for low, high, depth in windows:
                pin_edge = depth if upward else -depth
                if low > left:
                    boxes.append((left, min(inner, outer), low, max(inner, outer)))
                if abs(pin_edge - inner) > 1e-6:
                    boxes.append((max(low, x0), min(inner, pin_edge), min(high, x1), max(inner, pin_edge)))
                left = max(left, high)
            if left < x1:
                boxes.append((left, min(inner, outer), x1, max(inner, outer)))
        return f"    LAYER {layer} ;\n" + "\n".join(rect(*box) for box in boxes if box[2] > box[0] and box[3] > box[1])

    obs_start = text.index("\n  OBS\n")
    obs_end = text.index("\n  END\n", obs_start)
    section = re.sub(r"    LAYER (\S+) ;\n\s+RECT\s+([^;]+);", obstruction, text[obs_start:obs_end])
    open(target, "w").write(text[:obs_start] + section + text[obs_end:])


main(*sys.argv[1:3])
