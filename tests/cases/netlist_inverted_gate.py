#!/usr/bin/env python3
# Deliberate bad input for the equivalence check: a copy of a netlist with
# one exclusive-or gate turned into its complement (XOR2 to XNOR2 or back).
# The first such gate by instance name is taken, so the case repeats.
import re
import sys

source, target = sys.argv[1], sys.argv[2]

with open(source) as handle:
    text = handle.read()

gate = re.compile(r"^([ \t]*)(X(?:N)?OR2)(x\d+_ASAP7_75t_[A-Z]+)([ \t]+)(\S+)([ \t]*\()", re.M)
matches = sorted(gate.finditer(text), key=lambda match: match.group(5))
if not matches:
    sys.exit(f"no XOR2 or XNOR2 gate in {source}")
match = matches[0]
complement = "XNOR2" if match.group(2) == "XOR2" else "XOR2"
replacement = f"{match.group(1)}{complement}{match.group(3)}{match.group(4)}{match.group(5)}{match.group(6)}"
text = text[:match.start()] + replacement + text[match.end():]

with open(target, "w") as handle:
    handle.write(text)
print(f"{match.group(5)}: {match.group(2)}{match.group(3)} became {complement}{match.group(3)}")
