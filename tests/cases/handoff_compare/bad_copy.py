"""Writes one bad copy of the hand-off LEF and pin table for scripts/compare_handoff.py.

python3 tests/cases/handoff_compare/bad_copy.py CASE good.lef good.tsv out_dir

The cases below are this comparison's own; any other case is made by
tests/cases/handoff_lef/bad_handoff.py, as for the read-back check.
"""
import os
import subprocess
import sys

case, lef_path, table_path, out_dir = sys.argv[1:]
lef = open(lef_path).read().splitlines()
table = open(table_path).read().splitlines()
write_table = True

if case == "dropped_bar":
    # The first SRAM ring bar of VSS: the port after the comment that opens the bars
    start = lef.index("    # SRAM ring bars, each to be met by a met5 strap of VSS") + 1
    if lef[start:start + 4][0] != "    PORT" or lef[start + 3] != "    END":
        sys.exit("no one-shape port after the VSS ring bar comment")
    del lef[start:start + 4]
elif case == "moved_notch":
    # The notch 12 um wider to the west, the obstructions left as they were
    index = lef.index("      POLYGON 0 0 0 3020 1812 3020 1812 1661 3020 1661 3020 0 ;")
    lef[index] = "      POLYGON 0 0 0 3020 1800 3020 1800 1661 3020 1661 3020 0 ;"
elif case == "unread_line":
    # A statement that the writer never uses and the comparison does not read
    index = lef.index("  SIZE 3020 BY 3020 ;")
    lef.insert(index + 1, "  SYMMETRY X Y R90 ;")
elif case == "missing_pins":
    write_table = False
else:
    sys.exit(subprocess.call([sys.executable, os.path.join(os.path.dirname(__file__), "../handoff_lef/bad_handoff.py"),
                              case, lef_path, table_path, out_dir]))

open(f"{out_dir}/{case}.lef", "w").write("\n".join(lef) + "\n")
if write_table:
    open(f"{out_dir}/{case}.tsv", "w").write("\n".join(table) + "\n")
elif os.path.exists(f"{out_dir}/{case}.tsv"):
    os.remove(f"{out_dir}/{case}.tsv")
