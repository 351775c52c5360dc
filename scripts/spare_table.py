# ==============================================================================
# spare_table.py : spare-group table of the integration notes
# ==============================================================================

"""python3 scripts/spare_table.py A0.def B0.def [--check DOC [MARKER]]

Prints the table of spare-cell groups in reStructuredText, with the centre of
each group's cells in both revisions. With --check, the table between the
'.. MARKER begin' and '.. MARKER end' comments of DOC must equal it. MARKER
is 'spare table' unless given.
"""

import re
import sys


def read_groups(path):
    """{group: (x, y, cells)}, centres of the cells' origins in um."""
    units = None
    groups = {}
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
                match = re.match(r"\s*-\s+spare_(r\d+c\d+|gap_[ns])_\S+\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    group, x, y = match.group(1), int(match.group(2)), int(match.group(3))
                    groups.setdefault(group, []).append((x, y))
    if units is None:
        sys.exit(f"spare_table: {path} has no UNITS line")
    if not groups:
        sys.exit(f"spare_table: {path} holds no spare cell")
    return {group: (sum(x for x, _ in cells) / len(cells) / units,
                    sum(y for _, y in cells) / len(cells) / units, len(cells))
            for group, cells in groups.items()}


def order(group):
    match = re.match(r"r(\d+)c(\d+)", group)
    return (0, int(match.group(1)), int(match.group(2))) if match else (1, 0, group)


def table(first, second):
    if sorted(first) != sorted(second):
        sys.exit("spare_table: the two layouts hold different groups")
    rows = []
    for group in sorted(first, key=order):
        x0, y0, count0 = first[group]
        x1, y1, count1 = second[group]
        if count0 != count1:
            sys.exit(f"spare_table: group {group} differs in size between the layouts")
        rows.append((f"``spare_{group}_``", str(count0), f"{x0:,.1f}, {y0:,.1f}", f"{x1:,.1f}, {y1:,.1f}"))
    header = ("Group prefix", "Cells", "a0 centre (um)", "b0 centre (um)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [".. table:: Spare-cell groups (centres from the lower left corner of the die)", "", rule,
             "   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (3, 5, 6) or (len(sys.argv) >= 5 and sys.argv[3] != "--check"):
        sys.exit(__doc__)
    marker = re.escape(sys.argv[5] if len(sys.argv) == 6 else "spare table")
    text = table(read_groups(sys.argv[1]), read_groups(sys.argv[2]))
    if len(sys.argv) == 3:
        sys.stdout.write(text)
        return
    document = open(sys.argv[4]).read()
    match = re.search(rf"\.\. {marker} begin\n\n(.*?)\n\.\. {marker} end", document, re.S)
    if not match:
        sys.exit(f"spare_table: {sys.argv[4]} has no markers for the {sys.argv[5] if len(sys.argv) == 6 else 'spare table'}")
    if match.group(1) != text:
        sys.exit(f"spare_table: the table in {sys.argv[4]} differs from the layouts")
    print("spare_table: the table matches the layouts")


main()
