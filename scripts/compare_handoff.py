"""Compares a release's hand-off LEF abstract and pin table with release 1.0's geometry.

python3 scripts/compare_handoff.py REFERENCE LEF PINS

REFERENCE is the table that scripts/write_handoff_reference.py wrote from the released
database (scripts/reference/handoff_1.0.tsv). The LEF and the pin table, as
flow/handoff_lef.tcl and flow/handoff_pins.tcl write them, are reduced to the same
rows (reduce() below) and compared with it: one 'pass' or 'FAIL' line per class of
difference, then HANDOFF COMPARE PASS or FAIL. Any difference, any line of the LEF, the
pin table or the reference that is not read, and any missing file fail it (exit 1).

The rows, all lengths in nm (LEF microns times 1000, which must come out whole):
  lef        the LEF's VERSION, BUSBITCHARS, DIVIDERCHAR and DATABASE MICRONS
  macro      the macro's name, CLASS, FOREIGN, ORIGIN and SIZE
  outline    the OVERLAP polygon, from its lowest-x, lowest-y corner counterclockwise
  pin_order  each row of the pin table: side, order, pin, direction, layer, centre, bus, bit
  pin        each signal pin shape: name, DIRECTION, USE, layer, rectangle
  supply     each supply pin: name, DIRECTION, USE
  strap      each shape of a supply port with more than one shape (the straps)
  bar        each supply port of one shape (the SRAM ring bars)
  obs_layers the layers that the OBS has shapes on, OVERLAP aside
  open       per layer, the L less the union of the layer's obstructions, as vertical
             strips (the maximal rectangles of each run of x over which the open
             y-intervals stay the same)
  outside    per layer, the union of the obstructions less the L (none in 1.0)
  reserved_tracks  the reserved met4 track grid: first x, pitch, clearance, count; the
             generator reads it from the release's database, and a later LEF is
             judged on the reference's grid
  track      per reserved track, the y-spans (low..high) where the track's corridor
             (centre line plus and minus the clearance) is inside the L and reaches
             no obstruction

Obstructions are kept as their union, not as the rectangles that the writer cut them
into: the same area cut another way is the same abstract for the chip's router, while
a rectangle count would change with the cut, and a bounding box would miss a new
obstruction inside it. The openings within the L and the part outside it together give
the union exactly, the strips are a function of the area alone (so the table does not
change with the cut), and the comparison subtracts the areas both ways, so that each
difference is named as the rectangles open in only one of the two.
"""
import os
import re
import sys
from decimal import Decimal, InvalidOperation

SIDES = ("west", "south", "east", "north")
PIN_COLUMNS = ["pin", "direction", "side", "layer", "x_um", "y_um", "bus", "bit", "order"]


class ReadError(Exception):
    """A file that cannot be reduced at all: missing, or not one macro to its end."""


# Rectangles and regions
# Rectangles are (x0, y0, x1, y1) in nm. region() cuts the union of the areas less the
# holes into slabs between the x coordinates of all edges and keeps, in each slab, the
# maximal y-intervals; an interval that goes on unchanged into the next slab stays one
# rectangle. The result depends on the region only, not on how it was given.
def interval_union(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(interval) for interval in merged]


def interval_less(intervals, cut_low, cut_high):
    rest = []
    for low, high in intervals:
        if high <= cut_low or low >= cut_high:
            rest.append((low, high))
            continue
        if low < cut_low:
            rest.append((low, cut_low))
        if high > cut_high:
            rest.append((cut_high, high))
    return rest


def region(areas, holes=()):
    areas = sorted(box for box in areas if box[0] < box[2] and box[1] < box[3])
    holes = sorted(box for box in holes if box[0] < box[2] and box[1] < box[3])
    if not areas:
        return []
    cuts = sorted({value for box in areas + holes for value in (box[0], box[2])})
    next_area = next_hole = 0
    active_areas, active_holes = [], []
    started = {}
    rects = []
    for low, high in zip(cuts, cuts[1:]):
        while next_area < len(areas) and areas[next_area][0] <= low:
            active_areas.append(areas[next_area])
            next_area += 1
        while next_hole < len(holes) and holes[next_hole][0] <= low:
            active_holes.append(holes[next_hole])
            next_hole += 1
        active_areas = [box for box in active_areas if box[2] > low]
        active_holes = [box for box in active_holes if box[2] > low]
        intervals = interval_union([(box[1], box[3]) for box in active_areas])
        for box in active_holes:
            intervals = interval_less(intervals, box[1], box[3])
        going_on = {interval: started.get(interval, low) for interval in intervals}
        for interval, start in started.items():
            if interval not in going_on:
                rects.append((start, interval[0], low, interval[1]))
        started = going_on
    for interval, start in started.items():
        rects.append((start, interval[0], cuts[-1], interval[1]))
    return sorted(rects)


def polygon_rects(points):
    """Rectangles of a rectilinear polygon, from the horizontal edges across each slab."""
    xs = sorted({x for x, _ in points})
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1 and x0 != x1:
            edges.append((min(x0, x1), max(x0, x1), y0))
    slabs = []
    for low, high in zip(xs, xs[1:]):
        ys = sorted(y for x0, x1, y in edges if x0 <= low and x1 >= high)
        slabs += [(low, y0, high, y1) for y0, y1 in zip(ys[0::2], ys[1::2])]
    return region(slabs)


def canonical_polygon(points):
    """Without repeated or collinear corners, from the lowest-x, lowest-y corner, counterclockwise."""
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    changed = True
    while changed and len(points) > 2:
        changed = False
        for index in range(len(points)):
            (ax, ay), (bx, by), (cx, cy) = points[index - 1], points[index], points[(index + 1) % len(points)]
            if (bx - ax) * (cy - by) == (by - ay) * (cx - bx):
                del points[index]
                changed = True
                break
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points = points[::-1]
    first = points.index(min(points)) if points else 0
    return points[first:] + points[:first]


# Reading the LEF
def nm(text):
    """LEF microns as whole nm, or None"""
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        return None
    return int(value) if value == value.to_integral_value() else None


def read_lef(path):
    """The one macro of a LEF as written by flow/handoff_lef.tcl, and the lines not read.

    Every statement must be one line of a kind that the writer uses; any other line is
    reported rather than skipped in silence."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    lef = {"header": {}, "macros": []}
    unread = []
    stack = ["top"]
    macro = pin = port = None
    obs_layer = None
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        state = stack[-1]
        ok = True
        statement = words[-1] == ";"
        body = words[:-1] if statement else words
        keyword = words[0]
        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and statement and len(body) == 2:
                lef["header"][keyword.lower()] = body[1]
            elif text == "UNITS":
                stack.append("units")
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "pins": [], "obs": [], "statements": {}}
                lef["macros"].append(macro)
                stack.append("macro")
            elif text == "END LIBRARY":
                stack[-1] = "done"
            else:
                ok = False
        elif state == "units":
            if body[:2] == ["DATABASE", "MICRONS"] and statement and len(body) == 3:
                lef["header"]["units"] = body[2]
            elif text == "END UNITS":
                stack.pop()
            else:
                ok = False
        elif state == "macro":
            if keyword == "CLASS" and statement and len(body) >= 2:
                macro["statements"]["class"] = " ".join(body[1:])
            elif keyword == "ORIGIN" and statement and len(body) == 3 and None not in (nm(body[1]), nm(body[2])):
                macro["statements"]["origin"] = f"{nm(body[1])} {nm(body[2])}"
            elif keyword == "FOREIGN" and statement and len(body) == 4 and None not in (nm(body[2]), nm(body[3])):
                macro["statements"]["foreign"] = f"{body[1]} {nm(body[2])} {nm(body[3])}"
            elif keyword == "FOREIGN" and statement and len(body) == 2:
                macro["statements"]["foreign"] = body[1]
            elif (keyword == "SIZE" and statement and len(body) == 4 and body[2] == "BY"
                  and None not in (nm(body[1]), nm(body[3]))):
                macro["statements"]["size"] = f"{nm(body[1])} {nm(body[3])}"
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "-", "use": "-", "ports": []}
                macro["pins"].append(pin)
                stack.append("pin")
            elif text == "OBS":
                obs_layer = None
                stack.append("obs")
            elif text == f"END {macro['name']}":
                stack.pop()
            else:
                ok = False
        elif state == "pin":
            if keyword in ("DIRECTION", "USE") and statement and len(body) == 2:
                pin[keyword.lower()] = body[1]
            elif text == "PORT":
                port = {"layer": None, "shapes": []}
                pin["ports"].append(port["shapes"])
                stack.append("port")
            elif text == f"END {pin['name']}":
                stack.pop()
            else:
                ok = False
        elif state in ("port", "obs"):
            if keyword == "LAYER" and statement and len(body) == 2:
                if state == "port":
                    port["layer"] = body[1]
                else:
                    obs_layer = body[1]
            elif keyword == "RECT" and statement and len(body) == 5 and None not in [nm(value) for value in body[1:]]:
                layer = port["layer"] if state == "port" else obs_layer
                x0, y0, x1, y1 = (nm(value) for value in body[1:])
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if layer is None:
                    ok = False
                elif state == "port":
                    port["shapes"].append((layer, box))
                else:
                    macro["obs"].append((layer, "rect", box))
            elif (state == "obs" and keyword == "POLYGON" and statement and len(body) >= 7 and len(body) % 2 == 1
                  and obs_layer is not None and None not in [nm(value) for value in body[1:]]):
                values = [nm(value) for value in body[1:]]
                macro["obs"].append((obs_layer, "polygon", list(zip(values[0::2], values[1::2]))))
            elif text == "END":
                stack.pop()
            else:
                ok = False
        else:
            ok = False
        if not ok:
            unread.append(f"{path} line {number}: {raw.strip()}")
    if stack != ["done"]:
        raise ReadError(f"{path} ends inside {' '.join(stack[1:]) or 'the library'}, before END LIBRARY")
    if len(lef["macros"]) != 1:
        raise ReadError(f"{path} holds {len(lef['macros'])} macros, expected one")
    return lef, unread


def read_pin_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != PIN_COLUMNS:
        raise ReadError(f"{path} does not start with the header {' '.join(PIN_COLUMNS)}")
    rows, unread = [], []
    number_pattern = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if (len(fields) != len(PIN_COLUMNS) or not all(fields) or fields[2] not in SIDES
                or not number_pattern.match(fields[4]) or not number_pattern.match(fields[5])
                or not re.match(r"^[1-9][0-9]*$", fields[8])):
            unread.append(f"{path} line {number}: {line}")
            continue
        name, direction, side, layer, x, y, bus, bit, order = fields
        if name in [row[2] for row in rows]:
            unread.append(f"{path} line {number}: {name} listed again")
            continue
        rows.append((side, order, name, direction, layer, decimal_text(x), decimal_text(y), bus, bit))
    return rows, unread


def decimal_text(text):
    value = Decimal(text)
    return f"{value:.3f}" if value == value.quantize(Decimal("0.001")) else str(value.normalize())


# Reduction
def box_text(box):
    return " ".join(str(value) for value in box)


def reduce(lef_path, pins_path, grid):
    """Rows of the LEF and pin table (see the top of this file), and the lines not read.

    grid is (first, pitch, clearance, count) of the reserved met4 tracks, in nm."""
    lef, unread = read_lef(lef_path)
    pin_rows, pin_unread = read_pin_table(pins_path)
    unread += pin_unread
    macro = lef["macros"][0]
    rows = [("lef", key, lef["header"].get(key, "-")) for key in ("version", "busbitchars", "dividerchar", "units")]
    rows.append(("macro", "name", macro["name"]))
    for key in ("class", "foreign", "origin", "size"):
        rows.append(("macro", key, macro["statements"].get(key, "-")))

    polygons = []
    for layer, kind, shape in macro["obs"]:
        if layer != "OVERLAP":
            continue
        if kind == "rect":
            x0, y0, x1, y1 = shape
            shape = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        polygons.append(canonical_polygon(shape))
    for polygon in sorted(polygons):
        rows.append(("outline", " ".join(f"{x},{y}" for x, y in polygon)))
    if len(polygons) == 1:
        die = polygon_rects(polygons[0])
    elif macro["statements"].get("size", "-") != "-":
        # Without one outline the openings are taken within the SIZE box.
        die = [(0, 0, *(int(value) for value in macro["statements"]["size"].split()))]
    else:
        die = []

    rows += [("pin_order", *row) for row in pin_rows]
    for pin in macro["pins"]:
        shapes = [shape for port in pin["ports"] for shape in port]
        if pin["use"] in ("POWER", "GROUND"):
            rows.append(("supply", pin["name"], pin["direction"], pin["use"]))
            for port in pin["ports"]:
                for layer, box in port:
                    rows.append(("bar" if len(port) == 1 else "strap", pin["name"], layer, box_text(box)))
        else:
            if not shapes:
                rows.append(("pin", pin["name"], pin["direction"], pin["use"], "-", "-"))
            for layer, box in shapes:
                rows.append(("pin", pin["name"], pin["direction"], pin["use"], layer, box_text(box)))

    obstructions = {}
    for layer, kind, shape in macro["obs"]:
        if layer == "OVERLAP":
            continue
        boxes = [shape] if kind == "rect" else polygon_rects(canonical_polygon(shape))
        obstructions.setdefault(layer, []).extend(boxes)
    rows.append(("obs_layers", " ".join(sorted(obstructions)) or "-"))
    for layer, boxes in obstructions.items():
        rows += [("open", layer, box_text(box)) for box in region(die, boxes)]
        rows += [("outside", layer, box_text(box)) for box in region(boxes, die)]

    first, pitch, clearance, count = grid
    rows.append(("reserved_tracks", str(first), str(pitch), str(clearance), str(count)))
    # A box blocks a track when it reaches into the corridor, as in the read-back check;
    # so do the parts of the outline's bounding box outside the L.
    blocking = obstructions.get("met4", [])
    if die:
        bounds = (min(box[0] for box in die), min(box[1] for box in die),
                  max(box[2] for box in die), max(box[3] for box in die))
        blocking = blocking + region([bounds], die)
    for index in range(count):
        x = first + index * pitch
        low, high = x - clearance, x + clearance
        inside = [(bounds[1], bounds[3])] if die and bounds[0] <= low and bounds[2] >= high else []
        for x0, y0, x1, y1 in blocking:
            if x0 < high and x1 > low:
                inside = interval_less(inside, y0, y1)
        rows.append(("track", str(x), " ".join(f"{y0}..{y1}" for y0, y1 in inside) or "-"))
    return sorted(set(rows), key=row_key), unread, len(rows) != len(set(rows))


SECTIONS = ["lef", "macro", "outline", "pin_order", "pin", "supply", "strap", "bar", "obs_layers", "open", "outside",
            "reserved_tracks", "track"]


def row_key(row):
    """Sections in the order above, then numbers as numbers"""
    section = SECTIONS.index(row[0]) if row[0] in SECTIONS else len(SECTIONS)
    fields = [(0, SIDES.index(row[1]), "")] if row[0] == "pin_order" and row[1] in SIDES else []
    for field in row[1:]:
        for word in field.split():
            fields.append((0, int(word), "") if re.fullmatch(r"-?[0-9]+", word) else (1, 0, word))
    return (section, fields)


# The table file
def write_table(path, rows, header):
    with open(path + ".tmp", "w") as table:
        for line in header:
            table.write(f"# {line}\n" if line else "#\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    os.replace(path + ".tmp", path)


ROW_LENGTHS = {"lef": 3, "macro": 3, "outline": 2, "pin_order": 10, "pin": 6, "supply": 4, "strap": 4, "bar": 4,
               "obs_layers": 2, "open": 3, "outside": 3, "reserved_tracks": 5, "track": 3}


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    rows, unread = [], []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        row = tuple(line.split("\t"))
        if ROW_LENGTHS.get(row[0]) != len(row):
            unread.append(f"{path} line {number}: {line}")
            continue
        rows.append(row)
    grids = [row for row in rows if row[0] == "reserved_tracks"]
    if len(grids) != 1 or not all(value.isdigit() for value in grids[0][1:]):
        raise ReadError(f"{path} has no single reserved_tracks row")
    if len([row for row in rows if row[0] == "outline"]) != 1:
        raise ReadError(f"{path} has no single outline row")
    return rows, unread, tuple(int(value) for value in grids[0][1:])


# Comparison
def um(value):
    return f"{int(value) / 1000:.3f}"


def rect_text(box):
    x0, y0, x1, y1 = (int(value) for value in (box.split() if isinstance(box, str) else box))
    return f"({um(x0)}, {um(y0)}) to ({um(x1)}, {um(y1)})"


def spans_text(spans):
    if spans == "-":
        return "none"
    return " ".join(f"{um(low)}..{um(high)}" for low, high in (span.split("..") for span in spans.split()))


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, comparison, summary, problems):
        if not problems:
            print(f"pass {comparison}: {summary}")
            return
        self.failed += 1
        print(f"FAIL {comparison}: {summary}, {len(problems)} wrong")
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")


def tally(values):
    counts = {}
    for value in values:
        counts[value] = counts.get(value, 0) + 1
    return counts


def keyed(rows, section, key_columns):
    """section's rows as {key: set of the other columns}"""
    table = {}
    for row in rows:
        if row[0] == section:
            table.setdefault(row[1:1 + key_columns], set()).add(row[1 + key_columns:])
    return table


def compare(reference, found, report):
    seen_sections = set()

    def section(name):
        seen_sections.add(name)
        return [row for row in reference if row[0] == name], [row for row in found if row[0] == name]

    # LEF header and macro
    for name, comparison in (("lef", "LEF header"), ("macro", "macro")):
        expected, got = (dict((row[1], row[2]) for row in rows) for rows in section(name))
        problems = [f"{key} {got.get(key, 'missing')}, 1.0 {expected.get(key, 'missing')}"
                    for key in sorted(set(expected) | set(got)) if expected.get(key) != got.get(key)]
        if name == "lef":
            summary = f"VERSION {expected.get('version')}, {expected.get('units')} database units per um"
        else:
            size = " by ".join(um(value) for value in expected.get("size", "0 0").split())
            summary = f"{expected.get('name')}, CLASS {expected.get('class')}, ORIGIN {expected.get('origin')}, SIZE {size} um"
        report.line(comparison, summary, problems)

    expected, got = section("outline")
    problems = [f"OVERLAP polygon {row[1]} not in 1.0" for row in got if row not in expected]
    problems += [f"1.0 OVERLAP polygon {row[1]} missing" for row in expected if row not in got]
    corners = len(expected[0][1].split()) if expected else 0
    report.line("outline", f"OVERLAP polygon of {corners} corners", problems)

    # Pin table
    expected, got = section("pin_order")
    by_name = [{row[3]: row for row in rows} for rows in (expected, got)]
    problems = []
    for name in sorted(set(by_name[0]) | set(by_name[1])):
        old, new = (table.get(name) for table in by_name)
        if new is None:
            problems.append(f"{name} missing from the pin table")
        elif old is None:
            problems.append(f"{name} is not a pin of 1.0")
        elif old[1:3] != new[1:3]:
            problems.append(f"{name}: {new[1]} side order {new[2]}, 1.0 {old[1]} side order {old[2]}")
    sides = tally(row[1] for row in expected)
    report.line("pin order", f"{len(expected)} pins, " + ", ".join(f"{side} {sides[side]}" for side in SIDES if side in sides),
                problems)
    problems = []
    columns = ("direction", "layer", "x_um", "y_um", "bus", "bit")
    for name in sorted(set(by_name[0]) & set(by_name[1])):
        old, new = (table[name] for table in by_name)
        changes = [f"{column} {a}, 1.0 {b}" for column, a, b in zip(columns, new[4:], old[4:]) if a != b]
        if changes:
            problems.append(f"{name}: {'; '.join(changes)}")
    report.line("pin table", "direction, layer, centre, bus and bit of each pin", problems)

    # Signal pins of the LEF
    expected, got = section("pin")
    old, new = keyed(expected, "pin", 1), keyed(got, "pin", 1)
    problems = [f"{name} missing from the LEF" for (name,) in sorted(set(old) - set(new))]
    problems += [f"{name} is not a signal pin of 1.0" for (name,) in sorted(set(new) - set(old))]
    report.line("signal pins", f"{len(old)} pins", problems)
    problems = []
    for key in sorted(set(old) & set(new)):
        now, then = (" ".join(sorted({" ".join(shape[:2]) for shape in table[key]})) for table in (new, old))
        if now != then:
            problems.append(f"{key[0]}: {now}, 1.0 {then}")
    counts = tally(" ".join(shape[:2]) for shapes in old.values() for shape in shapes)
    report.line("pin direction and use", ", ".join(f"{count} {value}" for value, count in sorted(counts.items())), problems)

    def shapes_text(shapes):
        return ", ".join(f"{layer} {rect_text(box)}" if layer != "-" else "no shape" for layer, box in sorted(shapes))
    problems = []
    for key in sorted(set(old) & set(new)):
        now, then = ({shape[2:] for shape in table[key]} for table in (new, old))
        if now != then:
            problems.append(f"{key[0]}: {shapes_text(now)}; 1.0 {shapes_text(then)}")
    layers = tally(shape[2] for shapes in old.values() for shape in shapes)
    report.line("pin shapes", ", ".join(f"{count} {layer}" for layer, count in sorted(layers.items())), problems)

    # Supply pins
    expected, got = section("supply")
    old, new = ({row[1]: row[2:] for row in rows} for rows in (expected, got))
    problems = [f"{name} missing from the LEF" for name in sorted(set(old) - set(new))]
    problems += [f"{name} is not a supply pin of 1.0" for name in sorted(set(new) - set(old))]
    problems += [f"{name}: {' '.join(new[name])}, 1.0 {' '.join(old[name])}"
                 for name in sorted(set(old) & set(new)) if old[name] != new[name]]
    report.line("supply pins", ", ".join(f"{name} {' '.join(value)}" for name, value in sorted(old.items())), problems)
    for kind, comparison, what in (("strap", "supply straps", "strap rectangles"),
                                   ("bar", "supply ring bars", "SRAM ring bars")):
        expected, got = (set(rows) for rows in section(kind))
        problems = [f"{row[1]} {kind} {row[2]} {rect_text(row[3])} missing" for row in sorted(expected - got)]
        problems += [f"{row[1]} {kind} {row[2]} {rect_text(row[3])} not in 1.0" for row in sorted(got - expected)]
        counts = tally(row[1] for row in expected)
        report.line(comparison, f"{len(expected)} {what}, " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())),
                    problems)

    # Obstructions
    expected, got = section("obs_layers")
    old_layers = expected[0][1].split() if expected else []
    new_layers = got[0][1].split() if got else []
    problems = [f"obstructions on {layer}, none in 1.0" for layer in new_layers
                if layer not in old_layers and layer != "-"]
    problems += [f"no obstruction on {layer}" for layer in old_layers if layer not in new_layers and layer != "-"]
    report.line("obstruction layers", " ".join(old_layers), problems)
    old_open, new_open = keyed(reference, "open", 1), keyed(found, "open", 1)
    old_out, new_out = keyed(reference, "outside", 1), keyed(found, "outside", 1)
    seen_sections.update(("open", "outside"))
    die = polygon_rects([tuple(int(value) for value in corner.split(","))
                         for corner in [row for row in reference if row[0] == "outline"][0][1].split()])
    for layer in sorted(set(old_layers + new_layers) - {"-"}):
        def boxes(table):
            return [tuple(int(value) for value in box.split()) for (box,) in table.get((layer,), set())]
        # A layer without obstructions is open over the whole L.
        old_boxes = boxes(old_open) if layer in old_layers else die
        new_boxes = boxes(new_open) if layer in new_layers else die
        problems = [f"open in 1.0 only: {rect_text(box)}" for box in region(old_boxes, new_boxes)]
        problems += [f"open in this LEF only: {rect_text(box)}" for box in region(new_boxes, old_boxes)]
        problems += [f"obstructed outside the L in this LEF only: {rect_text(box)}"
                     for box in region(boxes(new_out), boxes(old_out))]
        problems += [f"obstructed outside the L in 1.0 only: {rect_text(box)}"
                     for box in region(boxes(old_out), boxes(new_out))]
        summary = f"{len(old_boxes)} open strips within the L" if layer in old_layers else "none in 1.0"
        report.line(f"obstructions {layer}", summary, problems)

    # Reserved tracks
    expected, got = section("track")
    section("reserved_tracks")
    old, new = ({row[1]: row[2] for row in rows} for rows in (expected, got))
    problems = []
    for x in sorted(set(old) | set(new), key=int):
        if old.get(x) != new.get(x):
            problems.append(f"track at x = {um(x)}: open {spans_text(new.get(x, '-'))},"
                            f" 1.0 {spans_text(old.get(x, '-'))}")
    spans = sum(len(value.split()) for value in old.values() if value != "-")
    report.line("reserved tracks", f"{len(old)} met4 tracks, {spans} open spans along them", problems)

    # Anything that no comparison above looked at
    problems = [f"row {' '.join(row)}" for row in sorted(set(reference) ^ set(found)) if row[0] not in seen_sections]
    if problems:
        report.line("other rows", "rows of no comparison", problems)


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__.split("\n\n")[1])
    reference_path, lef_path, pins_path = argv[1:]
    report = Report()
    print(f"comparing {lef_path} and {pins_path} with {reference_path}")
    missing = [path for path in (reference_path, lef_path, pins_path) if not os.path.isfile(path)]
    try:
        if missing:
            raise ReadError(f"{' and '.join(missing)} missing")
        reference, reference_unread, grid = read_table(reference_path)
        found, unread, repeated = reduce(lef_path, pins_path, grid)
    except ReadError as error:
        print(f"FAIL read: {error}")
        print("HANDOFF COMPARE FAIL")
        return 1
    problems = [f"not read: {line}" for line in reference_unread + unread]
    if repeated:
        problems.append("a shape or row given twice")
    report.line("read", f"{len(found)} rows from the LEF and pin table, {len(reference)} in the reference", problems)
    compare(reference, found, report)
    print(f"HANDOFF COMPARE {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
