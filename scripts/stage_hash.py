#!/usr/bin/env python3
"""Write a stage's input hash to STAMP, touching it only when the hash changes.

make compares the stamp's date with the stage's result, so a stage runs again
when the content of its scripts, sources or settings changes, not their dates.
With --result, a changed hash removes the stage's results, so that a stage
that is stopped leaves none behind. An unchanged hash leaves the stamp and
the results alone, since make has read their dates already, and dates a
source stamp (NAME.src) that changed and changed back as the stamp, so that
make -n does not list the stage again.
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
        stamp_time = stamp.stat().st_mtime_ns
        for name in args.files:
            path = pathlib.Path(name)
            if path.suffix == ".src" and path.stat().st_mtime_ns > stamp_time:
                os.utime(path, ns=(path.stat().st_atime_ns, stamp_time))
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
