#!/usr/bin/env python3
"""Boundary demand at the memory wall"""

import argparse
import bisect
import collections
import re
import statistics
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOKEN = re.compile(r"\(|\)|[^\s()]+")
SECTION = re.compile(r"(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|VIAS)\s+\d+\s*;$")
ROTATED = ("E", "W", "FE", "FW")
READ = collections.Counter()

# Units by instance name, first match wins; anonymous cells take the unit of their loads
NAME_RULES = [
    (r"spare_", "spare cells"),
    (r"ANTENNA", "antenna diodes"),
    (r"clkbuf_|clock_(delay|row)", "clock tree"),
    (r"(sram_)?hold\d", "hold cells"),
    (r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d", "repair buffers"),
    (r"(input|output)\d|(scan_en|test_mode)_port", "port buffers"),
    (r"u_(west_port|reset_sync)\.", "west port"),
    (r"u_east_(port\.|gate)", "east port"),
    (r"u_sequencer\.", "sequencer"),
    (r"u_comparator\.|u_(sinit|search)_gate|(issue|m\d)_sinit|m\d_busy", "comparator"),
    (r"lane_slice\[(\d+)\]\.", "lane"),
    (r"motion_slice\[(\d+)\]\.", "motion"),
    (r"u_(bank|cur)\d+\.|u_cmd\.|u_coef[._]|bank_capture\[|v1_coef", "macro capture"),
    (r"(stall|issue)_", "top registers"),
]
# Groups whose cells serve the unit of their loads, for the attribution of anonymous cells
LOAD_GROUPS = {"hold cells", "repair buffers", "port buffers", "antenna diodes", None}


class ParseError(Exception):
    pass


def fail(message):
    print(f"boundary demand: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise ParseError(f"{where}: expected a number, found '{token}'")


def transform(rect, orient, width, height, x, y):
    x0, y0, x1, y1 = rect
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        px, py = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
                  "FS": (px, height - py), "E": (py, width - px), "W": (height - py, px),
                  "FE": (py, px), "FW": (height - py, width - px)}[orient]
        corners.append((px + x, py + y))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(rect, box):
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


# LEF reading

def shapes(body, where):
    found = collections.defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [number(word, where) for word in words[1:] if word != "MASK"]
            if words[1] == "MASK":
                values = values[1:]
            if layer is None or len(values) < 4:
                raise ParseError(f"{where}: shape without a layer or with too few points")
            found[layer].append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
    return found


def read_lefs(paths):
    layers = {}
    vias = {}
    sites = {}
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"TYPE\s+(\w+)", body)
            layer = {"type": kind.group(1) if kind else None, "direction": None, "width": 0.0, "spacing": []}
            if direction := re.search(r"DIRECTION\s+(\w+)", body):
                layer["direction"] = direction.group(1)
            if width := re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M):
                layer["width"] = float(width.group(1))
            if plain := re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M):
                layer["spacing"].append((0.0, float(plain.group(1))))
            if table := re.search(r"SPACINGTABLE(.*?);", body, re.S):
                for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1)):
                    values = [float(value) for value in row.split()]
                    layer["spacing"].append((values[0], values[-1]))
            layers[name] = layer
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
            vias[name] = shapes(body, f"{path} via {name}")
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"{path}: macro {name} has no SIZE or CLASS")
            master = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1).split(),
                      "outputs": set(), "shapes": collections.defaultdict(list)}
            block = master["class"][0] == "BLOCK"
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    master["outputs"].add(pin)
                if block:
                    for layer, rects in shapes(pin_body, f"{path} pin {pin}").items():
                        master["shapes"][layer] += rects
            if block:
                for obstruction in re.findall(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S):
                    for layer, rects in shapes(obstruction, f"{path} {name} OBS").items():
                        master["shapes"][layer] += rects
            masters[name] = master
    return layers, vias, sites, masters


def spacing(layer, width):
    rule = 0.0
    for threshold, value in sorted(layer["spacing"]):
        if width >= threshold:
            rule = value
    return rule


# DEF reading

def statements(lines, where):
    """Statements of a section body, each as its tokens, ending at its own semicolon"""
    READ[where] = 0
    pending = []
    start = None
    for number_, line in lines:
        words = TOKEN.findall(line)
        if not words:
            continue
        if start is None:
            start = number_
            if words[0] != "-":
                raise ParseError(f"{where} line {number_}: a statement must begin with '-'")
        pending += words
        if pending[-1] == ";":
            READ[where] += 1
            yield start, pending[:-1]
            pending = []
            start = None
    if pending:
        raise ParseError(f"{where} line {start}: statement without its closing ';'")


def point(words, index, previous, where):
    """A point ( x y [ext] ) at index, '*' taking the previous value"""
    if words[index] != "(":
        raise ParseError(f"{where}: expected '(' at '{words[index]}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"{where}: a point must have two coordinates, found {' '.join(values)}")
    x = previous[0] if values[0] == "*" else number(values[0], where)
    y = previous[1] if values[1] == "*" else number(values[1], where)
    return (x, y), end + 1


def read_def(path):
    sections = {}
    header = {"TRACKS": [], "ROW": []}
    counts = {}
    section = None
    body = []
    try:
        design = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    with design:
        for index, line in enumerate(design, 1):
            stripped = line.strip()
            if section:
                if stripped == f"END {section}":
                    sections[section] = body
                    section = None
                    body = []
                elif SECTION.match(stripped) or stripped.startswith("END "):
                    raise ParseError(f"line {index}: '{stripped}' inside {section}, which has no END")
                else:
                    body.append((index, line))
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise ParseError(f"line {index}: cannot parse section header '{stripped}'")
                section = words[0]
                counts[section] = int(words[1])
            elif words[0] in ("TRACKS", "ROW", "DIEAREA", "UNITS"):
                header.setdefault(words[0], [])
                header[words[0]].append((index, stripped))
        if section:
            raise ParseError(f"section {section} has no END")
    return header, sections, counts


def parse_header(header):
    scale = None
    for index, text in header.get("UNITS", []):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
        if not match:
            raise ParseError(f"line {index}: cannot parse '{text}'")
        scale = float(match.group(1))
    if scale is None:
        raise ParseError("no UNITS DISTANCE MICRONS statement")
    if not header.get("DIEAREA"):
        raise ParseError("no DIEAREA statement")
    index, text = header["DIEAREA"][0]
    values = [float(value) / scale for value in re.findall(r"-?\d+", text)]
    if len(values) != 4:
        raise ParseError(f"line {index}: DIEAREA must be a rectangle")
    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
    tracks = collections.defaultdict(list)
    for index, text in header["TRACKS"]:
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([\w ]+) ;", text)
        if not match:
            raise ParseError(f"line {index}: cannot parse '{text}'")
        axis, start, count, step, names = match.groups()
        for layer in names.split():
            tracks[(layer, axis)].append((float(start) / scale, int(count), float(step) / scale))
    rows = []
    for index, text in header["ROW"]:
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;", text)
        if not match:
            raise ParseError(f"line {index}: cannot parse '{text}'")
        site, x, y, orient, across, up, step_x, step_y = match.groups()
        rows.append((site, float(x) / scale, float(y) / scale, int(across or 1), int(up or 1),
                     float(step_x or 0) / scale, float(step_y or 0) / scale))
    if not tracks:
        raise ParseError("no TRACKS statements")
    if not rows:
        raise ParseError("no ROW statements")
    return scale, die, tracks, rows


def parse_components(body, scale):
    components = {}
    for start, words in statements(body, "COMPONENTS"):
        if len(words) < 3:
            raise ParseError(f"COMPONENTS statement at line {start}: too short")
        name, master = words[1], words[2]
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                (x, y), after = point(words, at + 1, (0, 0), f"COMPONENTS statement at line {start}")
                components[name] = (master, x / scale, y / scale, words[after])
                break
        else:
            raise ParseError(f"COMPONENTS statement at line {start}: component {name} is not placed")
    return components


def parse_pins(body, scale):
    pins = []
    for start, words in statements(body, "PINS"):
        name = words[1]
        where = f"PINS statement at line {start}"
        net = words[words.index("NET") + 1] if "NET" in words else name
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        ports = [{"rects": [], "at": None}]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT" and (ports[-1]["rects"] or ports[-1]["at"]):
                ports.append({"rects": [], "at": None})
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
                if words[index] == "MASK":
                    index += 2
                if words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                    index += 2
                low, index = point(words, index, (0, 0), where)
                high, index = point(words, index, (0, 0), where)
                ports[-1]["rects"].append((layer, low, high))
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                at, index = point(words, index + 1, (0, 0), where)
                ports[-1]["at"] = (at, words[index])
                index += 1
                continue
            index += 1
        for port in ports:
            if port["at"] is None or not port["rects"]:
                raise ParseError(f"{where}: pin {name} has a port without a layer shape and a placement")
            (x, y), orient = port["at"]
            for layer, low, high in port["rects"]:
                rect = transform((low[0], low[1], high[0], high[1]), orient, 0, 0, 0, 0)
                rect = tuple(value / scale for value in (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                pins.append({"name": name, "net": net, "use": use, "layer": layer, "rect": rect})
    return pins


def parse_blockages(body, scale):
    placement = []
    routing = collections.defaultdict(list)
    partial = 0
    for start, words in statements(body, "BLOCKAGES"):
        where = f"BLOCKAGES statement at line {start}"
        if words[1] not in ("PLACEMENT", "LAYER"):
            raise ParseError(f"{where}: unknown blockage '{words[1]}'")
        soft = "SOFT" in words or "PARTIAL" in words
        rects = []
        index = 2
        while index < len(words):
            if words[index] in ("RECT", "POLYGON"):
                index += 1
                corners = []
                while index < len(words) and words[index] == "(":
                    corner, index = point(words, index, corners[-1] if corners else (0, 0), where)
                    corners.append(corner)
                if len(corners) < 2:
                    raise ParseError(f"{where}: a shape needs two points")
                xs = [corner[0] / scale for corner in corners]
                ys = [corner[1] / scale for corner in corners]
                rects.append((min(xs), min(ys), max(xs), max(ys)))
                continue
            index += 1
        if not rects:
            raise ParseError(f"{where}: blockage without a shape")
        if words[1] == "LAYER":
            routing[words[2]] += rects
        elif soft:
            partial += len(rects)
        else:
            placement += rects
    return placement, routing, partial


def parse_vias(body, scale, vias):
    for start, words in statements(body, "VIAS"):
        where = f"VIAS statement at line {start}"
        name = words[1]
        found = collections.defaultdict(list)
        fields = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                index += 2
                if key == "RECT" or key == "POLYGON":
                    layer = words[index]
                    index += 1
                    if words[index] == "+" and words[index + 1] == "MASK":
                        index += 3
                    corners = []
                    while index < len(words) and words[index] == "(":
                        corner, index = point(words, index, (0, 0), where)
                        corners.append(corner)
                    xs = [corner[0] / scale for corner in corners]
                    ys = [corner[1] / scale for corner in corners]
                    found[layer].append((min(xs), min(ys), max(xs), max(ys)))
                    continue
                values = []
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                fields[key] = values
                continue
            raise ParseError(f"{where}: unexpected '{words[index]}'")
        if "LAYERS" in fields:
            try:
                bottom, _, top = fields["LAYERS"]
                cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"])
                space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"])
                rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
                enclosure = [float(value) / scale for value in fields["ENCLOSURE"]]
                origin = [float(value) / scale for value in fields.get("ORIGIN", ["0", "0"])]
                offset = [float(value) / scale for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            except (KeyError, ValueError):
                raise ParseError(f"{where}: via rule {name} lacks LAYERS, CUTSIZE, CUTSPACING or ENCLOSURE")
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                half_x = span_x / 2 + enclose_x
                half_y = span_y / 2 + enclose_y
                centre_x = origin[0] + shift_x
                centre_y = origin[1] + shift_y
                found[layer].append((centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
        if not found:
            raise ParseError(f"{where}: via {name} has no shapes")
        vias[name] = found


def metal_pair(via, layers, where):
    metals = [layer for layer in via if layers.get(layer, {}).get("type") == "ROUTING"]
    if len(metals) != 2:
        raise ParseError(f"{where}: via does not join two routing layers")
    return metals


def parse_special(body, scale, vias, layers):
    """Rectangles of the supply wires and their vias by layer"""
    rects = collections.defaultdict(list)
    for start, words in statements(body, "SPECIALNETS"):
        where = f"SPECIALNETS statement at line {start}"
        index = 2
        layer = None
        width = 0.0
        last = None
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 3 if key == "SHIELD" else 2
                    layer = words[index]
                    width = number(words[index + 1], where) / scale
                    last = None
                    index += 2
                    continue
                if key in ("SHAPE", "MASK", "STYLE", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                           "ESTCAP", "VOLTAGE"):
                    index += 3
                    continue
                if key in ("RECT", "POLYGON"):
                    shape_layer = words[index + 2]
                    index += 3
                    corners = []
                    while index < len(words) and words[index] == "(":
                        corner, index = point(words, index, (0, 0), where)
                        corners.append(corner)
                    xs = [corner[0] / scale for corner in corners]
                    ys = [corner[1] / scale for corner in corners]
                    rects[shape_layer].append((min(xs), min(ys), max(xs), max(ys)))
                    continue
                raise ParseError(f"{where}: unknown option '+ {key}'")
            if word == "NEW":
                layer = words[index + 1]
                width = number(words[index + 2], where) / scale
                last = None
                index += 3
                continue
            if layer is None:
                if word == "(":
                    index = words.index(")", index) + 1
                    continue
                raise ParseError(f"{where}: unexpected '{word}' before the wiring")
            if word == "(":
                (x, y), index = point(words, index, (last or (0, 0)), where)
                if last is not None:
                    x0, y0 = min(last[0], x) / scale, min(last[1], y) / scale
                    x1, y1 = max(last[0], x) / scale, max(last[1], y) / scale
                    if y0 == y1:
                        rects[layer].append((x0, y0 - width / 2, x1, y1 + width / 2))
                    elif x0 == x1:
                        rects[layer].append((x0 - width / 2, y0, x1 + width / 2, y1))
                    else:
                        raise ParseError(f"{where}: diagonal special wire")
                last = (x, y)
                continue
            if word in vias:
                if last is None:
                    raise ParseError(f"{where}: via {word} without a point")
                x, y = last[0] / scale, last[1] / scale
                for via_layer, shapes_ in vias[word].items():
                    for rect in shapes_:
                        rects[via_layer].append((rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                if index < len(words) and words[index] == "DO":
                    raise ParseError(f"{where}: via arrays (DO) are not read")
                continue
            raise ParseError(f"{where}: cannot parse '{word}'")
    return rects


def parse_nets(body, scale, vias, layers, lines_x):
    """Crossings of the lines at x in lines_x, and the pins of every net"""
    crossings = {line: [] for line in lines_x}
    touching = collections.Counter()
    connections = {}
    scaled = {line: round(line * scale) for line in lines_x}
    pairs = {}
    for start, words in statements(body, "NETS"):
        where = f"NETS statement at line {start}"
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            if end - index >= 3:
                pins.append((words[index + 1], words[index + 2]))
            index = end + 1
        connections[name] = pins
        layer = None
        last = None
        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1] if index + 1 < len(words) else ""
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = words[index + 2]
                    last = None
                    index += 3
                    continue
                layer = None
                index += 2
                continue
            if layer is None:
                index += 1
                continue
            if word == "NEW":
                layer = words[index + 1]
                last = None
                index += 2
                continue
            if word in ("TAPER",):
                index += 1
                continue
            if word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            if word == "VIRTUAL":
                last, index = point(words, index + 1, last or (0, 0), where)
                continue
            if word == "(":
                (x, y), index = point(words, index, last or (0, 0), where)
                if last is not None and y == last[1] and x != last[0]:
                    low, high = min(x, last[0]), max(x, last[0])
                    for line, at in scaled.items():
                        if low < at < high:
                            crossings[line].append((layer, y / scale, name))
                        elif low == at or high == at:
                            touching[(line, layer)] += 1
                elif last is not None and x != last[0] and y != last[1]:
                    raise ParseError(f"{where}: diagonal wire")
                last = (x, y)
                continue
            via = vias.get(word)
            if via is not None:
                if word not in pairs:
                    pairs[word] = metal_pair(via, layers, f"{where} via {word}")
                bottom, top = pairs[word]
                if layer not in (bottom, top):
                    raise ParseError(f"{where}: via {word} does not touch {layer}")
                layer = top if layer == bottom else bottom
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
                continue
            raise ParseError(f"{where}: cannot parse '{word}' in the wiring of {name}")
    return crossings, touching, connections


# Geometry of the floorplan

def core_of(rows, sites):
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        width, height = sites[site]
        boxes.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def find_wall(macros):
    """The largest column of macros that share one x range"""
    columns = collections.defaultdict(list)
    for name, rect in macros.items():
        columns[(round(rect[0], 3), round(rect[2], 3))].append(name)
    span, names = max(columns.items(), key=lambda item: (len(item[1]), sum(macros[name][3] - macros[name][1]
                                                                           for name in item[1])))
    if len(names) < 2:
        fail("no two macros share an x range, so no memory wall is found")
    return span, sorted(names, key=lambda name: macros[name][1])


def line_parts(core, wall_macros, macros):
    """Parts of a north-south line along the wall: south strip, macros, gaps between them, north strip"""
    parts = [("south strip", "strip", core[1], macros[wall_macros[0]][1])]
    for lower, upper in zip(wall_macros, wall_macros[1:]):
        parts.append((f"over {lower}", "macro", macros[lower][1], macros[lower][3]))
        parts.append((f"between {lower} and {upper}", "gap", macros[lower][3], macros[upper][1]))
    last = wall_macros[-1]
    parts.append((f"over {last}", "macro", macros[last][1], macros[last][3]))
    parts.append(("north strip", "strip", macros[last][3], core[3]))
    return parts


def part_of(parts, y):
    for index, (_, _, bottom, top) in enumerate(parts):
        if bottom <= y < top:
            return index
    return 0 if y < parts[0][3] else len(parts) - 1


def free_tracks(layer, tracks, blockers, layers, bottom, top):
    """Horizontal tracks of a layer that cross the line between bottom and top, and those left free"""
    positions = []
    for start, count, step in tracks.get((layer, "Y"), []):
        first = max(0, int((bottom - start) / step) - 1)
        for index in range(first, count):
            y = start + index * step
            if y > top:
                break
            if y >= bottom:
                positions.append(y)
    positions.sort()
    taken = set()
    rule = layers[layer]
    for rect in blockers:
        margin = spacing(rule, min(rect[2] - rect[0], rect[3] - rect[1])) + rule["width"] / 2
        low = bisect.bisect_right(positions, rect[1] - margin)
        high = bisect.bisect_left(positions, rect[3] + margin)
        taken.update(range(low, high))
    return positions, taken


# Reports

def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def ratio(demand, supply):
    return f"{100.0 * demand / supply:.1f}%" if supply else ("none free" if demand else "-")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--west-column", type=float, default=90.0, help="um from the core's west edge")
    parser.add_argument("--wall-width", type=float, default=800.0, help="um of the wall's x range")
    parser.add_argument("--east-column", type=float, default=90.0, help="um from the core's east edge")
    parser.add_argument("--reach", type=float, default=5.0,
                        help="um on each side of the line within which a supply wire or obstruction takes a track")
    parser.add_argument("--core-width", type=float, help="derivative core width in um")
    parser.add_argument("--core-height", type=float, help="derivative core height in um")
    parser.add_argument("--die-width", type=float, help="derivative die width in um, the margins kept")
    parser.add_argument("--die-height", type=float, help="derivative die height in um, the margins kept")
    args = parser.parse_args()

    # Read the LEFs
    print(f"boundary demand: reading {len(args.lef)} LEF files")
    try:
        layers, vias, sites, masters = read_lefs(args.lef)
    except ParseError as error:
        fail(str(error))
    missing = [layer for layer in SIGNAL_LAYERS if layer not in layers]
    if missing:
        fail(f"the LEFs define no layer {', '.join(missing)}")

    # Read the DEF
    print(f"boundary demand: reading {args.def_file}")
    try:
        header, sections, counts = read_def(args.def_file)
        for needed in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if needed not in sections:
                raise ParseError(f"no {needed} section")
        scale, die, tracks, rows = parse_header(header)
        print("boundary demand: reading components, pins, blockages and vias")
        components = parse_components(sections["COMPONENTS"], scale)
        pins = parse_pins(sections["PINS"], scale)
        placement, routing, partial = parse_blockages(sections.get("BLOCKAGES", []), scale)
        parse_vias(sections.get("VIAS", []), scale, vias)
    except ParseError as error:
        fail(f"{args.def_file}: {error}")
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        fail(f"masters in no LEF: {' '.join(unknown[:5])}")

    # Find the core, the macros and the wall
    core = core_of(rows, sites)
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if masters[master]["class"][0] == "BLOCK":
            width, height = masters[master]["size"]
            if orient in ROTATED:
                width, height = height, width
            macros[name] = (x, y, x + width, y + height)
    if not macros:
        fail("the DEF places no macro")
    (west_face, east_face), wall = find_wall(macros)
    wall_bottom = macros[wall[0]][1]
    wall_top = macros[wall[-1]][3]
    print(f"boundary demand: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f})")
    print(f"boundary demand: wall of {len(wall)} macros ({', '.join(wall)}), faces at x {west_face:.2f} and "
          f"{east_face:.2f}, y {wall_bottom:.2f} to {wall_top:.2f} ({wall_top - wall_bottom:.2f} um)")
    parts = line_parts(core, wall, macros)

    # Gather what takes tracks on each signal layer
    print("boundary demand: reading the supply wires")
    try:
        special = parse_special(sections["SPECIALNETS"], scale, vias, layers)
    except ParseError as error:
        fail(f"{args.def_file}: {error}")
    blockers = collections.defaultdict(list)
    for layer in SIGNAL_LAYERS:
        blockers[layer] += special.get(layer, []) + routing.get(layer, [])
    for name, rect in macros.items():
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        for layer, rects in masters[master]["shapes"].items():
            if layer in SIGNAL_LAYERS:
                blockers[layer] += [transform(shape, orient, width, height, x, y) for shape in rects]

    # Count the routed crossings
    print("boundary demand: reading the routed nets")
    try:
        crossings, touching, connections = parse_nets(sections["NETS"], scale, vias, layers, (west_face, east_face))
    except ParseError as error:
        fail(f"{args.def_file}: {error}")
    for section, announced in counts.items():
        if READ[section] != announced:
            fail(f"{args.def_file}: {section} announces {announced} entries, {READ[section]} were read")
    routed_layers = {layer for found in crossings.values() for layer, _, _ in found}
    stray = routed_layers - set(SIGNAL_LAYERS)

    # Report each face
    supply = {}
    for face, line in (("east", east_face), ("west", west_face)):
        near = {layer: [rect for rect in blockers[layer] if line - args.reach <= rect[2] and rect[0] <= line + args.reach]
                for layer in SIGNAL_LAYERS}
        print(f"\nboundary demand: {face} face of the wall, x = {line:.2f} um, y {core[1]:.2f} to {core[3]:.2f} um")
        if stray:
            print(f"  crossings on layers above Metal5: {', '.join(sorted(stray))}")
        by_part = collections.defaultdict(collections.Counter)
        for layer, y, _ in crossings[line]:
            by_part[part_of(parts, y)][layer] += 1
        nets = len({net for _, _, net in crossings[line]})
        print(f"  {len(crossings[line])} wire crossings of {nets} nets; wires that end on the line: "
              f"{sum(count for (at, _), count in touching.items() if at == line)}")
        rows_out = []
        totals = {kind: collections.Counter() for kind in ("macro", "gap", "strip", "all")}
        for index, (label, kind, bottom, top) in enumerate(parts):
            cells = [label, f"{bottom:.2f}-{top:.2f}"]
            for layer in SIGNAL_LAYERS:
                positions, taken = free_tracks(layer, tracks, near[layer], layers, bottom, top - 1e-6)
                free = len(positions) - len(taken)
                demand = by_part[index][layer]
                supply[(face, index, layer)] = (len(positions), free)
                for key in (kind, "all"):
                    totals[key][layer + " demand"] += demand
                    totals[key][layer + " tracks"] += len(positions)
                    totals[key][layer + " free"] += free
                cells.append(f"{demand}/{free}")
            rows_out.append(cells)
        header_row = ["part", "y (um)"] + [f"{layer} wires/free" for layer in SIGNAL_LAYERS]
        print(table(rows_out, header_row))
        summary = []
        for kind, label in (("macro", "over macros"), ("gap", "channels and gaps"), ("strip", "strips"),
                            ("all", "whole line")):
            for layer in SIGNAL_LAYERS:
                demand = totals[kind][layer + " demand"]
                free = totals[kind][layer + " free"]
                summary.append([label, layer, layers[layer]["direction"].lower(), demand,
                                totals[kind][layer + " tracks"], free, ratio(demand, free)])
        print(table(summary, ["part", "layer", "preferred", "wires", "tracks", "free", "wires/free"]))

    # Assign the cells to units
    print("\nboundary demand: assigning cells to units")
    cells = {}
    for name, (master, x, y, orient) in components.items():
        kind = masters[master]["class"]
        if kind[0] != "CORE" or "SPACER" in kind:
            continue
        width, height = masters[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        plain = name.replace("\\", "")
        group = None
        for pattern, unit in NAME_RULES:
            match = re.match(pattern, plain)
            if match:
                group = unit + match.group(1) if unit in ("lane", "motion") else unit
                break
        cells[name] = {"group": group, "area": width * height, "centre": (x + width / 2, y + height / 2),
                       "home": None if group in LOAD_GROUPS else group}
    pin_side = {}
    for pin in pins:
        if pin["rect"][0] <= die[0]:
            pin_side[pin["name"]] = "west port"
        elif pin["rect"][2] >= die[2]:
            pin_side[pin["name"]] = "east port"
    loads = collections.defaultdict(list)
    for name, connected in connections.items():
        drivers = [instance for instance, pin in connected
                   if instance in cells and pin in masters[components[instance][0]]["outputs"]]
        if len(drivers) != 1:
            continue
        for instance, pin in connected:
            if instance == "PIN":
                loads[drivers[0]].append(("pin", pin))
            elif instance != drivers[0] and instance in components:
                loads[drivers[0]].append(("cell", instance))
    # Settle a cell once all its loads are settled, and take partial votes only when nothing else moves
    strict = True
    while True:
        changed = 0
        for name, cell in cells.items():
            if cell["home"] is not None:
                continue
            votes = collections.Counter()
            open_loads = 0
            for kind, load in loads[name]:
                unit = pin_side.get(load) if kind == "pin" else (cells[load]["home"] if load in cells else
                                                                 "macro capture")
                if unit:
                    votes[unit] += 1
                elif kind == "cell" and load in cells:
                    open_loads += 1
            if votes and (not strict or not open_loads):
                cell["home"] = max(sorted(votes), key=lambda unit: votes[unit])
                changed += 1
        if changed:
            strict = True
        elif strict:
            strict = False
        else:
            break
    by_loads = 0.0
    for cell in cells.values():
        if cell["group"] is None:
            by_loads += cell["area"]
            cell["group"] = cell["home"] or "unattributed logic"
    total_area = sum(cell["area"] for cell in cells.values())
    print(f"boundary demand: {len(cells)} cells, {total_area:.0f} um2; {by_loads:.0f} um2 of anonymous cells "
          f"take the unit of their loads")

    # Define the regions
    west_edge = core[0] + args.west_column
    wall_east = west_edge + args.wall_width
    east_edge = core[2] - args.east_column

    def regions_of(core_box, bottom, top):
        return [("west column", (core_box[0], core_box[1], west_edge, core_box[3])),
                ("south strip", (west_edge, core_box[1], wall_east, bottom)),
                ("wall channels", (west_edge, bottom, wall_east, top)),
                ("north strip", (west_edge, top, wall_east, core_box[3])),
                ("array", (wall_east, core_box[1], core_box[2] - args.east_column, core_box[3])),
                ("east column", (core_box[2] - args.east_column, core_box[1], core_box[2], core_box[3]))]

    regions = regions_of(core, wall_bottom, wall_top)

    def region_of(x, y):
        for label, box in regions:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return label
        return regions[-1][0] if x >= east_edge else regions[0][0]

    # Sum the cell area by unit and region
    print("boundary demand: summing cell area by unit and region")
    area = collections.defaultdict(collections.Counter)
    for cell in cells.values():
        area[cell["group"]][region_of(*cell["centre"])] += cell["area"]
    names = [label for label, _ in regions]
    order = sorted(area, key=lambda unit: -sum(area[unit].values()))
    rows_out = [[unit] + [f"{area[unit][label]:.0f}" for label in names] + [f"{sum(area[unit].values()):.0f}"]
                for unit in order]
    region_area = {label: sum(area[unit][label] for unit in area) for label in names}
    rows_out.append(["all"] + [f"{region_area[label]:.0f}" for label in names] + [f"{total_area:.0f}"])
    print(table(rows_out, ["unit (um2)"] + names + ["all"]))

    # Measure the free row area of each region
    print("\nboundary demand: measuring free row area by region")
    blocked = list(macros.values()) + placement
    row_free = collections.Counter()
    for site, x, y, across, up, step_x, step_y in rows:
        width, height = sites[site]
        for level in range(up):
            bottom = y + level * step_y
            top = bottom + height
            spans = [(x, x + max(across - 1, 0) * step_x + width)]
            for rect in blocked:
                if rect[1] < top and rect[3] > bottom:
                    spans = [piece for left, right in spans for piece in
                             ((left, min(right, rect[0])), (max(left, rect[2]), right)) if piece[1] > piece[0]]
            for label, box in regions:
                if box[1] <= (bottom + top) / 2 < box[3]:
                    for left, right in spans:
                        overlap = min(right, box[2]) - max(left, box[0])
                        if overlap > 0:
                            row_free[label] += overlap * height
    geometric = {}
    rows_out = []
    for label, box in regions:
        inside = [piece for piece in (clip(rect, box) for rect in blocked) if piece]
        taken = union_area(inside)
        whole = (box[2] - box[0]) * (box[3] - box[1])
        geometric[label] = (whole, taken)
        rows_out.append([label, f"{box[0]:.2f}-{box[2]:.2f}", f"{box[1]:.2f}-{box[3]:.2f}", f"{whole:.0f}",
                         f"{taken:.0f}", f"{whole - taken:.0f}", f"{row_free[label]:.0f}",
                         f"{region_area[label]:.0f}", ratio(region_area[label], row_free[label])])
    rows_out.append(["all", f"{core[0]:.2f}-{core[2]:.2f}", f"{core[1]:.2f}-{core[3]:.2f}",
                     f"{sum(value[0] for value in geometric.values()):.0f}",
                     f"{sum(value[1] for value in geometric.values()):.0f}",
                     f"{sum(value[0] - value[1] for value in geometric.values()):.0f}",
                     f"{sum(row_free.values()):.0f}", f"{total_area:.0f}", ratio(total_area, sum(row_free.values()))])
    print(table(rows_out, ["region", "x (um)", "y (um)", "area", "blocked", "free", "free rows", "cells",
                           "density"]))
    if partial:
        print(f"  {partial} soft or partial placement blockages are not taken off the free area")

    # Measure the pin pitch on each edge
    print("\nboundary demand: measuring pin pitch by edge")
    edges = collections.defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = pin["rect"]
        side = ("west" if x0 <= die[0] else "east" if x1 >= die[2] else
                "south" if y0 <= die[1] else "north" if y1 >= die[3] else "inside")
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        edges[side].append((along, pin["layer"]))
    rows_out = []
    for side in ("west", "east", "north", "south", "inside"):
        found = sorted(edges.get(side, []))
        if not found:
            rows_out.append([side, 0, "-", "-", "-", "-", "-", "-"])
            continue
        steps = [upper[0] - lower[0] for lower, upper in zip(found, found[1:])]
        pin_layers = ",".join(sorted({layer for _, layer in found}))
        rows_out.append([side, len(found), pin_layers, f"{found[0][0]:.2f}-{found[-1][0]:.2f}",
                         f"{min(steps):.2f}" if steps else "-", f"{statistics.median(steps):.2f}" if steps else "-",
                         f"{max(steps):.2f}" if steps else "-",
                         f"{(found[-1][0] - found[0][0]) / (len(found) - 1):.2f}" if steps else "-"])
    print(table(rows_out, ["edge", "signal pins", "layers", "span (um)", "min step", "median step", "max step",
                           "mean step"]))

    # Lay the same demand and cells into the derivative outline
    if not any((args.core_width, args.core_height, args.die_width, args.die_height)):
        print("\nboundary demand: done (no derivative outline given)")
        return
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    width = args.core_width or (args.die_width - margins[0] - margins[2] if args.die_width else core[2] - core[0])
    height = args.core_height or (args.die_height - margins[1] - margins[3] if args.die_height else core[3] - core[1])
    for given, derived, label in ((args.die_width, width + margins[0] + margins[2], "width"),
                                  (args.die_height, height + margins[1] + margins[3], "height")):
        if given and abs(given - derived) > 0.005:
            fail(f"derivative die {label} {given} does not match the core and the release's margins ({derived:.2f})")
    wall_height = wall_top - wall_bottom
    strip = (height - wall_height) / 2
    if strip <= 0 or width <= args.west_column + args.wall_width + args.east_column:
        fail("the derivative core does not hold the wall and the columns")
    new_core = (core[0], core[1], core[0] + width, core[1] + height)
    new_bottom = core[1] + strip
    row_height = sites[rows[0][0]][1]
    print(f"\nboundary demand: derivative core {width:.2f} x {height:.2f} um ({height / row_height:.2f} rows), die "
          f"{width + margins[0] + margins[2]:.2f} x {height + margins[1] + margins[3]:.2f} um; wall "
          f"{wall_height:.2f} um centred, strips {strip:.2f} um (release "
          f"{wall_bottom - core[1]:.2f} and {core[3] - wall_top:.2f} um); array "
          f"{width - args.west_column - args.wall_width - args.east_column:.2f} um wide (release "
          f"{core[2] - core[0] - args.west_column - args.wall_width - args.east_column:.2f} um)")

    # Scale the strips' free tracks to their new length
    for face in ("east", "west"):
        summary = []
        for layer in SIGNAL_LAYERS:
            demand = collections.Counter()
            free = collections.Counter()
            line = east_face if face == "east" else west_face
            for layer_, y, _ in crossings[line]:
                if layer_ == layer:
                    demand[parts[part_of(parts, y)][1]] += 1
            for index, (_, kind, bottom, top) in enumerate(parts):
                tracks_, free_ = supply[(face, index, layer)]
                free[kind] += free_ * (strip / (top - bottom)) if kind == "strip" else free_
            free["all"] = sum(free.values())
            demand["all"] = sum(demand.values())
            summary.append([layer] + [f"{demand[kind]}/{free[kind]:.0f} = {ratio(demand[kind], free[kind])}"
                                      for kind in ("macro", "gap", "strip", "all")])
        print(f"  {face} face, release demand over derivative free tracks")
        print(table(summary, ["layer", "over macros", "channels and gaps", "both strips", "whole line"]))

    # Lay the release's cell area into the derivative regions
    new_regions = regions_of(new_core, new_bottom, new_bottom + wall_height)
    new_free = {}
    rows_out = []
    for (label, box), (_, old_box) in zip(new_regions, regions):
        whole = (box[2] - box[0]) * (box[3] - box[1])
        old_whole = geometric[label][0]

        # Keep the macros of the wall and the array, whose cut lies in open rows; scale the strips and columns
        if label in ("wall channels", "array"):
            free = row_free[label] - (old_whole - whole)
        else:
            free = row_free[label] * whole / old_whole
        new_free[label] = free
        rows_out.append([label, f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}", f"{whole:.0f}", f"{free:.0f}",
                         f"{region_area[label]:.0f}", ratio(region_area[label], row_free[label]),
                         ratio(region_area[label], free)])
    rows_out.append(["all", f"{width:.2f} x {height:.2f}", f"{width * height:.0f}", f"{sum(new_free.values()):.0f}",
                     f"{total_area:.0f}", ratio(total_area, sum(row_free.values())),
                     ratio(total_area, sum(new_free.values()))])
    print("  regions of the derivative with the release's cells kept in their regions")
    print(table(rows_out, ["region", "size (um)", "area", "free rows", "cells", "release density",
                           "needed density"]))

    # Spread the same pins over the derivative's edges
    for side in ("west", "east"):
        found = sorted(along for along, _ in edges.get(side, []))
        if len(found) > 1:
            span = (found[-1] - found[0]) - (core[3] - core[1] - height)
            print(f"  {side} edge: {len(found)} pins over {span:.2f} um, a mean step of {span / (len(found) - 1):.2f} um")
    print("\nboundary demand: done")


if __name__ == "__main__":
    main()
