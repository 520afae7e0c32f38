#!/usr/bin/env python3
"""Count the routed wires that cross vertical cut lines of the top's logic strip, by layer.

Reads a routed DEF (its NETS section), takes the strip's lower and upper edge in um, and prints, for cut lines
every STEP um from the west edge, how many horizontal wire segments on each layer cross the line between the
strip's edges, beside each layer's track count in the strip. Special nets (power) are not read.
Usage: strip_cuts.py DEF Y_LOW Y_HIGH [--step 20] [--pitch M2=0.036,...]
"""
import argparse
import re
import sys

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064, "M8": 0.080}


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("def_file")
    ap.add_argument("y_low", type=float)
    ap.add_argument("y_high", type=float)
    ap.add_argument("--step", type=float, default=20.0)
    args = ap.parse_args()

    units = None
    die_x = 0
    segs = []  # (layer, x0, x1) horizontal segments inside the strip, in um
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    seg = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[^)]*\)\s*)+)")
    with open(args.def_file) as f:
        for line in f:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                xs = [float(a) for a, _ in point.findall(line)]
                die_x = max(xs)
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                m = seg.search(line)
                if not m:
                    continue
                layer = m.group(1)
                if layer not in PITCH:
                    continue
                pts = point.findall(m.group(2))
                if len(pts) < 2:
                    continue
                (x0, y0), (x1, y1) = pts[0], pts[1]
                y = float(y0) / units
                x1 = x0 if x1 == "*" else x1
                if y1 != "*" and y1 != y0:
                    continue
                if not (args.y_low <= y <= args.y_high):
                    continue
                a, b = sorted((float(x0) / units, float(x1) / units))
                if b > a:
                    segs.append((layer, a, b))
    if units is None or not die_x:
        sys.exit("strip_cuts: no UNITS or DIEAREA in the DEF")
    if not segs:
        sys.exit("strip_cuts: no horizontal wire in the strip")
    die_x /= units
    width = args.y_high - args.y_low
    layers = sorted(PITCH)
    print("strip y %.3f to %.3f um (%.1f um); tracks: %s" % (
        args.y_low, args.y_high, width,
        " ".join("%s %d" % (l, width / PITCH[l]) for l in layers)))
    print("%8s %s %7s" % ("x um", " ".join("%7s" % l for l in layers), "sum"))
    x = args.step
    while x < die_x:
        counts = {l: 0 for l in layers}
        for layer, a, b in segs:
            if a < x < b:
                counts[layer] += 1
        print("%8.1f %s %7d" % (x, " ".join("%7d" % counts[l] for l in layers), sum(counts.values())))
        x += args.step


if __name__ == "__main__":
    main()
