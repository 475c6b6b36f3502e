#!/usr/bin/env python3
"""Print one section of a DEF (DIEAREA, or a block such as COMPONENTS or PINS) as it stands."""

import re
import sys

text = open(sys.argv[1]).read()
name = sys.argv[2]
if name == "DIEAREA":
    match = re.search(r"^DIEAREA .*?;\n", text, re.M)
else:
    match = re.search(rf"^{name} \d+ ;\n.*?^END {name}\n", text, re.M | re.S)
if not match:
    sys.exit(f"FAIL no {name} in {sys.argv[1]}")
sys.stdout.write(match.group(0))
