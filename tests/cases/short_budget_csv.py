#!/usr/bin/env python3
"""A budget table CSV in which one copy's group loses 20 ns of setup slack, more than the shift mode's period, so
that one side of its budget is short, for the table's own test."""

import csv
import sys


def main():
    source, target, group, copy = sys.argv[1:5]
    with open(source, newline="") as stream:
        rows = list(csv.reader(stream))
    header = rows[0]
    hit = next((row for row in rows[1:] if row[0] == group and row[header.index("copy")] == copy), None)
    if hit is None:
        sys.exit(f"short_budget_csv: no {group} row of {copy} in {source}")
    column = header.index("setup_ss_ps")
    hit[column] = f"{float(hit[column]) - 20000:.1f}"
    with open(target, "w", newline="") as stream:
        csv.writer(stream).writerows(rows)
    print(f"{target}: {group} of {copy} has {hit[column]} ps of setup slack")


if __name__ == "__main__":
    main()
