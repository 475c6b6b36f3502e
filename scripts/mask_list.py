#!/usr/bin/env python3
"""Layers that differ between two GDS files of the block, as the mask list of a metal-only change."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as kdb

DEFAULT_ALLOWED = ",".join([f"M{k}" for k in range(1, 8)] + [f"V{k}" for k in range(1, 7)])
FROZEN = {"M8", "M9", "V7", "V8", "V9"}
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
TILE_UM = 25.0
THREADS = 4


def layer_names(tech):
    root = ElementTree.parse(tech).getroot()
    names = {}

    # Layer properties
    properties = root.findtext("layer-properties_file")
    if properties:
        for entry in ElementTree.parse(Path(tech).parent / properties).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
            if not source or not words:
                continue
            suffix = PURPOSES.get(words[-1].lower())
            name = "_".join(words[:-1]) + suffix if suffix is not None and len(words) > 1 else "_".join(words)
            names[(int(source.group(1)), int(source.group(2)))] = name

    # DEF to GDS layer map
    for mapping in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping.text or ""):
            names[(int(layer), int(datatype))] = name
    return names


def read_gds(path):
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    return layout, tops[0]


def layer_shapes(layout, top, info, trans):
    index = layout.find_layer(info)
    if index is None:
        return kdb.Region(), []
    region = kdb.Region(top.begin_shapes_rec(index))
    texts = [text.transformed(trans) for text in kdb.Texts(top.begin_shapes_rec(index)).each()]
    return region, sorted((text.string, text.x, text.y) for text in texts)


def xor_area(first, second, trans, dbu):
    if first.is_empty() and second.is_empty():
        return 0.0
    processor = kdb.TilingProcessor()
    processor.input("a", first)
    processor.input("b", second, trans)
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    result = kdb.Region()
    processor.output("o", result)
    processor.queue("_output(o, a ^ b)")
    processor.execute("XOR")
    return result.area() * dbu * dbu


def table(rows, headers):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS before the change")
    parser.add_argument("second", help="GDS after the change")
    parser.add_argument("--allowed", default=DEFAULT_ALLOWED,
                        help="layer names that may differ, separated by commas (default: M1 to M7 and V1 to V6)")
    parser.add_argument("--tech", help="KLayout technology file that the flow writes GDS with "
                        "(default: the ASAP7 platform's under $FLOW_HOME)")
    parser.add_argument("--out", help="file for the table, as a reStructuredText simple table")
    arguments = parser.parse_args()
    started = time.time()
    allowed = {name.strip() for name in arguments.allowed.split(",") if name.strip()}

    tech = arguments.tech or (Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/KLayout/asap7.lyt")
    try:
        names = layer_names(tech)
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL cannot read the layer names from {tech}: {error}")
        return 1

    layouts = []
    for path in (arguments.first, arguments.second):
        try:
            layouts.append(read_gds(path))
        except (RuntimeError, OSError, ValueError) as error:
            print(f"FAIL cannot read {path}: {error}")
            return 1
    (first, first_top), (second, second_top) = layouts
    dbu = first.dbu
    trans = kdb.ICplxTrans(second.dbu / dbu)

    # Layers of either file
    pairs = sorted({(info.layer, info.datatype) for layout in (first, second)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    rows = []
    differing = []
    for layer, datatype in pairs:
        info = kdb.LayerInfo(layer, datatype)
        name = names.get((layer, datatype), "unnamed")
        region_a, texts_a = layer_shapes(first, first_top, info, kdb.ICplxTrans())
        region_b, texts_b = layer_shapes(second, second_top, info, trans)
        area = xor_area(region_a, region_b, trans, dbu)
        differs = "yes" if area > 0 else "labels" if texts_a != texts_b else "no"
        rows.append([name, f"{layer}/{datatype}", region_a.count() + len(texts_a), region_b.count() + len(texts_b),
                     differs, f"{area:.4f}"])
        if differs != "no":
            differing.append((name, f"{layer}/{datatype}", area))

    headers = ["Layer", "GDS", "Shapes (first)", "Shapes (second)", "Differs", "XOR (um2)"]
    text = table(rows, headers)
    print(f"first: {arguments.first}\nsecond: {arguments.second}\n")
    print(text)
    if arguments.out:
        try:
            Path(arguments.out).write_text(text)
        except OSError as error:
            print(f"FAIL cannot write {arguments.out}: {error}")
            return 1

    # Verdict
    faults = []
    for name, pair, area in differing:
        change = f"XOR {area:.4f} um2" if area > 0 else "labels only"
        if name.split(".")[0] in FROZEN:
            faults.append(f"FAIL {name} ({pair}) differs ({change}): M8, M9 and their vias must not change")
        elif name not in allowed:
            faults.append(f"FAIL {name} ({pair}) differs ({change}) and is not an allowed layer")
    for line in faults:
        print(line)
    if not faults and differing:
        print(f"PASS {len(differing)} of {len(pairs)} layers differ, all allowed: "
              + ", ".join(name for name, _, _ in differing))
    elif not faults:
        print(f"PASS none of the {len(pairs)} layers differs")
    print(f"compared {len(pairs)} layers in {time.time() - started:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
