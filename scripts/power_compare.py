#!/usr/bin/env python3
"""Two power breakdowns side by side (tables of scripts/power_breakdown.py): the groups and the
units with each one's total in both, the change and the change as a share of the first's core."""
import argparse
import sys


def tables(path):
    """Every list-table of the file, keyed by the first words of the title line above it."""
    found = {}
    title = None
    rows = None
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if line.startswith(".. list-table::"):
                rows = []
                found[title] = rows
            elif line.startswith("   * - ") and rows is not None:
                rows.append([line[7:]])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[7:])
            elif line and not line.startswith(" "):
                title = line
                rows = None
    return found


def pick(found, start, path):
    for title, rows in found.items():
        if title and title.startswith(start):
            return {row[0]: row for row in rows[1:]}
    sys.exit("FAIL %s: no table '%s'" % (path, start))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    arguments = parser.parse_args()
    first, second = tables(arguments.before), tables(arguments.after)
    out = []
    for start, column in (("Power by group", 4), ("Power by unit", 3)):
        a, b = pick(first, start, arguments.before), pick(second, start, arguments.after)
        core = float(a["core (all but the pads)"][4]) if start == "Power by group" else None
        if core is None:
            core = float(pick(first, "Power by group", arguments.before)["core (all but the pads)"][4])
        out.append("%s, typical corner, in mW: %s and %s" % (start, arguments.names[0], arguments.names[1]))
        out.append("")
        out.append(".. list-table::")
        out.append("   :header-rows: 1")
        out.append("")
        for cell in ["", arguments.names[0], arguments.names[1], "change", "change, share of the core"]:
            out.append(("   * - " if cell == "" else "     - ") + (cell or start.split()[-1]))
        keys = list(a) + [key for key in b if key not in a]
        for key in keys:
            value_a = float(a[key][column]) if key in a and a[key][column] else 0.0
            value_b = float(b[key][column]) if key in b and b[key][column] else 0.0
            out.append("   * - " + key)
            out.append("     - %.3f" % value_a)
            out.append("     - %.3f" % value_b)
            out.append("     - %+.3f" % (value_b - value_a))
            out.append("     - %+.1f%%" % (100.0 * (value_b - value_a) / core))
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
