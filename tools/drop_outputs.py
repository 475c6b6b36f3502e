#!/usr/bin/env python3
"""Copies a flat netlist with the named output ports turned into inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    header = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
    names = [name.strip() for name in header.group(1).split(",")]
    declaration = re.compile(rf"^(\s*)output(\s[^;]*\b{re.escape(port)}\s*;)", re.M)
    if port not in names or not declaration.search(text):
        sys.exit(f"{source}: no output port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    text = declaration.sub(r"\1wire\2", text, count=1)

open(target, "w").write(text)
