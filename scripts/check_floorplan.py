#!/usr/bin/env python3
"""Hold the placed fec_rx layout and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# The plan's figures are settings of the level's flow configuration; these are the base's values,
# taken where the configuration leaves a setting out
PLAN_DEFAULTS = {
    "FEC_UTILIZATION_TARGET": "46.0",   # starting utilization, percent
    "FEC_MACRO_CHANNEL": "20.0",        # channel of each facing SRAM pair, um
    "FEC_WESTERN_THIRD": "1",           # syndrome SRAMs inside the western third of the core
    "FEC_WEST_PIN_PITCH": "0.288",      # flit input row, um on M4
    "FEC_EAST_PIN_PITCH": "0.96",       # flit output row, um on M4
    "FEC_BAND_PITCH": "19.2",           # reserved M7 bands, um
    "FEC_BAND_WIDTH": "6.4",
    "FEC_BAND_OFFSET": "6.4",
    "FEC_SYNDROME_MACRO": "fakeram7_64x256",
    "FEC_SYNDROME_COUNT": "4",
    "FEC_REGFILE_MACRO": "fakeregfile_64x64",
    "FEC_REGFILE_COUNT": "4",
    "FEC_CRC_MACRO": "fakeram_256x64",
    "FEC_CRC_COUNT": "2",
    "FEC_CRC_PLACE": "pair",            # facing pair, or one macro flush with the north or south edge
    "FEC_CRC_EAST_ROOM": "14.0",        # core east of a single CRC SRAM's keep-out, um
    "FEC_SCAN_ANCHOR": "crc",           # west end of the scan strips: CRC SRAMs or regfile column
}
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.005
CHANNEL_TOLERANCE_UM = 0.5
# The top owns at least a third of the M7 tracks
BAND_SHARE_MIN = 1.0 / 3.0
CHAIN_PLAN = {"clk_flit": 15, "clk_fab": 1}
CHAIN_SPREAD = 0.02
# A scan pair over a CRC SRAM reaches its chain under the SRAM and its keep-out, 46.2 um below the
# die edge, and the nearest flop of its strip can lie anywhere across the 12.576 um strip
SCAN_END_UM = 60.0
SCAN_EN_FANOUT = 32
MIN_ROW_UM = 14.0
# The output registers keep their regions only with this much core east of a single CRC SRAM
CRC_EAST_ROOM_MIN_UM = 14.0
PIN_SIDES = [
    ("west", ["clk_flit", "rst_flit_n", "flit_in_*"]),
    ("east", ["flit_out_*"]),
    ("north", ["clk_fab", "rst_fab_n", "ahb_*", "scan_*"]),
]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Pin plan: rows of pins in order (south to north on the west and east edges, west to east on the
# north edge), each at one pitch on one layer, inside a window given by the floorplan. A pitch
# named by a setting comes from the configuration; CRC_STRIP is half of one of the 13 scan strips
# between the scan anchor and the core's east edge, on the 0.096 um grid. The anchor is the CRC
# SRAMs' west edge, or where FEC_SCAN_ANCHOR is column the end of the FEC_AHB_ROOM east of the
# regfile column.
PIN_ROWS = [
    ("flit input", "west", "M4", "FEC_WEST_PIN_PITCH", "between the syndrome SRAM pairs",
     bus("flit_in_data", 128) + ["flit_in_valid", "rst_flit_n", "clk_flit"]),
    ("flit output", "east", "M4", "FEC_EAST_PIN_PITCH", "along the core",
     bus("flit_out_data", 128) + ["flit_out_valid", "flit_out_first", "flit_out_last", "flit_out_corrected",
                                  "flit_out_uncorrectable", "flit_out_crc_error"]),
    ("AHB", "north", "M5", 0.192, "between the regfile column and the CRC SRAMs",
     ["clk_fab", "rst_fab_n", "ahb_hsel", "ahb_hready"] + bus("ahb_htrans", 2) + ["ahb_hwrite"] + bus("ahb_hsize", 3)
     + ["ahb_hreadyout", "ahb_hresp"] + bus("ahb_haddr", 16) + bus("ahb_hwdata", 32) + bus("ahb_hrdata", 32)),
    ("scan, syndrome channel", "north", "M5", 4.8, "over the north syndrome channel",
     ["scan_in[0]", "scan_out[0]", "scan_in[15]", "scan_out[15]"]),
    ("scan, regfile column", "north", "M5", 2.4, "over the regfile column",
     ["scan_in[1]", "scan_en", "scan_out[1]"]),
    ("scan, CRC array", "north", "M5", "CRC_STRIP", None,
     [name for k in range(2, 15) for name in (f"scan_in[{k}]", f"scan_out[{k}]")]),
]
SCAN_ANCHORS = {"crc": "from the CRC SRAMs to the core edge",
                "column": "from the AHB room east of the regfile column to the core edge"}
MACRO_ROLES = ("FEC_SYNDROME", "FEC_REGFILE", "FEC_CRC")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Readers

def read_config(path, settings=None):
    """Assignments of a make configuration, in order: an include is read where it stands, '?='
    sets only what is unset, and the plan's settings fall back to the base's values."""
    top = settings is None
    settings = {} if top else settings
    folder = Path(path).parent
    for line in Path(path).read_text().splitlines():
        # An include names a file beside this one, whatever make expression leads up to its name
        included = re.match(r"\s*-?include\s+.*?([\w.-]+)\s*$", line)
        if included:
            read_config(folder / included.group(1), settings)
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*(\??=|:=)\s*(.*?)\s*$", line)
        if match:
            name, operator, value = match.groups()
            if operator == "?=" and name in settings:
                continue
            settings[name] = value
    if top:
        for name, value in PLAN_DEFAULTS.items():
            settings.setdefault(name, value)
    return settings


def read_lef(path, masters, layers):
    master = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and master is None and len(words) == 2 and pin is None:
            layers.setdefault(words[1], len(layers))
        elif words[0] in ("MACRO", "SITE") and len(words) == 2:
            master = {"class": None, "size": (0.0, 0.0), "pins": {}}
            masters[words[1]] = master
        elif master is not None and words[0] == "CLASS" and master["class"] is None:
            master["class"] = words[1]
        elif master is not None and words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif master is not None and words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            master["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) == 2:
            if pin is not None:
                pin = None
            elif master is not None:
                master = None


def read_def(path):
    design = {
        "components": {}, "pins": {}, "blockages": [], "placement_blockages": [],
        "rows": [], "nets": {}, "special_wires": [], "special_vias": [], "vias": {}, "tracks": {},
        "regions": [], "special_nets": {},
    }
    text = Path(path).read_text()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].setdefault((layer, axis), []).append((int(start), int(count), int(step)))

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("VIAS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            design["vias"][match.group(1)] = set(re.findall(r"\b(M\d+)\b", entry))

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layers": layers,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "status": place.group(1) if place else None,
            "shape": tuple(int(value) for value in shape.groups()) if shape else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in entry,
        }

    for entry in section("REGIONS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry.split("+")[0]):
            design["regions"].append((name.group(1), tuple(int(value) for value in box)))

    for entry in section("BLOCKAGES").split(";"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = tuple(int(value) for value in rect.groups())
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        if layer:
            design["blockages"].append((layer.group(1), box))
        elif "PLACEMENT" in entry:
            owner = re.search(r"\+\s+COMPONENT\s+(\S+)", entry)
            design["placement_blockages"].append((owner.group(1) if owner else None, box))

    for entry in section("SPECIALNETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        design["special_nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        for part in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            words = part.split()
            layer, width = words[0], int(words[1])
            resolved = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", part):
                last = resolved[-1] if resolved else (0, 0)
                resolved.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            via = re.search(r"\)\s+(\S+)\s*$", part.strip())
            if via and not via.group(1).startswith("("):
                design["special_vias"].append((via.group(1), resolved[-1]))
            if len(resolved) >= 2:
                (x0, y0), (x1, y1) = resolved[0], resolved[1]
                half = width // 2
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                design["special_wires"].append((name.group(1), layer, box))

    for entry in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        routed = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        design["nets"][name.group(1)] = {"connections": connections, "layers": routed,
                                         "use": use.group(1) if use else "SIGNAL"}
    return design


# Geometry

def orient_box(master, origin, orient, units):
    width, height = (round(value * units) for value in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def pin_side(master, orient):
    """Side of the placed macro that its signal pins are on."""
    width, height = master["size"]
    xs = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            xs.append((x0 + x1) / 2)
    lef_side = "west" if sum(xs) / len(xs) < width / 2 else "east"
    mirrored = orient in ("FN", "S")
    if mirrored:
        return "east" if lef_side == "west" else "west"
    return lef_side


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


# Checks

def check_outline(results, design, settings, units):
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    aspect = width / height
    results.check("die aspect", abs(aspect - 2.0) <= 2.0 * ASPECT_TOLERANCE and width > height,
                  f"{width:.3f} x {height:.3f} um, {aspect:.4f}:1, long side east-west")
    wanted = [float(value) for value in settings.get("DIE_AREA", "").split()]
    found = [value / units for value in design["die"]]
    results.check("die area setting", len(wanted) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(wanted, found)),
                  f"DIE_AREA {settings.get('DIE_AREA')} against the layout's {found}")


def core_box(settings, units):
    values = [float(value) for value in settings["CORE_AREA"].split()]
    return tuple(round(value * units) for value in values)


def check_utilization(results, floorplan, masters, core, units, settings):
    cells = 0.0
    macros = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
            cells += area
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    utilization = 100.0 * (cells + macros) / core_area
    target = float(settings["FEC_UTILIZATION_TARGET"])
    results.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.2f}% (cells {cells:.0f} + macros {macros:.0f} um2 over core {core_area:.0f} um2) "
                  f"against {target}% +- {UTILIZATION_TOLERANCE}")


def placed_macros(design, masters, units):
    found = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK":
            found[name] = {**component, "box": orient_box(master, component["origin"], component["orient"], units),
                           "side": pin_side(master, component["orient"])}
    return found


def check_macros(results, design, masters, core, units, settings):
    macros = placed_macros(design, masters, units)
    by_master = defaultdict(list)
    for name, macro in macros.items():
        by_master[macro["master"]].append((name, macro))
    wanted = {}
    for role in MACRO_ROLES:
        count = settings[f"{role}_COUNT"]
        wanted[settings[f"{role}_MACRO"]] = int(count) if count.isdigit() else count
    counts = {master: len(by_master[master]) for master in wanted}
    results.check("macro count", counts == wanted,
                  str(counts) + ("" if counts == wanted else f"; the configuration wants {wanted}"))

    site = round(0.054 * units)
    track = round(0.048 * units)
    bad_grid = [name for name, macro in macros.items()
                if (macro["origin"][0] - core[0]) % site or macro["origin"][1] % track]
    results.check("macro grid", not bad_grid,
                  "x on the 0.054 um site grid from the core edge, y on the 0.048 um M4 track grid"
                  + (f"; off: {bad_grid}" if bad_grid else ""))
    unfixed = [name for name, macro in macros.items() if macro["status"] != "FIXED"]
    outside = [name for name, macro in macros.items() if not contains(core, macro["box"])]
    clashes = [(a, b) for a in macros for b in macros if a < b and overlaps(macros[a]["box"], macros[b]["box"])]
    results.check("macro legality", not unfixed and not outside and not clashes,
                  f"fixed, inside the core, apart; unfixed {unfixed}, outside {outside}, overlapping {clashes}")

    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    halo_x, halo_y = round(halo[0] * units), round(halo[1] * units)
    keepouts = defaultdict(list)
    for owner, box in design["placement_blockages"]:
        keepouts[owner].append(box)
    missing = []
    for name, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        wanted = (max(core[0], x0 - halo_x), max(core[1], y0 - halo_y),
                  min(core[2], x1 + halo_x), min(core[3], y1 + halo_y))
        if not any(contains(box, wanted) for box in keepouts.get(name, [])):
            missing.append(name)
    results.check("macro keep-outs", not missing and halo_x > 0 and halo_y > 0,
                  f"placement blockage of {halo[0]} x {halo[1]} um round each macro" + (f"; missing {missing}" if missing else ""))

    row_height = round(masters["asap7sc7p5t"]["size"][1] * units)
    rows_in = [name for name, macro in macros.items() for row in design["rows"]
               if overlaps((row[0], row[1], row[2], row[1] + row_height), macro["box"])]
    cells_in = []
    for cell, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] == "BLOCK" or component["origin"] is None:
            continue
        box = orient_box(master, component["origin"], component["orient"], units)
        for owner, keepout in design["placement_blockages"]:
            if overlaps(box, keepout):
                cells_in.append(cell)
                break
    short = [row for row in design["rows"] if row[2] - row[0] < round(MIN_ROW_UM * units)]
    results.check("row pieces", design["rows"] and not short,
                  f"{len(design['rows'])} rows, none under {MIN_ROW_UM} um beside a macro, where it would get no tap"
                  + (f"; short: {len(short)}" if short else ""))
    results.check("keep-outs clear", not rows_in and not cells_in,
                  f"no row under a macro and no cell in a keep-out; rows {len(rows_in)}, cells {cells_in[:3]}")
    return by_master


def check_arrangement(results, design, by_master, core, units, settings):
    width = core[2] - core[0]
    tolerance = round(CHANNEL_TOLERANCE_UM * units)
    channel = round(float(settings["FEC_MACRO_CHANNEL"]) * units)
    western_third = settings["FEC_WESTERN_THIRD"] == "1"

    def facing_pair(label, pair):
        (west_name, west), (east_name, east) = sorted(pair, key=lambda item: item[1]["box"][0])
        gap = east["box"][0] - west["box"][2]
        ok = west["side"] == "east" and east["side"] == "west" and abs(gap - channel) <= tolerance
        results.check(f"{label} pair", ok,
                      f"{west_name} {west['orient']} pins {west['side']}, {east_name} {east['orient']} pins "
                      f"{east['side']}, channel {gap / units:.3f} um")

    syndrome = by_master.get(settings["FEC_SYNDROME_MACRO"], [])
    if len(syndrome) == 4:
        north = [item for item in syndrome if item[1]["box"][3] == core[3]]
        south = [item for item in syndrome if item[1]["box"][1] == core[1]]
        flush_west = all(min(item[1]["box"][0] for item in group) == core[0] for group in (north, south) if group)
        third = all(item[1]["box"][2] <= core[0] + width / 3 for item in syndrome) or not western_third
        results.check("syndrome SRAM place", len(north) == 2 and len(south) == 2 and flush_west and third,
                      "two pairs flush with the north and south edges and the west edge"
                      + (", in the western third" if western_third else " (the western-third rule is not set)"))
        if len(north) == 2:
            facing_pair("north syndrome SRAM", north)
        if len(south) == 2:
            facing_pair("south syndrome SRAM", south)

    regfiles = by_master.get(settings["FEC_REGFILE_MACRO"], [])
    syndrome_east = max((item[1]["box"][2] for item in syndrome), default=core[0])
    if regfiles:
        xs = {item[1]["box"][0] for item in regfiles}
        sides = {item[1]["side"] for item in regfiles}
        nearest = min(xs) - syndrome_east
        ok = len(xs) == 1 and sides == {"east"} and 0 <= nearest <= round(5 * units)
        results.check("regfile column", ok,
                      f"one column {nearest / units:.3f} um east of the syndrome SRAMs, pins {sorted(sides)}")

    crc = by_master.get(settings["FEC_CRC_MACRO"], [])
    column_east = max((item[1]["box"][2] for item in regfiles), default=core[0])
    place = settings["FEC_CRC_PLACE"]
    if place == "pair":
        if len(crc) == 2:
            ok = all(item[1]["box"][3] == core[3] and item[1]["box"][0] > column_east for item in crc)
            results.check("CRC SRAM place", ok, "against the north edge, east of the regfile column")
            facing_pair("CRC SRAM", crc)
    elif place in ("north", "south"):
        check_crc_edge(results, design, crc, place, column_east, core, units, settings)
    else:
        results.check("CRC SRAM place", False, f"FEC_CRC_PLACE {place} is none of pair, north and south")


def check_crc_edge(results, design, crc, edge, column_east, core, units, settings):
    """One CRC SRAM flush with the north or south edge inside the CRC array."""
    if len(crc) != 1:
        results.check("CRC SRAM place", False, f"one CRC SRAM against the {edge} edge wanted, {len(crc)} placed")
        return
    name, macro = crc[0]
    box = macro["box"]
    gap = core[3] - box[3] if edge == "north" else box[1] - core[1]
    results.check("CRC SRAM place", gap == 0 and box[0] > column_east,
                  f"{name} {macro['orient']} at x {box[0] / units:.3f} to {box[2] / units:.3f} um, "
                  f"{gap / units:.3f} um from the {edge} edge, its west edge "
                  f"{(box[0] - column_east) / units:.3f} um east of the regfile column")

    # Span of its own keep-out, or of the halo where the keep-out is missing
    owned = [keepout for owner, keepout in design["placement_blockages"] if owner == name]
    if owned:
        west, east = min(item[0] for item in owned), max(item[2] for item in owned)
    else:
        halo_x = round(float(settings.get("MACRO_PLACE_HALO", "0 0").split()[0]) * units)
        west, east = max(core[0], box[0] - halo_x), min(core[2], box[2] + halo_x)

    wanted = float(settings["FEC_CRC_EAST_ROOM"])
    room = core[2] - east
    results.check("CRC SRAM east room", wanted >= CRC_EAST_ROOM_MIN_UM and room >= round(wanted * units),
                  f"{room / units:.3f} um of core east of its keep-out, FEC_CRC_EAST_ROOM {wanted} um "
                  f"and at least {CRC_EAST_ROOM_MIN_UM} um wanted")

    if edge == "north":
        names = [pin_name for _, side, _, _, _, row in PIN_ROWS if side == "north" for pin_name in row]
        centres = {}
        for pin_name in names:
            pin = design["pins"].get(pin_name)
            if pin and pin["location"] and pin["shape"]:
                centres[pin_name] = pin["location"][0] + (pin["shape"][0] + pin["shape"][2]) / 2
        over = [pin_name for pin_name, x in centres.items() if west <= x <= east]
        results.check("CRC SRAM clear of pins", bool(centres) and not over,
                      f"{len(centres)} AHB and scan pins against x {west / units:.3f} to {east / units:.3f} um "
                      f"(the SRAM and its keep-out), {len(over)} over it" + (f": {over[:6]}" if over else ""))


def check_pins(results, design, units, settings):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    unplaced = []
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in signal.items():
        if pin["location"] is None:
            unplaced.append(name)
            continue
        x, y = pin["location"]
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distance, key=distance.get)
        if distance[side] > units:
            side = "inside"
        wanted = next((want for want, patterns in PIN_SIDES if matches(name, patterns)), None)
        if side != wanted:
            wrong.append(f"{name} {side}")
    results.check("pin sides", not wrong and not unplaced and signal,
                  f"{len(signal)} pins; wrong side {wrong[:5]}, unplaced {unplaced[:5]}")
    allowed = set(settings.get("IO_PLACER_H", "").split()) | set(settings.get("IO_PLACER_V", "").split())
    layers = {layer for pin in signal.values() for layer in pin["layers"]}
    results.check("pin layers", layers and layers <= allowed,
                  f"signal pins on {sorted(layers)}, allowed {sorted(allowed)}")


def check_pin_plan(results, design, by_master, core, units, settings):
    x0, y0, x1, y1 = design["die"]
    boxes = {master: [item[1]["box"] for item in items] for master, items in by_master.items()}
    syndrome = boxes.get(settings["FEC_SYNDROME_MACRO"], [])
    middle = (core[1] + core[3]) // 2
    north_pair = sorted(box for box in syndrome if box[1] > middle)
    regfiles = boxes.get(settings["FEC_REGFILE_MACRO"], [])
    crc = boxes.get(settings["FEC_CRC_MACRO"], [])
    if len(syndrome) != 4 or len(north_pair) != 2 or not regfiles or not crc:
        results.check("pin plan", False, "the macros that bound the pin windows are missing")
        return
    anchor_name = settings["FEC_SCAN_ANCHOR"]
    if anchor_name not in SCAN_ANCHORS:
        results.check("pin plan", False, f"FEC_SCAN_ANCHOR {anchor_name} is neither crc nor column")
        return
    # Anchored on the column, the AHB row keeps the FEC_AHB_ROOM east of the column, and the scan
    # window starts where that room ends
    column_east = max(box[2] for box in regfiles)
    if anchor_name == "crc":
        anchor = min(box[0] for box in crc)
    else:
        anchor = column_east + round(float(settings["FEC_AHB_ROOM"]) * units)
    windows = {
        "flit input": (max(box[3] for box in syndrome if box[3] < middle), min(box[1] for box in north_pair)),
        "flit output": (core[1], core[3]),
        "AHB": (column_east, anchor),
        "scan, syndrome channel": (north_pair[0][2], north_pair[1][0]),
        "scan, regfile column": (min(box[0] for box in regfiles), max(box[2] for box in regfiles)),
        "scan, CRC array": (anchor, core[2]),
    }

    def on_track(layer, axis, value):
        return any((value - start) % step == 0 and 0 <= (value - start) // step < count
                   for start, count, step in design["tracks"].get((layer, axis), []))

    planned = []
    strip = int((core[2] / units - anchor / units) / 13 / 0.096 + 1e-9) * 0.096
    for label, edge, layer, pitch, window_name, names in PIN_ROWS:
        if pitch == "CRC_STRIP":
            pitch = round(strip / 2, 6)
            window_name = SCAN_ANCHORS[anchor_name]
        elif isinstance(pitch, str):
            pitch = float(settings[pitch])
        planned += names
        problems = []
        along = []
        for name in names:
            pin = design["pins"].get(name)
            if pin is None or pin["location"] is None or pin["shape"] is None:
                problems.append(f"{name} unplaced")
                continue
            (x, y), (left, bottom, right, top) = pin["location"], pin["shape"]
            at_edge = {"west": x + left == x0, "east": x + right == x1, "north": y + top == y1}[edge]
            centre = x + (left + right) // 2 if edge == "north" else y + (bottom + top) // 2
            axis = "X" if edge == "north" else "Y"
            if pin["status"] != "FIXED":
                problems.append(f"{name} {pin['status']}")
            if pin["layers"] != [layer]:
                problems.append(f"{name} on {pin['layers']}")
            if not at_edge:
                problems.append(f"{name} off the {edge} edge")
            if not on_track(layer, axis, centre):
                problems.append(f"{name} off the {layer} tracks")
            along.append((name, centre))
        step = round(pitch * units)
        for (name_a, a), (name_b, b) in zip(along, along[1:]):
            if b - a != step:
                problems.append(f"{name_b} {(b - a) / units:.3f} um after {name_a}")
        low, high = windows[label]
        if along and not (low < along[0][1] and along[-1][1] < high):
            problems.append(f"row outside {low / units:.3f} to {high / units:.3f} um")
        span = f", {along[0][1] / units:.3f} to {along[-1][1] / units:.3f} um" if along else ""
        results.check(f"pin row {label}", not problems and len(along) == len(names),
                      f"{len(names)} pins in order on {edge} {layer} every {pitch} um {window_name}{span}"
                      + (f"; {len(problems)} faults: {problems[:4]}" if problems else ""))

    signal = {name for name, pin in design["pins"].items() if not pin["special"]}
    unplanned = sorted(signal - set(planned))
    twice = sorted({name for name in planned if planned.count(name) > 1})

    # The AHB window and the scan strips anchored on the column overlap, so two rows can put pins
    # on the same track
    shapes = []
    for name in sorted(signal):
        pin = design["pins"][name]
        if pin["location"] and pin["shape"]:
            (x, y), (left, bottom, right, top) = pin["location"], pin["shape"]
            shapes.append((name, set(pin["layers"]), (x + left, y + bottom, x + right, y + top)))
    shared = [f"{a} {b}" for index, (a, layers_a, box_a) in enumerate(shapes)
              for b, layers_b, box_b in shapes[index + 1:] if layers_a & layers_b and overlaps(box_a, box_b)]
    results.check("pin plan complete", not unplanned and not twice and set(planned) <= signal and not shared,
                  f"{len(planned)} planned, {len(signal)} signal pins; unplanned {unplanned[:5]}, "
                  f"planned twice {twice[:5]}, not in the design {sorted(set(planned) - signal)[:5]}"
                  + (f"; overlapping {shared[:4]}" if shared else ""))


def check_layers(results, design, settings, layer_order):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    results.check("routing layers", top == "M7" and bottom == "M2",
                  f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top}")
    above = [name for name, net in design["nets"].items()
             if any(layer_order.get(layer, 0) > layer_order["M7"] for layer in net["layers"])]
    results.check("nothing above M7 but supply", not above,
                  f"signal nets with wires above M7: {above[:5]}")
    supply_pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    supply_layers = {layer for _, layer, _ in design["special_wires"]}
    results.check("supply pins and mesh", supply_pins == {"M9"} and {"M8", "M9"} <= supply_layers,
                  f"supply pins on {sorted(supply_pins)}, supply wires on {sorted(supply_layers)}")


def check_bands(results, design, units, settings):
    x0, y0, x1, y1 = design["die"]
    bands = sorted(box for layer, box in design["blockages"] if layer == "M7")
    pitch = round(float(settings["FEC_BAND_PITCH"]) * units)
    width = round(float(settings["FEC_BAND_WIDTH"]) * units)
    offset = round(float(settings["FEC_BAND_OFFSET"]) * units)
    full_height = all(box[1] <= y0 and box[3] >= y1 for box in bands)
    widths = {box[2] - box[0] for box in bands}
    steps = {b[0] - a[0] for a, b in zip(bands, bands[1:])}
    first = bool(bands) and bands[0][0] - x0 == offset
    covers = bands and x1 - bands[-1][0] <= pitch
    ok = bool(bands) and full_height and widths == {width} and steps == {pitch} and first and covers
    results.check("M7 bands", ok,
                  f"{len(bands)} bands of {sorted(w / units for w in widths)} um every "
                  f"{sorted(s / units for s in steps)} um from {(bands[0][0] - x0) / units if bands else 0} um "
                  f"over the whole die height; plan {width / units} um every {pitch / units} um from {offset / units} um")

    # Share of the M7 tracks under the bands, counted on the layout's own M7 track grid
    tracks = [start + k * step for start, count, step in design["tracks"].get(("M7", "X"), [])
              for k in range(count)]
    reserved = [x for x in tracks if any(b0 <= x < b1 for b0, _, b1, _ in bands)]
    share = len(reserved) / len(tracks) if tracks else 0.0
    results.check("M7 band share", bool(tracks) and share >= BAND_SHARE_MIN,
                  f"{len(reserved)} of {len(tracks)} M7 tracks reserved ({100 * share:.2f}%), "
                  f"at least a third ({int(-(-len(tracks) // 3))}) wanted")

    in_band = [(net, layer, box) for net, layer, box in design["special_wires"]
               if layer == "M7" and any(overlaps(box, band) for band in bands)]
    via_in_band = [(name, point) for name, point in design["special_vias"]
                   if "M7" in design["vias"].get(name, set())
                   and any(band[0] <= point[0] <= band[2] for band in bands)]
    m7_straps = [box for net, layer, box in design["special_wires"] if layer == "M7"]
    results.check("no supply in the bands", not in_band and not via_in_band and m7_straps,
                  f"{len(m7_straps)} M7 supply shapes, {len(in_band)} wires and {len(via_in_band)} vias in a band")


def net_drivers(design, masters):
    drivers = {}
    loads = defaultdict(list)
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net_name] = ("PIN", pin)
                continue
            component = design["components"].get(instance)
            master = masters.get(component["master"]) if component else None
            direction = master["pins"].get(pin, {}).get("direction") if master else None
            if direction == "OUTPUT":
                drivers[net_name] = (instance, pin)
            else:
                loads[net_name].append((instance, pin))
    return drivers, loads


def check_chains(results, design, masters, chain_file):
    drivers, loads = net_drivers(design, masters)
    pin_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name
    master_of = {name: component["master"] for name, component in design["components"].items()}

    def trace(net, through):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver
            master = master_of[driver[0]]
            follow = through(master)
            if follow is None:
                return driver
            net = pin_net.get((driver[0], follow))
        return None

    def clock_through(master):
        if master.startswith("ICG"):
            return "CLK"
        if re.match(r"(BUF|INV|HB|CKINV)", master):
            return "A"
        return None

    def buffer_through(master):
        return "A" if re.match(r"(BUF|INV|HB|CKINV)", master) else None

    flops = [name for name, master in master_of.items() if master.startswith("SDFH")]
    plain = [name for name, master in master_of.items() if re.match(r"(DFF|DHL|DLL|SDFL|ASYNC)", master)]
    results.check("all flops scan", flops and not plain, f"{len(flops)} SDFH, {len(plain)} other registers")

    clock_of = {}
    for flop in flops:
        source = trace(pin_net.get((flop, "CLK")), clock_through)
        clock_of[flop] = source[1] if source and source[0] == "PIN" else None

    first_stages = set()
    for flop in flops:
        source = trace(pin_net.get((flop, "D")), buffer_through)
        if source and source[0] in clock_of and clock_of[source[0]] != clock_of[flop]:
            first_stages.add(flop)

    def reach(net):
        """SI pins and scan outputs that a net reaches, also through the buffers and inverter pairs of repair."""
        scan_inputs, scan_outputs = [], []
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, {}).get("connections", []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    scan_outputs.append(pin)
                elif instance != "PIN" and pin == "SI":
                    scan_inputs.append(instance)
                elif instance != "PIN" and pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master_of[instance]):
                    frontier.append(pin_net.get((instance, "Y")))
        return scan_inputs, scan_outputs

    chains = []
    stitched = set()
    for port in sorted((name for name in design["pins"] if name.startswith("scan_in")),
                       key=lambda name: int(re.search(r"\d+", name).group())):
        net = design["pins"][port]["net"]
        chain = []
        ending = None
        for _ in range(len(flops) + 2):
            nexts, outputs = reach(net)
            if outputs and not nexts:
                ending = outputs[0]
                break
            if len(nexts) != 1 or nexts[0] in stitched:
                break
            chain.append(nexts[0])
            stitched.add(nexts[0])
            net = pin_net.get((nexts[0], "QN"))
        chains.append((port, ending, chain))

    complete = [item for item in chains if item[1] is not None and item[2]]
    paired = all(item[1] == item[0].replace("scan_in", "scan_out") for item in complete)
    results.check("chains stitched", len(complete) == sum(CHAIN_PLAN.values()) and paired
                  and stitched == set(flops),
                  f"{len(complete)} chains from scan_in to scan_out through QN to SI, "
                  f"{len(stitched)} of {len(flops)} flops on them")

    per_clock = defaultdict(list)
    mixed = []
    for port, ending, chain in complete:
        clocks = {clock_of[flop] for flop in chain}
        if len(clocks) != 1:
            mixed.append(port)
            continue
        per_clock[clocks.pop()].append(len(chain))
    counts = {clock: len(lengths) for clock, lengths in per_clock.items()}
    balanced = all(max(lengths) - min(lengths) <= max(1, CHAIN_SPREAD * max(lengths))
                   for lengths in per_clock.values())
    results.check("chain clocks", not mixed and counts == CHAIN_PLAN and balanced,
                  f"chains per clock {counts}, lengths "
                  + ", ".join(f"{clock} {min(lengths)}-{max(lengths)}" for clock, lengths in per_clock.items())
                  + (f"; mixed {mixed}" if mixed else ""))

    def flop_centre(name):
        component = design["components"][name]
        box = orient_box(masters[component["master"]], component["origin"], component["orient"], units)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def pin_centre(name):
        pin = design["pins"].get(name)
        if pin is None or pin["location"] is None or pin["shape"] is None:
            return None
        (x, y), (left, bottom, right, top) = pin["location"], pin["shape"]
        return x + (left + right) / 2, y + (bottom + top) / 2

    # Manhattan distance from each scan port to the flop at its end of the chain
    units = design["units"]
    distances = []
    far = []
    for port, ending, chain in complete:
        for name, flop in ((port, chain[0]), (ending, chain[-1])):
            pin = pin_centre(name)
            if pin is None:
                far.append(f"{name} unplaced")
                continue
            x, y = flop_centre(flop)
            distance = (abs(x - pin[0]) + abs(y - pin[1])) / units
            distances.append(distance)
            if distance > SCAN_END_UM:
                far.append(f"{name} {distance:.1f} um")
    results.check("scan pins at chain ends", distances and not far and len(distances) == 2 * len(complete),
                  f"{len(distances)} scan ports, mean {sum(distances) / max(1, len(distances)):.1f} um, "
                  f"largest {max(distances, default=0):.1f} um from the flop at their chain's end, "
                  f"limit {SCAN_END_UM} um" + (f"; over it: {far[:6]}" if far else ""))

    bad_ends = [port for port, ending, chain in complete if chain[-1] in first_stages]
    results.check("chain ends", not bad_ends,
                  f"{len(first_stages)} synchronizer first stages, none at a chain's end"
                  + (f"; ends on one: {bad_ends}" if bad_ends else ""))

    enable_sources = set()
    fanout = 0
    for flop in flops:
        net = pin_net.get((flop, "SE"))
        fanout = max(fanout, len(loads.get(net, [])))
        source = trace(net, buffer_through)
        enable_sources.add(source[1] if source and source[0] == "PIN" else None)
    results.check("scan_en tree", enable_sources == {"scan_en"} and fanout <= SCAN_EN_FANOUT,
                  f"every SE from {sorted(str(source) for source in enable_sources)} through buffers, "
                  f"largest leaf fanout {fanout}")

    recorded = []
    if chain_file and Path(chain_file).exists():
        for line in Path(chain_file).read_text().splitlines():
            if line.startswith("chain "):
                recorded.append([])
            elif line.startswith("  ") and recorded:
                recorded[-1].append(line.strip())
    results.check("chain record", recorded == [chain for _, _, chain in chains],
                  f"{chain_file} lists the same {len(recorded)} chains in the same order")


# Spare cells

SPARE_NAME = re.compile(r"spare_(\d+)_(tie_low|tie_high|([a-z]+\d*)(?:_\d+)?)")
SPARE_AREA_LIMIT = 0.01
LEF_BLOCKS = ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO")
FILL_MASTER = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLOP_MASTER = re.compile(r"(ASYNC_|S?DF|DHL|DLL|ICG)")


def read_routing_rules(path):
    """Default wire width of each routing layer and the shapes of each fixed via, in um."""
    widths = {}
    vias = defaultdict(list)
    block = kind = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if block is None and words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
            kind, block = words[0], words[0]
        elif block is None and len(words) > 1 and words[0] in LEF_BLOCKS:
            kind, block, layer = words[0], words[1], None
        elif block is not None and words == ["END", block]:
            block = None
        elif kind == "LAYER" and words[0] == "WIDTH" and block not in widths:
            widths[block] = float(words[1])
        elif kind == "VIA" and words[0] == "LAYER":
            layer = words[1]
        elif kind == "VIA" and words[0] == "RECT" and layer:
            vias[block].append((layer, tuple(float(value) for value in words[1:5])))
    return widths, vias


def wire_shapes(path, names, layer, width, lef_vias):
    """Boxes on one layer of the named nets' wires, patches and vias, in DEF units, with the nets
    that were not found and the route steps that could not be read."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    half = round(width * units / 2)
    via_boxes = {}
    for name, rects in lef_vias.items():
        via_boxes[name] = [tuple(round(value * units) for value in rect)
                           for rect_layer, rect in rects if rect_layer == layer]

    # A via made from a rule carries no shapes in the DEF. Its position stands in for them.
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for entry in (vias.group(1) if vias else "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        rects = re.findall(rf"RECT\s+{layer}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        via_boxes[name.group(1)] = [tuple(int(value) for value in rect) for rect in rects]
        if not rects and re.search(rf"\+\s+LAYERS\s+.*\b{layer}\b", entry):
            via_boxes[name.group(1)] = [(-1, -1, 1, 1)]

    shapes = defaultdict(list)
    unread = []
    found = set()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    for entry in (nets.group(1) if nets else "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or name.group(1) not in names:
            continue
        net = name.group(1)
        found.add(net)
        for step in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", entry)[1:]:
            step = step.split("+")[0]
            step_layer = step.split()[0]
            patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", step)
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", step.split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if not points:
                unread.append(f"{net} {step.strip()[:40]}")
                continue
            if step_layer == layer:
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    shapes[net].append((min(xa, xb) - half, min(ya, yb) - half,
                                        max(xa, xb) + half, max(ya, yb) + half))
                if patch:
                    dx0, dy0, dx1, dy1 = (int(value) for value in patch.groups())
                    shapes[net].append((points[0][0] + dx0, points[0][1] + dy0, points[0][0] + dx1, points[0][1] + dy1))
            words = re.sub(r"RECT\s*\([^)]*\)|\([^)]*\)|MASK\s+\d+|STYLE\s+\d+|TAPER(RULE\s+\S+)?", " ",
                           step).split()[1:]
            for word in words:
                if word not in via_boxes:
                    unread.append(f"{net} via {word}")
                    continue
                x, y = points[-1]
                for x0, y0, x1, y1 in via_boxes[word]:
                    shapes[net].append((x + x0, y + y0, x + x1, y + y1))
    if not nets:
        unread.append("no NETS section")
    return shapes, sorted(set(names) - found), unread


def short_master(name):
    return name.split("_ASAP7")[0]


def find_spares(design):
    clusters = defaultdict(dict)
    strays = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = name
        else:
            strays.append(name)
    return clusters, strays


def spare_usage(design, masters, clusters):
    """Pins of every spare gate with their nets, the gates in use, and the faults of the tie-offs."""
    pin_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name
    supply = {name for name, net in design["nets"].items() if net["use"] in ("POWER", "GROUND")}
    for net_name, connections in design["special_nets"].items():
        supply.add(net_name)
        for instance, pin in connections:
            if instance not in ("*", "PIN"):
                pin_net[(instance, pin)] = net_name
    tie_nets = {f"spare_{index}_{level}" for index in clusters for level in ("low", "high")}

    gates = []
    faults = []
    for index, cells in sorted(clusters.items()):
        own = {f"spare_{index}_low", f"spare_{index}_high"}
        for level in ("low", "high"):
            tie = cells.get(f"tie_{level}")
            net = design["nets"].get(f"spare_{index}_{level}")
            drivers = []
            for instance, pin in net["connections"] if net else []:
                component = design["components"].get(instance)
                master = masters.get(component["master"]) if component else None
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers.append(instance)
            if tie is None or drivers != [tie]:
                faults.append(f"spare_{index}_{level} driven by {drivers or 'nothing'}")

        for suffix, name in sorted(cells.items()):
            if suffix.startswith("tie_"):
                continue
            master = masters.get(design["components"][name]["master"])
            if master is None:
                faults.append(f"{name} of unknown master {design['components'][name]['master']}")
                continue
            inputs = []
            outputs = []
            for pin, info in master["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                if info["direction"] == "INPUT":
                    inputs.append((pin, pin_net.get((name, pin))))
                elif info["direction"] == "OUTPUT":
                    outputs.append((pin, pin_net.get((name, pin))))
            used = False
            for pin, net in inputs:
                if net is None:
                    faults.append(f"{name} {pin} open")
                elif net in supply or (net in tie_nets and net not in own):
                    faults.append(f"{name} {pin} on {net}")
                elif net not in own:
                    used = True
            if used:
                for pin, net in outputs:
                    loads = [item for item in design["nets"].get(net, {}).get("connections", []) if item[0] != name]
                    if not loads:
                        faults.append(f"{name} in use with {pin} driving nothing")
            gates.append({"name": name, "kind": SPARE_NAME.fullmatch(name).group(3), "used": used,
                          "nets": [net for _, net in inputs + outputs if net]})
    return gates, faults


def check_spare_kit(results, design, clusters, strays):
    faults = [f"{name} is no cluster cell" for name in strays]
    kits = {}
    for index, cells in sorted(clusters.items()):
        kits[index] = Counter(design["components"][name]["master"] for suffix, name in cells.items()
                              if not suffix.startswith("tie_"))
        for level, prefix in (("low", "TIELO"), ("high", "TIEHI")):
            tie = cells.get(f"tie_{level}")
            if tie is None or not design["components"][tie]["master"].startswith(prefix):
                faults.append(f"spare_{index} has no tie-{level} cell")
    shapes = Counter(tuple(sorted(kit.items())) for kit in kits.values())
    reference = Counter(dict(shapes.most_common(1)[0][0])) if shapes else Counter()
    for index, kit in kits.items():
        if kit != reference:
            differences = [f"{short_master(master)} {kit[master]} of {reference[master]}"
                           for master in sorted(set(kit) | set(reference)) if kit[master] != reference[master]]
            faults.append(f"spare_{index}: {', '.join(differences)}")
    totals = sum(kits.values(), Counter())
    ties = sum(1 for cells in clusters.values() for suffix in cells if suffix.startswith("tie_"))
    results.check("spares counted", bool(clusters) and bool(reference) and not faults,
                  f"{len(clusters)} clusters of {sum(reference.values())} gates and two tie cells, "
                  f"{sum(totals.values())} gates ("
                  + ", ".join(f"{count} {short_master(master)}" for master, count in sorted(totals.items()))
                  + f") and {ties} tie cells" + (f"; {len(faults)} faults: {faults[:6]}" if faults else ""))


def check_spare_area(results, design, masters, spares):
    cells = 0.0
    spare_area = 0.0
    unknown = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if master["class"] == "BLOCK" or FILL_MASTER.match(component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        cells += area
        if name in spares:
            spare_area += area
    share = spare_area / cells if cells else 1.0
    results.check("spare area", spare_area > 0 and not unknown and share < SPARE_AREA_LIMIT,
                  f"{spare_area:.1f} um2 of {cells:.0f} um2 of standard cells without fill ({100 * share:.3f}%), "
                  f"limit {100 * SPARE_AREA_LIMIT:.0f}%"
                  + (f"; unknown masters {sorted(unknown)[:4]}" if unknown else ""))


def check_spare_keepouts(results, design, masters, units, spares):
    macros = placed_macros(design, masters, units)
    keepouts = [(f"macro {name}", macro["box"]) for name, macro in macros.items()]
    keepouts += [(f"blockage of {owner}", box) for owner, box in design["placement_blockages"]]
    keepouts += [(f"region {name}", box) for name, box in design["regions"]]
    faults = []
    for name in sorted(spares):
        component = design["components"][name]
        master = masters.get(component["master"])
        if master is None or component["origin"] is None:
            faults.append(f"{name} unplaced or of unknown master")
            continue
        box = orient_box(master, component["origin"], component["orient"], units)
        faults += [f"{name} in {owner}" for owner, keepout in keepouts if overlaps(box, keepout)]
    ok = spares and macros and design["placement_blockages"] and design["regions"] and not faults
    results.check("spares clear of keep-outs", bool(ok),
                  f"{len(spares)} spare and tie cells against {len(macros)} macros, "
                  f"{len(design['placement_blockages'])} placement blockages and {len(design['regions'])} region boxes"
                  + (f"; {len(faults)} faults: {faults[:6]}" if faults else ""))


def check_spare_bands(results, design, def_file, nets, widths, lef_vias):
    bands = [box for layer, box in design["blockages"] if layer == "M7"]
    if "M7" not in widths:
        results.check("spare wiring outside the bands", False, "no M7 width in the technology LEF")
        return
    shapes, missing, unread = wire_shapes(def_file, set(nets), "M7", widths["M7"], lef_vias)
    hits = sorted({net for net, boxes in shapes.items() for box in boxes
                   if any(overlaps(box, band) for band in bands)})
    count = sum(len(boxes) for boxes in shapes.values())
    ok = bands and nets and not missing and not unread and not hits
    results.check("spare wiring outside the bands", bool(ok),
                  f"{len(nets)} spare nets with {count} M7 shapes against {len(bands)} reserved M7 bands"
                  + (f"; in a band: {hits[:4]}" if hits else "")
                  + (f"; not in NETS {missing[:4]}" if missing else "")
                  + (f"; unread {unread[:4]}" if unread else ""))


def check_spare_ties(results, gates, faults, clusters):
    used = Counter(gate["kind"] for gate in gates if gate["used"])
    results.check("spare inputs tied", bool(gates) and not faults,
                  f"{len(gates)} spare gates in {len(clusters)} clusters with {2 * len(clusters)} tie nets, "
                  f"{sum(used.values())} in use"
                  + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(used.items()))})" if used else "")
                  + (f"; {len(faults)} faults: {faults[:6]}" if faults else ""))


def check_spare_chains(results, design, chain_file, spares):
    if not Path(chain_file).is_file():
        results.check("no spare on a chain", False, f"{chain_file} is missing")
        return
    recorded = [line.strip() for line in Path(chain_file).read_text().splitlines() if line.startswith("  ")]
    on_chain = [name for name in recorded if name.startswith("spare_")]
    flops = [name for name in spares if FLOP_MASTER.match(design["components"][name]["master"])]
    results.check("no spare on a chain", bool(recorded) and not on_chain and not flops,
                  f"{len(recorded)} flops in the chain record, {len(on_chain)} of them spares; {len(flops)} spare flops"
                  + (f": {(on_chain + flops)[:4]}" if on_chain or flops else ""))


def check_spares(results, design, masters, units, def_file, chain_file, tech_lef):
    clusters, strays = find_spares(design)
    spares = {name for name in design["components"] if name.startswith("spare_")}
    check_spare_kit(results, design, clusters, strays)
    check_spare_area(results, design, masters, spares)
    check_spare_keepouts(results, design, masters, units, spares)

    gates, faults = spare_usage(design, masters, clusters)
    nets = {f"spare_{index}_{level}" for index in clusters for level in ("low", "high")}
    nets |= {net for gate in gates if gate["used"] for net in gate["nets"]}
    widths, lef_vias = read_routing_rules(tech_lef)
    check_spare_bands(results, design, def_file, nets, widths, lef_vias)
    check_spare_ties(results, gates, faults, clusters)
    check_spare_chains(results, design, chain_file, spares)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="floorplan DEF, for the netlist's utilization")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--chains", required=True, help="scan chain record")
    parser.add_argument("--platform", required=True, help="the flow's asap7 platform folder")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.floorplan_def, arguments.config, arguments.chains):
        if not Path(path).is_file():
            print(f"FAIL inputs: {path} is missing")
            print("0 passed, 1 failed")
            return 1

    settings = read_config(arguments.config)
    masters = {}
    layers = {}
    platform = Path(arguments.platform)
    read_lef(platform / "lef" / "asap7_tech_1x_201209.lef", masters, layers)
    layer_order = {name: index for index, name in enumerate(name for name in layers if re.fullmatch(r"M\d", name))}
    tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    for flavor in settings.get("ASAP7_USE_VT", "RVT").split():
        read_lef(platform / "lef" / f"asap7sc7p5t_28_{tags[flavor]}_1x_220121a.lef", masters, {})
    for role in MACRO_ROLES:
        lef = platform / "lef" / f"{settings[role + '_MACRO']}.lef"
        if not lef.is_file():
            print(f"FAIL inputs: {lef} of {role}_MACRO is missing")
            print("0 passed, 1 failed")
            return 1
        read_lef(lef, masters, {})

    design = read_def(arguments.def_file)
    floorplan = read_def(arguments.floorplan_def)
    units = design["units"]
    core = core_box(settings, units)
    results = Results()

    check_outline(results, design, settings, units)
    check_utilization(results, floorplan, masters, core, units, settings)
    by_master = check_macros(results, design, masters, core, units, settings)
    check_arrangement(results, design, by_master, core, units, settings)
    check_pins(results, design, units, settings)
    check_pin_plan(results, design, by_master, core, units, settings)
    check_layers(results, design, settings, layer_order)
    check_bands(results, design, units, settings)
    check_chains(results, design, masters, arguments.chains)
    if settings.get("FEC_SPARES") == "1":
        check_spares(results, design, masters, units, arguments.def_file, arguments.chains,
                     platform / "lef" / "asap7_tech_1x_201209.lef")

    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 and results.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
