#!/usr/bin/env python3
"""Hand-off abstract against the routed DEF and the hand-off GDS."""
import argparse
import collections
import os
import re
import sys


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# Tokens
def tokens(text, keep_parens):
    """Split LEF or DEF text into tokens, dropping comments, keeping strings whole."""
    word = r'[^\s;()"#]+' if keep_parens else r'[^\s;"#]+'
    parens = r'|[()]' if keep_parens else ''
    pattern = r'"[^"]*"|#[^\n]*|;' + parens + '|' + word
    return [item for item in re.findall(pattern, text) if not item.startswith("#")]


class Stream:
    def __init__(self, items, source):
        self.items = items
        self.pos = 0
        self.source = source

    def peek(self):
        return self.items[self.pos] if self.pos < len(self.items) else None

    def next(self):
        if self.pos >= len(self.items):
            fail(f"{self.source}: unexpected end of file")
        self.pos += 1
        return self.items[self.pos - 1]

    def expect(self, value):
        got = self.next()
        if got != value:
            fail(f"{self.source}: expected '{value}', found '{got}' (token {self.pos})")

    def statement(self):
        """The rest of a statement up to its ';'."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self):
        word = self.next()
        try:
            return float(word)
        except ValueError:
            fail(f"{self.source}: expected a number, found '{word}'")


def to_dbu(value, dbu, what):
    scaled = value * dbu
    whole = round(scaled)
    if abs(scaled - whole) > 1e-6:
        fail(f"{what}: {value} is off the grid of {dbu} units per micron")
    return whole


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def um(rect, dbu):
    return "(" + " ".join(f"{value / dbu:.3f}" for value in rect) + ")"


# LEF
LEF_SIMPLE = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
              "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
MACRO_SIMPLE = {"SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "POWER", "PROPERTY", "FIXEDMASK"}
PIN_SIMPLE = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}


def read_lef(path, design):
    with open(path) as handle:
        stream = Stream(tokens(handle.read(), keep_parens=False), path)
    lef = {"dbu": None, "macros": {}}
    while stream.peek() is not None:
        word = stream.next()
        if word in LEF_SIMPLE:
            stream.statement()
        elif word == "UNITS":
            while stream.peek() != "END":
                words = stream.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["dbu"] = float(words[2])
            stream.next()
            stream.expect("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            while not (stream.next() == "END" and stream.peek() == "PROPERTYDEFINITIONS"):
                pass
            stream.next()
        elif word == "MACRO":
            name = stream.next()
            lef["macros"][name] = read_macro(stream, name)
        elif word == "END" and stream.peek() == "LIBRARY":
            break
        else:
            fail(f"{path}: unexpected LEF statement '{word}' (token {stream.pos})")
    if design not in lef["macros"]:
        fail(f"{path}: no MACRO {design} (macros: {' '.join(lef['macros']) or 'none'})")
    return lef["macros"][design]


def read_macro(stream, name):
    macro = {"class": None, "foreign": None, "origin": (0.0, 0.0), "size": None, "pins": {}}
    while True:
        word = stream.next()
        if word == "END":
            stream.expect(name)
            return macro
        if word == "CLASS":
            macro["class"] = " ".join(stream.statement())
        elif word == "FOREIGN":
            words = stream.statement()
            point = (float(words[1]), float(words[2])) if len(words) >= 3 else (0.0, 0.0)
            macro["foreign"] = (words[0], point)
        elif word == "ORIGIN":
            words = stream.statement()
            macro["origin"] = (float(words[0]), float(words[1]))
        elif word == "SIZE":
            words = stream.statement()
            if len(words) != 3 or words[1] != "BY":
                fail(f"{stream.source}: SIZE reads '{' '.join(words)}'")
            macro["size"] = (float(words[0]), float(words[2]))
        elif word in MACRO_SIMPLE:
            stream.statement()
        elif word == "PIN":
            pin_name = stream.next()
            if pin_name in macro["pins"]:
                fail(f"{stream.source}: PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_lef_pin(stream, pin_name)
        elif word in ("OBS", "DENSITY"):
            while True:
                words = stream.statement() if stream.peek() != "END" else None
                if words is None:
                    stream.next()
                    break
        else:
            fail(f"{stream.source}: unexpected statement '{word}' in MACRO {name} (token {stream.pos})")


def read_lef_pin(stream, name):
    pin = {"direction": None, "use": None, "rects": []}
    while True:
        word = stream.next()
        if word == "END":
            stream.expect(name)
            return pin
        if word == "DIRECTION":
            pin["direction"] = stream.statement()[0]
        elif word == "USE":
            pin["use"] = stream.statement()[0]
        elif word.startswith("ANTENNA") or word in PIN_SIMPLE:
            stream.statement()
        elif word == "PORT":
            layer = None
            while stream.peek() != "END":
                words = stream.statement()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("CLASS", "WIDTH"):
                    pass
                elif words[0] == "RECT":
                    values = words[1:]
                    if values and values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 4 or layer is None:
                        fail(f"{stream.source}: PIN {name} has RECT '{' '.join(words)}' that this check cannot read")
                    pin["rects"].append((layer, tuple(float(value) for value in values)))
                else:
                    fail(f"{stream.source}: PIN {name} has '{words[0]}' geometry, which this check cannot compare")
            stream.next()
        else:
            fail(f"{stream.source}: unexpected statement '{word}' in PIN {name} (token {stream.pos})")


# DEF
ORIENTS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}
DEF_PIN_SKIP = {"SPECIAL": 0, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1}


def read_def(path):
    design = dbu = die = None
    declared = None
    pin_text = []
    state = "header"
    with open(path) as handle:
        pending = ""
        for line in handle:
            stripped = line.strip()
            if state == "pins":
                if re.match(r"END\s+PINS\b", stripped):
                    state = "done"
                    break
                pin_text.append(line)
                continue
            if pending:
                pending += " " + stripped
                if ";" in stripped:
                    die = parse_diearea(pending, path)
                    pending = ""
                continue
            match = re.match(r"DESIGN\s+(\S+)\s*;", stripped)
            if match:
                design = match.group(1)
            match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", stripped)
            if match:
                dbu = int(match.group(1))
            if stripped.startswith("DIEAREA"):
                if ";" in stripped:
                    die = parse_diearea(stripped, path)
                else:
                    pending = stripped
            match = re.match(r"PINS\s+(\d+)\s*;", stripped)
            if match:
                declared = int(match.group(1))
                state = "pins"
    for what, value in (("DESIGN", design), ("UNITS DISTANCE MICRONS", dbu), ("DIEAREA", die), ("PINS", declared)):
        if value is None:
            fail(f"{path}: no {what} statement before the end of the PINS section")
    if state != "done":
        fail(f"{path}: the PINS section has no END PINS")
    stream = Stream(tokens("".join(pin_text), keep_parens=True), path)
    pins = {}
    count = 0
    while stream.peek() is not None:
        stream.expect("-")
        count += 1
        name, pin = read_def_pin(stream, path)
        base = re.match(r"(.*)\.extra\d+$", name)
        if base and pin["net"] == base.group(1):
            name = base.group(1)
        if name in pins:
            if not base:
                fail(f"{path}: PIN {name} appears twice")
            pins[name]["ports"].extend(pin["ports"])
        else:
            pins[name] = pin
    if count != declared:
        fail(f"{path}: PINS {declared} declared, {count} read")
    return {"design": design, "dbu": dbu, "die": die, "pins": pins}


def parse_diearea(text, path):
    numbers = [int(value) for value in re.findall(r"-?\d+", text.split("DIEAREA", 1)[1].split(";")[0])]
    if len(numbers) < 4 or len(numbers) % 2:
        fail(f"{path}: DIEAREA reads '{text}'")
    return [(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]


def read_point(stream):
    stream.expect("(")
    x, y = stream.next(), stream.next()
    stream.expect(")")
    try:
        return int(x), int(y)
    except ValueError:
        fail(f"{stream.source}: point ( {x} {y} ) is not in database units")


def read_def_pin(stream, path):
    name = stream.next()
    pin = {"net": None, "direction": None, "use": None, "ports": []}
    port = None
    while True:
        word = stream.next()
        if word == ";":
            break
        if word != "+":
            fail(f"{path}: PIN {name}: unexpected '{word}'")
        keyword = stream.next()
        if keyword == "NET":
            pin["net"] = stream.next()
        elif keyword == "DIRECTION":
            pin["direction"] = stream.next()
        elif keyword == "USE":
            pin["use"] = stream.next()
        elif keyword in DEF_PIN_SKIP:
            for _ in range(DEF_PIN_SKIP[keyword]):
                stream.next()
        elif keyword.startswith("ANTENNA"):
            while stream.peek() not in ("+", ";"):
                stream.next()
        elif keyword == "PORT":
            port = {"rects": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"rects": [], "place": None}
                pin["ports"].append(port)
            layer = stream.next()
            while stream.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                stream.next()
                stream.next()
            (x0, y0), (x1, y1) = read_point(stream), read_point(stream)
            port["rects"].append((layer, (x0, y0, x1, y1)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"rects": [], "place": None}
                pin["ports"].append(port)
            point = read_point(stream)
            orient = stream.next()
            if orient not in ORIENTS:
                fail(f"{path}: PIN {name} has orientation '{orient}'")
            port["place"] = (point, orient)
        else:
            fail(f"{path}: PIN {name} has '+ {keyword}', which this check cannot read")
    return name, pin


def def_pin_rects(pin):
    """Rectangles of a DEF pin in the DEF frame, or a reason why there are none."""
    rects = []
    for port in pin["ports"]:
        if port["rects"] and port["place"] is None:
            return None, "has a shape but no placement"
        if port["place"] is None:
            continue
        (px, py), orient = port["place"]
        turn = ORIENTS[orient]
        for layer, (x0, y0, x1, y1) in port["rects"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            rects.append((layer, box(ax + px, ay + py, bx + px, by + py)))
    if not rects:
        return None, "has no shape"
    return rects, None


# Layer map
def read_map(path):
    """Pin and label datatypes by layer name, and the boundary layer, from the kit's map."""
    pins, labels, boundary = {}, {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) != 4:
                continue
            name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME":
                for item in purposes:
                    metal, _, purpose = item.partition("/")
                    if purpose == "LABEL":
                        labels.setdefault(metal, (layer, datatype))
            elif name == "DIEAREA":
                boundary = (layer, datatype)
            elif sorted(purposes) == ["LEFPIN", "PIN"]:
                pins.setdefault(name, (layer, datatype))
    if not pins or not labels or boundary is None:
        fail(f"{path}: no pin, label or DIEAREA layers found")
    return pins, labels, boundary


def read_gds(path, design, dbu, pin_layers, label_layers, boundary_layer):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is missing: run this script with $PYTHON_EXE")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    top = layout.cell(design)
    if top is None:
        fail(f"{path}: no cell {design} (top cells: {' '.join(names)})")
    scale = layout.dbu * dbu

    def convert(b):
        return (round(b.left * scale), round(b.bottom * scale), round(b.right * scale), round(b.top * scale))

    def layer_index(spec):
        return layout.find_layer(spec[0], spec[1])

    gds = {"tops": names, "bbox": convert(top.bbox()), "boundary": [], "pins": [], "labels": [],
           "non_box": []}
    index = layer_index(boundary_layer)
    if index is not None:
        for shape in top.shapes(index).each():
            if not shape.is_text():
                gds["boundary"].append(convert(shape.bbox()))
    for metal, spec in pin_layers.items():
        index = layer_index(spec)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                gds["pins"].append((metal, convert(shape.bbox())))
            elif not shape.is_text():
                gds["non_box"].append((metal, convert(shape.bbox())))
    for metal, spec in label_layers.items():
        index = layer_index(spec)
        if index is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            gds["labels"].append((metal, text.string, (round(text.x * scale), round(text.y * scale))))
    return gds


# Comparison
class Report:
    def __init__(self):
        self.mismatches = 0

    def mismatch(self, kind, message):
        self.mismatches += 1
        print(f"MISMATCH {kind} {message}")


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF to GDS layer map")
    args = parser.parse_args()
    for path in (args.lef, args.def_path, args.gds, args.map):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    layout = read_def(args.def_path)
    dbu = layout["dbu"]
    macro = read_lef(args.lef, layout["design"])
    report = Report()
    if not layout["pins"]:
        fail(f"{args.def_path}: the PINS section is empty")
    if not macro["pins"]:
        fail(f"{args.lef}: MACRO {layout['design']} has no PIN")
    if macro["size"] is None:
        fail(f"{args.lef}: MACRO {layout['design']} has no SIZE")

    # Outline
    die = layout["die"]
    xs, ys = [x for x, _ in die], [y for _, y in die]
    die_box = (min(xs), min(ys), max(xs), max(ys))
    rectangle = len(die) == 2 or (len(die) == 4 and len(set(xs)) == 2 and len(set(ys)) == 2)
    width, height = (to_dbu(value, dbu, "LEF SIZE") for value in macro["size"])
    origin = tuple(to_dbu(value, dbu, "LEF ORIGIN") for value in macro["origin"])
    before = report.mismatches
    if not rectangle:
        report.mismatch("outline", f"DEF DIEAREA is not a rectangle ({len(die)} points), the LEF SIZE is")
    if width != die_box[2] - die_box[0]:
        report.mismatch("outline", f"LEF SIZE width {width / dbu:.3f}, DEF DIEAREA width {(die_box[2] - die_box[0]) / dbu:.3f}")
    if height != die_box[3] - die_box[1]:
        report.mismatch("outline", f"LEF SIZE height {height / dbu:.3f}, DEF DIEAREA height {(die_box[3] - die_box[1]) / dbu:.3f}")
    if (macro["class"] or "").split()[:1] != ["BLOCK"]:
        report.mismatch("outline", f"LEF CLASS is '{macro['class']}', not BLOCK")
    # A DEF point p lies at p - die lower left in the placed block, and a LEF
    # point q at q + ORIGIN, so the LEF outline is (-ORIGIN) to (-ORIGIN + SIZE).
    shift = (die_box[0] + origin[0], die_box[1] + origin[1])
    outline = (-origin[0], -origin[1], width - origin[0], height - origin[1])
    print(f"outline: 4 compared, {report.mismatches - before} mismatches (DEF DIEAREA {um(die_box, dbu)}, "
          f"LEF SIZE {width / dbu:.3f} BY {height / dbu:.3f}, ORIGIN {origin[0] / dbu:.3f} {origin[1] / dbu:.3f}, "
          f"CLASS {macro['class']})")

    # Pins and directions
    def_names, lef_names = set(layout["pins"]), set(macro["pins"])
    before = report.mismatches
    for name in sorted(def_names - lef_names):
        report.mismatch("pin", f"{name}: in the DEF, not in the LEF")
    for name in sorted(lef_names - def_names):
        report.mismatch("pin", f"{name}: in the LEF, not in the DEF")
    common = sorted(def_names & lef_names)
    print(f"pins: {len(def_names)} in the DEF, {len(lef_names)} in the LEF, {len(common)} in both, "
          f"{report.mismatches - before} mismatches")
    before = report.mismatches
    for name in common:
        def_pin, lef_pin = layout["pins"][name], macro["pins"][name]
        if def_pin["direction"] != lef_pin["direction"]:
            report.mismatch("direction", f"{name}: DEF {def_pin['direction']}, LEF {lef_pin['direction']}")
        def_use, lef_use = def_pin["use"] or "SIGNAL", lef_pin["use"] or "SIGNAL"
        if def_use != lef_use:
            report.mismatch("use", f"{name}: DEF USE {def_use}, LEF USE {lef_use}")
    print(f"directions: {len(common)} pins compared (direction and use), {report.mismatches - before} mismatches")

    # Shapes
    before = report.mismatches
    lef_rects = {}
    for name, pin in macro["pins"].items():
        lef_rects[name] = [(layer, box(*(to_dbu(value, dbu, f"LEF PIN {name}") for value in rect)))
                           for layer, rect in pin["rects"]]
        if not lef_rects[name]:
            report.mismatch("shape", f"{name}: no shape in the LEF")
    compared = 0
    for name in common:
        rects, reason = def_pin_rects(layout["pins"][name])
        if rects is None:
            report.mismatch("shape", f"{name}: the DEF pin {reason}")
            continue
        def_set = collections.Counter((layer, (r[0] - shift[0], r[1] - shift[1], r[2] - shift[0], r[3] - shift[1]))
                                      for layer, r in rects)
        lef_set = collections.Counter(lef_rects[name])
        compared += sum(def_set.values())
        for layer, rect in sorted((def_set - lef_set).elements()):
            report.mismatch("shape", f"{name}: DEF {layer} {um(rect, dbu)} not in the LEF")
        for layer, rect in sorted((lef_set - def_set).elements()):
            report.mismatch("shape", f"{name}: LEF {layer} {um(rect, dbu)} not in the DEF")
    for name, rects in sorted(lef_rects.items()):
        for layer, rect in rects:
            if not (outline[0] <= rect[0] and outline[1] <= rect[1] and rect[2] <= outline[2] and rect[3] <= outline[3]):
                report.mismatch("shape", f"{name}: LEF {layer} {um(rect, dbu)} outside the outline")
    lef_count = sum(len(rects) for rects in lef_rects.values())
    print(f"shapes: {compared} DEF rectangles, {lef_count} LEF rectangles, {report.mismatches - before} mismatches")

    # Supply
    before = report.mismatches
    supplies = {name: pin["use"] for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if use not in supplies.values():
            report.mismatch("supply", f"the DEF has no pin with USE {use}")
    for name, use in sorted(supplies.items()):
        lef_use = macro["pins"].get(name, {}).get("use")
        if lef_use != use:
            report.mismatch("supply", f"{name}: DEF USE {use}, LEF USE {lef_use}")
    lef_supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    print(f"supply: {' '.join(f'{name} {use}' for name, use in sorted(supplies.items())) or 'none'} in the DEF, "
          f"{' '.join(lef_supplies) or 'none'} in the LEF, {report.mismatches - before} mismatches")

    # GDS outline
    pin_layers, label_layers, boundary_layer = read_map(args.map)
    if macro["foreign"] is None:
        fail(f"{args.lef}: MACRO {layout['design']} has no FOREIGN")
    foreign_name, foreign_point = macro["foreign"]
    foreign = tuple(to_dbu(value, dbu, "LEF FOREIGN") for value in foreign_point)
    gds = read_gds(args.gds, foreign_name, dbu, pin_layers, label_layers, boundary_layer)

    def placed(rect):
        return (rect[0] + foreign[0], rect[1] + foreign[1], rect[2] + foreign[0], rect[3] + foreign[1])

    before = report.mismatches
    if gds["tops"] != [foreign_name]:
        report.mismatch("gds outline", f"top cells {' '.join(gds['tops'])}, the LEF FOREIGN names {foreign_name}")
    if placed(gds["bbox"]) != outline:
        report.mismatch("gds outline", f"cell {foreign_name} bounding box {um(placed(gds['bbox']), dbu)}, LEF outline {um(outline, dbu)}")
    if len(gds["boundary"]) != 1:
        report.mismatch("gds outline", f"{len(gds['boundary'])} boundary shapes on {boundary_layer[0]}/{boundary_layer[1]}, expected 1")
    for rect in gds["boundary"]:
        if placed(rect) != outline:
            report.mismatch("gds outline", f"boundary {um(placed(rect), dbu)}, LEF outline {um(outline, dbu)}")
    print(f"gds outline: top cell, bounding box and {len(gds['boundary'])} boundary compared with the LEF outline "
          f"{um(outline, dbu)}, {report.mismatches - before} mismatches")

    # GDS pins
    before = report.mismatches
    for layer in sorted({layer for rects in lef_rects.values() for layer, _ in rects}):
        if layer not in pin_layers or layer not in label_layers:
            fail(f"{args.map}: no pin or label datatype for LEF pin layer {layer}")
    gds_pins = collections.Counter((layer, placed(rect)) for layer, rect in gds["pins"])
    lef_all = collections.Counter((layer, rect) for rects in lef_rects.values() for layer, rect in rects)
    for layer, rect in sorted((lef_all - gds_pins).elements()):
        owner = next(name for name, rects in lef_rects.items() if (layer, rect) in rects)
        report.mismatch("gds pin", f"{owner}: LEF {layer} {um(rect, dbu)} has no equal shape on the GDS pin datatype")
    for layer, rect in sorted((gds_pins - lef_all).elements()):
        report.mismatch("gds pin", f"{layer} {um(rect, dbu)} on the GDS pin datatype belongs to no LEF pin rectangle")
    for layer, rect in gds["non_box"]:
        report.mismatch("gds pin", f"{layer} {um(placed(rect), dbu)} on the GDS pin datatype is not a rectangle")
    labels = collections.defaultdict(list)
    for layer, text, (x, y) in gds["labels"]:
        labels[text].append((layer, (x + foreign[0], y + foreign[1])))
    labelled = 0
    for name, rects in sorted(lef_rects.items()):
        found = labels.get(name, [])
        if not found:
            report.mismatch("gds label", f"{name}: no label in the GDS")
            continue
        good = 0
        for layer, point in found:
            if any(layer == rect_layer and inside(point, rect) for rect_layer, rect in rects):
                good += 1
            else:
                report.mismatch("gds label", f"{name}: label on {layer} at ({point[0] / dbu:.3f}, {point[1] / dbu:.3f}) "
                                             f"is on no LEF rectangle of the pin")
        labelled += good > 0
    for text in sorted(set(labels) - set(lef_rects)):
        layer, point = labels[text][0]
        report.mismatch("gds label", f"{text}: label on {layer} at ({point[0] / dbu:.3f}, {point[1] / dbu:.3f}) names no LEF pin")
    print(f"gds pins: {sum(gds_pins.values())} pin shapes for {lef_count} LEF rectangles, {len(gds['labels'])} labels, "
          f"{labelled} of {len(lef_rects)} pins labelled on their shapes, {report.mismatches - before} mismatches")

    if report.mismatches:
        print(f"check_abstract: FAIL, {report.mismatches} mismatches")
        return 1
    print("check_abstract: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"check_abstract: ERROR {error}")
        sys.exit(2)
