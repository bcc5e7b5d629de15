#!/usr/bin/env python3
"""Write a stage's input hash to STAMP, touching it only when the hash changes.

make compares the stamp's date with the stage's result, so a stage runs again
when the content of its scripts, sources or settings changes, not their dates.
With --result, a changed hash removes the stage's results, so that a stage
that is stopped leaves none behind, and an unchanged hash makes the stamp
and then the existing results current in date as well, so that make -n does
not list the stage.
"""

import argparse
import hashlib
import os
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--result", action="append", default=[], metavar="FILE")
    args = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for name in sorted(set(args.files)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage_hash: missing input {name}")
        file_hash = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_hash}  {name}")
    for setting in sorted(args.setting):
        lines.append(f"setting {setting}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        results = [pathlib.Path(name) for name in args.result]
        if results and all(result.is_file() for result in results):
            os.utime(stamp)
            for result in results:
                os.utime(result)
        return
    for name in args.result:
        pathlib.Path(name).unlink(missing_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = stamp.with_suffix(".tmp")
    temporary.write_text(text)
    os.replace(temporary, stamp)
    print(f"stage_hash: {stamp} changed")


if __name__ == "__main__":
    main()
