#!/usr/bin/env python3
# Shapes of a hardened level against its outline, in its LEF, DEF and GDS
import argparse
import math
import os
import re
import sys
import time
from collections import Counter
from decimal import Decimal, InvalidOperation
from fractions import Fraction


class Unreadable(Exception):
    pass


# Tally
# Shapes are boxes in integer units. A box outside the outline fails, a box
# inside that reaches the outline edge is counted for information.
class Tally:
    def __init__(self, outline, scale, examples):
        self.outline = outline
        self.scale = scale
        self.examples = examples
        self.outside = Counter()
        self.edge = Counter()
        self.shapes = 0
        self.unit = "shapes"
        self.notes = []
        self.listed = {}

    def add(self, key, x1, y1, x2, y2):
        self.shapes += 1
        left, bottom, right, top = self.outline
        if x1 > left and y1 > bottom and x2 < right and y2 < top:
            return
        if x1 < left or y1 < bottom or x2 > right or y2 > top:
            self.outside[key] += 1
            if key not in self.listed and len(self.listed) < self.examples:
                self.listed[key] = (x1, y1, x2, y2)
        else:
            self.edge[key] += 1

    def microns(self, value):
        return f"{float(Fraction(value) / self.scale):.6f}".rstrip("0").rstrip(".")

    def box(self, box):
        return " ".join(self.microns(value) for value in box)

    def line(self, name, seconds):
        def counts(counter):
            return ", ".join(f"{key} {count}" for key, count in sorted(counter.items()))
        outside = sum(self.outside.values())
        edge = sum(self.edge.values())
        text = f"outline {name}: "
        if outside:
            plural = "s" if outside != 1 else ""
            text += f"FAIL {outside} shape{plural} outside {self.box(self.outline)} ({counts(self.outside)})"
        else:
            text += f"PASS {self.shapes} {self.unit} inside {self.box(self.outline)}"
        text += f"; {edge} on the edge" + (f" ({counts(self.edge)})" if edge else "")
        for note in self.notes:
            text += f"; {note}"
        text += f" [{seconds:.1f} s]"
        for key, box in self.listed.items():
            text += f"\n  first outside of {key}: {self.box(box)}"
        return text

    def passed(self):
        return not self.outside


# Numbers
def scaled(text, scale, where):
    try:
        value = Decimal(text) * scale
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise Unreadable(f"{where}: {text} is off the grid of 1/{scale} um")
    return int(value)


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not an integer")


# Orientations as maps of (x, y), for DEF pins, vias and instances
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def oriented(box, orient):
    turn = ORIENTS[orient]
    xa, ya = turn(box[0], box[1])
    xb, yb = turn(box[2], box[3])
    return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


def bound(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


# Generated via: cut array centred on the origin, metal enclosures around it
def generated_via(rule, where):
    try:
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
        bottom, cut, top = rule["LAYERS"]
    except (KeyError, ValueError):
        raise Unreadable(f"{where}: generated via without CUTSIZE, CUTSPACING, ENCLOSURE and LAYERS")
    rows, columns = rule.get("ROWCOL", (1, 1))
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    offsets = rule.get("OFFSET", (0, 0, 0, 0))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    cuts = (-width / 2, -height / 2, width / 2, height / 2)
    shapes = []
    for layer, grow_x, grow_y, shift_x, shift_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (cut, 0, 0, 0, 0),
            (top, top_x, top_y, offsets[2], offsets[3])):
        shapes.append((layer, (cuts[0] - grow_x + shift_x + origin_x, cuts[1] - grow_y + shift_y + origin_y,
                               cuts[2] + grow_x + shift_x + origin_x, cuts[3] + grow_y + shift_y + origin_y)))
    return shapes


# LEF tokens
# Quoted strings may span lines and hold ';' or '#'.
LEF_TOKEN = re.compile(r'"[^"]*"?|#.*|;|[^\s;"#]+')


def lef_tokens(path):
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if pending is not None:
                end = line.find('"')
                if end < 0:
                    pending += line
                    continue
                yield number, pending + line[:end + 1]
                line = line[end + 1:]
                pending = None
            if '"' in line or "#" in line:
                for match in LEF_TOKEN.finditer(line):
                    token = match.group()
                    if token[0] == "#":
                        break
                    if token[0] == '"' and (len(token) == 1 or token[-1] != '"'):
                        pending = token + "\n"
                        break
                    yield number, token
            elif ";" in line:
                for token in line.replace(";", " ; ").split():
                    yield number, token
            else:
                for token in line.split():
                    yield number, token
    if pending is not None:
        raise Unreadable(f"{path}: unterminated string")


class Stream:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.number = 0
        self.ahead = None

    def where(self):
        return f"{self.path}:{self.number}"

    def next(self):
        if self.ahead is not None:
            token, self.ahead = self.ahead, None
            return token
        for self.number, token in self.tokens:
            return token
        return None

    def peek(self):
        if self.ahead is None:
            self.ahead = self.next()
        return self.ahead

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token is None:
                raise Unreadable(f"{self.where()}: end of file inside a statement")
            if token == ";":
                return words
            words.append(token)

    def until_end(self, name):
        while True:
            token = self.next()
            if token is None:
                raise Unreadable(f"{self.where()}: end of file before END {name}")
            if token == "END" and (name is None or self.peek() == name):
                if name is not None:
                    self.next()
                return


# LEF library and macros
# Numbers stay decimal microns until a scale is chosen, so that one library
# serves a LEF and a DEF of other units.
LEF_SIMPLE = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
              "USEMINSPACING", "CLEARANCEMEASURE", "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK",
              "ANTENNAINPUTGATEAREA", "ANTENNAINOUTDIFFAREA", "ANTENNAOUTPUTDIFFAREA"}
LEF_NAMED_BLOCKS = {"VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"}
PIN_SIMPLE = {"TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE",
              "MUSTJOIN", "PROPERTY"}
MACRO_SIMPLE = {"CLASS", "FOREIGN", "EEQ", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "FIXEDMASK", "LEQ", "POWER"}


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.kind = ""
        self.shapes = []


class Library:
    def __init__(self):
        self.units = None
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def read(self, path, keep_shapes=False):
        stream = Stream(path)
        while True:
            token = stream.next()
            if token is None or token == "END" and stream.peek() == "LIBRARY":
                return
            if token == "UNITS":
                self.read_units(stream)
            elif token == "PROPERTYDEFINITIONS":
                stream.until_end("PROPERTYDEFINITIONS")
            elif token == "LAYER":
                self.read_layer(stream)
            elif token == "VIA":
                self.read_via(stream)
            elif token in LEF_NAMED_BLOCKS:
                stream.until_end(stream.next())
            elif token == "SPACING":
                stream.until_end("SPACING")
            elif token == "BEGINEXT":
                while stream.next() not in ("ENDEXT", None):
                    pass
            elif token == "MACRO":
                name = stream.next()
                self.macros[name] = self.read_macro(stream, name, keep_shapes)
            elif token in LEF_SIMPLE or token.startswith("ANTENNA"):
                stream.statement()
            else:
                raise Unreadable(f"{stream.where()}: unexpected '{token}'")

    def read_units(self, stream):
        while True:
            words = stream.statement() if stream.peek() != "END" else None
            if words is None:
                stream.next()
                if stream.next() != "UNITS":
                    raise Unreadable(f"{stream.where()}: UNITS not closed")
                return
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.units = integer(words[2], stream.where())

    def read_layer(self, stream):
        name = stream.next()
        layer = self.layers.setdefault(name, {})
        while True:
            if stream.peek() == "END":
                stream.next()
                if stream.next() != name:
                    raise Unreadable(f"{stream.where()}: LAYER {name} not closed")
                return
            words = stream.statement()
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and "width" not in layer:
                layer["width"] = Decimal(words[1])
            elif words[0] == "WIREEXTENSION":
                layer["extension"] = Decimal(words[1])

    def read_via(self, stream):
        name = stream.next()
        while stream.peek() in ("DEFAULT", "Default", "GENERATED"):
            stream.next()
        shapes, rule, layer = [], {}, None
        while True:
            if stream.peek() == "END":
                stream.next()
                if stream.next() != name:
                    raise Unreadable(f"{stream.where()}: VIA {name} not closed")
                break
            words = stream.statement()
            key = words[0]
            if key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                numbers = [Decimal(word) for word in words[1:] if word not in ("MASK",)]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if layer is None or len(points) < 2:
                    raise Unreadable(f"{stream.where()}: via {name} shape without a layer or points")
                shapes.append((layer, bound(points)))
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[key] = tuple(int(word) if key == "ROWCOL" else Decimal(word) for word in words[1:])
            elif key == "LAYERS":
                rule[key] = tuple(words[1:])
        if rule:
            shapes = generated_via(rule, f"{stream.path} VIA {name}")
        self.vias[name] = shapes

    def read_macro(self, stream, name, keep_shapes):
        macro = Macro(name)
        while True:
            token = stream.peek()
            if token == "END":
                stream.next()
                if stream.next() != name:
                    raise Unreadable(f"{stream.where()}: MACRO {name} not closed")
                return macro
            if token == "PIN":
                stream.next()
                pin = stream.next()
                if keep_shapes:
                    self.read_pin(stream, macro, pin)
                else:
                    stream.until_end(pin)
            elif token == "OBS":
                stream.next()
                if keep_shapes:
                    self.read_geometry(stream, macro, "OBS")
                else:
                    stream.until_end(None)
            elif token == "DENSITY":
                stream.until_end(None)
            else:
                words = stream.statement()
                if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro.size = (Decimal(words[1]), Decimal(words[3]))
                elif words[0] == "ORIGIN" and len(words) == 3:
                    macro.origin = (Decimal(words[1]), Decimal(words[2]))
                elif words[0] == "CLASS":
                    macro.kind = words[1]
                elif words[0] not in MACRO_SIMPLE:
                    raise Unreadable(f"{stream.where()}: unexpected '{words[0]}' in MACRO {name}")

    def read_pin(self, stream, macro, pin):
        label = "pins"
        while True:
            token = stream.peek()
            if token == "END":
                stream.next()
                if stream.next() != pin:
                    raise Unreadable(f"{stream.where()}: PIN {pin} not closed")
                return
            if token == "PORT":
                stream.next()
                self.read_geometry(stream, macro, label)
                continue
            words = stream.statement()
            if words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                label = pin
            elif words[0] not in PIN_SIMPLE and not words[0].startswith("ANTENNA"):
                raise Unreadable(f"{stream.where()}: unexpected '{words[0]}' in PIN {pin}")

    # PORT or OBS body up to its END, as (layer, label, box, path width, where)
    # in microns
    def read_geometry(self, stream, macro, label):
        layer, width = None, None
        while True:
            if stream.peek() == "END":
                stream.next()
                return
            where = stream.where()
            words = stream.statement()
            key = words[0]
            if key == "LAYER":
                layer, width = words[1], None
                continue
            if key == "WIDTH":
                width = Decimal(words[1])
                continue
            if key == "CLASS":
                continue
            if key not in ("RECT", "POLYGON", "PATH", "VIA"):
                raise Unreadable(f"{where}: unexpected '{key}' in {label}")
            words = words[1:]
            if words[:1] == ["MASK"]:
                words = words[2:]
            step = None
            if words[:1] == ["ITERATE"]:
                words = words[1:]
                if "DO" not in words:
                    raise Unreadable(f"{where}: ITERATE without DO")
                at = words.index("DO")
                count_x, count_y = int(words[at + 1]), int(words[at + 3])
                step = ((count_x - 1) * Decimal(words[at + 5]), (count_y - 1) * Decimal(words[at + 6]))
                words = words[:at]
            try:
                if key == "VIA":
                    x, y, via = Decimal(words[0]), Decimal(words[1]), words[2]
                    macro.shapes.append(("VIA " + via, label, (x, y, x, y), 0, where))
                    continue
                numbers = [Decimal(word) for word in words]
            except (InvalidOperation, IndexError):
                raise Unreadable(f"{where}: cannot read {key} {' '.join(words)}")
            points = list(zip(numbers[0::2], numbers[1::2]))
            if layer is None or len(numbers) % 2 or len(points) < (1 if key == "PATH" else 2):
                raise Unreadable(f"{where}: {key} without a layer or with odd coordinates")
            box = bound(points)
            grow = 0
            if key == "PATH":
                grow = width if width is not None else self.layers.get(layer, {}).get("width")
                if grow is None:
                    raise Unreadable(f"{where}: PATH on {layer} without a WIDTH")
            if step:
                box = (min(box[0], box[0] + step[0]), min(box[1], box[1] + step[1]),
                       max(box[2], box[2] + step[0]), max(box[3], box[3] + step[1]))
            macro.shapes.append((layer, label, box, grow, where))


def check_lef(path, library, examples):
    own = Library()
    own.layers = library.layers
    own.read(path, keep_shapes=True)
    if len(own.macros) != 1:
        raise Unreadable(f"{path}: {len(own.macros)} macros, expected one")
    macro = next(iter(own.macros.values()))
    if macro.size is None:
        raise Unreadable(f"{path}: MACRO {macro.name} has no SIZE")
    # Twice the database units, for half path widths
    scale = own.units or 1000
    where = f"{path} SIZE"
    origin_x, origin_y = (2 * scaled(value, scale, where) for value in macro.origin)
    width, height = (2 * scaled(value, scale, where) for value in macro.size)
    tally = Tally((-origin_x, -origin_y, width - origin_x, height - origin_y), 2 * scale, examples)
    for layer, label, box, grow, where in macro.shapes:
        if layer.startswith("VIA "):
            via = layer[4:]
            shapes = own.vias.get(via, library.vias.get(via))
            if shapes is None:
                raise Unreadable(f"{where}: via {via} is defined in no LEF given")
            for via_layer, via_box in shapes:
                tally.add(f"{via_layer} {label}", *(2 * scaled(offset, scale, where) + 2 * scaled(corner, scale, where)
                                                    for offset, corner in zip(box, via_box)))
            continue
        grow = scaled(grow, scale, where)
        left, bottom, right, top = (2 * scaled(value, scale, where) for value in box)
        tally.add(f"{layer} {label}", left - grow, bottom - grow, right + grow, top + grow)
    return tally, (Fraction(width, 2 * scale), Fraction(height, 2 * scale))


# DEF
# Coordinates are kept at twice the DEF units, so that half widths of odd
# widths stay integers.
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "COMPONENTMASKSHIFT",
               "BEGINEXT"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE"}
DEF_SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW", "TRACKS",
              "GCELLGRID", "NAMESCASESENSITIVE"}


class Def:
    def __init__(self, path, library, examples):
        self.path = path
        self.library = library
        self.examples = examples
        self.units = None
        self.design = None
        self.outline = None
        self.tally = None
        self.vias = {}
        self.rules = {}
        self.placed_vias = {}
        self.widths = {}
        self.extensions = {}
        self.far_layers = {}
        self.unplaced = Counter()

    def fail(self, number, text):
        raise Unreadable(f"{self.path}:{number}: {text}")

    # Statements as token lists, with the line they start on
    def statements(self, handle):
        words, start = [], 0
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens:
                continue
            if not words:
                start = number
                if tokens[0] in ("END", "ENDEXT") or tokens[0] in DEF_SKIPPED and tokens[-1] != ";":
                    yield start, tokens
                    continue
            if ";" not in tokens:
                words.extend(tokens)
                continue
            if tokens[-1] == ";" and tokens.count(";") == 1:
                words.extend(tokens[:-1])
                yield start, words
                words = []
                continue
            for token in tokens:
                if token == ";":
                    yield start, words
                    words, start = [], number
                else:
                    words.append(token)
        if words:
            raise Unreadable(f"{self.path}: end of file inside a statement from line {start}")

    def read(self):
        sections = {"VIAS": self.via_statement, "NONDEFAULTRULES": self.rule_statement,
                    "COMPONENTS": self.component_statement, "PINS": self.pin_statement,
                    "BLOCKAGES": self.blockage_statement, "SPECIALNETS": self.special_statement,
                    "NETS": self.net_statement, "FILLS": self.fill_statement, "SLOTS": self.fill_statement,
                    "STYLES": self.style_statement}
        section, handler = None, None
        ended = False
        with open(self.path) as handle:
            for number, words in self.statements(handle):
                head = words[0]
                if section == "BEGINEXT":
                    if head == "ENDEXT":
                        section = None
                elif section is not None:
                    if head == "END":
                        if words[1:] != [section]:
                            self.fail(number, f"END {' '.join(words[1:])} inside {section}")
                        section = None
                    elif handler is None:
                        continue
                    elif head != "-":
                        self.fail(number, f"unexpected '{head}' in {section}")
                    else:
                        try:
                            handler(number, words)
                        except (IndexError, ValueError, KeyError) as error:
                            self.fail(number, f"cannot read the statement of {words[1]} ({error!r})")
                elif head == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                    break
                elif head in sections or head in DEF_SKIPPED:
                    if head in sections and self.tally is None and head not in ("VIAS", "NONDEFAULTRULES", "STYLES"):
                        self.fail(number, f"{head} before DIEAREA or UNITS")
                    section, handler = head, sections.get(head)
                elif head == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        self.fail(number, "UNITS without DISTANCE MICRONS")
                    self.units = integer(words[3], f"{self.path}:{number}")
                elif head == "DIEAREA":
                    self.die_area(number, words)
                elif head == "DESIGN":
                    self.design = words[1]
                elif head in DEF_SIMPLE:
                    pass
                else:
                    self.fail(number, f"unexpected '{head}'")
        if not ended:
            raise Unreadable(f"{self.path}: no END DESIGN")
        if self.tally is None:
            raise Unreadable(f"{self.path}: no DIEAREA")
        return self.tally

    def die_area(self, number, words):
        if self.units is None:
            self.fail(number, "DIEAREA before UNITS DISTANCE MICRONS")
        points = self.points(number, words[1:])
        box = bound(points)
        if len(points) == 4:
            rectangle = all(a[0] == b[0] or a[1] == b[1] for a, b in zip(points, points[1:] + points[:1]))
            if not rectangle or len(set(points)) != 4:
                self.fail(number, "DIEAREA is a polygon, not a rectangle")
        elif len(points) != 2:
            self.fail(number, f"DIEAREA of {len(points)} points is not a rectangle")
        self.outline = box
        self.tally = Tally(tuple(2 * value for value in box), 2 * self.units, self.examples)

    # Plain '( x y ) ...' lists, '*' repeating the previous value
    def points(self, number, words):
        points, index, last = [], 0, (0, 0)
        while index < len(words):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                self.fail(number, f"cannot read points at '{' '.join(words[index:index + 4])}'")
            x = last[0] if words[index + 1] == "*" else integer(words[index + 1], f"{self.path}:{number}")
            y = last[1] if words[index + 2] == "*" else integer(words[index + 2], f"{self.path}:{number}")
            last = (x, y)
            points.append(last)
            index += 4
        return points

    def scale_library(self, value, where):
        return scaled(value, 2 * self.units, where)

    # Via shapes per layer as boxes at twice the DEF units, for each
    # orientation; library vias are converted from microns
    def via_shapes(self, name, orient, number):
        key = (name, orient)
        shapes = self.placed_vias.get(key)
        if shapes is not None:
            return shapes
        if name in self.vias:
            raw = self.vias[name]
        elif name in self.library.vias:
            where = f"{self.path}:{number} via {name}"
            raw = [(layer, tuple(self.scale_library(value, where) for value in box))
                   for layer, box in self.library.vias[name]]
        else:
            self.fail(number, f"via {name} is defined neither in VIAS nor in a LEF given")
        merged = {}
        for layer, box in raw:
            box = oriented(box, orient)
            if layer in merged:
                old = merged[layer]
                box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            merged[layer] = box
        shapes = [(layer, box) for layer, box in merged.items()]
        if not shapes:
            self.fail(number, f"via {name} has no shapes")
        everything = bound([corner for _, box in shapes for corner in (box[:2], box[2:])])
        self.placed_vias[key] = shapes = (everything, shapes)
        return shapes

    def add_via(self, name, orient, x, y, label, number, repeat=None):
        everything, shapes = self.via_shapes(name, orient, number)
        grow_x, grow_y = repeat or (0, 0)
        left, bottom, right, top = self.tally.outline
        if (x + everything[0] + min(0, grow_x) > left and y + everything[1] + min(0, grow_y) > bottom
                and x + everything[2] + max(0, grow_x) < right and y + everything[3] + max(0, grow_y) < top):
            self.tally.shapes += len(shapes)
            return
        for layer, box in shapes:
            self.tally.add(f"{layer} {label}", x + box[0] + min(0, grow_x), y + box[1] + min(0, grow_y),
                           x + box[2] + max(0, grow_x), y + box[3] + max(0, grow_y))

    # VIAS
    def via_statement(self, number, words):
        name = words[1]
        shapes, rule = [], {}
        index = 2
        where = f"{self.path}:{number}"
        while index < len(words):
            if words[index] != "+":
                self.fail(number, f"cannot read via {name} at '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                end = index
                while end < len(words) and words[end] == "(":
                    end += 4
                points = self.points(number, words[index:end])
                shapes.append((layer, tuple(2 * value for value in bound(points))))
                index = end
            elif key == "VIARULE":
                rule[key] = words[index]
                index += 1
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "LAYERS", "PATTERN"):
                end = index
                while end < len(words) and words[end] != "+":
                    end += 1
                values = words[index:end]
                if key in ("LAYERS", "PATTERN"):
                    rule[key] = tuple(values)
                elif key == "ROWCOL":
                    rule[key] = tuple(integer(value, where) for value in values)
                else:
                    rule[key] = tuple(2 * integer(value, where) for value in values)
                index = end
            else:
                self.fail(number, f"via {name}: unknown '+ {key}'")
        if rule:
            shapes = [(layer, tuple(int(value) for value in box))
                      for layer, box in generated_via(rule, f"{where} via {name}")]
        self.vias[name] = shapes

    # NONDEFAULTRULES: widths and wire extensions per layer
    def rule_statement(self, number, words):
        name = words[1]
        rule = self.rules.setdefault(name, {})
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                index += 3
                while index < len(words) and words[index] != "+":
                    if words[index] in ("WIDTH", "WIREEXT"):
                        rule.setdefault(layer, {})[words[index]] = 2 * integer(words[index + 1], self.path)
                    index += 2
            else:
                index += 1

    def style_statement(self, number, words):
        self.fail(number, "STYLES are not read; wires with a STYLE cannot be checked")

    # Default width of a routing layer, from the tech LEF
    def default_width(self, layer, number):
        width = self.widths.get(layer)
        if width is None:
            value = self.library.layers.get(layer, {}).get("width")
            if value is None:
                self.fail(number, f"no default width for layer {layer}: give the tech LEF with --lef-lib")
            width = self.widths[layer] = self.scale_library(value, f"{self.path}:{number} width of {layer}")
            extension = self.library.layers[layer].get("extension")
            if extension is not None:
                self.extensions[layer] = self.scale_library(extension, f"{self.path}:{number} extension of {layer}")
        return width

    # COMPONENTS
    def component_statement(self, number, words):
        master = words[2]
        index = 3
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                x, y = integer(words[index + 3], self.path), integer(words[index + 4], self.path)
                orient = words[index + 6]
                if words[index + 2] != "(" or words[index + 5] != ")" or orient not in ORIENTS:
                    self.fail(number, "cannot read the placement")
                self.add_instance(master, x, y, orient, number)
                return
            if words[index] == "+" and words[index + 1] == "UNPLACED":
                self.unplaced["instances"] += 1
                return
            index += 1
        self.unplaced["instances"] += 1

    def add_instance(self, master, x, y, orient, number):
        macro = self.library.macros.get(master)
        if macro is None:
            if self.library.macros:
                self.fail(number, f"master {master} is in no LEF given")
            self.tally.add("instance origins", 2 * x, 2 * y, 2 * x, 2 * y)
            return
        size = getattr(macro, "scaled", None)
        if size is None:
            size = macro.scaled = tuple(self.scale_library(value, f"{master} SIZE") for value in macro.size)
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        label = f"{master} instances" if macro.kind in ("BLOCK", "PAD", "RING", "COVER") else "cell instances"
        self.tally.add(label, 2 * x, 2 * y, 2 * x + width, 2 * y + height)

    # PINS: shapes relative to each port's placement
    def pin_statement(self, number, words):
        name = words[1]
        label = "pins"
        ports = [[[], None]]
        index = 2
        while index < len(words):
            if words[index] != "+":
                self.fail(number, f"pin {name}: cannot read '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif key in ("LAYER", "POLYGON"):
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                end = index
                while end < len(words) and words[end] == "(":
                    end += 4
                box = bound(self.points(number, words[index:end]))
                ports[-1][0].append((layer, box))
                index = end
            elif key == "VIA":
                via = words[index]
                index += 1
                if words[index] == "MASK":
                    index += 2
                x, y = self.points(number, words[index:index + 4])[0]
                ports[-1][0].append(("VIA " + via, (x, y, x, y)))
                index += 4
            elif key in ("PLACED", "FIXED", "COVER"):
                point = self.points(number, words[index:index + 4])[0]
                orient = words[index + 4]
                if orient not in ORIENTS:
                    self.fail(number, f"pin {name}: orientation '{orient}'")
                ports[-1][1] = (point, orient)
                index += 5
            elif key in PIN_OPTIONS or key.startswith("ANTENNA"):
                if key == "USE" and words[index] in ("POWER", "GROUND"):
                    label = f"{name} pin"
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                self.fail(number, f"pin {name}: unknown '+ {key}'")
        for shapes, placement in ports:
            if not shapes:
                continue
            if placement is None:
                self.unplaced["pin shapes"] += len(shapes)
                continue
            (x, y), orient = placement
            for layer, box in shapes:
                if layer.startswith("VIA "):
                    dx, dy = ORIENTS[orient](box[0], box[1])
                    self.add_via(layer[4:], orient, 2 * (x + dx), 2 * (y + dy), label, number)
                    continue
                box = oriented(box, orient)
                self.tally.add(f"{layer} {label}", 2 * (x + box[0]), 2 * (y + box[1]),
                               2 * (x + box[2]), 2 * (y + box[3]))

    # BLOCKAGES, FILLS and SLOTS: layer rectangles, polygons and fill vias
    def area_statement(self, number, words, label):
        kind = words[1]
        if kind == "VIA":
            via = words[2]
            index = 3
            while index < len(words):
                if words[index] == "(":
                    x, y = self.points(number, words[index:index + 4])[0]
                    self.add_via(via, "N", 2 * x, 2 * y, label, number)
                    index += 4
                else:
                    index += 1
            return
        if kind not in ("LAYER", "PLACEMENT"):
            self.fail(number, f"cannot read '{kind}' in a {label}")
        layer = words[2] if kind == "LAYER" else "placement"
        index = 2
        while index < len(words):
            if words[index] in ("RECT", "POLYGON"):
                index += 1
                end = index
                while end < len(words) and words[end] == "(":
                    end += 4
                box = bound(self.points(number, words[index:end]))
                self.tally.add(f"{layer} {label}", *(2 * value for value in box))
                index = end
            else:
                index += 1

    def blockage_statement(self, number, words):
        self.area_statement(number, words, "blockage")

    def fill_statement(self, number, words):
        self.area_statement(number, words, "fill")

    # SPECIALNETS
    def connections(self, number, words):
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            index = end + 1
        return index

    def special_statement(self, number, words):
        name = words[1]
        index = self.connections(number, words)
        while index < len(words):
            if words[index] != "+":
                self.fail(number, f"special net {name}: cannot read '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = self.wiring(number, words, index, name, special=True, rule=None)
            elif key == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                box = bound(self.points(number, words[index:index + 8]))
                self.tally.add(f"{layer} {name}", *(2 * value for value in box))
                index += 8
            elif key == "POLYGON":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                end = index
                while end < len(words) and words[end] == "(":
                    end += 4
                box = bound(self.points(number, words[index:end]))
                self.tally.add(f"{layer} {name}", *(2 * value for value in box))
                index = end
            elif key == "VIA":
                via = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                orient = "N"
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    x, y = self.points(number, words[index:index + 4])[0]
                    self.add_via(via, orient, 2 * x, 2 * y, name, number)
                    index += 4
            elif key in ("SOURCE", "USE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP",
                         "PROPERTY"):
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                self.fail(number, f"special net {name}: unknown '+ {key}'")

    # NETS
    def net_statement(self, number, words):
        index = self.connections(number, words)
        rule = None
        if "NONDEFAULTRULE" in words:
            rule_name = words[words.index("NONDEFAULTRULE") + 1]
            rule = self.rules.get(rule_name)
            if rule is None:
                self.fail(number, f"nondefault rule {rule_name} is not in NONDEFAULTRULES")
        while index < len(words):
            if words[index] != "+":
                self.fail(number, f"net {words[1]}: cannot read '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.wiring(number, words, index, "nets", special=False, rule=rule)
            elif key == "VPIN":
                index = self.virtual_pin(number, words, index)
            elif key in ("SHIELDNET", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP",
                         "WEIGHT", "XTALK", "NONDEFAULTRULE", "PROPERTY"):
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                self.fail(number, f"net {words[1]}: '+ {key}' is not read")

    def virtual_pin(self, number, words, index):
        index += 1
        layer = "virtual pin"
        if words[index] == "LAYER":
            layer = words[index + 1]
            index += 2
        box = bound(self.points(number, words[index:index + 8]))
        index += 8
        if index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            index += 2
        if index < len(words) and words[index] in ("PLACED", "FIXED", "COVER"):
            index += 1
        if index < len(words) and words[index] == "(":
            x, y = self.points(number, words[index:index + 4])[0]
            box = oriented(box, words[index + 4])
            self.tally.add(f"{layer} virtual pins", 2 * (x + box[0]), 2 * (y + box[1]), 2 * (x + box[2]),
                           2 * (y + box[3]))
            return index + 5
        self.unplaced["virtual pin shapes"] += 1
        return index

    # Wiring from 'layer ...' up to the next option or the end. Special wires
    # end flush unless a point gives an extension; regular wires extend half
    # their width, or the rule's WIREEXT.
    def wiring(self, number, words, index, label, special, rule):
        tally = self.tally
        left, bottom, right, top = tally.outline
        count = len(words)
        while True:
            layer = words[index]
            index += 1
            wire_rule = rule
            if special:
                width = 2 * integer(words[index], self.path)
                index += 1
            while index < count:
                word = words[index]
                if word == "TAPER":
                    wire_rule = None
                    index += 1
                elif word == "TAPERRULE":
                    wire_rule = self.rules.get(words[index + 1])
                    if wire_rule is None:
                        self.fail(number, f"taper rule {words[index + 1]} is not in NONDEFAULTRULES")
                    index += 2
                elif word == "+" and words[index + 1] in ("SHAPE", "MASK"):
                    index += 3
                elif word == "STYLE" or word == "+" and words[index + 1] == "STYLE":
                    self.fail(number, "wire with a STYLE is not read")
                else:
                    break

            def layer_width(layer):
                if special:
                    return width, 0
                own = wire_rule.get(layer, {}) if wire_rule else {}
                wire_width = own.get("WIDTH") or self.default_width(layer, number)
                return wire_width, own.get("WIREEXT", self.extensions.get(layer, wire_width // 2))

            wire_width, default_extension = layer_width(layer)
            last = None
            last_extension = 0
            while index < count:
                word = words[index]
                if word == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    x = last[0] if x == "*" else 2 * int(x)
                    y = last[1] if y == "*" else 2 * int(y)
                    if words[index + 3] == ")":
                        point_extension = default_extension
                        index += 4
                    else:
                        point_extension = 2 * int(words[index + 3])
                        if words[index + 4] != ")":
                            self.fail(number, f"cannot read the point at '{' '.join(words[index:index + 5])}'")
                        index += 5
                    if last is not None:
                        half = wire_width // 2
                        if last[1] == y:
                            x1, x2 = (last[0] - last_extension, x + point_extension) if last[0] <= x \
                                else (x - point_extension, last[0] + last_extension)
                            box = (x1, y - half, x2, y + half)
                        elif last[0] == x:
                            y1, y2 = (last[1] - last_extension, y + point_extension) if last[1] <= y \
                                else (y - point_extension, last[1] + last_extension)
                            box = (x - half, y1, x + half, y2)
                        else:
                            grow = max(half, last_extension, point_extension)
                            box = (min(x, last[0]) - grow, min(y, last[1]) - grow,
                                   max(x, last[0]) + grow, max(y, last[1]) + grow)
                        if box[0] > left and box[1] > bottom and box[2] < right and box[3] < top:
                            tally.shapes += 1
                        else:
                            tally.add(f"{layer} {label}", *box)
                    last = (x, y)
                    last_extension = point_extension
                elif word == "NEW" or word == "+" or word == ";":
                    break
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                        self.fail(number, "cannot read a RECT in a route")
                    box = [2 * int(value) for value in words[index + 2:index + 6]]
                    tally.add(f"{layer} {label}", last[0] + min(box[0], box[2]), last[1] + min(box[1], box[3]),
                              last[0] + max(box[0], box[2]), last[1] + max(box[1], box[3]))
                    index += 7
                elif word == "VIRTUAL":
                    point = self.points(number, words[index + 1:index + 5])[0]
                    last = (2 * point[0], 2 * point[1])
                    last_extension = default_extension
                    index += 5
                else:
                    if last is None:
                        self.fail(number, f"via {word} before any point")
                    via = word
                    index += 1
                    orient = "N"
                    if index < count and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    repeat = None
                    if index < count and words[index] == "DO":
                        columns, rows = integer(words[index + 1], self.path), integer(words[index + 3], self.path)
                        step_x, step_y = 2 * int(words[index + 5]), 2 * int(words[index + 6])
                        repeat = ((columns - 1) * step_x, (rows - 1) * step_y)
                        index += 7
                    self.add_via(via, orient, last[0], last[1], label, number, repeat)
                    other = self.via_other_layer(via, layer)
                    if other != layer:
                        layer = other
                        wire_width, default_extension = layer_width(layer)
                    last_extension = default_extension
            if index < count and words[index] == "NEW":
                index += 1
                continue
            return index

    # Routing layer on the far side of a via from the given one; the same
    # layer when it cannot be told
    def via_other_layer(self, via, layer):
        key = (via, layer)
        other = self.far_layers.get(key)
        if other is None:
            shapes = self.vias[via] if via in self.vias else self.library.vias.get(via, [])
            names = [name for name, _ in shapes]
            routing = [name for name in names if self.library.layers.get(name, {}).get("type") == "ROUTING"]
            if not routing and len(names) == 3:
                routing = [names[0], names[2]]
            others = [name for name in routing if name != layer]
            other = self.far_layers[key] = others[0] if len(others) == 1 else layer
        return other


# GDS: the top cell flattened, layer by layer
def check_gds(path, outline, scale, design, names, examples):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) > 1:
        tops = [cell for cell in tops if cell.name == design]
    if len(tops) != 1:
        raise Unreadable(f"{path}: no single top cell")
    top = tops[0]
    dbu = Fraction(str(layout.dbu))
    box = []
    for value in outline:
        units = Fraction(value, scale) / dbu
        if units.denominator != 1:
            raise Unreadable(f"{path}: the outline is off the GDS grid of {layout.dbu} um")
        box.append(int(units))
    area = db.Box(*box)
    tally = Tally(tuple(box), int(1 / dbu), examples)
    tally.unit = "layers"
    everything = top.bbox().enlarged(1000, 1000) + area.enlarged(1000, 1000)
    outside = db.Region(everything) - db.Region(area)
    frame = db.Region(area) - db.Region(area.enlarged(-1, -1))
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        extent = top.bbox(index)
        if extent.empty():
            continue
        layer = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        layers += 1
        if area.enlarged(-1, -1).contains(extent.p1) and area.enlarged(-1, -1).contains(extent.p2):
            continue
        seen = set()
        for region in (outside, frame):
            shapes = db.RecursiveShapeIterator(layout, top, index, region, True)
            while not shapes.at_end():
                shape = shapes.shape()
                found = shape.bbox().transformed(shapes.trans())
                key = (found.left, found.bottom, found.right, found.top, shape.is_text())
                if key not in seen:
                    seen.add(key)
                    kind = " text" if shape.is_text() else ""
                    tally.add(f"{layer}{kind}", found.left, found.bottom, found.right, found.top)
                shapes.next()
    tally.shapes = layers
    return tally


# Layer names from a KLayout technology file's layer map
def gds_names(path):
    names = {}
    if path:
        with open(path) as handle:
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()):
                names[(int(layer), int(datatype))] = name
    return names


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape outside the outline of a hardened level.")
    parser.add_argument("--lef", help="abstract of the level")
    parser.add_argument("--def", dest="def_file", help="layout of the level")
    parser.add_argument("--gds", help="stream of the level, checked against the DEF die area or --outline")
    parser.add_argument("--lef-lib", nargs="+", action="extend", default=[],
                        help="tech, cell and block LEFs for the DEF's widths, vias and instances")
    parser.add_argument("--outline", nargs=4, help="x1 y1 x2 y2 in um, for a GDS without a DEF")
    parser.add_argument("--gds-layers", help="KLayout technology file naming the GDS layers")
    parser.add_argument("--examples", type=int, default=5,
                        help="kinds of shape outside listed per file, one example each")
    args = parser.parse_args()
    if not (args.lef or args.def_file or args.gds):
        parser.error("give --lef, --def or --gds")
    if args.gds and not (args.def_file or args.outline):
        parser.error("--gds needs --def or --outline")

    results = []
    library = Library()
    sizes = {}

    def run(name, work):
        start = time.time()
        try:
            tally = work()
        except (Unreadable, OSError) as error:
            print(f"outline {name}: FAIL cannot read: {error}", flush=True)
            results.append(False)
            return None
        except Exception as error:
            print(f"outline {name}: FAIL the check stopped: {error!r}", flush=True)
            results.append(False)
            return None
        print(tally.line(name, time.time() - start), flush=True)
        results.append(tally.passed())
        return tally

    try:
        for path in args.lef_lib:
            library.read(path)
    except (Unreadable, OSError) as error:
        print(f"outline: FAIL cannot read the LEF libraries: {error}", flush=True)
        return 1

    if args.lef:
        def lef_work():
            tally, sizes["LEF"] = check_lef(args.lef, library, args.examples)
            return tally
        run(os.path.basename(args.lef), lef_work)

    def_file = None
    if args.def_file:
        def_file = Def(args.def_file, library, args.examples)

        def def_work():
            tally = def_file.read()
            if def_file.unplaced:
                tally.notes.append("not placed, so not checked: "
                                   + ", ".join(f"{count} {key}" for key, count in sorted(def_file.unplaced.items())))
            box = def_file.outline
            sizes["DEF"] = (Fraction(box[2] - box[0], def_file.units), Fraction(box[3] - box[1], def_file.units))
            return tally
        run(os.path.basename(args.def_file), def_work)

    if "LEF" in sizes and "DEF" in sizes and sizes["LEF"] != sizes["DEF"]:
        lef_size, def_size = (" x ".join(f"{float(value):g}" for value in sizes[kind]) for kind in ("LEF", "DEF"))
        print(f"outline {os.path.basename(args.lef)}: FAIL the LEF size {lef_size} differs from the DEF die area "
              f"{def_size}")
        results.append(False)

    if args.gds:
        def gds_work():
            if args.outline:
                values = [Fraction(Decimal(value)) for value in args.outline]
                scale = math.lcm(*(value.denominator for value in values))
                outline, design = [int(value * scale) for value in values], None
            elif def_file is None or def_file.outline is None:
                raise Unreadable("no outline, because the DEF could not be read")
            else:
                outline, scale, design = def_file.outline, def_file.units, def_file.design
            return check_gds(args.gds, outline, scale, design, gds_names(args.gds_layers), args.examples)
        run(os.path.basename(args.gds), gds_work)

    failed = results.count(False)
    level = os.path.splitext(os.path.basename(args.lef or args.def_file or args.gds))[0]
    if failed:
        print(f"outline {level}: FAIL {failed} of {len(results)} files")
    else:
        print(f"outline {level}: PASS all {len(results)} files")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
