"""Writes the hand-off geometry table of a release from its routed database.

python3 scripts/write_handoff_reference.py --db RELEASE_DB --run RUN --commit COMMIT \
  --release 1.0 --build DIR --table scripts/reference/handoff_1.0.tsv \
  [--check-lef LEF --check-pins PINS] [--threads 2]

(make handoff-reference RELEASE_DB=... RELEASE_RUN=... RELEASE_COMMIT=... runs it.)
It runs the project's own writers, flow/handoff_lef.tcl and flow/handoff_pins.tcl, on
the database into DIR, reads the reserved met4 track grid from the database's
technology in the same way as scripts/check_handoff_lef.tcl, and reduces the LEF and
pin table with scripts/compare_handoff.py into the table that that script compares
every later release with. Nothing is written beside the database. With --check-lef and
--check-pins, the LEF and pin table handed off with the release are reduced too, and
the table is written only if the two reductions are equal.
"""
import argparse
import os
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_handoff  # noqa: E402

# The reserved tracks as scripts/check_handoff_lef.tcl takes them: every fourth met4
# track from the die's west edge, kept clear by half a wire width plus the spacing.
GRID_TCL = """read_db $::env(FLOW_BUILD)/6_final.odb
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set die [$block getDieArea]
set reserved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met4 && [$box getDX] == [$met4 getWidth]} { incr reserved }
}
puts "grid [$block getDbUnitsPerMicron] [expr {[$die xMin] + [$met4 getOffsetX]}] [expr {4 * [$met4 getPitchX]}]\
 [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}] [$die xMax] $reserved"
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    for name in ("db", "run", "commit", "release", "build", "table"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--check-lef")
    parser.add_argument("--check-pins")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()
    if bool(args.check_lef) != bool(args.check_pins):
        sys.exit("give both --check-lef and --check-pins, or neither")
    database = os.path.abspath(args.db)
    if not os.path.isfile(database):
        sys.exit(f"no database {args.db}")

    # The writers read $FLOW_BUILD/6_final.odb; a database of another name is linked
    # under that name in the build folder.
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    if os.path.basename(database) == "6_final.odb":
        flow_build = os.path.dirname(database)
    else:
        flow_build = os.path.join(build, "db")
        os.makedirs(flow_build, exist_ok=True)
        link = os.path.join(flow_build, "6_final.odb")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(database, link)
    lef = os.path.join(build, "mersey_nsd.lef")
    pins = os.path.join(build, "mersey_nsd_pins.tsv")
    grid_script = os.path.join(build, "track_grid.tcl")
    with open(grid_script, "w") as script:
        script.write(GRID_TCL)
    environment = dict(os.environ, FLOW_BUILD=flow_build, HANDOFF_LEF=lef, HANDOFF_PINS=pins)
    outputs = {}
    for name, script in (("handoff_lef", "flow/handoff_lef.tcl"), ("handoff_pins", "flow/handoff_pins.tcl"),
                         ("track_grid", grid_script)):
        log = os.path.join(build, f"{name}.log")
        command = [args.openroad, "-threads", args.threads, "-no_init", "-no_splash", "-exit", "-log", log, script]
        print(f"{name}: {' '.join(command)}")
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
            sys.exit(f"{script} failed on {database}, see {log}")
        outputs[name] = result.stdout

    grid_lines = [line.split() for line in outputs["track_grid"].splitlines() if line.startswith("grid ")]
    if len(grid_lines) != 1 or len(grid_lines[0]) != 7:
        sys.exit("the track grid was not printed")
    dbu, first, pitch, clearance, die_x, reserved = (int(value) for value in grid_lines[0][1:])
    if any(value * 1000 % dbu for value in (first, pitch, clearance)):
        sys.exit(f"the met4 track grid is not on whole nm at {dbu} database units per um")
    count = len(range(first, die_x, pitch))
    grid = tuple(value * 1000 // dbu for value in (first, pitch, clearance)) + (count,)
    print(f"reserved met4 tracks: {count}, from x = {grid[0]} nm every {grid[1]} nm, {grid[2]} nm clear each side;"
          f" {reserved} one-wire met4 obstructions in the database")

    rows, unread, repeated = compare_handoff.reduce(lef, pins, grid)
    if unread or repeated:
        sys.exit("the writers' own output was not read whole:\n" + "\n".join(unread))
    built_table = os.path.join(build, os.path.basename(args.table))
    header = [
        f"Mersey-NSD hand-off geometry of release {args.release}: the reference of scripts/compare_handoff.py.",
        f"Generated by scripts/write_handoff_reference.py (make handoff-reference) from run {args.run},",
        f"commit {args.commit}: flow/handoff_lef.tcl and flow/handoff_pins.tcl on the run's {os.path.basename(args.db)},",
        "reduced by scripts/compare_handoff.py, whose opening comment describes the rows. Lengths in nm.",
    ]
    if args.check_lef:
        checked, checked_unread, checked_repeated = compare_handoff.reduce(args.check_lef, args.check_pins, grid)
        if checked != rows or checked_unread or checked_repeated:
            compare_handoff.write_table(built_table, rows, header)
            print(f"the released {args.check_lef} and {args.check_pins} do not reduce to the table from the database:")
            report = compare_handoff.Report()
            compare_handoff.compare(rows, checked, report)
            for line in checked_unread:
                print(f"  not read: {line}")
            sys.exit(f"{args.table} not written; the database's table is {built_table}")
        header.append(f"Equal to the reduction of the LEF and pin table handed off with run {args.run}.")
        print(f"the released {args.check_lef} and {args.check_pins} reduce to the same {len(rows)} rows")
    header.append("Do not edit; write it again with make handoff-reference.")
    compare_handoff.write_table(built_table, rows, header)
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    compare_handoff.write_table(args.table, rows, header)
    print(f"wrote {args.table}: {len(rows)} rows")


if __name__ == "__main__":
    main()
