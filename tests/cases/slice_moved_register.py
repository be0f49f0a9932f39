#!/usr/bin/env python3
# Deliberate bad input for the slice check: a copy of a placed tile DEF with
# one edge-function register moved three rows north of its slot.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
rows_moved = 3

with open(source) as handle:
    text = handle.read()

row_y = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ \S+ (\d+) ", text, re.M)})
pitch = row_y[1] - row_y[0]

component = re.compile(r"^(\s*- (\S*edge_q\S*) \S+ \+ FIXED \( )(\d+) (\d+)( \) \S+ ;)$", re.M)
match = component.search(text)
if not match:
    sys.exit(f"no fixed edge-function register in {source}")
y = int(match.group(4)) + rows_moved * pitch
text = text[:match.start()] + f"{match.group(1)}{match.group(3)} {y}{match.group(5)}" + text[match.end():]

with open(target, "w") as handle:
    handle.write(text)
print(f"moved {match.group(2)} by {rows_moved} rows to y = {y}")
