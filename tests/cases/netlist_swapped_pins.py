#!/usr/bin/env python3
# Deliberate bad input for the equivalence check: a copy of a netlist with the
# nets on the two highest bits of one bus pin of one instance swapped.
#   netlist_swapped_pins.py SOURCE TARGET INSTANCE PIN
import re
import sys

source, target, instance, pin = sys.argv[1:5]

with open(source) as handle:
    text = handle.read()

start = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text, re.M)
if not start:
    sys.exit(f"no instance {instance} in {source}")
end = text.index(");", start.end())
bus = re.compile(r"\." + re.escape(pin) + r"\(\{([^}]*)\}\)")
match = bus.search(text, start.end(), end)
if not match:
    sys.exit(f"no bus pin {pin} on {instance} in {source}")
nets = [net.strip() for net in match.group(1).split(",")]
if len(nets) < 2 or nets[0] == nets[1]:
    sys.exit(f"the two highest bits of {instance}/{pin} have no two nets to swap")
nets[0], nets[1] = nets[1], nets[0]
text = text[:match.start(1)] + ",\n    ".join(nets) + text[match.end(1):]

with open(target, "w") as handle:
    handle.write(text)
print(f"{instance}/{pin}: nets {nets[1]} and {nets[0]} swapped")
