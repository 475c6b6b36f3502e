#!/usr/bin/env python3
"""Power of a signed-off level by sign-off group, cell group and threshold flavour, and its leakage by corner."""
import argparse
import csv
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ["internal", "switching", "leakage", "total"]
GROUPS = {
    "clock_buffers": "clock-tree buffers and inverters",
    "clock_gates": "clock gates",
    "flops": "flops and latches",
    "hold_buffers": "hold buffers",
    "other_logic": "other logic",
    "macros": "macros (Liberty)",
    "physical": "fill, decap and tap cells",
}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR_ORDER = ["RVT", "LVT", "SLVT", "macro"]
CORNERS = ["TT", "SS", "FF"]
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
TOLERANCE_MW = 0.001


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Kit views

def read_liberty(path, cells):
    """Pins, directions, output functions and the sequential and clock-gate marks of each cell."""
    opener = gzip.open if path.suffix == ".gz" else open
    depth = 0
    cell = None
    pin = None
    with opener(path, "rt") as text:
        for line in text:
            statement = line.strip()
            if depth == 1 and (match := re.match(r"cell\s*\(\s*\"?([^\")\s]+)", statement)):
                cell = {"pins": {}, "sequential": False, "clock_gate": False}
                cells[match.group(1)] = cell
            elif cell is not None and depth == 2:
                if match := re.match(r"pin\s*\(\s*\"?([^\")\s]+)", statement):
                    pin = {"direction": None, "function": None, "clock": False, "gated": False}
                    cell["pins"][match.group(1)] = pin
                elif re.match(r"(ff|latch)\s*\(", statement):
                    cell["sequential"] = True
                elif statement.startswith("clock_gating_integrated_cell"):
                    cell["clock_gate"] = True
            elif pin is not None and depth == 3:
                if match := re.match(r"direction\s*:\s*(\w+)", statement):
                    pin["direction"] = match.group(1)
                elif match := re.match(r"function\s*:\s*\"([^\"]*)\"", statement):
                    pin["function"] = match.group(1).replace(" ", "")
                elif re.match(r"clock_gate_clock_pin\s*:\s*true", statement):
                    pin["clock"] = True
                elif re.match(r"clock_gate_out_pin\s*:\s*true", statement):
                    pin["gated"] = True
            depth += line.count("{") - line.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None


def cell_kind(name, cell):
    inputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "input"]
    outputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "output"]
    kind = {"inputs": set(inputs), "outputs": set(outputs), "clock_pin": None}
    if cell["clock_gate"]:
        clock = [pin for pin in inputs if cell["pins"][pin]["clock"]]
        gated = [pin for pin in outputs if cell["pins"][pin]["gated"]]
        if len(clock) != 1 or len(gated) != 1:
            fail(f"clock gate {name} has no single clock pin and gated output in its Liberty")
        kind.update(kind="clock_gate", clock_pin=clock[0], outputs={gated[0]})
    elif cell["sequential"]:
        kind["kind"] = "sequential"
    elif len(inputs) == 1 and len(outputs) == 1:
        function = cell["pins"][outputs[0]]["function"] or ""
        function = function[1:-1] if function.startswith("(") and function.endswith(")") else function
        if function == inputs[0]:
            kind["kind"] = "buffer"
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            kind["kind"] = "inverter"
        else:
            kind["kind"] = "logic"
    else:
        kind["kind"] = "logic"
    return kind


def read_kit(platform):
    lib_dir = platform / "lib" / "NLDM"
    files = sorted(path for path in lib_dir.glob("asap7sc7p5t_*_TT_nldm_*.lib*")
                   if re.search(r"_(RVT|LVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?$", path.name))
    if not files:
        fail(f"no typical Liberty of the kit under {lib_dir}")
    cells = {}
    for path in files:
        read_liberty(path, cells)
    kinds = {name: cell_kind(name, cell) for name, cell in cells.items()}

    physical = set()
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_*.lef"))
    if not lefs:
        fail(f"no cell LEF of the kit under {platform / 'lef'}")
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS":
                if " ".join(words[1:]).rstrip(" ;").startswith(PHYSICAL_CLASSES):
                    physical.add(macro)
                macro = None
    return kinds, physical


# Level inputs

def read_config(path):
    if not path.is_file():
        fail(f"no sign-off configuration {path}")
    config = tomllib.load(open(path, "rb"))
    includes = config.get("include", [])
    limits = {}
    for include in [includes] if isinstance(includes, str) else includes:
        included = Path(include)
        if not included.is_file():
            fail(f"{path} includes {include}, which does not exist")
        limits.update(tomllib.load(open(included, "rb")))
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"no [power.macro_mw] in the limits that {path} includes")
    if "design" not in config:
        fail(f"{path} names no design file")
    if not Path(config["design"]).is_file():
        fail(f"{path} names the design file {config['design']}, which does not exist")
    design = json.load(open(config["design"]))
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    if not clocks:
        fail(f"{config['design']} names no clock port")
    return macro_mw, clocks, design["top"]


def read_figures(path):
    if not path.is_file():
        fail(f"no sign-off report {path}")
    figures = json.load(open(path)).get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    if not path.is_file():
        fail(f"no per-instance power {path}")
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
            name, cell, *values = (fields[position] for position in index)
            try:
                values = [float(value) for value in values]
            except ValueError:
                fail(f"{path} line {number} has a power that is not a number")
            rows.append((name, cell, *values))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """Instances of the flat netlist with their pin connections."""
    if not path.is_file():
        fail(f"no final netlist {path}")
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    end = text.rfind("endmodule")
    if not module or end < 0:
        fail(f"{path} has no module {top}")
    instances = {}
    aliases = []
    for statement in text[module.end():end].split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\s", statement):
            continue
        if match := re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement):
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"{path}: statement not understood: {statement[:80]}")
        cell, name, body = match.groups()
        connections = re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)", body)
        if len(re.findall(r"\.\w+\s*\(", body)) != len(connections):
            fail(f"{path}: connections of {name} not understood")
        pins = {}
        for pin, net in connections:
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = plain(bit)
            else:
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    return instances, aliases


# Clock tree, from each clock port forward through buffers, inverters and the clock pins of clock gates

def trace_clock_tree(ports, instances, aliases, kinds, macros):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net:
                loads[net].append((name, pin))
    joined = defaultdict(set)
    for first, second in aliases:
        joined[first].add(second)
        joined[second].add(first)

    tree = {}
    ends = Counter()
    seen = set()
    queue = []
    for port in ports:
        if port not in loads and port not in joined:
            fail(f"clock port {port} drives nothing in the netlist")
        queue.append(port)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        queue.extend(joined[net])
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if cell in macros:
                ends["macro pins"] += 1
                continue
            if cell not in kinds:
                fail(f"cannot class instance {name} of master {cell} on the clock net {net}")
            kind = kinds[cell]
            if pin not in kind["inputs"] | kind["outputs"]:
                fail(f"pin {pin} of {name} is not in the Liberty of {cell}")
            if pin not in kind["inputs"]:
                continue
            if kind["kind"] in ("buffer", "inverter") or (kind["kind"] == "clock_gate" and pin == kind["clock_pin"]):
                tree[name] = kind["kind"]
                queue.extend(pins[output] for output in kind["outputs"] if pins.get(output))
            elif kind["kind"] == "sequential":
                ends["register pins"] += 1
            else:
                ends[f"{kind['kind']} inputs"] += 1
    return tree, ends


# Split

def classify(rows, instances, tree, kinds, physical, macro_mw, hold_prefix):
    groups = []
    for name, cell, *_ in rows:
        flavour = FLAVOUR.search(cell)
        if cell in macro_mw:
            group, flavour = "macros", "macro"
        elif cell in kinds and flavour:
            kind = kinds[cell]["kind"]
            flavour = FLAVOURS[flavour.group(1)]
            if name in tree:
                if name.startswith(hold_prefix):
                    fail(f"{name} is named as a hold buffer but sits on the clock tree")
                group = "clock_gates" if kind == "clock_gate" else "clock_buffers"
            elif kind == "clock_gate":
                fail(f"clock gate {name} is not reached from a clock port")
            elif kind == "sequential":
                group = "flops"
            elif name.startswith(hold_prefix):
                if kind != "buffer":
                    fail(f"{name} is named as a hold buffer but its master {cell} is not a buffer")
                group = "hold_buffers"
            else:
                group = "other_logic"
        elif cell in physical and flavour:
            group, flavour = "physical", FLAVOURS[flavour.group(1)]
        else:
            fail(f"cannot class instance {name} of master {cell}")
        if group != "physical":
            if name not in instances:
                fail(f"{name} is in the per-instance power but not in the netlist")
            if instances[name][0] != cell:
                fail(f"{name} is {cell} in the per-instance power and {instances[name][0]} in the netlist")
        groups.append((group, flavour))
    listed = {row[0] for row in rows}
    absent = [name for name in instances if name not in listed]
    if absent:
        fail(f"{len(absent)} netlist instances have no power, the first {absent[0]}")
    return groups


def totals(rows, groups):
    table = defaultdict(lambda: {"instances": 0, **{component: 0.0 for component in COMPONENTS}})
    for (name, cell, *values), key in zip(rows, groups):
        entry = table[key]
        entry["instances"] += 1
        for component, value in zip(COMPONENTS, values):
            entry[component] += 1e3 * value
    return table


def collapse(table, position):
    result = defaultdict(lambda: {"instances": 0, **{component: 0.0 for component in COMPONENTS}})
    for key, entry in table.items():
        for field, value in entry.items():
            result[key[position]][field] += value
    return result


def check(label, expected, found, failures, lines):
    difference = found - expected
    verdict = "ok" if abs(difference) <= TOLERANCE_MW else "MISMATCH"
    lines.append(f"  {label:44s} {expected:10.3f} {found:10.3f} {difference:+9.4f}  {verdict}")
    if verdict != "ok":
        failures.append(f"{label}: sign-off {expected:.4f} mW, from the instances {found:.4f} mW")


def row_line(label, entry, total):
    return (f"  {label:40s} {entry['instances']:8d} {entry['internal']:9.3f} {entry['switching']:9.3f} "
            f"{entry['leakage']:9.4f} {entry['total']:9.3f} {100 * entry['total'] / (total or 1):6.1f}%")


def split(args):
    signoff = Path(args.signoff)
    out = Path(args.out)
    macro_mw, clocks, top = read_config(Path(args.config))
    figures = read_figures(signoff / "report.json")
    rows = read_instances(signoff / "power" / "instances.tsv")
    instances, aliases = read_netlist(signoff / "layout" / "final.v", top)
    kinds, physical = read_kit(Path(args.platform))
    tree, ends = trace_clock_tree(clocks, instances, aliases, kinds, macro_mw)
    groups = classify(rows, instances, tree, kinds, physical, macro_mw, args.hold_prefix)

    table = totals(rows, groups)
    by_group = collapse(table, 0)
    by_flavour = collapse(table, 1)
    instance_sum = {component: sum(entry[component] for entry in by_group.values()) for component in COMPONENTS}
    macro_count = Counter(cell for (name, cell, *_), (group, _) in zip(rows, groups) if group == "macros")
    fixed = sum(count * macro_mw[cell] for cell, count in macro_count.items())
    grand = instance_sum["total"] + fixed

    def group_total(*names):
        return sum(by_group[name]["total"] for name in names if name in by_group)

    failures = []
    lines = [f"Power of {signoff.name} at the sustained workload, typical corner, from {signoff}", ""]
    lines.append("Sign-off figures against the per-instance power (mW)")
    lines.append(f"  {'':44s} {'sign-off':>10s} {'instances':>10s} {'diff':>9s}")
    check("internal", figures["internal_power_mw"], instance_sum["internal"], failures, lines)
    check("switching", figures["switching_power_mw"], instance_sum["switching"], failures, lines)
    check("leakage", figures["leakage_power_mw"], instance_sum["leakage"], failures, lines)
    check("total = instances + fixed macro power", figures["power_mw"], grand, failures, lines)
    check("clock network = clock-tree buffers + gates", figures["clock_power_mw"],
          group_total("clock_buffers", "clock_gates"), failures, lines)
    check("sequential = flops and latches", figures["sequential_power_mw"], group_total("flops"), failures, lines)
    check("combinational = hold buffers + other logic", figures["combinational_power_mw"],
          group_total("hold_buffers", "other_logic", "physical"), failures, lines)
    check("macros = Liberty + fixed macro power", figures["macro_power_mw"], group_total("macros") + fixed,
          failures, lines)
    lines.append("")
    lines.append("Make-up of the total (mW)")
    lines.append(f"  instances: internal {instance_sum['internal']:.3f} + switching {instance_sum['switching']:.3f}"
                 f" + leakage {instance_sum['leakage']:.4f} = {instance_sum['total']:.3f}")
    for cell, count in sorted(macro_count.items()):
        lines.append(f"  fixed macro power: {count} x {cell} at {macro_mw[cell]} = {count * macro_mw[cell]:.3f}")
    lines.append(f"  sum {grand:.3f} against power_mw {figures['power_mw']:.3f}")
    lines.append("")

    header = (f"  {'':40s} {'count':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} "
              f"{'share':>7s}")
    lines.append("By cell group (mW; share of the instances' total, without fixed macro power)")
    lines.append(header)
    for group, label in GROUPS.items():
        if group in by_group:
            lines.append(row_line(label, by_group[group], instance_sum["total"]))
    lines.append(row_line("all instances", {"instances": len(rows), **instance_sum}, instance_sum["total"]))
    lines.append("")
    lines.append("By threshold flavour (mW)")
    lines.append(header)
    for flavour in FLAVOUR_ORDER:
        if flavour in by_flavour:
            lines.append(row_line(flavour, by_flavour[flavour], instance_sum["total"]))
    lines.append("")
    lines.append("By cell group and flavour (mW)")
    lines.append(header)
    for group, label in GROUPS.items():
        for flavour in FLAVOUR_ORDER:
            if (group, flavour) in table:
                lines.append(row_line(f"{label}, {flavour}", table[(group, flavour)], instance_sum["total"]))
    lines.append("")

    kinds_on_tree = Counter(tree.values())
    named = {name for name in instances if name.startswith(args.clock_prefix)}
    lines.append("Clock tree, traced from " + ", ".join(clocks))
    lines.append(f"  {kinds_on_tree['buffer']} buffers, {kinds_on_tree['inverter']} inverters, "
                 f"{kinds_on_tree['clock_gate']} clock gates; ends on "
                 + ", ".join(f"{count} {what}" for what, count in sorted(ends.items())))
    unnamed = Counter(re.match(r"[A-Za-z]*", name).group(0) or name[:4] for name, kind in tree.items()
                      if kind != "clock_gate" and name not in named)
    lines.append(f"  named {args.clock_prefix}*: {len(named)}, of which {len(named & tree.keys())} on the traced tree; "
                 f"traced buffers and inverters named otherwise: {sum(unnamed.values())}"
                 + (" (" + ", ".join(f"{count} {prefix}*" for prefix, count in sorted(unnamed.items())) + ")"
                    if unnamed else ""))
    if named - tree.keys():
        lines.append(f"  note: {len(named - tree.keys())} cells named {args.clock_prefix}* are not on the traced tree")

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "groups.tsv", "w") as file:
        file.write("instance\tcell\tgroup\tflavour\n")
        for (name, cell, *_), (group, flavour) in zip(rows, groups):
            file.write(f"{name}\t{cell}\t{group}\t{flavour}\n")
    with open(out / "split.tsv", "w") as file:
        file.write("group\tflavour\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for group in GROUPS:
            for flavour in FLAVOUR_ORDER:
                if (group, flavour) in table:
                    entry = table[(group, flavour)]
                    file.write(f"{group}\t{flavour}\t{entry['instances']}\t"
                               + "\t".join(f"{entry[component]:.6f}" for component in COMPONENTS) + "\n")
    result = {
        "level": signoff.name,
        "signoff": str(signoff),
        "figures": figures,
        "fixed_macro_mw": fixed,
        "macros": {cell: {"count": count, "fixed_mw": macro_mw[cell]} for cell, count in macro_count.items()},
        "instances": {"count": len(rows), **instance_sum},
        "groups": dict(by_group),
        "flavours": dict(by_flavour),
        "group_flavour": [{"group": group, "flavour": flavour, **entry} for (group, flavour), entry in table.items()],
        "clock_tree": {"ports": clocks, **kinds_on_tree, "ends": dict(ends)},
        "failures": failures,
    }
    json.dump(result, open(out / "split.json", "w"), indent=1)
    (out / "split.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        fail("the split does not add up to the sign-off figures: " + "; ".join(failures))
    print(f"PASS power split of {signoff.name} in {out}")


# Leakage at each corner, from the timing tool's runs

def corners(args):
    out = Path(args.out)
    split_file = out / "split.json"
    if not split_file.is_file():
        fail(f"no power split {split_file}")
    reference = json.load(open(split_file))
    if reference["failures"]:
        fail(f"the power split in {split_file} did not add up")
    runs = {}
    for corner in CORNERS:
        path = out / f"leakage_{corner}.json"
        if not path.is_file():
            fail(f"no leakage run at {corner}: {path}")
        run = json.load(open(path))
        for key in ("corner", "voltage", "temperature", "rows", "macro_libraries"):
            if key not in run:
                fail(f"{path} has no {key}")
        count = sum(row["instances"] for row in run["rows"])
        if count != reference["instances"]["count"]:
            fail(f"{path} covers {count} instances, the split {reference['instances']['count']}")
        runs[corner] = run

    def power(corner, test, component="leakage"):
        return 1e3 * sum(row[f"{component}_w"] for row in runs[corner]["rows"] if test(row))

    # The typical run must give back sign-off's own figures, or the other corners mean nothing.
    typical = runs["TT"]["rows"]
    failures = []
    matched = []
    for component in ("internal", "switching", "leakage"):
        found = power("TT", lambda row: True, component)
        expected = reference["figures"][f"{component}_power_mw"]
        matched.append(f"{component} {found:.4f} mW against {expected:.4f} mW")
        if abs(found - expected) > TOLERANCE_MW:
            failures.append(f"{component} at TT is {found:.4f} mW against sign-off's {expected:.4f} mW")
    if failures:
        fail("the typical run does not match sign-off: " + "; ".join(failures))

    lines = [f"Leakage of {reference['level']} by corner (mW), at the workload's state probabilities", ""]
    lines.append(f"  {'':40s}" + "".join(f"{corner:>10s}" for corner in CORNERS))
    lines.append(f"  {'supply (V)':40s}" + "".join(f"{runs[corner]['voltage']:10.2f}" for corner in CORNERS))
    lines.append(f"  {'temperature (C)':40s}" + "".join(f"{runs[corner]['temperature']:10.0f}" for corner in CORNERS))
    for group, label in GROUPS.items():
        if group in reference["groups"]:
            lines.append(f"  {label:40s}" + "".join(f"{power(corner, lambda row: row['group'] == group):10.4f}"
                                                   for corner in CORNERS))
    for flavour in FLAVOUR_ORDER:
        if flavour in reference["flavours"]:
            lines.append(f"  {flavour:40s}" + "".join(
                f"{power(corner, lambda row: row['flavour'] == flavour):10.4f}" for corner in CORNERS))
    lines.append(f"  {'all instances':40s}" + "".join(f"{power(corner, lambda row: True):10.4f}"
                                                       for corner in CORNERS))
    lines.append("")
    lines.append("By cell group and flavour (mW)")
    for group, label in GROUPS.items():
        for flavour in FLAVOUR_ORDER:
            if any(row["group"] == group and row["flavour"] == flavour for row in typical):
                lines.append(f"  {label + ', ' + flavour:40s}" + "".join(
                    f"{power(corner, lambda row: row['group'] == group and row['flavour'] == flavour):10.4f}"
                    for corner in CORNERS))
    lines.append("")
    lines.append("Workload power of the instances by corner, without fixed macro power (mW)")
    for component in COMPONENTS:
        lines.append(f"  {component:40s}" + "".join(f"{power(corner, lambda row: True, component):10.3f}"
                                                   for corner in CORNERS))
    lines.append("")
    macro_views = {(view["voltage"], view["temperature"]) for corner in CORNERS
                   for view in runs[corner]["macro_libraries"]}
    for voltage, temperature in sorted(macro_views):
        lines.append(f"Note: the macros have typical views only ({voltage} V, {temperature} C), so their leakage "
                     "at SS and FF is the typical figure, an estimate.")
    lines.append(f"The typical run matches sign-off within {TOLERANCE_MW} mW: " + ", ".join(matched) + ".")

    summary = {
        "level": reference["level"],
        "corners": {corner: {
            "voltage": runs[corner]["voltage"],
            "temperature": runs[corner]["temperature"],
            "leakage_mw": power(corner, lambda row: True),
            "instances_mw": {component: power(corner, lambda row: True, component) for component in COMPONENTS},
            "groups": {group: power(corner, lambda row: row["group"] == group) for group in reference["groups"]},
            "flavours": {flavour: power(corner, lambda row: row["flavour"] == flavour)
                         for flavour in reference["flavours"]},
            "macro_libraries": runs[corner]["macro_libraries"],
        } for corner in CORNERS},
    }
    json.dump(summary, open(out / "leakage.json", "w"), indent=1)
    (out / "leakage.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS leakage of {reference['level']} at {', '.join(CORNERS)} in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("split", help="split sign-off's power of one level")
    first.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    first.add_argument("--config", required=True, help="the level's sign-off configuration")
    first.add_argument("--platform", required=True, help="the kit's platform folder")
    first.add_argument("--out", required=True)
    first.add_argument("--hold-prefix", default="hold", help="instance name prefix of the hold buffers")
    first.add_argument("--clock-prefix", default="clkbuf", help="name prefix of the tree builder's buffers")
    second = commands.add_parser("corners", help="leakage by corner from the timing tool's runs")
    second.add_argument("--out", required=True, help="the folder of the split and the runs")
    args = parser.parse_args()
    try:
        split(args) if args.command == "split" else corners(args)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
