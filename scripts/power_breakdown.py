#!/usr/bin/env python3
"""Where the power and the cell area of one sign-off run go, as reStructuredText tables."""

import argparse
import gzip
import itertools
import json
import pathlib
import re
import statistics
import sys
from collections import Counter, defaultdict

LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{}_1x_220121a.lef"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
# Units whose sub-units get a row each
OPEN_UNITS = {"dmm_tile": {"u_lane"}, "gorgonea_dmm": {"u_commit"}}
CLOCK_NAMES = ("clkbuf", "clkload", "sram_clock_buffer")
NAMED = [("repair", ("rebuffer", "load_slew", "split", "wire", "max_length", "max_cap")),
         ("hold", ("hold",)), ("port", ("input", "output"))]
LOGIC = ("logic", "repair", "hold", "port")
LABELS = {"clock": "clock network", "register": "registers", "logic": "logic from synthesis",
          "repair": "repair buffers", "hold": "hold buffers", "port": "port buffers"}
MASTER = re.compile(r"^(\w+?)x(p?\d+f?)_ASAP7_75t_(SL|L|R)$")
HIGHER_VT = {"SL": "L", "L": "R"}
GATE = "ICGx1_ASAP7_75t_R"
NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class Unreadable(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unreadable(message)


def read(path):
    need(path.is_file(), f"{path} is missing")
    with gzip.open(path, "rt") if path.suffix == ".gz" else open(path) as handle:
        return handle.read()


def read_report(run, level):
    report = json.loads(read(run / "report.json"))
    need(report.get("top") == level, f"{run}/report.json is a run of {report.get('top')}, not of {level}")
    power = report.get("checks", {}).get("power", {})
    figures = {name: power.get("figures", {}).get(name, {}).get("value") for name in FIGURES}
    figures |= {name: report.get("figures", {}).get(name) for name in ("cell_area_um2", "period_ns")}
    for name, value in figures.items():
        need(isinstance(value, (int, float)), f"{run}/report.json has no figure {name}")
    workload = [item.get("text") for item in power.get("items", []) if item.get("name") == "total"]
    need(workload, f"{run}/report.json has no power item 'total'")
    blocks, caveats, notes = {}, [], "\n".join(power.get("notes", []))
    for block, rounded in re.findall(r"each (\S+) counts with the ([\d.]+) mW of its own run", notes):
        # The note is rounded, so the block's own run beside this one gives the exact figure.
        sibling = run.parent / block / "report.json"
        exact = json.loads(read(sibling)).get("figures", {}).get("power_mw") if sibling.is_file() else None
        blocks[block] = exact if isinstance(exact, float) and f"{exact:.4g}" == rounded else float(rounded)
        if blocks[block] != exact:
            caveats.append(f"Each {block} counts with the rounded {rounded} mW of the report's note.")
    return figures, workload[0], blocks, caveats


def read_changes(path):
    lines = read(path).splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("# instance")), None)
    need(start is not None, f"{path} has no line starting with '# instance'")
    changes = {}
    for count, line in enumerate(lines[start + 1:], start + 2):
        fields = line.split(",")
        need(len(fields) == 3, f"{path} line {count} is not instance,cell before,cell after: {line[:100]!r}")
        name = fields[0].replace("\\", "")
        need(name not in changes, f"{path} line {count} changes {name} a second time")
        changes[name] = fields[1:]
    return changes


def read_instances(path):
    lines = read(path).splitlines()
    need(lines and lines[0].split("\t") == COLUMNS, f"{path}: the header is not {' '.join(COLUMNS)}")
    cells = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        need(len(fields) == 6, f"{path} line {count} has {len(fields)} fields, not 6: {line[:100]!r}")
        need(all(re.fullmatch(NUMBER, field) for field in fields[2:]), f"{path} line {count} has a bad number")
        watts = [float(field) for field in fields[2:]]
        need(abs(sum(watts[:3]) - watts[3]) <= 1e-6 * watts[3] + 1e-15, f"{path} line {count} doesn't add up: {line!r}")
        cells[fields[0]] = (fields[1], *watts)
    return cells


def read_lef():
    masters, sites = {}, {}
    for path in (pathlib.Path(LEF.format(vt)) for vt in ("R", "L", "SL")):
        text = read(path)
        for name, body in re.findall(r"^SITE (\S+)\n(.*?)^END \1", text, re.M | re.S):
            sites[name] = [float(size) for size in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()]
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            need(size, f"{path}: {name} has no SIZE")
            masters[name] = (re.search(r"CLASS ([\w ]+?) ;", body)[1], float(size[1]) * float(size[2]),
                             bool(re.search(r"USE (SIGNAL|CLOCK) ;", body)))
    return masters, sites


def read_rows(path, sites):
    with open(path) as handle:
        head = "".join(itertools.takewhile(lambda line: not line.startswith("COMPONENTS"), handle))
    rows = re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \w+ DO (\d+) BY (\d+) STEP", head, re.M)
    need(rows and len(rows) == head.count("\nROW "), f"{path} has a ROW line that can't be read")
    need(all(site in sites for site, *_ in rows), f"{path} has rows of a site that no cell LEF gives")
    return sum(int(count) * int(lines) * sites[site][0] * sites[site][1] for site, count, lines in rows)


def read_netlist(path):
    text = read(path)
    ports = {}
    declared = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", text, re.M)
    for direction, high, low, name in declared:
        for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1) if high else [None]:
            ports[name if bit is None else f"{name}[{bit}]"] = direction
    instances = {}
    for master, name, body in re.findall(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);$", text, re.M | re.S):
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", body)
        pins = [(pin, net) for pin, nets in pins for net in re.findall(r"[^\s{},]+", nets)]
        instances[name.replace("\\", "")] = (master, pins)
    need(instances, f"{path} has no instances")
    return ports, instances


def read_activity(path):
    density = {}
    for count, line in enumerate(read(path).splitlines(), 1):
        if line.startswith('set "::so::activity('):
            found = re.fullmatch(rf'set "::so::activity\((.*)\)" \{{({NUMBER}) {NUMBER}\}}', line)
            need(found, f"{path} line {count} can't be read: {line[:100]!r}")
            density[found[1].replace("\\", "")] = float(found[2])
    need(density, f"{path} has no activity")
    return density


class Liberty:
    def __init__(self, script):
        paths = re.search(r"set ::so::libs \[list (.*)\]", read(script))
        need(paths, f"{script} names no Liberty")
        self.chunks, self.cells = {}, {}
        for path in re.findall(r'"([^"]+)"', paths[1]):
            text = read(pathlib.Path(path))
            volts = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
            load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
            farads = {"ff": 1e-15, "pf": 1e-12}.get(load[1].lower()) if load else None
            starts = [(found.start(), found[1]) for found in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
            for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
                self.chunks.setdefault(name, (text[start:end], farads, volts and float(volts[1]), path))

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        need(name in self.chunks, f"no Liberty of the run has the cell {name}")
        chunk, farads, volts, path = self.chunks[name]
        need(farads and volts, f"{path} gives no capacitance unit or nom_voltage")
        _, *split = re.split(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', chunk)
        pins = {}
        for pin, body in zip(split[::2], split[1::2]):
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            load = re.search(r"\n\s*capacitance\s*:\s*([-\d.eE+]+)", body)
            energy, group = [], None
            for found in re.finditer(r"\b(internal_power|timing)\s*\(|\bvalues\s*\(([^)]*)\)", body):
                group = found[1] or group
                if found[2] and group == "internal_power":
                    energy += [float(value) for value in re.findall(r"[-\d.eE+]+", found[2])]
            pins.setdefault(pin, {"direction": direction[1] if direction else "internal",
                                  "farads": float(load[1]) * farads if load else 0.0,
                                  "energy": statistics.fmean(energy) if energy else 0.0,
                                  "clock": bool(re.search(r"\bclock\s*:\s*true", body))})
        leakage = re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?\bvalue\s*:\s*([-\d.eE+]+)", chunk)
        clock = next((pin for pin, info in pins.items() if info["clock"]), None)
        # Flops and gates are compared on their clock pin's energy, other cells on all of their own.
        self.cells[name] = {"pins": pins, "volts": volts, "clock_pin": clock,
                            "leakage": statistics.fmean(map(float, leakage)) if leakage else 0.0,
                            "energy": pins[clock]["energy"] if clock else sum(pin["energy"] for pin in pins.values()),
                            "gate": "clock_gating_integrated_cell" in chunk,
                            "sequential": bool(re.search(r"\n\s*(ff|latch)\s*\(", chunk))}
        return self.cells[name]


def unit_of(name, opened):
    unit = []
    for part in [re.sub(r"\[.*?\]", "", part) for part in name.split(".")[:-1] if not part.startswith("g_")]:
        if not part.startswith("u_") or unit and unit[-1] not in opened:
            break
        unit.append(part)
    return ".".join(unit) or "other"


def settle(cells, links, leaf):
    """Merges over what each logic cell links to, taking linked logic cells first; cells on a loop are left out."""
    parents, remaining = defaultdict(list), {}
    for cell in cells:
        inner = [other for other, _ in links[cell] if other in cells]
        remaining[cell] = len(inner)
        for other in inner:
            parents[other].append(cell)
    ready = [cell for cell, count in remaining.items() if count == 0]
    bits, use = {}, {}
    while ready:
        cell = ready.pop()
        bits[cell], use[cell] = 0, 0.0
        for other, pin in links[cell]:
            other_bits, other_use = (bits[other], use[other]) if other in cells else leaf(other, pin)
            bits[cell], use[cell] = bits[cell] | other_bits, max(use[cell], other_use)
        for parent in parents[cell]:
            remaining[parent] -= 1
            if remaining[parent] == 0:
                ready.append(parent)
    return bits, use


class Breakdown:
    def __init__(self, level, run):
        self.level = level
        self.figures, self.workload, self.blocks, self.caveats = read_report(run, level)
        self.cells = read_instances(run / "power/instances.tsv")
        self.lef, sites = read_lef()
        self.ports, self.netlist = read_netlist(run / "layout/final.v")
        signal = {name for name, (master, *_) in self.cells.items() if master not in self.lef or self.lef[master][2]}
        differ = sorted(signal ^ set(self.netlist))
        need(not differ, f"final.v and instances.tsv list different instances, such as {differ[:3]}")
        self.rows_um2 = read_rows(run / "layout/final.def", sites)
        self.density = read_activity(run / "activity/activity.tcl")
        self.connected = {f"{name}.{pin}" for name, (_, pins) in self.netlist.items() for pin, _ in pins}
        self.libs = Liberty(run / "power/power.tcl")
        self.kind, self.members = {}, defaultdict(list)
        for name, (master, *_) in self.cells.items():
            self.kind[name] = self.kind_of(name, master)
            self.members[self.kind[name]].append(name)
        self.registers, self.srams, self.tiles = self.members["register"], self.members["sram"], self.members["tile"]
        self.logic = {name for kind in LOGIC for name in self.members[kind]}
        self.std = [name for name in self.cells if self.kind[name] not in ("sram", "tile", "physical")]

        # Macro power
        # The settings' share of the SRAMs is what the report's macro figure leaves after Liberty and the tiles.
        self.tile_mw = sum(self.blocks[self.cells[name][0]] for name in self.tiles)
        self.settings_mw = self.figures["macro_power_mw"] - self.mw(self.srams) - self.tile_mw
        need(self.srams or abs(self.settings_mw) < 1e-6, f"macro_power_mw leaves {self.settings_mw:.4f} mW to no SRAM")
        extra = self.settings_mw / len(self.srams) if self.srams else 0.0
        self.whole = {name: self.cells[name][4] * 1e3 + (extra if kind == "sram" else 0.0)
                      + self.blocks.get(self.cells[name][0], 0.0) for name, kind in self.kind.items()}

        # Output changes per clock edge
        self.clock_pin, self.rate = {}, {}
        for name in self.registers:
            cell = self.libs.cell(self.cells[name][0])
            self.clock_pin[name] = cell["clock_pin"]
            clock = self.toggles(name, cell["clock_pin"])
            outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
            self.rate[name] = min(1.0, 2 * max(self.toggles(name, pin) for pin in outputs) / clock) if clock else 0.0
        self.trace()

    def kind_of(self, name, master):
        if master in self.blocks or master not in self.lef:
            return "tile" if master in self.blocks else "sram"
        if not self.lef[master][2]:
            return "physical"
        if self.libs.cell(master)["gate"] or name.startswith(CLOCK_NAMES):
            return "clock"
        named = next((kind for kind, prefixes in NAMED if name.startswith(prefixes)), "logic")
        return "register" if self.libs.cell(master)["sequential"] else named

    def toggles(self, name, pin):
        key = f"{name}.{pin}"
        need(key in self.density or key not in self.connected, f"the activity has nothing for the pin {key}")
        return self.density.get(key, 0.0)

    def mw(self, names, columns=(4,)):
        return sum(self.cells[name][column] for name in names for column in columns) * 1e3

    def share(self, mw):
        return 100 * mw / self.figures["power_mw"]

    def trace(self):
        """Unit of each logic cell: the most of the registers or macros it feeds, else of those that drive it."""
        drivers, loads, macro_pins = {}, defaultdict(list), defaultdict(list)
        for name, (master, pins) in self.netlist.items():
            known = {} if self.kind[name] in ("sram", "tile") else self.libs.cell(master)["pins"]
            for pin, net in pins:
                need(pin in known or not known, f"{master} has no pin {pin} in Liberty")
                if not known:
                    macro_pins[net].append(name)
                elif known[pin]["direction"] == "output":
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
        forward, backward = defaultdict(list), defaultdict(list)
        for name in self.logic:
            for pin, net in self.netlist[name][1]:
                if drivers.get(net) == name:
                    forward[name] += loads[net] + [(macro, "") for macro in macro_pins[net]]
                    forward[name] += [("(ports)", "")] if self.ports.get(net) == "output" else []
                elif source := drivers.get(net) or next(iter(macro_pins[net]), None) or net in self.ports and "(ports)":
                    backward[name].append((source, ""))

        # Endpoints in bit ranges by unit
        # A popcount per range then counts the endpoints of each unit that a cone reaches.
        ends = {name: unit_of(name, OPEN_UNITS.get(self.level, ())) for name in self.registers + self.srams}
        ends |= {name: "(tiles)" for name in self.tiles} | {name: "(clock)" for name in self.members["clock"]}
        self.ends, bit, ranges = ends | {"(ports)": "(ports)"}, {}, {}
        for index, name in enumerate(sorted(self.ends, key=self.ends.get)):
            bit[name] = index
            low, size = ranges.get(self.ends[name], (index, 0))
            ranges[self.ends[name]] = (low, size + 1)
        units = [unit for unit in ranges if not unit.startswith("(")]

        def reached(name, pin):
            return 1 << bit[name], 0.0 if pin in ("SI", "SE") else self.rate.get(name, 1.0)

        def majority(bits):
            counts = [(((bits >> low) & ((1 << size) - 1)).bit_count(), unit) for unit, (low, size) in ranges.items()
                      if unit in units]
            return max(counts)[1] if bits and max(counts)[0] else None

        ahead, self.use = settle(self.logic, forward, reached)
        behind, _ = settle(self.logic, backward, reached)
        self.unit, self.how, self.drivers = {}, Counter(), drivers
        for name in self.logic:
            way, self.unit[name] = "forward", majority(ahead.get(name, 0))
            if not self.unit[name]:
                way, self.unit[name] = "backward", majority(behind.get(name, 0))
            self.how[way if self.unit[name] else "none"] += self.whole[name]

    def groups(self):
        groups = [(LABELS[kind], len(self.members[kind]), self.mw(self.members[kind], (1, 2)))
                  for kind in ("clock", "register") + LOGIC]
        if self.srams:
            count = len(self.srams)
            groups += [("SRAMs, Liberty", count, self.mw(self.srams, (1, 2))),
                       (f"SRAMs, settings ({count} x {self.settings_mw / count:.3f})", count, self.settings_mw)]
        for master, mw in self.blocks.items():
            count = sum(self.cells[name][0] == master for name in self.tiles)
            groups.append((f"{master} ({count} x {mw:.3f})", count, count * mw))
        groups.append(("leakage", None, self.mw(self.cells, (3,))))
        return groups + [("total", None, sum(mw for *_, mw in groups))]

    def tables(self):
        checks = [(f"{kind}_power_mw", self.mw(self.cells, (column,)))
                  for column, kind in enumerate(("internal", "switching", "leakage"), 1)]
        checks += [("clock_power_mw", self.mw(self.members["clock"])), ("sequential_power_mw", self.mw(self.registers)),
                   ("combinational_power_mw", self.mw(self.logic)),
                   ("macro_power_mw", self.mw(self.srams) + self.settings_mw + self.tile_mw),
                   ("power_mw", sum(self.whole.values()))]
        note = " ".join([f"The report states {self.workload}."] + self.caveats)
        if self.srams:
            note += (" The SRAMs' settings part is what remains of macro_power_mw, "
                     f"{self.settings_mw / len(self.srams):.4f} mW each.")
        yield ("Checks against the report", ["Figure", "report.json mW", "instances mW", "Gap mW"],
               [(name, self.figures[name], mine, round(mine - self.figures[name], 6) + 0.0) for name, mine in checks],
               note)

        groups = self.groups()
        self.summary = {"power by group, mW": [(label, mw) for label, _, mw in groups]}
        yield ("Power by group", ["Group", "Cells", "mW", "%"], [row + (self.share(row[2]),) for row in groups],
               "Groups are dynamic power (internal and switching), and leakage has a row.")

        units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        for names, owner, count, power in ((self.registers, self.ends, 0, 2), (self.logic, self.unit, 1, 3),
                                           (self.srams, self.ends, None, 4)):
            for name in (name for name in names if owner[name]):
                units[owner[name]][power] += self.whole[name]
                if count is not None:
                    units[owner[name]][count] += 1
        rows = sorted(((unit, *values, sum(values[2:])) for unit, values in units.items()), key=lambda row: -row[-1])
        rows += [(label, *[None] * 5, mw) for label, mw in (("clock network", self.mw(self.members["clock"])),
                 ("logic not attributed", float(self.how["none"])), ("tiles", self.tile_mw)) if mw or label != "tiles"]
        rows.append(("total", len(self.registers), sum(map(bool, self.unit.values())), *[None] * 3,
                     sum(row[-1] for row in rows)))
        self.summary["power by unit, mW"] = [(row[0], row[-1]) for row in rows]
        yield ("Power by unit", ["Unit", "Registers", "Logic", "Registers mW", "Logic mW", "SRAMs mW", "Total mW", "%"],
               [row + (self.share(row[-1]),) for row in rows],
               f"Of the {sum(self.how.values()):.3f} mW in logic, {self.how['forward']:.3f} mW went to a unit by what "
               f"it feeds, {self.how['backward']:.3f} mW by what drives it and {self.how['none']:.3f} mW to none.")
        yield from self.area()
        yield from self.contributors()
        yield from self.savings()

    def area(self):
        area = {name: self.lef[self.cells[name][0]][1] for name in self.cells if self.cells[name][0] in self.lef}
        groups, physical = defaultdict(list), defaultdict(list)
        for name, (master, *_) in ((name, self.cells[name]) for name in area):
            if self.kind[name] == "physical":
                label = {"TAP": "taps", "PHY": "row end taps"}.get(name.split("_")[0])
                physical[label or re.sub(r"(x\w+)?_ASAP7\w+$", "", master).lower()].append(name)
            elif self.kind[name] == "register":
                groups["flops " + MASTER.sub(r"\1x\2", master)].append(name)
            else:
                groups[LABELS[self.kind[name]]].append(name)
        total = sum(area[name] for name in self.std)
        rows = [(label, len(names), sum(area[name] for name in names)) for label, names in sorted(groups.items())]
        rows.append(("total", len(self.std), total))
        self.summary["cell area, um2"] = [(label, um2) for label, _, um2 in rows]
        yield ("Cell area", ["Group", "Cells", "um2", "%"], [row + (100 * row[2] / total,) for row in rows],
               f"The report gives {self.figures['cell_area_um2']:.1f} um2.")
        yield ("Physical cells", ["Kind", "Cells", "um2"],
               [(label, len(names), sum(area[name] for name in names)) for label, names in sorted(physical.items())])

        # The fill counts the cells of class CORE only, as the top's placement script does for spine_util_pct.
        core = sum(um2 for name, um2 in area.items() if self.lef[self.cells[name][0]][0] == "CORE")
        taps = sum(um2 for name, um2 in area.items() if self.lef[self.cells[name][0]][0] == "CORE WELLTAP")
        rows = [("fill of the rows, %", 100 * core / self.rows_um2),
                ("with the taps, %", 100 * (core + taps) / self.rows_um2),
                ("SLVT share of std cells, %", 100 * sum(self.cells[name][0].endswith("_SL") for name in self.std)
                 / len(self.std))]
        self.summary["fill, %"] = rows
        self.summary["cells"] = [("std cells", len(self.std)), ("registers", len(self.registers)),
                                 ("physical cells", len(self.members["physical"]))]
        yield "Fill", ["Figure", "um2 or %"], [("cells of class CORE, um2", core), ("rows, um2", self.rows_um2)] + rows

    def swap(self, name, master, other):
        """Internal power and leakage of a cell as another master, and the switching each input pin adds, in W"""
        old, new = self.libs.cell(master), self.libs.cell(other)
        internal = self.cells[name][1] * (new["energy"] / old["energy"] if old["energy"] else 1.0)
        leakage = self.cells[name][3] * (new["leakage"] / old["leakage"] if old["leakage"] else 1.0)
        loads = {pin: 0.5 * (new["pins"][pin]["farads"] - info["farads"]) * old["volts"] ** 2 * self.toggles(name, pin)
                 for pin, info in old["pins"].items() if info["direction"] == "input" and pin in new["pins"]}
        return internal, leakage, loads

    def saving(self, names, master, other):
        """mW saved if the cells became another master"""
        total = 0.0
        for name in names:
            internal, leakage, loads = self.swap(name, master, other)
            total += self.cells[name][1] + self.cells[name][3] - internal - leakage - sum(loads.values())
        return total * 1e3

    def predict(self, changes, tile_mw):
        before, kinds = self.groups(), defaultdict(lambda: [0, 0.0])
        for name, (master, other) in changes.items():
            need(name in self.cells, f"the change list has {name}, which the run doesn't")
            need(self.cells[name][0] == master, f"the change list has {name} as {master}, the run as {self.cells[name][0]}")
            need(self.kind[name] in LABELS, f"the change list has {name}, which is no standard cell with signal pins")
            need(self.libs.cell(master)["pins"].keys() == self.libs.cell(other)["pins"].keys(),
                 f"{master} and {other} have different pins")
            internal, leakage, loads = self.swap(name, master, other)
            _, old_internal, switching, old_leakage, _ = self.cells[name]
            self.cells[name] = (other, internal, switching, leakage, internal + switching + leakage)
            saved = old_internal + old_leakage - internal - leakage

            # Input pin loads
            # The timer puts a net's switching power on its driver, so the change goes there. A net
            # from a port has no driver and is in no figure.
            nets = dict(self.netlist[name][1])
            for pin, watts in loads.items():
                if driver := self.drivers.get(nets.get(pin)):
                    row = self.cells[driver]
                    self.cells[driver] = (*row[:2], row[2] + watts, row[3], row[4] + watts)
                    saved -= watts

            old, new = MASTER.match(master), MASTER.match(other)
            steps = [f"{master} to {other}"] if not (old and new) or old[1] != new[1] else \
                ["resized"] * (old[2] != new[2]) + [f"{old[3]} to {new[3]}"] * (old[3] != new[3])
            kind = kinds[f"{LABELS[self.kind[name]]}: {', '.join(steps) or 'same cell'}"]
            kind[0], kind[1] = kind[0] + 1, kind[1] + saved * 1e3
        if tile_mw is not None:
            need(self.blocks, f"{self.level} places no tiles, so --tile-power has nothing to replace")
            self.blocks = dict.fromkeys(self.blocks, tile_mw)

        total = before[-1][2]
        rows = [(label, count, mw, new, mw - new, 100 * (mw - new) / total)
                for (label, count, mw), (_, _, new) in zip(before, self.groups())]
        saved = rows[-1][4]
        yield ("Predicted power by group", ["Group", "Cells", "Before mW", "After mW", "Saves mW", "Saves %"], rows,
               f"power_mw goes from {total:.3f} to {total - saved:.3f} mW, {saved:.3f} mW or {100 * saved / total:.1f} % "
               f"less. The report states {self.workload}. This is an estimate from Liberty ratios on that activity, "
               "which is not simulated again after the changes. Each changed cell's internal power and leakage scale "
               "by the Liberty internal energy and leakage, and the switching power of the nets that drive it by its "
               "input pin capacitance."
               + (f" Each tile counts with {tile_mw:.3f} mW." if tile_mw is not None else ""))
        yield ("Changes by kind", ["Kind", "Cells", "Saves mW"],
               sorted(((label, *values) for label, values in kinds.items()), key=lambda row: -row[1])
               + [("total", len(changes), sum(values[1] for values in kinds.values()) + 0.0)])

    def contributors(self):
        def smaller(master):
            found = MASTER.match(master)
            family = [other for other in self.libs.chunks if other in self.lef and (match := MASTER.match(other))
                      and found and match[1] == found[1] and match[3] == found[3]]
            least = min(family, key=lambda other: self.lef[other][1], default=None)
            return least if least and self.lef[least][1] < self.lef[master][1] else None

        def raised(master):
            found = MASTER.match(master)
            other = found and found[3] in HIGHER_VT and f"{found[1]}x{found[2]}_ASAP7_75t_{HIGHER_VT[found[3]]}"
            return other if other in self.libs.chunks else None

        by_master = defaultdict(list)
        for name in self.std:
            by_master[self.cells[name][0]].append(name)
        rows = []
        for master, names in sorted(by_master.items(), key=lambda item: -self.mw(item[1]))[:5]:
            resized, higher = smaller(master), raised(master)
            rows.append((master, LABELS[self.kind[names[0]]], len(names), self.mw(names), self.share(self.mw(names)),
                         resized or "none", resized and self.saving(names, master, resized),
                         higher or "none", higher and self.saving(names, master, higher)))
        for vt, target in HIGHER_VT.items():
            masters = [master for master in by_master if master.endswith(f"_{vt}") and raised(master)]
            names = [name for master in masters for name in by_master[master]]
            saved = sum(self.saving(by_master[master], master, raised(master)) for master in masters)
            rows.append((f"every _{vt} cell", "", len(names), self.mw(names), self.share(self.mw(names)),
                         "", None, f"_{target}", saved))
        header = ["Cell", "Group", "Cells", "mW", "%", "Resized", "Saves mW", "Raised Vt", "Saves mW"]
        yield "Largest contributors", header, rows, "Upper bounds, as if every cell could change: timing decides."

    def savings(self):
        # Clock pin power
        # An idle flop's internal power is all clock pin, so its power per toggle stands for every flop of its cell.
        idle, toggles = defaultdict(list), {}
        for name in self.registers:
            toggles[name] = self.toggles(name, self.clock_pin[name])
            pins = self.libs.cell(self.cells[name][0])["pins"]
            if toggles[name] and not any(self.toggles(name, pin) for pin in pins if pin != self.clock_pin[name]):
                idle[self.cells[name][0]].append(self.cells[name][1] / toggles[name])
        per_toggle, clock_mw, banks = {}, {}, defaultdict(list)
        for name in self.registers:
            cell, master = self.libs.cell(self.cells[name][0]), self.cells[name][0]
            fallback = self.cells[name][1] / toggles[name] if toggles[name] else 0.0
            per_toggle[name] = statistics.median(idle[master]) if idle[master] else fallback
            load = 0.5 * cell["pins"][self.clock_pin[name]]["farads"] * cell["volts"] ** 2
            clock_mw[name] = (per_toggle[name] + load) * toggles[name] * 1e3
            banks[re.sub(r"\[\d+\]$", "", name.split("$")[0])].append(name)

        # One gate per bank
        # The gate itself takes every clock toggle, so its clock pin is a cost against the bank's saving.
        gate, rows = self.libs.cell(GATE), []
        for bank, names in banks.items():
            flop, mw = self.libs.cell(self.cells[names[0]][0]), sum(clock_mw[name] for name in names)
            cost = per_toggle[names[0]] * gate["energy"] / flop["energy"]
            cost += 0.5 * gate["pins"]["CLK"]["farads"] * gate["volts"] ** 2
            cost *= max(toggles[name] for name in names) * 1e3
            top = max(self.rate[name] for name in names)
            least = max(0.0, mw * (1 - min(1.0, sum(self.rate[name] for name in names))) - cost)
            if mw * (1 - top) > cost:
                rows.append((bank, len(names), mw, top, least, mw * (1 - top) - cost))
        rows.sort(key=lambda row: -row[-1])
        rows[8:] = [(f"the {len(rows)} banks that gain", None, None, None, sum(row[4] for row in rows),
                     sum(row[5] for row in rows)), ("every register", len(self.registers), sum(clock_mw.values()))]
        yield ("Clock gating", ["Bank", "Flops", "Clock mW", "Top change rate", "Saves mW, least", "Saves mW, most"],
               [row + (None,) * (6 - len(row)) for row in rows])

        # Operand isolation
        units = defaultdict(lambda: [0.0, 0.0, 0.0])
        for name in self.logic:
            dynamic, pins = self.mw([name], (1, 2)), self.libs.cell(self.cells[name][0])["pins"]
            outputs = [self.toggles(name, pin) for pin, info in pins.items() if info["direction"] == "output"]
            busy, used = min(1.0, max(outputs, default=0.0) * self.figures["period_ns"] * 1e-9), self.use.get(name, 1.0)
            row = units[self.unit[name] or "not attributed"]
            row[0] += dynamic
            row[1] += dynamic * max(0.0, 1 - used / busy) if busy else 0.0
            row[2] += dynamic * (1 - used)
        rows = sorted(((unit, *values) for unit, values in units.items()), key=lambda row: -row[-1])
        yield ("Operand isolation", ["Unit", "Logic mW", "Saves mW, least", "Saves mW, most"],
               rows + [("total", *(sum(row[column] for row in rows) for column in (1, 2, 3)))])


def render(title, header, rows, note=""):
    # Floats get three decimals in mW and rate columns, one in um2 and % columns
    digits = [1 if "%" in name or "um2" in name else 3 for name in header]
    text = [header] + [["" if value is None else f"{value:.{digits[column]}f}" if isinstance(value, float)
                        else str(value) for column, value in enumerate(row)] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                                 for column, (value, width) in enumerate(zip(row, widths))).rstrip()
    lines = [title, "-" * len(title), ""] + ([note, ""] if note else [])
    return "\n".join(lines + [rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule, ""])


def compare(before, after):
    for section, rows in after.items():
        old, new, unit = dict(before[section]), dict(rows), section.split(", ")[-1]
        labels = [label for label, _ in before[section]] + [label for label, _ in rows if label not in old]
        change = lambda label: new[label] - old[label] if label in old and label in new else None
        yield render(f"Before and after: {section}", ["Item", f"Before, {unit}", f"After, {unit}", f"Change, {unit}"],
                     [(label, old.get(label), new.get(label), change(label)) for label in labels])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design of the run: dmm_tile or gorgonea_dmm")
    parser.add_argument("--run", required=True, type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--before", type=pathlib.Path, help="an earlier run folder of the same level")
    parser.add_argument("--changes", type=pathlib.Path, help="recovery report: predict the power after its cell swaps")
    parser.add_argument("--tile-power", type=float, metavar="MW", help="at the top, the predicted mW of each tile")
    options = parser.parse_args()
    predict = options.changes or options.tile_power is not None
    if predict and options.before:
        parser.error("--changes and --tile-power take no --before")
    try:
        changes = read_changes(options.changes) if options.changes else {}
        runs = [Breakdown(options.level, folder) for folder in (options.before, options.run) if folder]
        if predict:
            tables = list(runs[0].predict(changes, options.tile_power))
        else:
            tables = [list(run.tables()) for run in runs][-1]
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        sys.exit(f"power_breakdown: {error}")
    title = f"{'Predicted power' if predict else 'Power and cell area'} of {options.level}"
    print(f"{title}\n{'=' * len(title)}\n\nFrom the sign-off run in {options.run}"
          + (f", against the one in {options.before}" if options.before else "")
          + (f", with the cell changes in {options.changes}" if options.changes else "") + ".\n")
    for text in compare(runs[0].summary, runs[-1].summary) if options.before else []:
        print(text)
    for table in tables:
        print(render(*table))


if __name__ == "__main__":
    main()
