#!/usr/bin/env python3
"""A budget table CSV with one port group left out, one slack the timer could not give and one arrival at the
copy's edge missing, for the table's own test."""

import csv
import sys


def main():
    source, target, group, damaged_group = sys.argv[1:5]
    with open(source, newline="") as stream:
        rows = list(csv.reader(stream))
    kept = [row for row in rows if row[0] != group]
    if len(kept) == len(rows):
        sys.exit(f"damage_budget_csv: no {group} rows in {source}")
    hit = next((row for row in kept[1:] if row[0] == damaged_group), None)
    if hit is None:
        sys.exit(f"damage_budget_csv: no {damaged_group} row in {source}")
    hit[kept[0].index("setup_ss_ps")] = "INF"
    hit[kept[0].index("hold_edge_ps")] = ""
    with open(target, "w", newline="") as stream:
        csv.writer(stream).writerows(kept)
    print(f"{target}: {len(rows) - len(kept)} {group} rows left out, {damaged_group} setup slack INF "
          "and no hold arrival at the edge")


if __name__ == "__main__":
    main()
