# ==============================================================================
# pin_table.py : pin table of the integration notes from the routed DEFs
# ==============================================================================

"""python3 scripts/pin_table.py [--compact] A0.def B0.def [--check DOC]

Prints the table in reStructuredText. With --check, the table between the
'.. pin table begin' and '.. pin table end' comments of DOC must equal it.
With --compact the second layout is c0, the table gives its own places
against a0's, and its markers are '.. compact pin table begin' and end.
"""

import re
import sys
from itertools import groupby

SIDES = ("west", "east", "north", "south")


def side_of(name):
    if name.startswith("chg_"):
        return "west"
    if name.startswith("pick_"):
        return "east"
    if re.match(r"ring_(in|out|shift|commit|busy)", name):
        return "north"
    return "south"


def read_pins(path):
    """{name: (layer, x, y)} of the signal pins, centres in um."""
    units = None
    section = []
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("PINS "):
                for line in def_file:
                    if line.startswith("END PINS"):
                        break
                    section.append(line)
                break
    if units is None or not section:
        sys.exit(f"pin_table: {path} has no UNITS or PINS section")

    pins = {}
    for entry in " ".join(section).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            sys.exit(f"pin_table: {path}: unparsed entry {entry[:60]!r}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", entry)
        if len(shapes) != 1 or len(place) != 1:
            sys.exit(f"pin_table: {path}: pin {name.group(1)} has {len(shapes)} shapes and {len(place)} placements in N")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = map(int, place[0])
        pins[name.group(1).replace("\\", "")] = (
            layer, (x + (int(x0) + int(x1)) / 2) / units, (y + (int(y0) + int(y1)) / 2) / units)
    return pins


def bus_key(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def buses(pins, side):
    """(base, members, layer, pitch) of each bus or single pin on a side, in
    order along the edge; pitch is None for a single pin"""
    along = {"west": 2, "east": 2, "north": 1, "south": 1}[side]
    names = sorted((name for name in pins if side_of(name) == side), key=lambda name: pins[name][along])
    for base, members in groupby(names, key=lambda name: bus_key(name)[0]):
        members = sorted(members, key=lambda name: bus_key(name)[1] or 0)
        layers = {pins[name][0] for name in members}
        if len(layers) != 1:
            sys.exit(f"pin_table: {base} lies on {sorted(layers)}")
        steps = {round(pins[after][along] - pins[before][along], 3) for before, after in zip(members, members[1:])}
        if len(steps) > 1:
            sys.exit(f"pin_table: {base} has pitches {sorted(steps)}")
        yield base, members, layers.pop(), steps.pop() if steps else None


def label_of(base, members):
    first, last = members[0], members[-1]
    return f"{base}[{bus_key(last)[1]}:{bus_key(first)[1]}]" if len(members) > 1 else first


def at(pins, name):
    return f"{pins[name][1]:.2f}, {pins[name][2]:.2f}"


def rows(a0, b0):
    if set(a0) != set(b0):
        sys.exit(f"pin_table: the revisions differ in pins: {sorted(set(a0) ^ set(b0))}")
    table = []
    for side in SIDES:
        for base, members, layer, pitch in buses(a0, side):
            if b0[members[0]][0] != layer:
                sys.exit(f"pin_table: {base} lies on {sorted({layer, b0[members[0]][0]})}")
            for name in members:
                same = a0[name] == b0[name] if side != "north" else a0[name][:2] == b0[name][:2]
                if not same:
                    sys.exit(f"pin_table: {name} ({side}) is at {a0[name]} in a0 and {b0[name]} in b0")
            table.append([
                f"``{label_of(base, members)}``", side, layer,
                at(a0, members[0]), at(a0, members[-1]) if len(members) > 1 else "",
                f"{pitch:.2f}" if pitch is not None else "",
                f"{b0[members[0]][2]:.2f}" if side == "north" else "as a0",
            ])
    return table


def compact_rows(a0, c0):
    if set(a0) != set(c0):
        sys.exit(f"pin_table: a0 and c0 differ in pins: {sorted(set(a0) ^ set(c0))}")
    table = []
    for side in SIDES:
        for base, members, layer, pitch in buses(c0, side):
            first, last = members[0], members[-1]
            if any(a0[name][0] != layer for name in members):
                sys.exit(f"pin_table: {base} lies on other layers in a0 and c0")
            if side == "south":
                if any(a0[name] != c0[name] for name in members):
                    sys.exit(f"pin_table: {base} (south) moves between a0 and c0")
                against = "as a0"
            elif side == "north":
                if any(a0[name][:2] != c0[name][:2] for name in members):
                    sys.exit(f"pin_table: {base} (north) moves in x between a0 and c0")
                against = f"x as a0, a0 y {a0[first][2]:.2f}"
            else:
                against = f"a0 y {a0[first][2]:.2f}" + (f" to {a0[last][2]:.2f}" if len(members) > 1 else "")
            table.append([
                f"``{label_of(base, members)}``", side, layer, at(c0, first), at(c0, last) if len(members) > 1 else "",
                f"{pitch:.2f}" if pitch is not None else "", against,
            ])
    return table


def render(table, head=None):
    head = head or ["Pins", "Side", "Layer", "First bit, a0 (x, y)", "Last bit, a0 (x, y)", "Pitch", "y in b0"]
    widths = [max(len(row[column]) for row in table + [head]) for column in range(len(head))]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return "\n".join([".. table:: Signal pins (centres in um from the lower left corner of the die)", "",
                      rule, line(head), rule, *map(line, table), rule])


def main():
    arguments = sys.argv[1:]
    check = None
    compact = "--compact" in arguments
    if compact:
        arguments.remove("--compact")
    if "--check" in arguments:
        at = arguments.index("--check")
        check = arguments[at + 1]
        del arguments[at:at + 2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    if compact:
        text = render(compact_rows(read_pins(arguments[0]), read_pins(arguments[1])),
                      ["Pins", "Side", "Layer", "First bit, c0 (x, y)", "Last bit, c0 (x, y)", "Pitch", "Against a0"])
    else:
        text = render(rows(read_pins(arguments[0]), read_pins(arguments[1])))
    if check is None:
        print(text)
        return
    marker = "compact pin table" if compact else "pin table"
    with open(check) as doc:
        match = re.search(rf"\.\. {marker} begin\n\n(.*?)\n\n\.\. {marker} end", doc.read(), re.S)
    if not match:
        sys.exit(f"pin_table: {check} has no {marker} between its markers")
    if match.group(1) != text:
        print(text)
        sys.exit(f"pin_table: the table in {check} differs from the DEFs")
    print(f"pin_table: the table in {check} agrees with the DEFs")


if __name__ == "__main__":
    main()
