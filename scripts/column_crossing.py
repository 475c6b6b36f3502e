#!/usr/bin/env python3
"""West-east crossings of the regfile column on the global route, by layer and height band."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HORIZONTAL = ("M2", "M4", "M6")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the global-routed stage, for the column and the tracks")
    parser.add_argument("guide", help="the global router's guide file")
    parser.add_argument("--band", type=float, default=10.0, help="height band, um")
    parser.add_argument("--master", default="fakeregfile_64x64", help="regfile master of the column")
    parser.add_argument("--count", type=int, default=4, help="regfiles in the column")
    parser.add_argument("--whole-height", action="store_true",
                        help="count over the die's height, the free rows above and below the column included")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="the flow's asap7 platform folder, for the master's LEF")
    args = parser.parse_args()

    lef = Path(args.platform) / "lef" / f"{args.master}.lef"
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M) if lef.is_file() else None
    if size is None:
        print(f"FAIL no size of {args.master} in {lef}")
        return 1

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    column = [(int(x), int(y)) for x, y in re.findall(rf"{re.escape(args.master)} .*?\( (-?\d+) (-?\d+) \)", text)]
    if len(column) != args.count:
        print(f"FAIL {len(column)} regfiles found, {args.count} expected")
        return 1
    width, height = (round(float(value) * units) for value in size.groups())
    x0 = min(x for x, _ in column)
    x1 = max(x for x, _ in column) + width
    middle = (x0 + x1) // 2
    y0 = min(y for _, y in column)
    y1 = max(y for _, y in column) + height
    if args.whole_height:
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        y0, y1 = int(die.group(2)), int(die.group(4))
    tracks = defaultdict(list)
    for start, count, step, layer in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (M\d) ;", text, re.M):
        tracks[layer] += [int(start) + k * int(step) for k in range(int(count))]

    crossing = defaultdict(Counter)
    net = None
    for line in open(args.guide):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and words[4] in HORIZONTAL:
            gx0, gy0, gx1, gy1 = map(int, words[:4])
            if gx0 < middle < gx1 and y0 <= (gy0 + gy1) // 2 <= y1:
                crossing[words[4]][(gy0 + gy1) // 2] += 1
    band = round(args.band * units)
    print(f"Regfile column x {x0 / units:.2f} to {x1 / units:.2f} um, y {y0 / units:.2f} to {y1 / units:.2f} um; "
          f"guides crossing x {middle / units:.2f} um")
    print(f"{'band (um)':>16s}" + "".join(f" {layer + ' use/tracks':>16s}" for layer in HORIZONTAL))
    for low in range(y0 - (y0 % band), y1, band):
        cells = []
        for layer in HORIZONTAL:
            used = sum(count for y, count in crossing[layer].items() if low <= y < low + band)
            available = sum(1 for y in tracks[layer] if low <= y < low + band and y0 <= y <= y1)
            cells.append(f"{used:7d}/{available:<8d}")
        print(f"{low / units:7.1f}-{(low + band) / units:7.1f}" + "".join(f" {cell:>16s}" for cell in cells))
    total = {layer: sum(crossing[layer].values()) for layer in HORIZONTAL}
    print("total crossings: " + ", ".join(f"{layer} {count}" for layer, count in total.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
