#!/usr/bin/env python3
"""Power-recovery plan of stepping E from stepping B's timing table and sign-off power.

Each logic cell gets its best change (a swap to a higher threshold or the next smaller drive of
its family) whose expected delay keeps its worst setup slack above the guard band, and the
changes are ranked by the workload power they save. The cap of changed instances goes to the
largest savings first. The estimate table gives what the plan recovers and what stays, by group
and threshold flavour.
"""

import argparse
import collections
import csv
import glob
import gzip
import os
import re
import sys

CELL = re.compile(r"^(.*?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
HIGHER = {"SL": ["R", "L"], "L": ["R"], "R": []}
TIMING_COLUMNS = ["instance", "cell", "kind", "setup_ps", "hold_ps", "stage_ps", "inputs", "outputs"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def drive(size):
    value = size.rstrip("f")
    if value.startswith("p"):
        value = "0" + value
    return float(value.replace("p", "."))


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def numbers(text):
    return [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def parse_table(body):
    """Index lists and value rows of one Liberty table"""
    index_1 = re.search(r"index_1 \(\"([^\"]*)\"\)", body)
    index_2 = re.search(r"index_2 \(\"([^\"]*)\"\)", body)
    values = re.search(r"values \((.*?)\);", body, re.S)
    if not values:
        return None
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    return {
        "index_1": numbers(index_1.group(1)) if index_1 else [],
        "index_2": numbers(index_2.group(1)) if index_2 else [],
        "rows": rows,
    }


def table_mean(table):
    values = [value for row in table["rows"] for value in row]
    return sum(values) / len(values) if values else 0.0


def bracket(index, value):
    """Neighbouring points of an index and the weight of the upper one, clamped to the table"""
    if len(index) < 2:
        return 0, 0, 0.0
    value = min(max(value, index[0]), index[-1])
    upper = 1
    while upper < len(index) - 1 and index[upper] < value:
        upper += 1
    lower = upper - 1
    span = index[upper] - index[lower]
    return lower, upper, (value - index[lower]) / span if span > 0 else 0.0


def table_value(table, first, second):
    """Bilinear look-up: the first variable is the input slew, the second the output load"""
    rows = table["rows"]
    if not rows:
        return 0.0
    if len(rows) == 1:
        row = rows[0]
        low, high, weight = bracket(table["index_1"], first)
        if len(row) < 2:
            return row[0]
        return row[low] * (1 - weight) + row[high] * weight
    low_1, high_1, weight_1 = bracket(table["index_1"], first)
    low_2, high_2, weight_2 = bracket(table["index_2"], second)

    def along(row):
        return row[low_2] * (1 - weight_2) + row[high_2] * weight_2

    return along(rows[low_1]) * (1 - weight_1) + along(rows[high_1]) * weight_1


def read_liberty(paths):
    """Leakage, internal energy and delay tables and pin capacitances of every cell, and the
    libraries' nominal voltage"""
    cells = {}
    voltage = None
    for path in paths:
        text = open_text(path).read()
        nominal = re.search(r"nom_voltage : ([\d.]+)", text)
        if nominal:
            voltage = float(nominal.group(1))
        starts = [match for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            leakage = [float(v) for v in re.findall(r"leakage_power \(\) \{[^}]*?value : ([-\d.eE+]+)", body)]
            pins = {pin: float(cap) for pin, cap in
                    re.findall(r"pin \((\w+)\) \{[^{}]*?\n\s+capacitance : ([\d.eE+-]+)", body)}
            # Tables by kind, each with the pin it belongs to and its related input pin
            power, delay = [], []
            pin_starts = list(re.finditer(r"\n\s*pin \((\w+)\) \{", body))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                segment = body[pin_match.end():pin_end]
                for table_match in re.finditer(r"(rise_power|fall_power|cell_rise|cell_fall) \(\w+\) \{(.*?)\}",
                                               segment, re.S):
                    related = re.findall(r"related_pin : \"(\w+)\"", segment[:table_match.start()])
                    table = parse_table(table_match.group(2))
                    if table is None:
                        continue
                    entry = (pin_match.group(1), related[-1] if related else None, table)
                    (power if table_match.group(1).endswith("power") else delay).append(entry)
            cells[match.group(1)] = {
                "leakage": sum(leakage) / len(leakage) if leakage else 0.0,
                "internal": sum(table_mean(t) for _, _, t in power) / len(power) if power else 0.0,
                "delay": sum(table_mean(t) for _, _, t in delay) / len(delay) if delay else 0.0,
                "power_tables": power,
                "delay_tables": delay,
                "pins": pins,
                "outputs": len(re.findall(r"direction : output", body)),
            }
    return cells, voltage


def at_point(tables, slews, loads):
    """Mean of a cell's tables at the instance's own input slews and output loads. An output
    pin's table is looked up at its related input's slew, an input pin's at its own slew."""
    values = []
    for pin, related, table in tables:
        if related is None:
            values.append(table_value(table, slews.get(pin, 0.0), 0.0))
        else:
            values.append(table_value(table, slews.get(related, 0.0), loads.get(pin, 0.0)))
    return sum(values) / len(values) if values else 0.0


def read_activity(path):
    """Switching density of every pin, from sign-off's activity annotation"""
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                density[match.group(1)] = float(match.group(2))
    if not density:
        fail(f"no pin activity in {path}")
    return density


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"no table at {path}")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        return list(reader)


def group_of(row):
    kind = row["kind"]
    if kind == "tree":
        return "clock gates" if row["cell"].startswith("ICG") else "clock tree"
    if kind in ("register", "macro", "loop"):
        return {"register": "flops", "macro": "macros", "loop": "CRC state loop"}[kind]
    if row["instance"].startswith("hold"):
        return "hold buffers"
    return "other logic"


def ratio(new, old):
    return new / old if old > 0 else 1.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="timing table of the start database (instance, setup, stage, inputs)")
    parser.add_argument("power", help="sign-off's per-instance power of the start database")
    parser.add_argument("activity", help="sign-off's pin activity of the start database")
    parser.add_argument("--typical", nargs="+", required=True, help="typical-corner Liberty files")
    parser.add_argument("--slow", nargs="+", required=True, help="slow-corner Liberty files")
    parser.add_argument("--guard-ps", type=float, default=2.0)
    parser.add_argument("--cap-pct", type=float, default=5.0)
    parser.add_argument("--touched-before", type=int, default=0, help="instances already changed since the base")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--estimate", required=True)
    args = parser.parse_args()

    typical, voltage = read_liberty(args.typical)
    slow, _ = read_liberty(args.slow)
    if not voltage:
        fail("no nominal voltage in the typical libraries")
    density = read_activity(args.activity)
    timing = read_table(args.timing, TIMING_COLUMNS)
    power = {row["instance"]: row for row in read_table(args.power, POWER_COLUMNS)}
    families = collections.defaultdict(list)
    for name in typical:
        match = CELL.match(name)
        if match:
            families[(match.group(1), match.group(3))].append((drive(match.group(2)), name))

    candidates = []
    kept = collections.defaultdict(lambda: [0, 0.0, 0.0])
    held = collections.defaultdict(lambda: [0, 0.0, 0.0])
    untimed = collections.defaultdict(lambda: [0, 0.0, 0.0])
    logic_count = 0
    for row in timing:
        name = row["instance"]
        cell = row["cell"]
        if name not in power:
            fail(f"{name} has no power in {args.power}")
        logic_count += 1
        entry = power[name]
        internal = float(entry["internal_w"])
        leakage = float(entry["leakage_w"])
        match = CELL.match(cell)
        flavour = FLAVOURS[match.group(3)] if match else "macro"
        group = group_of(row)
        if row["kind"] != "logic" or not match:
            kept[(group, flavour)][0] += 1
            kept[(group, flavour)][1] += internal + float(entry["switching_w"]) + leakage
            kept[(group, flavour)][2] += leakage
            continue
        if cell not in typical or cell not in slow:
            fail(f"{cell} of {name} is in no Liberty file given")

        base, size, vt = match.groups()
        setup = float(row["setup_ps"])
        if setup > 1e5:
            untimed[(group, flavour)][0] += 1
            untimed[(group, flavour)][1] += internal + float(entry["switching_w"]) + leakage
            untimed[(group, flavour)][2] += leakage
            continue
        stage = max(float(row["stage_ps"]), 0.0)
        inputs = [item.split(":") for item in row["inputs"].split(";") if item]
        slews = {pin: float(slew) for pin, _, _, slew in inputs}
        loads = {pin: float(load) for pin, load in
                 (item.split(":") for item in row["outputs"].split(";") if item)}
        delay_now = at_point(slow[cell]["delay_tables"], slews, loads)
        energy_now = at_point(typical[cell]["power_tables"], slews, loads)
        options = [("swap", cell[:-len(vt)] + target) for target in HIGHER[vt]]
        smaller = [option for option in sorted(families[(base, vt)]) if option[0] < drive(size)]
        if smaller:
            options.append(("downsize", smaller[-1][1]))

        best = None
        for change, target in options:
            if target not in typical or target not in slow:
                continue
            if set(typical[target]["pins"]) != set(typical[cell]["pins"]):
                continue
            delta_ps = stage * (ratio(at_point(slow[target]["delay_tables"], slews, loads), delay_now) - 1.0)
            if setup - delta_ps < args.guard_ps:
                continue
            saved_leakage = leakage * (1.0 - ratio(typical[target]["leakage"], typical[cell]["leakage"]))
            energy = at_point(typical[target]["power_tables"], slews, loads)
            saved = internal * (1.0 - ratio(energy, energy_now)) + saved_leakage
            # The input pins' capacitance changes the drivers' switching power, whether it falls or
            # rises (a smaller XOR2 or XNOR2 of the kit has the larger inputs)
            for pin, driver, net_ff, slew in inputs:
                old_ff = typical[cell]["pins"].get(pin, 0.0)
                new_ff = typical[target]["pins"].get(pin, old_ff)
                toggles = density.get(f"{name}.{pin}", 0.0)
                saved += 0.5 * voltage * voltage * toggles * (old_ff - new_ff) * 1e-15
            if saved > 0 and (best is None or saved > best[0]):
                best = (saved, saved_leakage, change, target, delta_ps)
        # A swap two thresholds up keeps the one between as the step back, should timing reject it
        fallback = ("", 0.0)
        if best and best[2] == "swap" and vt == "SL" and best[3].endswith("_R"):
            middle = cell[:-len(vt)] + "L"
            if middle in slow:
                fallback = (middle, stage * (ratio(at_point(slow[middle]["delay_tables"], slews, loads),
                                                   delay_now) - 1.0))
        if best is None:
            held[(group, flavour)][0] += 1
            held[(group, flavour)][1] += internal + float(entry["switching_w"]) + leakage
            held[(group, flavour)][2] += leakage
            continue
        candidates.append((best[0], best[1], name, cell, best[3], best[2], setup, best[4], group, flavour) + fallback)

    candidates.sort(key=lambda item: (-item[0], item[2]))
    cap = int(args.cap_pct / 100.0 * logic_count) - args.touched_before
    if cap <= 0:
        fail(f"no room under the cap: {args.touched_before} of {logic_count} instances already changed")
    chosen = candidates[:cap]
    left = candidates[cap:]

    with open(args.plan, "w") as out:
        out.write("rank\tinstance\tcell\ttarget\tchange\tsaved_w\tsaved_leakage_w\tsetup_ps\tdelta_ps\tgroup\tflavour"
                  "\tfallback\tfallback_delta_ps\n")
        for rank, item in enumerate(chosen, 1):
            saved, saved_leakage, name, cell, target, change, setup, delta, group, flavour, middle, middle_delta = item
            out.write(f"{rank}\t{name}\t{cell}\t{target}\t{change}\t{saved:.6e}\t{saved_leakage:.6e}\t"
                      f"{setup:.2f}\t{delta:.2f}\t{group}\t{flavour}\t{middle}\t{middle_delta:.2f}\n")

    def summary(items):
        table = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for item in items:
            key = (item[8], item[9], item[5])
            table[key][0] += 1
            table[key][1] += item[0]
            table[key][2] += item[1]
        return table

    with open(args.estimate, "w") as out:
        out.write(f"logic instances {logic_count}, cap {args.cap_pct:g}% less {args.touched_before} "
                  f"already changed: {cap} changes\n")
        out.write(f"guard band {args.guard_ps:g} ps of setup at the slow corner\n")
        out.write(f"candidates {len(candidates)}, chosen {len(chosen)}, left by the cap {len(left)}\n")
        out.write(f"estimate: workload power {1e3 * sum(i[0] for i in chosen):.4f} mW, "
                  f"leakage {1e6 * sum(i[1] for i in chosen):.3f} uW\n")
        out.write(f"all candidates without the cap: workload power {1e3 * sum(i[0] for i in candidates):.4f} mW, "
                  f"leakage {1e6 * sum(i[1] for i in candidates):.3f} uW\n\n")
        out.write("chosen by group, flavour and change\n")
        out.write(f"{'group':<16} {'flavour':<6} {'change':<9} {'cells':>6} {'saved mW':>9} {'leak uW':>9}\n")
        for key, (count, saved, leak) in sorted(summary(chosen).items()):
            out.write(f"{key[0]:<16} {key[1]:<6} {key[2]:<9} {count:>6} {1e3 * saved:>9.4f} {1e6 * leak:>9.3f}\n")
        out.write("\nleft by the cap\n")
        for key, (count, saved, leak) in sorted(summary(left).items()):
            out.write(f"{key[0]:<16} {key[1]:<6} {key[2]:<9} {count:>6} {1e3 * saved:>9.4f} {1e6 * leak:>9.3f}\n")
        out.write("\nnot changed: frozen groups (power and leakage they draw)\n")
        out.write(f"{'group':<16} {'flavour':<6} {'cells':>6} {'power mW':>9} {'leak uW':>9}\n")
        for key, (count, total, leak) in sorted(kept.items()):
            out.write(f"{key[0]:<16} {key[1]:<6} {count:>6} {1e3 * total:>9.4f} {1e6 * leak:>9.3f}\n")
        out.write("\nnot changed: no path of the functional mode through them\n")
        for key, (count, total, leak) in sorted(untimed.items()):
            out.write(f"{key[0]:<16} {key[1]:<6} {count:>6} {1e3 * total:>9.4f} {1e6 * leak:>9.3f}\n")
        out.write("\nnot changed: no change keeps the guard band or saves power\n")
        for key, (count, total, leak) in sorted(held.items()):
            out.write(f"{key[0]:<16} {key[1]:<6} {count:>6} {1e3 * total:>9.4f} {1e6 * leak:>9.3f}\n")
    print(open(args.estimate).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
