#!/usr/bin/env python3
"""Count the routed met3 wires that cross each vertical cut of the middle band."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--low", type=float, required=True, help="band's lower edge, um")
    parser.add_argument("--high", type=float, required=True, help="band's upper edge, um")
    parser.add_argument("--step", type=float, default=10.0, help="distance between cuts, um")
    parser.add_argument("--pitch", type=float, default=0.68, help="met3 track pitch, um")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    nets = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not nets:
        print(f"FAIL {args.def_file}: no NETS section")
        return 1
    spans = []
    for piece in re.finditer(r"(?:ROUTED|NEW)\s+met3\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)", nets.group(1)):
        x0, y0, x1, y1 = piece.groups()
        if y1 != "*":
            continue
        y = int(y0) / units
        if x1 == "*" or not args.low <= y <= args.high:
            continue
        a, b = sorted((int(x0) / units, int(x1) / units))
        spans.append((a, b))
    if not spans:
        print(f"FAIL {args.def_file}: no horizontal met3 wire in the band")
        return 1
    tracks = int((args.high - args.low) / args.pitch)
    left = min(a for a, _ in spans)
    right = max(b for _, b in spans)
    worst = (0, 0.0)
    x = left
    while x <= right:
        count = sum(1 for a, b in spans if a < x < b)
        worst = max(worst, (count, x))
        x += args.step
    print(f"band {args.low:.1f} to {args.high:.1f} um: {tracks} met3 tracks")
    print(f"busiest cut at x {worst[1]:.0f} um: {worst[0]} met3 wires ({100 * worst[0] / tracks:.0f}% of the tracks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
