#!/usr/bin/env python3
# Shapes of a hardened level against its outline, in its LEF, DEF and GDS
import argparse
import os
import re
import sys
import tempfile
import time
from collections import Counter

import klayout.db as db


class Unreadable(Exception):
    pass


# Database unit of a LEF or DEF, 1000 per um where none is given
def file_unit(path):
    with open(path, errors="replace") as handle:
        found = re.search(r"\bMICRONS\s+(\d+)", handle.read(1 << 20))
    return int(found.group(1)) if found else 1000


# LEF and DEF reader settings
# Instances get their masters' LEF shapes even where the LEF names a FOREIGN
# cell, and only the LEFs given are read, never those beside the DEF. Special
# wires and via shapes go on datatypes of their own, so that the counts tell
# them from the signal wires. The grid is half the finest file unit, so that
# half widths of odd wire widths stay on it.
def lefdef_options(path, libraries):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.5 / max(file_unit(name) for name in [path] + libraries)
    config.lef_files = [os.path.abspath(library) for library in libraries]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.special_routing_suffix, config.special_routing_datatype = ".SPNET", 7
    config.via_geometry_suffix, config.via_geometry_datatype = ".VIA", 6
    options.lefdef_config = config
    return options


# The reader skips what it cannot resolve, such as an unknown via, with no
# more than a warning on the standard output. Its warnings are caught there,
# and any but the one about the finer grid fails the view.
def read(path, options=None, top=None):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    sys.stdout.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile("w+") as log:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options or db.LoadLayoutOptions())
        finally:
            for stream, copy in enumerate(saved, 1):
                os.dup2(copy, stream)
                os.close(copy)
        log.seek(0)
        warnings = [line for line in log.read().splitlines()
                    if line.strip() and "does not match reader DBU" not in line]
    if warnings:
        raise Unreadable(f"{len(warnings)} reader warnings, first: {warnings[0]}")
    tops = layout.top_cells()
    if len(tops) > 1:
        tops = [cell for cell in tops if cell.name == top]
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


# Outline drawn by the reader: the macro SIZE or the DEF die area
def drawn_outline(layout, top):
    layers = [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"]
    shapes = [shape for index in layers for shape in top.shapes(index).each()]
    if len(shapes) != 1 or not shapes[0].polygon.is_box():
        raise Unreadable(f"{len(shapes)} outline shapes (SIZE or DIEAREA), expected one rectangle")
    return shapes[0].dbbox()


# Flat shape count, from each cell's shapes and how often the top places it
def flat_count(layout, top):
    placed = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placed[index]:
            for instance in layout.cell(index).each_inst():
                placed[instance.cell_index] += placed[index] * instance.size()
    return sum(count * layout.cell(index).shapes(layer).size()
               for index, count in placed.items() for layer in layout.layer_indexes())


# Tally
# A shape whose box leaves the outline fails. One inside that reaches the
# outline edge is counted for information.
def check(layout, top, outline, names, examples):
    area = outline.to_itype(layout.dbu)
    if area.to_dtype(layout.dbu) != outline:
        raise Unreadable(f"the outline {outline} is off the grid of {layout.dbu} um")
    inner = area.enlarged(-1, -1)
    near_edge = db.Region(top.bbox().enlarged(1, 1) + area.enlarged(1, 1)) - db.Region(inner)
    tally = {"outside": Counter(), "edge": Counter(), "listed": {}, "outline": outline}
    for layer in layout.layer_indexes():
        extent = top.bbox(layer)
        if extent.empty() or extent.inside(inner):
            continue
        info = layout.get_info(layer)
        name = names.get((info.layer, info.datatype)) or info.name or f"{info.layer}/{info.datatype}"
        shapes = db.RecursiveShapeIterator(layout, top, layer, near_edge, False)
        while not shapes.at_end():
            shape = shapes.shape()
            box = shape.bbox().transformed(shapes.trans())
            key = name + (" text" if shape.is_text() else "")
            if not box.inside(area):
                tally["outside"][key] += 1
                if key not in tally["listed"] and len(tally["listed"]) < examples:
                    tally["listed"][key] = box.to_dtype(layout.dbu)
            elif not box.inside(inner):
                tally["edge"][key] += 1
            shapes.next()
    tally["shapes"] = flat_count(layout, top)
    if not tally["shapes"]:
        raise Unreadable("the reader returned no shapes")
    return tally


def microns(box):
    return " ".join(f"{value:.6f}".rstrip("0").rstrip(".") for value in (box.left, box.bottom, box.right, box.top))


def report(name, tally, seconds):
    def counts(counter):
        return ", ".join(f"{key} {count}" for key, count in sorted(counter.items()))
    outside, edge = sum(tally["outside"].values()), sum(tally["edge"].values())
    where = microns(tally["outline"])
    if outside:
        plural = "s" if outside != 1 else ""
        text = f"outline {name}: FAIL {outside} shape{plural} outside {where} ({counts(tally['outside'])})"
    else:
        text = f"outline {name}: PASS {tally['shapes']} shapes inside {where}"
    text += f"; {edge} on the edge" + (f" ({counts(tally['edge'])})" if edge else "") + f" [{seconds:.1f} s]"
    for key, box in tally["listed"].items():
        text += f"\n  first outside of {key}: {microns(box)}"
    print(text, flush=True)
    return not outside


# Layer names from a KLayout technology file's layer map
def gds_names(path):
    if not path:
        return {}
    with open(path) as handle:
        found = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read())
    return {(int(layer), int(datatype)): name for name, layer, datatype in found}


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape outside the outline of a hardened level.")
    parser.add_argument("--lef", help="abstract of the level")
    parser.add_argument("--def", dest="def_file", help="layout of the level")
    parser.add_argument("--gds", help="stream of the level, checked against the DEF die area or --outline")
    parser.add_argument("--lef-lib", nargs="+", action="extend", default=[],
                        help="tech, cell and block LEFs for the DEF's widths, vias and instances")
    parser.add_argument("--outline", nargs=4, type=float, help="x1 y1 x2 y2 in um, for a GDS without a DEF")
    parser.add_argument("--gds-layers", help="KLayout technology file naming the GDS layers")
    parser.add_argument("--examples", type=int, default=5,
                        help="kinds of shape outside listed per file, one example each")
    args = parser.parse_args()
    if not (args.lef or args.def_file or args.gds):
        parser.error("give --lef, --def or --gds")
    if args.gds and not (args.def_file or args.outline):
        parser.error("--gds needs --def or --outline")
    if (args.lef or args.def_file) and not args.lef_lib:
        parser.error("--lef and --def need the tech LEF in --lef-lib")

    # The reader passes over a library file that is missing.
    missing = [path for path in args.lef_lib if not os.path.isfile(path)]
    if missing:
        print(f"outline: FAIL cannot read the LEF libraries: {', '.join(missing)}")
        return 1

    results = []
    outlines = {}
    designs = {}

    def run(path, work):
        name = os.path.basename(path)
        start = time.time()
        try:
            layout, top, outline, names = work()
            tally = check(layout, top, outline, names, args.examples)
        except (Unreadable, RuntimeError, OSError) as error:
            print(f"outline {name}: FAIL cannot read: {error}", flush=True)
            results.append(False)
            return
        outlines[path], designs[path] = outline, top.name
        results.append(report(name, tally, time.time() - start))

    # Every library macro comes out as a top cell too, so the abstract's own
    # is taken from its text.
    def lef_work():
        with open(args.lef, errors="replace") as handle:
            macros = re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE)
        if len(macros) != 1:
            raise Unreadable(f"{args.lef}: {len(macros)} macros, expected one")
        layout, top = read(args.lef, lefdef_options(args.lef, args.lef_lib), macros[0])
        return layout, top, drawn_outline(layout, top), {}

    # The reader takes a DEF cut short without a word, so its end is looked
    # for first.
    def def_work():
        with open(args.def_file, "rb") as handle:
            handle.seek(max(0, os.path.getsize(args.def_file) - 4096))
            if not re.search(rb"\bEND\s+DESIGN\b", handle.read()):
                raise Unreadable(f"{args.def_file}: no END DESIGN")
        layout, top = read(args.def_file, lefdef_options(args.def_file, args.lef_lib))
        return layout, top, drawn_outline(layout, top), {}

    def gds_work():
        if args.outline:
            outline = db.DBox(*args.outline)
        elif args.def_file in outlines:
            outline = outlines[args.def_file]
        else:
            raise Unreadable("no outline, because the DEF could not be read")
        layout, top = read(args.gds, top=designs.get(args.def_file))
        return layout, top, outline, gds_names(args.gds_layers)

    if args.lef:
        run(args.lef, lef_work)
    if args.def_file:
        run(args.def_file, def_work)
    if args.lef in outlines and args.def_file in outlines:
        sizes = [db.DVector(box.width(), box.height()) for box in (outlines[args.lef], outlines[args.def_file])]
        if sizes[0] != sizes[1]:
            print(f"outline {os.path.basename(args.lef)}: FAIL the LEF size {sizes[0].x:g} x {sizes[0].y:g} "
                  f"differs from the DEF die area {sizes[1].x:g} x {sizes[1].y:g}")
            results.append(False)
    if args.gds:
        run(args.gds, gds_work)

    failed = results.count(False)
    level = os.path.splitext(os.path.basename(args.lef or args.def_file or args.gds))[0]
    if failed:
        print(f"outline {level}: FAIL {failed} of {len(results)} files")
    else:
        print(f"outline {level}: PASS all {len(results)} files")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
