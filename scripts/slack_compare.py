"""Compare two endpoint slack lists of level_timing.tcl, item by item."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path


def read_items(path):
    """{(delay, role, clock, pin): [slack text]} and the problems met reading it."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, [f"{path}: {error.strerror}"]
    if not lines or not lines[-1].startswith("end of "):
        return None, [f"{path}: no closing line, so the session did not finish"]
    items = defaultdict(list)
    problems = []
    for line in lines[:-1]:
        fields = line.rsplit(" ", 1)
        key = tuple(fields[0].split(" ", 3))
        if len(fields) != 2 or len(key) != 4 or key[0] not in ("max", "min"):
            problems.append(f"{path}: unparsed line '{line}'")
            continue
        items[key].append(fields[1])
    count = sum(len(values) for values in items.values())
    if lines[-1] != f"end of {count} items":
        problems.append(f"{path}: '{lines[-1]}' but {count} items read")
    if not count:
        problems.append(f"{path}: no timed endpoint")
    return items, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="slacks with the flow's SDC")
    parser.add_argument("delivered", help="slacks with the delivered SDC")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    reference, problems = read_items(args.reference)
    delivered, more = read_items(args.delivered)
    problems += more
    differences = []
    if reference is not None and delivered is not None:
        for key in sorted(set(reference) | set(delivered)):
            expected = sorted(reference.get(key, []))
            found = sorted(delivered.get(key, []))
            if expected != found:
                differences.append(f"{' '.join(key)}: {' '.join(expected) or 'missing'} with the flow's SDC, "
                                   f"{' '.join(found) or 'missing'} with the delivered one")

    label = f"{args.label}: " if args.label else ""
    for problem in problems:
        print(f"FAIL  {label}{problem}")
    for difference in differences[:20]:
        print(f"FAIL  {label}{difference}")
    if differences:
        print(f"FAIL  {label}{len(differences)} of {len(set(reference) | set(delivered))} items differ")
    if problems or differences:
        sys.exit(1)
    slacks = defaultdict(list)
    for (delay, _, _, _), values in reference.items():
        slacks[delay] += [float(value) for value in values]
    print(f"{label}{sum(len(values) for values in slacks.values())} items equal, "
          f"worst setup {min(slacks['max'], default=float('nan')):.1f} ps, "
          f"worst hold {min(slacks['min'], default=float('nan')):.1f} ps")


if __name__ == "__main__":
    main()
