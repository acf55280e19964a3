#!/usr/bin/env python3
"""Mersey-NSD clock network study: tables of runs/r28_clock_network.rst.

Reads the tables of scripts/clock_network.tcl (STUDY/nom and STUDY/max, one pair per
corner: the nominal and the maximum extraction of the same database) and sign-off's
per-instance power (instances.tsv, tt, on the workload) with its activity file, and
prints, per clk tree level, the cells by type, power, wire and pin capacitance and the
mean part of the insertion delay; the balancing cells; the clock-gate enables with
their copies, registers, open fraction and 250 um regions; the split of clock power
between cells and wires; skew per corner and extraction; leaf drive at tt.

usage: clock_network.py STUDY INSTANCES_TSV ACTIVITY_TCL
"""
import collections
import csv
import re
import statistics
import sys

LEVELS = ["port", "root", "trunk", "pad", "tap", "gate_tap", "macro_tap", "local", "gate_delay", "gate"]
CORNERS = ["slow", "typical", "fast"]
REGION = 250.0  # um, the side of a region as in flow/cts.tcl


def table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def rst(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    print("\n".join([rule, line(header), rule, *map(line, rows), rule]) + "\n")


study, instances_path, activity_path = sys.argv[1:4]
cells = {rc: {c: table(f"{study}/{rc}/clock_cells_{c}.tsv") for c in CORNERS} for rc in ("nom", "max")}
sinks = {rc: {c: table(f"{study}/{rc}/clock_sinks_{c}.tsv") for c in CORNERS} for rc in ("nom", "max")}
power = {}
with open(instances_path) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        power[plain(row["instance"])] = row
activity = {}
for line in open(activity_path):
    found = re.match(r'set "::so::activity\((.*)\.(\w+)\)" \{(\S+) (\S+)\}', line)
    if found:
        activity[(plain(found.group(1)), found.group(2))] = float(found.group(3))
clock_rate = activity.get(("clk", "")) or 1.6e8

base = cells["nom"]["typical"]
mw = lambda rows, key: sum(float(power[plain(r["instance"])][key]) for r in rows) * 1e3
short = lambda master: master.split("__")[-1]
clk_cells = [r for r in base if r["clock"] == "clk"]
clock_total = mw(base, "total_w")

# Levels
print(f"Clock power {clock_total:.2f} mW in {len(base)} cells (clk and pclk)\n")
mean = {(rc, c): {level: statistics.mean(float(s[level]) for s in sinks[rc][c] if s["clock"] == "clk") for level in LEVELS}
        for rc in ("nom", "max") for c in CORNERS}
short_type = lambda master: re.sub(r"^clk(buf|dlybuf)", r"\1", short(master))
rows, figures = [], []
for level in LEVELS[1:]:
    group = [r for r in clk_cells if r["role"] == level]
    masters = collections.Counter(short_type(r["master"]) for r in group)
    depths = sorted(int(r["depth"]) for r in group)
    rows.append([level, len(group), f"{depths[0]}-{depths[-1]}", ", ".join(f"{m} {n}" for m, n in masters.most_common())])
for level in LEVELS:
    group = [r for r in clk_cells if r["role"] == level]
    figures.append([level, len(group), f"{mw(group, 'internal_w'):.2f}", f"{mw(group, 'switching_w'):.2f}",
                    f"{mw(group, 'total_w'):.2f}", f"{100 * mw(group, 'total_w') / clock_total:.1f}",
                    f"{sum(float(r['wire_cap_ff']) for r in group) / 1e3:.1f}",
                    f"{sum(float(r['pin_cap_ff']) for r in group) / 1e3:.1f}",
                    *[f"{mean[('nom', c)][level]:.3f}" for c in CORNERS], f"{mean[('max', 'slow')][level]:.3f}"])
pclk = [r for r in base if r["clock"] == "pclk"]
figures.append(["pclk", len(pclk), f"{mw(pclk, 'internal_w'):.2f}", f"{mw(pclk, 'switching_w'):.2f}",
                f"{mw(pclk, 'total_w'):.2f}", f"{100 * mw(pclk, 'total_w') / clock_total:.1f}", "", "", "", "", "", ""])
figures.append(["total", len(base), f"{mw(base, 'internal_w'):.2f}", f"{mw(base, 'switching_w'):.2f}", f"{clock_total:.2f}",
                "100.0", "", "", *[f"{sum(mean[('nom', c)].values()):.3f}" for c in CORNERS],
                f"{sum(mean[('max', 'slow')].values()):.3f}"])
rst(["level", "cells", "depth", "types (clk)"], rows)
rst(["level", "cells", "int mW", "sw mW", "mW", "%", "wire pF", "pin pF", "ss ns", "tt ns", "ff ns", "ss max ns"], figures)
histogram = collections.Counter(int(s["cells"]) for s in sinks["nom"]["slow"] if s["clock"] == "clk")
print("clk sinks by cells on their path: " + ", ".join(f"{k}: {v}" for k, v in sorted(histogram.items())) + "\n")

# Balancing cells
balance = [r for r in clk_cells if r["role"] in ("pad", "gate_delay")
           or (r["role"] in ("tap", "gate_tap", "macro_tap") and short(r["master"]) != "clkbuf_16")]
print(f"Balancing cells: {len(balance)}, {mw(balance, 'total_w'):.2f} mW of {clock_total:.2f} "
      f"({100 * mw(balance, 'total_w') / clock_total:.1f}%), of them pads and gate delays "
      f"{sum(r['role'] in ('pad', 'gate_delay') for r in balance)}\n")
rows = []
for rc in ("nom", "max"):
    for c in CORNERS:
        clk = [s for s in sinks[rc][c] if s["clock"] == "clk"]
        arrival = [float(s["arrival"]) for s in clk]
        padded = [float(s["pad"]) + float(s["gate_delay"]) for s in clk]
        bare = [a - p for a, p in zip(arrival, padded)]
        taps = [float(s["tap"]) + float(s["gate_tap"]) + float(s["macro_tap"]) for s in clk]
        rows.append([c, rc, f"{min(arrival):.3f}", f"{max(arrival):.3f}", f"{max(arrival) - min(arrival):.3f}",
                     f"{statistics.mean(padded):.3f}", f"{max(padded):.3f}", f"{statistics.mean(taps):.3f}",
                     f"{min(bare):.3f}", f"{max(bare):.3f}", f"{max(bare) - min(bare):.3f}"])
rst(["corner", "rc", "min ns", "max ns", "skew", "pad+delay mean", "pad+delay max", "tap mean",
     "bare min", "bare max", "bare spread"], rows)

# Enables
gates = [r for r in clk_cells if r["role"] == "gate"]
registers = collections.defaultdict(list)
for s in sinks["nom"]["typical"]:
    if s["clock"] == "clk" and s["gate_cell"]:
        registers[plain(s["gate_cell"])].append(s)
by_gate = collections.defaultdict(list)
for r in gates:
    by_gate[re.sub(r"_copy\d+$", "", plain(r["instance"]))].append(r)
rows = []
for gate, copies in sorted(by_gate.items(), key=lambda item: -sum(len(registers[plain(r["instance"])]) for r in item[1])):
    counts = [len(registers[plain(r["instance"])]) for r in copies]
    members = [s for r in copies for s in registers[plain(r["instance"])]]
    regions = collections.Counter((int(float(s["x"]) // REGION), int(float(s["y"]) // REGION)) for s in members)
    open_fraction = statistics.mean(activity.get((plain(r["instance"]), "GCLK"), 0) for r in copies) / clock_rate
    setup = min(float(r["enable_setup"]) for r in cells["nom"]["slow"] if r["role"] == "gate" and r["instance"] in
                {c["instance"] for c in copies})
    rows.append([gate, copies[0]["enable"], len(copies), sum(counts), f"{min(counts)}-{max(counts)}",
                 f"{statistics.mean(counts):.1f}", f"{open_fraction:.4f}", f"{mw(copies, 'total_w'):.3f}",
                 len(regions), f"{setup:.2f}"])
rst(["gate", "enable", "copies", "registers", "per copy", "mean", "open", "mW", "regions", "setup ss"], rows)
free = [s for s in sinks["nom"]["typical"] if s["clock"] == "clk" and not s["gate_cell"] and "sram" not in s["master"]]
free_regions = collections.Counter((int(float(s["x"]) // REGION), int(float(s["y"]) // REGION)) for s in free)
print(f"{len(by_gate)} gates in the netlist, {len(gates)} gate cells; {sum(map(len, registers.values()))} gated registers, "
      f"{len(free)} free registers in {len(free_regions)} regions, "
      f"{sum(s['clock'] == 'clk' and 'sram' in s['master'] for s in sinks['nom']['typical'])} SRAM clock pins\n")

# Cells and wires
internal, switching = mw(base, "internal_w"), mw(base, "switching_w")
wire = sum(float(power[plain(r["instance"])]["switching_w"]) * float(r["wire_cap_ff"]) /
           max(float(r["wire_cap_ff"]) + float(r["pin_cap_ff"]), 1e-9) for r in base) * 1e3
print(f"Cells (internal) {internal:.2f} mW, {100 * internal / clock_total:.1f}%; switching {switching:.2f} mW, "
      f"{100 * switching / clock_total:.1f}%: wires {wire:.2f} mW ({100 * wire / clock_total:.1f}%), "
      f"clock pins {switching - wire:.2f} mW; wire {sum(float(r['wire_cap_ff']) for r in base) / 1e3:.1f} pF, "
      f"pins {sum(float(r['pin_cap_ff']) for r in base) / 1e3:.1f} pF at tt on the nominal extraction\n")

# Leaf drive at tt: registers per driver and the worst slew at their clock pins
rows = []
for label, group in (("gate copies", [r for r in clk_cells if r["role"] == "gate"]),
                     ("leaf clkbuf_16 (tree builder)", [r for r in clk_cells if r["role"] == "local" and int(r["sinks"]) > 0])):
    for low, high in ((1, 4), (5, 8), (9, 16), (17, 24), (25, 32), (33, 64)):
        members = [r for r in group if low <= int(r["sinks"]) <= high]
        if members:
            slews = [float(r["load_slew"]) for r in members]
            rows.append([label, f"{low}-{high}", len(members), f"{statistics.mean(slews) * 1e3:.0f}", f"{max(slews) * 1e3:.0f}",
                         f"{statistics.mean(float(r['wire_cap_ff']) / int(r['sinks']) for r in members):.2f}"])
rst(["driver", "sinks", "drivers", "mean slew ps", "max slew ps", "wire fF per sink"], rows)
