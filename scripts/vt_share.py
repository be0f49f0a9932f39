#!/usr/bin/env python3
"""Share of each threshold-voltage flavour among the standard cells of a DEF or netlist."""
import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = ("SL", "L", "R")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
# Taps, fillers and decaps carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "logic", "supply0",
            "supply1", "tri", "parameter", "localparam"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def def_designs(text):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    start = re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS", text, re.M)
    if not design or not start or not end:
        return {}
    masters = Counter(m.group(1) for m in re.finditer(r"^\s*-\s+\S+\s+(\S+)", text[start.end():end.start()], re.M))
    return {design.group(1): masters}


def netlist_designs(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    designs = {}
    for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        masters = Counter()
        for statement in body.group(2).split(";"):
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                             statement, re.S)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
        designs[body.group(1)] = masters
    return designs


def tally(design, designs, seen=()):
    """Flavour counts of a design, with the designs it instantiates expanded."""
    counts = Counter()
    for master, number in designs[design].items():
        flavour = CELL.search(master)
        if flavour and not PHYSICAL.match(master):
            counts[flavour.group(1)] += number
        elif master in designs and master not in seen:
            for key, value in tally(master, designs, seen + (design,)).items():
                counts[key] += number * value
    return counts


def figures(counts):
    total = sum(counts[f] for f in FLAVOURS)
    parts = [f"{NAMES[f]} {counts[f]:,} ({100.0 * counts[f] / total:.1f}%)" for f in FLAVOURS]
    return total, 100.0 * counts["SL"] / total, ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="DEF (.def) or Verilog netlist (.v), optionally gzipped")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share allowed, percent")
    args = parser.parse_args()

    designs = {}
    tops = []
    for path in args.files:
        try:
            text = read_text(path)
        except OSError as error:
            print(f"vt-share: FAIL cannot read {path}: {error.strerror}")
            return 1
        found = def_designs(text) if re.search(r"\.def(\.gz)?$", path) else netlist_designs(text)
        if not found:
            print(f"vt-share: FAIL no design found in {path}")
            return 1
        designs.update(found)
        tops.append((path, list(found)[-1]))

    # Each file alone, then each file with the blocks of the other files that it places
    failed = False
    for path, design in tops:
        own = Counter()
        for master, number in designs[design].items():
            flavour = CELL.search(master)
            if flavour and not PHYSICAL.match(master):
                own[flavour.group(1)] += number
        whole = tally(design, designs)
        rows = [("", own)]
        if whole != own:
            blocks = sorted(m for m in designs[design] if m in designs and m != design)
            rows.append((" with " + ", ".join(f"{designs[design][b]} x {b}" for b in blocks), whole))
        for label, counts in rows:
            total, share, detail = figures(counts) if sum(counts.values()) else (0, 0.0, "")
            if total == 0:
                verdict = "FAIL"
                detail = "no standard cells of a known flavour"
            else:
                verdict = "FAIL" if share > args.limit else "PASS"
            failed |= verdict == "FAIL"
            print(f"vt-share: {verdict} {path} ({design}{label}): {total:,} cells, {detail}; limit SLVT {args.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
