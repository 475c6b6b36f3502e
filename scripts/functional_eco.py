#!/usr/bin/env python3
"""Plan of a functional ECO: the cones that a patched synthesized netlist adds or changes against the base one."""
import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


class Unparsed(Exception):
    pass


# Liberty: direction of every pin and bus bit, and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            outputs = set()
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(3)):
                    outputs.add(pin.group(2))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(3))
                    if function:
                        functions[pin.group(2)] = function.group(1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells[name] = {"outputs": outputs, "functions": functions, "sequential": sequential,
                           "macro": bool(re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body))}
    if not cells:
        raise Unparsed("no cell in the Liberty files")
    return cells


# Flat netlist: each instance's cell and its pin bits, and the ports

class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = text[text.find(";") + 1:]
        for statement in body.split(";"):
            self.statement(statement.strip())
        self.drivers = {}
        self.loads = defaultdict(list)
        for inst, pins in self.pins.items():
            outputs = library[self.cells[inst]]["outputs"]
            for (pin, bit), net in pins.items():
                if pin in outputs:
                    if net in self.drivers:
                        raise Unparsed(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (inst, pin, bit)
                else:
                    self.loads[net].append((inst, pin, bit))

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def statement(self, statement):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("endmodule", "module", "wire"):
            return
        if tokens[0] in ("input", "output"):
            width = 1
            names = tokens[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width = high - low + 1
                names = names[5:]
            target = self.inputs if tokens[0] == "input" else self.outputs
            for name in names:
                if name == ",":
                    continue
                name = self.name(name)
                if width == 1:
                    target.add(name)
                else:
                    target.update(f"{name}[{bit}]" for bit in range(width))
            return
        if tokens[0] == "assign":
            raise Unparsed(f"assign statements are not handled: {statement[:80]}")
        cell, inst = tokens[0], self.name(tokens[1])
        if cell not in self.library:
            raise Unparsed(f"cell {cell} of {inst} is in no Liberty file")
        self.cells[inst] = cell
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                close = tokens.index(")", index + 3)
                inner = [self.name(t) for t in tokens[index + 3:close] if t not in ("{", "}", ",")]
                for t in inner:
                    if "'" in t:
                        raise Unparsed(f"constant {t} on {inst}.{pin} is not handled")
                if len(inner) == 1 and "{" not in tokens[index + 3:close]:
                    pins[(pin, None)] = inner[0]
                else:
                    for position, net in enumerate(inner):
                        pins[(pin, len(inner) - 1 - position)] = net
                index = close + 1
            else:
                index += 1
        self.pins[inst] = pins

    def is_cut(self, inst):
        entry = self.library[self.cells[inst]]
        return entry["sequential"] or entry["macro"]

    # Source of a net at a cut point: a register, clock gate or macro output, or an input port
    def cut_source(self, net):
        if net in self.drivers:
            inst, pin, bit = self.drivers[net]
            if self.is_cut(inst):
                return ("pin", inst, pin if bit is None else f"{pin}[{bit}]")
            return None
        if net in self.inputs:
            return ("port", net)
        raise Unparsed(f"net {net} has no driver")

    # Structure of the cone behind a net, down to the cut points, as a hashable key
    def signature(self, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.cut_source(current)
            if source is not None:
                memo[current] = hash(source)
                stack.pop()
                continue
            inst, pin, _ = self.drivers[current]
            inputs = sorted((p, n) for (p, b), n in self.pins[inst].items()
                            if p not in self.library[self.cells[inst]]["outputs"])
            pending = [n for _, n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = hash((self.cells[inst], pin, tuple((p, memo[n]) for p, n in inputs)))
            stack.pop()
        return memo[net]

    # Combinational cells behind a net down to the cut points, and the cut-point nets reached
    def cone(self, net, cells, cuts):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.cut_source(current) is not None:
                cuts.add(current)
                continue
            inst = self.drivers[current][0]
            if inst in cells:
                continue
            cells.add(inst)
            outputs = self.library[self.cells[inst]]["outputs"]
            stack.extend(n for (p, b), n in self.pins[inst].items() if p not in outputs)


# A Liberty function as an SMT-LIB term over the terms of its input pins

def smt_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!()*+&|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def product():
        factors = [xor_term()]
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            factors.append(xor_term())
        return factors[0] if len(factors) == 1 else "(and " + " ".join(factors) + ")"

    def xor_term():
        left = factor()
        while peek() == "^":
            take()
            left = f"(xor {left} {factor()})"
        return left

    def factor():
        token = take()
        if token == "!":
            result = f"(not {factor()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise Unparsed(f"function {text} not understood")
        elif token == "0":
            result = "false"
        elif token == "1":
            result = "true"
        elif token in inputs:
            result = inputs[token]
        else:
            raise Unparsed(f"function {text} names {token}, which is not an input")
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    result = expression()
    if position != len(tokens):
        raise Unparsed(f"function {text} not understood")
    return result


def smt_cone(netlist, net, memo, defined, lines):
    """Define every node of the cone behind a net, named by its structure, so that equal structure in the two netlists is one term."""
    stack = [net]
    while stack:
        current = stack.pop()
        name = f"n{netlist.signature(current, memo) & 0xFFFFFFFFFFFFFFFF:x}"
        if name in defined:
            continue
        source = netlist.cut_source(current)
        if source is not None:
            defined.add(name)
            lines.append(f"(declare-const {name} Bool)")
            continue
        inst, pin, _ = netlist.drivers[current]
        entry = netlist.library[netlist.cells[inst]]
        inputs = {p: n for (p, b), n in netlist.pins[inst].items() if p not in entry["outputs"]}
        pending = [n for n in inputs.values()
                   if f"n{netlist.signature(n, memo) & 0xFFFFFFFFFFFFFFFF:x}" not in defined]
        if pending:
            stack.append(current)
            stack.extend(pending)
            continue
        if pin not in entry["functions"]:
            raise Unparsed(f"no function for {netlist.cells[inst]}.{pin}")
        terms = {p: f"n{netlist.signature(n, memo) & 0xFFFFFFFFFFFFFFFF:x}" for p, n in inputs.items()}
        defined.add(name)
        lines.append(f"(define-fun {name} () Bool {smt_function(entry['functions'][pin], terms)})")
    return f"n{netlist.signature(net, memo) & 0xFFFFFFFFFFFFFFFF:x}"


def differing(base, patched, keys, base_ends, patched_ends, base_memo, patched_memo, work, timeout_ms):
    """Decide by SMT which endpoints compute another function; returns changed and undecided keys."""
    defined = set()
    lines = ["(set-option :timeout %d)" % timeout_ms]
    for number, key in enumerate(keys):
        left = smt_cone(base, base_ends[key], base_memo, defined, lines)
        right = smt_cone(patched, patched_ends[key], patched_memo, defined, lines)
        lines.append(f"(push 1)(assert (not (= {left} {right})))(echo \"endpoint {number}\")(check-sat)(pop 1)")
    query = os.path.join(work, "endpoints.smt2")
    with open(query, "w") as file:
        file.write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", query], capture_output=True, text=True)
    answers = {}
    current = None
    for line in result.stdout.splitlines():
        if line.startswith("endpoint "):
            current = int(line.split()[1])
        elif line in ("sat", "unsat", "unknown", "timeout") and current is not None:
            answers[current] = line
            current = None
    if len(answers) != len(keys):
        raise Unparsed(f"the solver answered {len(answers)} of {len(keys)} queries: {result.stderr[-300:]}")
    changed = [key for number, key in enumerate(keys) if answers[number] == "sat"]
    undecided = [key for number, key in enumerate(keys) if answers[number] not in ("sat", "unsat")]
    return changed, undecided


def endpoints(netlist):
    """Every input pin of a register, clock gate or macro, and every output port, with its net."""
    found = {}
    for inst, pins in netlist.pins.items():
        if not netlist.is_cut(inst):
            continue
        outputs = netlist.library[netlist.cells[inst]]["outputs"]
        for (pin, bit), net in pins.items():
            if pin not in outputs:
                found[(inst, pin if bit is None else f"{pin}[{bit}]")] = net
    for port in netlist.outputs:
        found[("PORT", port)] = port
    return found


def where(layout, cuts, patched, changed, added):
    """Bounding box and centre of the cones' inputs and outputs in a DEF, by instance name prefix."""
    places = {}
    pins = {}
    units = 1000
    with open(layout) as def_file:
        section = None
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS"):
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                if ("PLACED" in words or "FIXED" in words) and "(" in words:
                    at = words.index("(")
                    target = places if section == "COMPONENTS" else pins
                    target[current] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
    groups = defaultdict(list)
    for net in cuts:
        source = patched.cut_source(net)
        if source[0] == "port":
            groups["inputs: ports " + source[1].split("[")[0]].append(pins.get(source[1]))
        elif source[1] not in added:
            name = source[1]
            groups["inputs: " + re.sub(r"[\[.$].*$", "", name.split(".")[-1]) + " (" + ".".join(name.split(".")[:-1]) + ")"].append(places.get(name))
    for name in changed:
        groups["outputs: " + re.sub(r"[\[.$].*$", "", name.split(".")[-1]) + " (" + ".".join(name.split(".")[:-1]) + ")"].append(places.get(name))
    lines = ["where the cones' inputs and outputs sit in the layout (um, lower-left corners):"]
    for group, points in sorted(groups.items()):
        found = [point for point in points if point]
        if len(found) != len(points):
            raise Unparsed(f"{len(points) - len(found)} of {group} are not in {layout}")
        xs = [point[0] for point in found]
        ys = [point[1] for point in found]
        lines.append(f"  {group}: {len(found)}, x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f}, "
                     f"centre ({sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f})")
    return "\n".join(lines) + "\n"


def tcl(word):
    if re.search(r"[{}\\\s]", word):
        raise Unparsed(f"name {word} cannot be written as a braced word")
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="synthesized netlist of the frozen base")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="file listing the Liberty files, one a line")
    parser.add_argument("--prefix", default="eco_d", help="prefix of new cell and net names")
    parser.add_argument("--plan", required=True, help="Tcl data file that the round reads")
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout-ms", type=int, default=5000, help="solver time for each endpoint")
    parser.add_argument("--def", dest="layout", help="routed DEF in which to place the cones' inputs and outputs")
    args = parser.parse_args()

    try:
        library = read_liberty([line.strip() for line in open(args.liberty) if line.strip()])
        base = Netlist(args.base, library)
        patched = Netlist(args.patched, library)
        base_ends = endpoints(base)
        patched_ends = endpoints(patched)
        base_memo, patched_memo = {}, {}

        # Registers and clock gates added, removed and kept, by name
        base_regs = {inst for inst in base.cells if base.library[base.cells[inst]]["sequential"]}
        patched_regs = {inst for inst in patched.cells if patched.library[patched.cells[inst]]["sequential"]}
        added = sorted(patched_regs - base_regs)
        removed = sorted(base_regs - patched_regs)
        if removed:
            raise Unparsed(f"{len(removed)} registers removed by the patch, such as {removed[0]}; not handled")
        # A kept register may come out in another size or Vt; the database keeps its own cell
        cell_changes = 0
        for inst in patched_regs & base_regs:
            if re.sub(r"x\d+p?\d*_ASAP7_75t_(SL|L|R)$", "", base.cells[inst]) != \
               re.sub(r"x\d+p?\d*_ASAP7_75t_(SL|L|R)$", "", patched.cells[inst]):
                raise Unparsed(f"register {inst} changes cell, {base.cells[inst]} to {patched.cells[inst]}")
            cell_changes += base.cells[inst] != patched.cells[inst]

        # Endpoints whose cone differs, and endpoints of the added registers
        changed = []
        suspects = []
        for key, net in sorted(patched_ends.items()):
            inst = key[0]
            if inst in added:
                changed.append(key)
                continue
            if key not in base_ends:
                raise Unparsed(f"endpoint {key} is new on a kept instance")
            if base.signature(base_ends[key], base_memo) != patched.signature(net, patched_memo):
                suspects.append(key)
        # Synthesis restructures logic far from the change, so a different structure is only a
        # suspect: the solver decides, and an undecided endpoint is taken as changed
        found, undecided = differing(base, patched, suspects, base_ends, patched_ends, base_memo, patched_memo,
                                     os.path.dirname(os.path.abspath(args.plan)), args.timeout_ms)
        changed += found + undecided
        missing = sorted(set(base_ends) - set(patched_ends))
        if missing:
            raise Unparsed(f"endpoint {missing[0]} of the base is gone")

        # Cones to bring in
        cells = set()
        cuts = set()
        for key in changed:
            if key[0] in added and key[1] == "CLK":
                continue
            patched.cone(patched_ends[key], cells, cuts)
    except (OSError, Unparsed) as error:
        print(f"ERROR {error}")
        return 2

    # Names: new cells and nets under the prefix, added registers as named in the patched netlist
    # Names follow sorted order, so that the plan, and the round's routing after it, repeat exactly
    net_ref = {}
    for net in sorted(cuts):
        source = patched.cut_source(net)
        if source[0] == "port":
            net_ref[net] = f"{{port {tcl(source[1])}}}"
        elif source[1] in added:
            net_ref[net] = f"{{new {args.prefix}_net_q{len(net_ref)}}}"
        else:
            net_ref[net] = f"{{pin {tcl(source[1])} {tcl(source[2])}}}"
    new_cells = sorted(cells)
    cell_name = {inst: f"{args.prefix}_cell_{number}" for number, inst in enumerate(new_cells)}
    for inst in new_cells:
        for (pin, bit), net in patched.pins[inst].items():
            if net not in net_ref:
                net_ref[net] = f"{{new {args.prefix}_net_{len(net_ref)}}}"
    for inst in added:
        for (pin, bit), net in patched.pins[inst].items():
            if net not in net_ref and pin in library[patched.cells[inst]]["outputs"]:
                net_ref[net] = f"{{new {args.prefix}_net_q{len(net_ref)}}}"

    def connections(inst):
        words = []
        for (pin, bit), net in sorted(patched.pins[inst].items(), key=lambda item: (item[0][0], item[0][1] or 0)):
            pin_name = pin if bit is None else f"{pin}[{bit}]"
            if pin_name == "CLK" and inst in added:
                words.append(f"{tcl(pin_name)} {{clock {tcl(net)}}}")
            elif net in net_ref:
                words.append(f"{tcl(pin_name)} {net_ref[net]}")
            else:
                words.append(f"{tcl(pin_name)} {{open}}")
        return " ".join(words)

    with open(args.plan, "w") as plan:
        plan.write("# Generated by scripts/functional_eco.py from the base and patched synthesized netlists\n")
        plan.write("set plan_registers {\n")
        for inst in added:
            plan.write(f"  {{{tcl(inst)} {patched.cells[inst]} {{{connections(inst)}}}}}\n")
        plan.write("}\nset plan_cells {\n")
        for inst in new_cells:
            plan.write(f"  {{{cell_name[inst]} {patched.cells[inst]} {{{connections(inst)}}}}}\n")
        plan.write("}\nset plan_endpoints {\n")
        for key in changed:
            if key[0] in added:
                continue
            net = patched_ends[key]
            kind = "port" if key[0] == "PORT" else "pin"
            target = tcl(key[1]) if kind == "port" else f"{tcl(key[0])} {tcl(key[1])}"
            plan.write(f"  {{{kind} {target} {net_ref.get(net, '{open}')}}}\n")
        plan.write("}\n")

    by_register = defaultdict(list)
    for key in changed:
        by_register[key[0]].append(key[1])
    kept_changed = sorted(name for name in by_register if name not in added)
    with open(args.report, "w") as report:
        report.write(f"base     {args.base}: {len(base.cells)} cells, {len(base_regs)} registers and clock gates\n")
        report.write(f"patched  {args.patched}: {len(patched.cells)} cells, {len(patched_regs)} registers and clock gates\n")
        report.write(f"registers added: {len(added)}\n")
        for name in added:
            report.write(f"  {name} {patched.cells[name]}\n")
        report.write(f"registers removed: {len(removed)}\n")
        report.write(f"kept registers in another size or Vt in the patched netlist (the database keeps its own): {cell_changes}\n")
        report.write(f"endpoints of kept cells whose cone differs in structure: {len(suspects)}; "
                     f"another function: {len(found)}; undecided: {len(undecided)}\n")
        for key in undecided:
            report.write(f"  undecided {key[0]} {key[1]}\n")
        report.write(f"kept registers, macros and ports whose input cone changed: {len(kept_changed)}\n")
        for name in kept_changed:
            report.write(f"  {name}: {' '.join(sorted(by_register[name]))}\n")
        report.write(f"cone cells to bring in: {len(new_cells)}\n")
        counts = defaultdict(int)
        for inst in new_cells:
            counts[patched.cells[inst]] += 1
        for cell, count in sorted(counts.items(), key=lambda item: -item[1]):
            report.write(f"  {count:5d} {cell}\n")
        report.write(f"cut points feeding the cones: {len(cuts)}\n")
        for net in sorted(cuts, key=lambda n: net_ref[n]):
            report.write(f"  {net_ref[net]}\n")
    if args.layout:
        with open(args.report, "a") as report:
            report.write(where(args.layout, cuts, patched, kept_changed, set(added)))
    print(f"{len(added)} registers added, {len(kept_changed)} kept endpoints changed, "
          f"{len(new_cells)} cone cells, {len(cuts)} cut points; plan in {args.plan}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
