#!/usr/bin/env python3
# How much lower flat timing reads each endpoint than the level's own sign-off
import argparse
import sys


def signoff_slacks(path, kind):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[2] != kind:
                continue
            slack = 1000.0 * float(fields[4])
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        sys.exit(f"flat_gap: no {kind} slack in {path}")
    return slacks


def flat_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 2:
                sys.exit(f"flat_gap: {path} line {number} unparsed: {line.strip()}")
            slacks[parts[0]] = float(parts[1])
    if not slacks:
        sys.exit(f"flat_gap: no endpoint in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--flat", required=True, help="endpoints file of flat timing (FLAT_ENDPOINTS=1)")
parser.add_argument("--tile", required=True, help="sta.tsv of the tile's sign-off at SS, func")
parser.add_argument("--top", required=True, help="sta.tsv of the top's sign-off at SS, func")
parser.add_argument("--kind", default="setup", choices=["setup", "hold"])
args = parser.parse_args()

flat = flat_slacks(args.flat)
levels = {"tile": signoff_slacks(args.tile, args.kind), "spine": signoff_slacks(args.top, args.kind)}

# Gap by level and pin, the largest first
gaps = {}
for endpoint, slack in flat.items():
    head, _, rest = endpoint.partition("/")
    level, name = ("tile", rest) if head.startswith("u_tile") and rest else ("spine", endpoint)
    if name not in levels[level]:
        continue
    pin = name.rsplit("/", 1)[-1]
    gaps.setdefault((level, pin), []).append((levels[level][name] - slack, levels[level][name], slack, endpoint))
if not gaps:
    sys.exit("flat_gap: no endpoint of the flat run is in either sign-off run")
print(f"flat_gap: {args.kind}, sign-off minus flat, ps")
for (level, pin), rows in sorted(gaps.items(), key=lambda item: -max(item[1])[0]):
    gap, own, slack, endpoint = max(rows)
    print(f"{level:6s} {pin:14s} {len(rows):6d} endpoints, largest gap {gap:6.1f} "
          f"(sign-off {own:.1f}, flat {slack:.1f}) at {endpoint}")
