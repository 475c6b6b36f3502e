#!/usr/bin/env python3
"""Write LVT and SLVT twins of the kit's RVT cell models, each a wrapper around its RVT cell."""
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?([^;]+);", re.M)


def cells(path):
    text = open(path).read()
    for match in MODULE.finditer(text):
        body = text[match.end():text.find("endmodule", match.end())]
        ports = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
        direction = {}
        for declaration in DECLARATION.finditer(body):
            for name in declaration.group(2).split(","):
                direction[name.strip()] = declaration.group(1)
        missing = [port for port in ports if port not in direction]
        if missing:
            sys.exit(f"{path}: {match.group(1)} has no direction for {missing}")
        yield match.group(1), [(port, direction[port]) for port in ports]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+", help="the kit's RVT cell models")
    args = parser.parse_args()

    seen = set()
    lines = ["// Generated: LVT and SLVT cells as wrappers of the RVT models", "`timescale 1ns/1ps"]
    for path in args.models:
        for base, ports in cells(path):
            if base in seen:
                continue
            seen.add(base)
            for flavour in ("L", "SL"):
                header = ", ".join(port for port, _ in ports)
                lines.append(f"module {base}_ASAP7_75t_{flavour} ({header});")
                for port, direction in ports:
                    lines.append(f"  {direction} {port};")
                connections = ", ".join(f".{port}({port})" for port, _ in ports)
                lines.append(f"  {base}_ASAP7_75t_R rvt ({connections});")
                lines.append("endmodule")
    if not seen:
        sys.exit("no RVT cell models found")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(seen)} cells, {2 * len(seen)} twins in {args.out}")


if __name__ == "__main__":
    main()
