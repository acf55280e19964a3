"""Writes one bad copy of the hand-off LEF and pin table for the read-back check.

python3 tests/cases/handoff_lef/bad_handoff.py CASE good.lef good.tsv out_dir
"""
import re
import sys

case, lef_path, table_path, out_dir = sys.argv[1:]
lef = open(lef_path).read().splitlines()
table = open(table_path).read().splitlines()


def pin_lines(name):
    start = lef.index(f"  PIN {name}")
    return start, lef.index(f"  END {name}") + 1


def obstruction_lines(layer):
    start = lef.index("  OBS")
    first = lef.index(f"    LAYER {layer} ;", start) + 1
    last = first
    while lef[last].lstrip().startswith("RECT"):
        last += 1
    return first, last


if case == "moved_pin":
    # clk one met3 track up
    start, end = pin_lines("clk")
    for index in range(start, end):
        match = re.match(r"(\s*RECT) (\S+) (\S+) (\S+) (\S+) ;", lef[index])
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            lef[index] = f"{match.group(1)} {x0:g} {y0 + 0.68:.3f} {x1:g} {y1 + 0.68:.3f} ;"
elif case == "dropped_pin":
    start, end = pin_lines("scan_out[7]")
    del lef[start:end]
elif case == "reserved_track":
    # Across the track at x = 1115.50 um, clear of the straps on either side
    first, _ = obstruction_lines("met4")
    lef.insert(first, "      RECT 1114 100 1117 120 ;")
elif case == "met5_shape":
    start = lef.index("  OBS") + 1
    lef[start:start] = ["    LAYER met5 ;", "      RECT 1000 1000 1010 1010 ;"]
elif case == "notch_obstruction":
    first, _ = obstruction_lines("met3")
    lef.insert(first, "      RECT 2000 2000 2010 2010 ;")
elif case == "obstruction_gap":
    # The met4 strip through (1000, 1000) um
    first, last = obstruction_lines("met4")
    for index in range(first, last):
        x0, y0, x1, y1 = (float(value) for value in lef[index].split()[1:5])
        if x0 <= 1000 <= x1 and y0 <= 1000 <= y1:
            del lef[index]
            break
    else:
        sys.exit("no met4 obstruction holds (1000, 1000)")
elif case == "truncated":
    lef = lef[: len(lef) // 2]
elif case == "swapped_order":
    # The first two pins of the south side change places in the order.
    south = [index for index, row in enumerate(table) if row.split("\t")[2:3] == ["south"]]
    first, second = (table[index].split("\t") for index in south[:2])
    first[-1], second[-1] = second[-1], first[-1]
    table[south[0]], table[south[1]] = "\t".join(first), "\t".join(second)
else:
    sys.exit(f"unknown case {case}")

open(f"{out_dir}/{case}.lef", "w").write("\n".join(lef) + "\n")
open(f"{out_dir}/{case}.tsv", "w").write("\n".join(table) + "\n")
