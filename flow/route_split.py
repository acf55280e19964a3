#!/usr/bin/env python3
"""Mersey-NSD repeaters along the routed path of long nets (split ECO round).

  route_split.py DEF REQUEST OUT SEGMENT_UM

REQUEST has one line a pin of each net to split, tab-separated:
  net  pin  driver|load  x  y
with the pin's position in database units. The script reads each net's routed wire from
DEF, takes the shortest path along the wire from the driver to every point, and puts a
repeater where the path since the driver or the last repeater reaches SEGMENT_UM. A
repeater drives every load beyond it along the wire, so each repeater's net is at most
SEGMENT_UM long along the old route, whatever detour the old route took.

OUT has one line a repeater, tab-separated, in the order of insertion (the deepest
first, so that a repeater's loads include the inputs of the repeaters behind it):
  id  net  x  y  loads  children
where loads are the pins that it drives and children the ids of the repeaters that it
drives, each comma-separated ('-' for none). A net whose path is no longer than
SEGMENT_UM gets no line. Any entry or pin that cannot be read stops the script.
"""
import heapq
import math
import re
import sys

from route_def import entries, read_sections

STEP = 5000  # the wire is cut into pieces of at most 5 um, the repeater's position grid


def read_request(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[2] not in ("driver", "load"):
                sys.exit("%s:%d: cannot read the line" % (path, number))
            net, pin, role, x, y = fields
            nets.setdefault(net, []).append((pin, role, int(x), int(y)))
    for net, pins in nets.items():
        if sum(role == "driver" for _, role, _, _ in pins) != 1:
            sys.exit("%s: net %s has not exactly one driver" % (path, net))
    return nets


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def wire_edges(text, def_path, name):
    """The straight pieces of a net's routed wire as pairs of (x, y) points."""
    body = " ".join(line.strip() for line in text)
    if "+ ROUTED" not in body:
        sys.exit("%s: net %s has no routed wire" % (def_path, name))
    body = body.split("+ ROUTED", 1)[1].rstrip(" ;")
    edges = []
    for path in body.split(" NEW "):
        tokens = TOKEN.findall(path)
        index = 1  # tokens[0] is the layer
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    sys.exit("%s: net %s: cannot read a point in '%s'" % (def_path, name, path[:80]))
                if previous is None and "*" in values[:2]:
                    sys.exit("%s: net %s: a path starts with '*'" % (def_path, name))
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and (x, y) != previous:
                    if x != previous[0] and y != previous[1]:
                        sys.exit("%s: net %s: a diagonal piece" % (def_path, name))
                    edges.append((previous, (x, y)))
                previous = (x, y)
                index = close + 1
            elif token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", index)
                if token == "VIRTUAL":
                    values = tokens[index + 2:close]
                    previous = (int(values[0]), int(values[1]))
                index = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE", "+"):
                index += 2 if token != "+" else 3
            elif re.match(r"^-?\d+$", token) and index == 1:
                index += 1  # a width
            else:
                index += 1  # a via name, at the current point
    if not edges:
        sys.exit("%s: net %s has no wire pieces" % (def_path, name))
    return edges


def graph(edges):
    """Nodes every STEP along each piece, and the adjacency with lengths."""
    adjacency = {}

    def link(a, b, length):
        adjacency.setdefault(a, []).append((b, length))
        adjacency.setdefault(b, []).append((a, length))

    # A path may start in the middle of another's piece (a T junction), so every end
    # point that lies on a piece becomes a node of it.
    ends = {point for edge in edges for point in edge}
    for (x1, y1), (x2, y2) in edges:
        length = abs(x2 - x1) + abs(y2 - y1)
        pieces = max(1, math.ceil(length / STEP))
        points = {(x1 + (x2 - x1) * k // pieces, y1 + (y2 - y1) * k // pieces) for k in range(pieces + 1)}
        if x1 == x2:
            low, high = sorted((y1, y2))
            points.update(p for p in ends if p[0] == x1 and low < p[1] < high)
        else:
            low, high = sorted((x1, x2))
            points.update(p for p in ends if p[1] == y1 and low < p[0] < high)
        points = sorted(points)
        for a, b in zip(points, points[1:]):
            link(a, b, abs(b[0] - a[0]) + abs(b[1] - a[1]))
    return adjacency


def nearest(adjacency, x, y):
    return min(adjacency, key=lambda p: abs(p[0] - x) + abs(p[1] - y))


def join_at_pins(adjacency, pins):
    """Join the pieces of wire that meet only through a pin's own shapes.

    The router may reach one pin at two access points, for example a load and the
    diode beside it, so the wire alone falls into parts. Each pin joins the nearest
    point of every part within 10 um of it."""
    part = {}
    for start in adjacency:
        if start in part:
            continue
        part[start] = start
        stack = [start]
        while stack:
            node = stack.pop()
            for other, _ in adjacency[node]:
                if other not in part:
                    part[other] = start
                    stack.append(other)
    if len(set(part.values())) == 1:
        return
    for _, _, x, y in pins:
        closest = {}
        for node, label in part.items():
            gap = abs(node[0] - x) + abs(node[1] - y)
            if gap <= 10000 and (label not in closest or gap < closest[label][0]):
                closest[label] = (gap, node)
        nodes = [node for _, node in closest.values()]
        for a in nodes[1:]:
            b = nodes[0]
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            adjacency[a].append((b, length))
            adjacency[b].append((a, length))


def split_net(name, pins, adjacency, segment, def_path):
    join_at_pins(adjacency, pins)
    driver = [p for p in pins if p[1] == "driver"][0]
    root = nearest(adjacency, driver[2], driver[3])
    gap = abs(root[0] - driver[2]) + abs(root[1] - driver[3])
    if gap > 20000:
        sys.exit("%s: net %s: the wire passes %.1f um from its driver %s" % (def_path, name, gap / 1000, driver[0]))
    distance = {root: 0}
    parent = {root: None}
    queue = [(0, root)]
    while queue:
        d, node = heapq.heappop(queue)
        if d > distance[node]:
            continue
        for other, length in adjacency[node]:
            if other not in distance or d + length < distance[other]:
                distance[other] = d + length
                parent[other] = node
                heapq.heappush(queue, (d + length, other))
    children = {}
    for node, up in parent.items():
        if up is not None:
            children.setdefault(up, []).append(node)
    if len(distance) != len(adjacency):
        sys.exit("%s: net %s: %d of %d wire points are not joined to the driver's" %
                 (def_path, name, len(adjacency) - len(distance), len(adjacency)))
    loads_at = {}
    for pin, role, x, y in pins:
        if role != "load":
            continue
        node = nearest(adjacency, x, y)
        gap = abs(node[0] - x) + abs(node[1] - y)
        if gap > 20000:
            sys.exit("%s: net %s: the wire passes %.1f um from its load %s" % (def_path, name, gap / 1000, pin))
        loads_at.setdefault(node, []).append(pin)
    # Loads in each node's subtree, for skipping branches without loads
    order = sorted(distance, key=distance.get)
    has_load = {}
    for node in reversed(order):
        has_load[node] = node in loads_at or any(has_load[c] for c in children.get(node, []))

    repeaters = []  # (x, y, loads, children ids), in insertion order

    def drive(start, base):
        """Loads and repeaters driven from start (the driver or a repeater at base)."""
        loads = []
        driven = []
        stack = [start]
        while stack:
            node = stack.pop()
            loads.extend(loads_at.get(node, []))
            for child in children.get(node, []):
                if not has_load[child]:
                    continue
                if distance[child] - base >= segment:
                    sub_loads, sub_driven = drive(child, distance[child])
                    repeaters.append((child[0], child[1], sub_loads, sub_driven))
                    driven.append(len(repeaters) - 1)
                else:
                    stack.append(child)
        return loads, driven

    drive(root, 0)
    return repeaters, max(distance[n] for n in loads_at)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_path, request_path, out_path, segment_um = sys.argv[1:]
    segment = int(float(segment_um) * 1000)
    request = read_request(request_path)
    lines, spans = read_sections(def_path)
    wires = {}
    for name, text in entries(lines, *spans["NETS"], def_path, "NETS"):
        if name in request:
            wires[name] = text
    missing = sorted(set(request) - set(wires))
    if missing:
        sys.exit("%s: no NETS entry for %s" % (def_path, ", ".join(missing)))
    out = []
    count = 0
    for name in sorted(request):
        adjacency = graph(wire_edges(wires[name], def_path, name))
        repeaters, longest = split_net(name, request[name], adjacency, segment, def_path)
        ids = [count + i for i in range(len(repeaters))]
        for i, (x, y, loads, driven) in enumerate(repeaters):
            out.append("%d\t%s\t%d\t%d\t%s\t%s" % (ids[i], name, x, y, ",".join(loads) or "-",
                                                  ",".join(str(ids[j]) for j in driven) or "-"))
        count += len(repeaters)
        print("%s: %.0f um along the wire to its farthest load, %d repeaters" % (name, longest / 1000, len(repeaters)))
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + ("\n" if out else ""))


if __name__ == "__main__":
    main()
