#!/usr/bin/env python3
"""Four-state simulation of one level from an unknown start: no control output may be unknown after reset."""

import argparse
import pathlib
import subprocess
import sys
import time

import cell_models

BENCHES = {"egs_top": "four_state_top", "egs_part": "four_state_part"}
SRAM_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x32.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--rtl", help="folder of the RTL")
    parser.add_argument("--netlist", action="append", default=[], help="netlist of the level and of its blocks")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    start = time.time()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = BENCHES[args.level]
    here = pathlib.Path(__file__).resolve().parent

    # The kit's clock gate runs in Icarus, so it serves both the RTL and the netlists
    if args.rtl:
        listed = subprocess.run([sys.executable, str(here / "rtl_files.py"), args.level, "--rtl", args.rtl],
                                capture_output=True, text=True)
        if listed.returncode != 0:
            print(f"FAIL  {listed.stderr.strip()}")
            return 1
        sources = listed.stdout.split()
        models = [path for path in cell_models.model_files() if "_SEQ_" in path]
        label = f"RTL in {args.rtl}"
    elif args.netlist:
        sources = args.netlist
        models = [cell_models.write_flavours((work / "flavours.v").resolve()), *cell_models.kit_models(work)]
        label = " and ".join(args.netlist)
    else:
        print("FAIL  name the RTL folder or the netlists")
        return 1
    for path in [*sources, *SRAM_MODELS]:
        if not pathlib.Path(path).is_file():
            print(f"FAIL  {path} does not exist")
            return 1

    files = [str(here / f"{bench}.sv"), *models, *[str(pathlib.Path(path).resolve()) for path in SRAM_MODELS + sources]]
    command = ["iverilog", "-g2012", "-s", bench, "-o", "bench.vvp", *files]
    try:
        built = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
        (work / "compile.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
        if built.returncode != 0:
            errors = [line for line in built.stderr.splitlines() if "error" in line.lower()]
            print(f"FAIL  iverilog can't build {label}, see {work}/compile.log")
            for line in errors[:5]:
                print(f"      {line}")
            return 1
        run = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=work, capture_output=True, text=True, timeout=args.timeout)
        (work / "run.log").write_text(run.stdout + run.stderr)
    except subprocess.TimeoutExpired:
        print(f"FAIL  the simulation of {label} ran past {args.timeout} s")
        return 1

    lines = run.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("FOUR-STATE")]
    unknown = {}
    for line in lines:
        if line.startswith("UNKNOWN "):
            _, name, edge = line.split()
            unknown.setdefault(name, []).append(int(edge))
    for name, edges in unknown.items():
        print(f"FAIL  {name} is unknown after {len(edges)} edges, the first {edges[0]} and the last {edges[-1]}")
    seconds = time.time() - start
    if run.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("FOUR-STATE PASS"):
        print(f"four-state {args.level}: fails on {label} ({verdicts[-1] if verdicts else 'no verdict'}, {seconds:.0f} s)")
        return 1
    print(f"four-state {args.level}: no control output unknown after reset on {label} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
