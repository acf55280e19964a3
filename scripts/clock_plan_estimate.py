#!/usr/bin/env python3
"""Mersey-NSD 1.1 clock plan: estimate of the clock power from 1.0's measured tree.

Reads scripts/clock_network.tcl's tables of one corner (sink positions, gates, wire
capacitance of 1.0) with sign-off's per-instance power and activity, and models the
plan of doc/clock_plan_1_1.rst on 1.0's placement. Sinks are grouped by enable and
250 um region (free registers and SRAM clock pins behind an always-open sdlclkp_4);
each group is halved until every leaf buffer's net is within LEAF_CAP; the leaves of
a group are halved until every gate's net is within GATE_CAP; the gates of a region
are halved until every region driver's net is within REGION_CAP. Wires are
rectilinear spanning trees over driver and loads, at the capacitance per um fitted on
1.0's gate nets. Cell power at 80 MHz is the tt Liberty figure read by OpenSTA
(clkbuf_16 14.2 uW, sdlclkp_4 2.19 uW closed and 6.5 uW open; scripts/clock_cells.tcl), a net's switching
power 0.259 uW per fF (0.5 C V^2 f, 1.8 V, 1.6e8 transitions/s), both scaled by the
enable's open fraction on the workload. Root, trunk and pclk are taken as 1.0's.
Prints 1.0's levels as measured and the model's.

usage: clock_plan_estimate.py CELLS_TSV SINKS_TSV INSTANCES_TSV ACTIVITY_TCL [LEAF]
"""
import collections
import csv
import re
import sys

# Region side in um; largest net of a gate, a region driver and a leaf buffer in fF, for
# at most 150 ps at tt with the wire (lumped: sdlclkp_4 150 ps at 45 fF, clkbuf_16 at
# 130 fF, clkbuf_8 at 85 fF).
REGION, GATE_CAP, REGION_CAP = 250.0, 45.0, 100.0
LEAF = sys.argv[5] if len(sys.argv) > 5 else "clkbuf_16"
LEAF_CAP = {"clkbuf_16": 100.0, "clkbuf_8": 65.0}[LEAF]
# Power at 80 MHz and full activity, tt: internal uW of a cell, and uW per fF switched
INTERNAL = {"clkbuf_16": 14.2, "clkbuf_8": 7.3, "closed": 2.19, "open": 6.5}
SWITCH = 0.259
PIN = {"clkbuf_16": 7.4, "clkbuf_8": 3.9, "sdlclkp_4": 4.3, "register": 1.85, "sram": 6.89}  # fF


def table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    return re.sub(r"_copy\d+$", "", name.replace("\\", ""))


def spanning(points):
    """Length of the rectilinear minimum spanning tree over points (Prim)."""
    if len(points) < 2:
        return 0.0
    distance = {i: abs(points[i][0] - points[0][0]) + abs(points[i][1] - points[0][1]) for i in range(1, len(points))}
    total = 0.0
    while distance:
        nearest = min(distance, key=distance.get)
        total += distance.pop(nearest)
        for i in distance:
            distance[i] = min(distance[i], abs(points[i][0] - points[nearest][0]) + abs(points[i][1] - points[nearest][1]))
    return total


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def halve(items):
    xs, ys = [p[0] for p in items], [p[1] for p in items]
    items = sorted(items, key=lambda p: p[0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1])
    return items[:len(items) // 2], items[len(items) // 2:]


def split(items, pin, limit):
    """Items split in halves until the net of a driver at their centre is within limit fF."""
    cap = sum(pin if pin else p[2] for p in items) + per_um * spanning([centre(items)] + items)
    if len(items) == 1 or cap <= limit:
        return [items]
    return [part for half in halve(items) for part in split(half, pin, limit)]


cells_path, sinks_path, instances_path, activity_path = sys.argv[1:5]
cells, sinks = table(cells_path), table(sinks_path)
power = {}
with open(instances_path) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        power[row["instance"].replace("\\", "")] = float(row["total_w"]) * 1e6
rate = collections.defaultdict(list)
for line in open(activity_path):
    found = re.match(r'set "::so::activity\((.*)\.GCLK\)" \{(\S+) ', line)
    if found:
        rate[plain(found.group(1))].append(float(found.group(2)) / 1.6e8)
open_fraction = {gate: sum(values) / len(values) for gate, values in rate.items()}

# Wire capacitance per um, fitted on 1.0's gate nets (gate and its registers)
by_cell = collections.defaultdict(list)
for s in sinks:
    if s["clock"] == "clk" and s["gate_cell"]:
        by_cell[s["gate_cell"].replace("\\", "")].append((float(s["x"]), float(s["y"])))
pairs = [(spanning([(float(c["x"]), float(c["y"]))] + by_cell[c["instance"].replace("\\", "")]), float(c["wire_cap_ff"]))
         for c in cells if c["role"] == "gate"]
per_um = sum(l * c for l, c in pairs) / sum(l * l for l, c in pairs)
print(f"wire capacitance fitted on {len(pairs)} gate nets of 1.0: {per_um:.3f} fF/um")

# Groups: (enable, region) -> sinks {x y cap}; free registers and SRAM pins are 'free'
groups = collections.defaultdict(list)
for s in sinks:
    if s["clock"] != "clk":
        continue
    enable = plain(s["gate_cell"]) if s["gate_cell"] else "free"
    point = (float(s["x"]), float(s["y"]), PIN["sram"] if "sram" in s["master"] else PIN["register"])
    groups[(enable, int(point[0] // REGION), int(point[1] // REGION))].append(point)

tally = collections.defaultdict(lambda: [0, 0.0, 0.0])  # level -> cells, pF, uW
loads = collections.defaultdict(list)  # level -> net capacitance of each driver, fF
region_loads = collections.defaultdict(list)
for (enable, rx, ry), members in groups.items():
    a = 1.0 if enable == "free" else open_fraction.get(enable, 0.0)
    leaves = []
    for cluster in split(members, 0, LEAF_CAP):
        spot = centre(cluster)
        cap = sum(p[2] for p in cluster) + per_um * spanning([spot] + cluster)
        loads["leaf"].append(cap)
        leaves.append((*spot, cap))
        tally[f"leaf {LEAF}"][0] += 1
        tally[f"leaf {LEAF}"][2] += INTERNAL[LEAF] * a
        tally["leaf nets"][1] += cap / 1e3
        tally["leaf nets"][2] += SWITCH * cap * a
    # One gate for the group, or as many as keep each gate's net within GATE_CAP
    for s in split(leaves, PIN[LEAF], GATE_CAP):
        spot = centre(s)
        cap = len(s) * PIN[LEAF] + per_um * spanning([spot] + s)
        loads["gate"].append(cap)
        tally["gates"][0] += 1
        tally["gates"][2] += INTERNAL["closed"] + (INTERNAL["open"] - INTERNAL["closed"]) * a
        tally["gate nets"][1] += cap / 1e3
        tally["gate nets"][2] += SWITCH * cap * a
        region_loads[(rx, ry)].append(spot)
for region, spots in region_loads.items():
    for part in split(spots, PIN["sdlclkp_4"], REGION_CAP):
        spot = centre(part)
        cap = len(part) * PIN["sdlclkp_4"] + per_um * spanning([spot] + part)
        loads["region"].append(cap)
        tally["region drivers"][0] += 1
        tally["region drivers"][2] += INTERNAL["clkbuf_16"]
        tally["region nets"][1] += cap / 1e3
        tally["region nets"][2] += SWITCH * cap

# 1.0 as measured, and the model
levels = collections.defaultdict(lambda: [0, 0.0, 0.0])
for c in cells:
    level = c["role"] if c["clock"] == "clk" else "pclk"
    levels[level][0] += 1
    levels[level][1] += (float(c["wire_cap_ff"]) + float(c["pin_cap_ff"])) / 1e3
    levels[level][2] += power[c["instance"].replace("\\", "")]
for kept in ("root", "trunk", "pclk"):
    tally[f"{kept} (as 1.0)"] = levels[kept]
print("\n1.0 measured (cells, pF driven, mW):")
for level, (count, cap, uw) in levels.items():
    print(f"  {level:12s} {count:6d} {cap:8.1f} {uw / 1e3:8.2f}")
print(f"  {'total':12s} {sum(v[0] for v in levels.values()):6d} {sum(v[1] for v in levels.values()):8.1f} "
      f"{sum(v[2] for v in levels.values()) / 1e3:8.2f}")
print("\n1.1 model (cells, pF, mW):")
for level, (count, cap, uw) in tally.items():
    print(f"  {level:18s} {count:6d} {cap:8.1f} {uw / 1e3:8.2f}")
print(f"  {'total':18s} {sum(v[0] for v in tally.values()):6d} {sum(v[1] for v in tally.values()):8.1f} "
      f"{sum(v[2] for v in tally.values()) / 1e3:8.2f}")
print(f"\n{len(groups)} enable and region groups in {len(region_loads)} regions")
for level, caps in loads.items():
    caps = sorted(caps)
    print(f"  {level} nets: {len(caps)}, {caps[0]:.0f} / {caps[len(caps) // 10]:.0f} / {caps[len(caps) // 2]:.0f} / "
          f"{caps[-1]:.0f} fF (least, tenth, median, most)")
