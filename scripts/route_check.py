#!/usr/bin/env python3
"""Signal wiring of a routed DEF against the layer plan: top layer and reserved M7 bands."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
STEP = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+")
VIA_TOP = re.compile(r"^VIA(\d)(\d)$")


def sections(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    bands = []
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for layer, x0, y0, x1, y1 in re.findall(
                r"LAYER (\w+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            if layer == "M7":
                bands.append((int(x0), int(x1)))
    tracks = []
    for start, count, step in re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M):
        tracks += [int(start) + k * int(step) for k in range(int(count))]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit("FAIL no NETS section")
    return units, bands, tracks, nets.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--bands", type=int, default=None,
                        help="reserved M7 bands the DEF must hold (default: from --config, else the base's 15)")
    parser.add_argument("--config", help="the level's flow configuration, whose band pitch and offset give the count")
    parser.add_argument("--min-share", type=float, default=1.0 / 3.0,
                        help="share of the M7 tracks that the bands must reserve")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units, bands, tracks, nets = sections(text)
    if args.bands is None and args.config:
        sys.path.insert(0, str(Path(__file__).parent))
        from check_floorplan import read_config
        settings = read_config(args.config)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        width = (int(die.group(3)) - int(die.group(1))) / units
        pitch, offset = float(settings["FEC_BAND_PITCH"]), float(settings["FEC_BAND_OFFSET"])
        args.bands = int((width - offset) / pitch - 1e-9) + 1
    elif args.bands is None:
        args.bands = 15
    top = LAYERS.index(args.top_layer)
    length = Counter()
    vias = Counter()
    above_top = []
    in_band = []
    signal_nets = 0

    def inside_band(x0, x1):
        return any(x0 < b1 and x1 > b0 for b0, b1 in bands)

    for entry in nets.split("\n    - ")[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        signal_nets += 1
        for step in STEP.split(entry)[1:]:
            layer, _, rest = step.partition(" ")
            rest = rest.split("+")[0].split(";")[0]
            points = []
            x = y = None
            for px, py in POINT.findall(rest.split("RECT")[0]):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            words = re.sub(r"RECT\s*\([^)]*\)|\([^)]*\)|MASK\s+\d+", " ", rest).split()
            via = words[0] if words else ""
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                length[layer] += (abs(xb - xa) + abs(yb - ya)) / units
                if LAYERS.index(layer) > top:
                    above_top.append(name)
                if layer == "M7" and inside_band(min(xa, xb), max(xa, xb) + 1):
                    in_band.append(name)
            if via and points:
                vias[via] += 1
                match = VIA_TOP.match(via)
                upper = int(match.group(2)) if match else 0
                if upper > top + 1:
                    above_top.append(name)
                if upper == 7 and inside_band(points[0][0], points[0][0] + 1):
                    in_band.append(name)

    total = sum(length.values())
    print(f"Signal nets {signal_nets}, wire {total:.0f} um, vias {sum(vias.values())}")
    for layer in LAYERS:
        if length[layer]:
            print(f"  {layer:4s} {length[layer]:10.0f} um  {100 * length[layer] / total:5.1f}%")
    print(f"Reserved M7 bands in the DEF: {len(bands)}")
    faults = 0
    if len(bands) != args.bands:
        print(f"FAIL {len(bands)} reserved M7 bands, expected {args.bands}")
        faults += 1
    reserved = sum(1 for x in tracks if any(b0 <= x < b1 for b0, b1 in bands))
    share = reserved / len(tracks) if tracks else 0.0
    if tracks and share >= args.min_share:
        print(f"PASS {reserved} of {len(tracks)} M7 tracks in the bands ({100 * share:.2f}%)")
    else:
        print(f"FAIL {reserved} of {len(tracks)} M7 tracks in the bands ({100 * share:.2f}%), "
              f"at least {100 * args.min_share:.2f}% wanted")
        faults += 1
    if above_top:
        print(f"FAIL {len(set(above_top))} signal nets above {args.top_layer}, such as {sorted(set(above_top))[:3]}")
        faults += 1
    else:
        print(f"PASS no signal wire or via above {args.top_layer}")
    if in_band:
        print(f"FAIL {len(set(in_band))} signal nets on M7 inside a reserved band, such as {sorted(set(in_band))[:3]}")
        faults += 1
    else:
        print("PASS no signal wire or via on M7 inside a reserved band")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
