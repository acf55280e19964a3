#!/usr/bin/env python3
"""Mersey-NSD held clock trunks in the DEF files of the routing stage.

The detailed router rips up every regular net, and with the trunks held as special nets
in a database session it crashes in its access-point write (runs R13, R16). So the
routing stage runs from a DEF in which each trunk is a special net with its wire as
special wires, and afterwards puts back each trunk's regular entry.

  route_def.py hold IN_DEF HELD_DEF TRUNK_ENTRIES NAMES
      IN_DEF is written from 5_1_grt.odb, where flow/clock_route.tcl made every trunk a
      special net with a copy of its wire as special wires and kept its regular wire.
      Such a net stands in both sections: in SPECIALNETS with its special wires and no
      connections, in NETS with its connections and regular wire. HELD_DEF gets the
      connections in the SPECIALNETS entry and no NETS entry; TRUNK_ENTRIES keeps the
      NETS entries as they were, and NAMES the held nets, one a line.
  route_def.py splice ROUTED_DEF TRUNK_ENTRIES OUT_DEF
      Removes the held nets from both sections of the routed DEF and puts back their
      saved NETS entries, so that the trunks are regular routed nets again.

  route_def.py guides OLD_GUIDES NEW_GUIDES DEF OUT_GUIDES
      For the ECO pass: every regular net of DEF gets its guides from NEW_GUIDES (the
      nets routed again) or else from OLD_GUIDES (the routing stage's), since the
      global router of the ECO gives guides only to the nets without a wire.

Any entry that cannot be read stops the script.
"""
import re
import sys


def read_sections(path):
    """Return the lines of a DEF and the spans of its SPECIALNETS and NETS sections."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    spans = {}
    for section in ("SPECIALNETS", "NETS"):
        starts = [i for i, line in enumerate(lines) if re.match(r"^%s \d+ ;$" % section, line)]
        ends = [i for i, line in enumerate(lines) if line == "END %s" % section]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            sys.exit("%s: no single %s section" % (path, section))
        spans[section] = (starts[0], ends[0])
    return lines, spans


def entries(lines, start, end, path, section):
    """Split a section body into (name, text lines) entries."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            match = re.match(r"^- (\S+)", stripped)
            if not match:
                sys.exit("%s: %s line outside an entry: %s" % (path, section, stripped[:80]))
            current = (match.group(1), [line])
        else:
            current[1].append(line)
        if stripped.endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        sys.exit("%s: %s ends inside the entry of %s" % (path, section, current[0]))
    declared = int(lines[start].split()[1])
    if declared != len(result):
        sys.exit("%s: %s declares %d entries, %d read" % (path, section, declared, len(result)))
    return result


def connections(text, path, name):
    """The '( inst pin )' groups of an entry, up to its first '+'."""
    body = " ".join(line.strip() for line in text)
    body = body[len("- " + name):]
    head = body.split(" + ", 1)[0].rstrip(" ;")
    groups = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
        sys.exit("%s: cannot read the connections of %s" % (path, name))
    return groups


PATCH = re.compile(r"(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def patches(text, path, name):
    """The minimum-area patches (RECT) of a regular entry as special wire lines."""
    result = []
    for line in text:
        if " RECT " not in line:
            continue
        match = PATCH.search(line)
        if not match:
            sys.exit("%s: cannot read a patch of %s: %s" % (path, name, line.strip()[:80]))
        layer = match.group(1)
        x, y, x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
        x1, x2 = sorted((x + x1, x + x2))
        y1, y2 = sorted((y + y1, y + y2))
        width, height = x2 - x1, y2 - y1
        if width >= height and height % 2 == 0:
            result.append("      NEW %s %d + SHAPE COREWIRE ( %d %d ) ( %d %d )"
                          % (layer, height, x1, (y1 + y2) // 2, x2, (y1 + y2) // 2))
        elif width % 2 == 0:
            result.append("      NEW %s %d + SHAPE COREWIRE ( %d %d ) ( %d %d )"
                          % (layer, width, (x1 + x2) // 2, y1, (x1 + x2) // 2, y2))
        else:
            sys.exit("%s: patch of %s has no even side: %s" % (path, name, line.strip()[:80]))
    return result


def rebuild(lines, spans, special, nets):
    start_s, end_s = spans["SPECIALNETS"]
    start_n, end_n = spans["NETS"]
    out = lines[:start_s]
    out.append("SPECIALNETS %d ;" % len(special))
    for _, text in special:
        out.extend(text)
    out.extend(lines[end_s:start_n])
    out.append("NETS %d ;" % len(nets))
    for _, text in nets:
        out.extend(text)
    out.extend(lines[end_n:])
    return "\n".join(out)


def hold(in_def, held_def, trunk_entries, names_file):
    lines, spans = read_sections(in_def)
    special = entries(lines, *spans["SPECIALNETS"], in_def, "SPECIALNETS")
    nets = entries(lines, *spans["NETS"], in_def, "NETS")
    net_text = dict(nets)
    held = [name for name, _ in special if name in net_text]
    if not held:
        sys.exit("%s: no net stands in both SPECIALNETS and NETS, so no trunk is held" % in_def)
    held_set = set(held)
    new_special = []
    patch_count = 0
    for name, text in special:
        if name in held_set:
            # A special entry names only its port (the root net's PIN clk); the cells'
            # pins come from the regular entry.
            present = connections(text, in_def, name)
            groups = present + [group for group in connections(net_text[name], in_def, name)
                                if group not in present]
            if len(groups) < 2:
                sys.exit("%s: held net %s has %d connections" % (in_def, name, len(groups)))
            head = "    - %s %s" % (name, " ".join("( %s %s )" % group for group in groups))
            first = text[0].strip()[len("- " + name):]
            first = first.split(" + ", 1)
            first = " + " + first[1] if len(first) == 2 else ""
            text = [head + first] + text[1:]
            added = patches(net_text[name], in_def, name)
            if added:
                last = text[-1].rstrip()
                if not last.endswith(" ;") or not re.match(r"^\s*(NEW|\+ ROUTED) ", last):
                    sys.exit("%s: special entry of %s does not end on a wire" % (in_def, name))
                text = text[:-1] + [last[:-2]] + added[:-1] + [added[-1] + " ;"]
                patch_count += len(added)
        new_special.append((name, text))
    new_nets = [(name, text) for name, text in nets if name not in held_set]
    with open(held_def, "w") as handle:
        handle.write(rebuild(lines, spans, new_special, new_nets))
    with open(trunk_entries, "w") as handle:
        for name in held:
            handle.write("\n".join(net_text[name]) + "\n")
    with open(names_file, "w") as handle:
        handle.write("".join(name + "\n" for name in held))
    print("held nets: %d, patches %d, special entries %d, regular entries %d"
          % (len(held), patch_count, len(new_special), len(new_nets)))


def splice(routed_def, trunk_entries, out_def):
    lines, spans = read_sections(routed_def)
    special = entries(lines, *spans["SPECIALNETS"], routed_def, "SPECIALNETS")
    nets = entries(lines, *spans["NETS"], routed_def, "NETS")
    with open(trunk_entries) as handle:
        saved_lines = handle.read().rstrip("\n").split("\n")
    saved = []
    current = None
    for line in saved_lines:
        if current is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                sys.exit("%s: line outside an entry" % trunk_entries)
            current = (match.group(1), [line])
        else:
            current[1].append(line)
        if line.strip().endswith(";"):
            saved.append(current)
            current = None
    if current is not None or not saved:
        sys.exit("%s: no complete entries" % trunk_entries)
    held = {name for name, _ in saved}
    special_names = {name for name, _ in special}
    missing = sorted(held - special_names)
    if missing:
        sys.exit("%s: %d held nets are not special any more, first %s" % (routed_def, len(missing), missing[0]))
    new_special = [(name, text) for name, text in special if name not in held]
    new_nets = [(name, text) for name, text in nets if name not in held] + saved
    with open(out_def, "w") as handle:
        handle.write(rebuild(lines, spans, new_special, new_nets))
    print("trunks put back as routed nets: %d, special entries %d, regular entries %d"
          % (len(saved), len(new_special), len(new_nets)))


def read_guides(path):
    """Guide blocks of a guide file by net name."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    blocks = {}
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            sys.exit("%s: no guide block after %s" % (path, name))
        end = index + 2
        while end < len(lines) and lines[end].strip() != ")":
            end += 1
        if end == len(lines):
            sys.exit("%s: guide block of %s does not end" % (path, name))
        blocks[name] = lines[index:end + 1]
        index = end + 1
    return blocks


def guides(old_guides, new_guides, in_def, out_guides):
    lines, spans = read_sections(in_def)
    nets = entries(lines, *spans["NETS"], in_def, "NETS")
    old = read_guides(old_guides)
    new = read_guides(new_guides)
    out = []
    counts = {"new": 0, "old": 0, "none": 0}
    for name, _ in nets:
        if name in new:
            out.extend(new[name])
            counts["new"] += 1
        elif name in old:
            out.extend(old[name])
            counts["old"] += 1
        else:
            counts["none"] += 1
    missing = sorted(set(new) - {name for name, _ in nets})
    if missing:
        sys.exit("%s: %d routed nets are not in %s, first %s" % (new_guides, len(missing), in_def, missing[0]))
    with open(out_guides, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("guides: %d nets from the ECO, %d from the routing stage, %d without" % (counts["new"], counts["old"], counts["none"]))


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "guides":
        guides(*sys.argv[2:])
    else:
        sys.exit(__doc__)
