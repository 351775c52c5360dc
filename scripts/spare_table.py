# ==============================================================================
# spare_table.py : spare-group table of the integration notes
# ==============================================================================

"""python3 scripts/spare_table.py A0.def [B0.def] [--check DOC [MARKER]]

Prints the table of spare-cell groups in reStructuredText, with the centre of
each group's cells in each layout given, named by the revision folder that
holds its DEF. With --check, the table between the
'.. MARKER begin' and '.. MARKER end' comments of DOC must equal it. MARKER
is 'spare table' unless given.
"""

import os
import re
import sys


def read_placements(path):
    """({component: (x, y)} of a DEF's placed components in database
    units, database units per um or None)"""
    units = None
    places = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places, units


def group_centres(places, units, path):
    """{group: (x, y, cells)} of read_placements' result, centres of the
    cells' origins in um."""
    groups = {}
    for name, (x, y) in places.items():
        match = re.match(r"spare_(r\d+c\d+|gap_[ns])_\S", name)
        if match:
            groups.setdefault(match.group(1), []).append((x, y))
    if units is None:
        sys.exit(f"spare_table: {path} has no UNITS line")
    if not groups:
        sys.exit(f"spare_table: {path} holds no spare cell")
    return {group: (sum(x for x, _ in cells) / len(cells) / units,
                    sum(y for _, y in cells) / len(cells) / units, len(cells))
            for group, cells in groups.items()}


def read_groups(path):
    """{group: (x, y, cells)} of a DEF's spare groups"""
    return group_centres(*read_placements(path), path)


def order(group):
    match = re.match(r"r(\d+)c(\d+)", group)
    return (0, int(match.group(1)), int(match.group(2))) if match else (1, 0, group)


def table(layouts):
    """layouts: [(revision, groups)], one or two"""
    names = [name for name, _ in layouts]
    first = layouts[0][1]
    for _, other in layouts[1:]:
        if sorted(first) != sorted(other):
            sys.exit("spare_table: the layouts hold different groups")
    rows = []
    for group in sorted(first, key=order):
        counts = {groups[group][2] for _, groups in layouts}
        if len(counts) != 1:
            sys.exit(f"spare_table: group {group} differs in size between the layouts")
        rows.append((f"``spare_{group}_``", str(first[group][2]))
                    + tuple(f"{groups[group][0]:,.1f}, {groups[group][1]:,.1f}" for _, groups in layouts))
    header = ("Group prefix", "Cells") + tuple(f"{name} centre (um)" for name in names)
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [".. table:: Spare-cell groups (centres from the lower left corner of the die)", "", rule,
             "   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    arguments = sys.argv[1:]
    check = []
    if "--check" in arguments:
        check = arguments[arguments.index("--check") + 1:]
        arguments = arguments[:arguments.index("--check")]
        if len(check) not in (1, 2):
            sys.exit(__doc__)
    if len(arguments) not in (1, 2):
        sys.exit(__doc__)
    marker_name = check[1] if len(check) == 2 else "spare table"
    marker = re.escape(marker_name)
    text = table([(os.path.basename(os.path.dirname(os.path.abspath(path))), read_groups(path)) for path in arguments])
    if not check:
        sys.stdout.write(text)
        return
    document = open(check[0]).read()
    match = re.search(rf"\.\. {marker} begin\n\n(.*?)\n\.\. {marker} end", document, re.S)
    if not match:
        sys.exit(f"spare_table: {check[0]} has no markers for the {marker_name}")
    if match.group(1) != text:
        sys.exit(f"spare_table: the table in {check[0]} differs from the layouts")
    print("spare_table: the table matches the layouts")


if __name__ == "__main__":
    main()
