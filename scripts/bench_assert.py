#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from asap7_models import cell_models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the level")
    parser.add_argument("--root", default=".", help="folder that the design's paths start from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", help="run only the plusargs entry that contains this text")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run in place of the design's runs")
    parser.add_argument("--parameter", action="append", default=[], metavar="MODULE.NAME=VALUE",
                        help="default of a parameter below the bench's top")
    parser.add_argument("--random-starts", type=int, default=0, metavar="COUNT",
                        help="run each entry from this many random power-up states")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((root / args.design).read_text())
    bench = design["bench"]

    # BUILD
    # The sign-off bench is built without --assert, so the RTL's assert property
    # statements are evaluated only here.
    sources = [str(root / name) for name in design["files"] + bench["files"]]

    # Verilator's -G reaches only the top, so a parameter further down is set in a copy of its module's file.
    for setting in args.parameter:
        match = re.fullmatch(r"(\w+)\.(\w+)=(\w+)", setting)
        if not match:
            print(f"FAIL parameter {setting}: not MODULE.NAME=VALUE")
            return 1
        module, name, value = match.groups()
        holders = [index for index, source in enumerate(sources)
                   if re.search(rf"^\s*module\s+{module}\b", Path(source).read_text(), re.M)]
        if len(holders) != 1:
            print(f"FAIL parameter {setting}: module {module} found in {len(holders)} files")
            return 1
        source = Path(sources[holders[0]])
        text, count = re.subn(rf"(\bparameter\s+(?:int\s+)?{name}\s*=\s*)\w+", rf"\g<1>{value}", source.read_text())
        if count != 1:
            print(f"FAIL parameter {setting}: {count} declarations of {name} in {source.name}")
            return 1
        copy = out / "parameters" / source.name
        copy.parent.mkdir(exist_ok=True)
        copy.write_text(text)
        sources[holders[0]] = str(copy)
        print(f"{module}.{name} = {value}")

    # Kit cells behind the wrappers take models from Liberty, as in sign-off's bench.
    models = [str(root / "rtl" / "models" / "fakeregfile_128x64.sv"), cell_models(str(out), sources)]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               *(["--x-initial", "unique", "--x-assign", "unique"] if args.random_starts else []),
               "--top-module", bench["top"], "--Mdir", str(out / "obj"),
               "-j", str(args.threads), *models, *sources]
    with open(out / "build.log", "w") as log:
        built = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"FAIL build: see {out / 'build.log'}")
        return 1

    # RUNS
    period = design["clocks"][0]["period_ns"]
    program = out / "obj" / f"V{bench['top']}"
    failed = 0
    runs = [entry for entry in args.run or bench["plusargs"] if not args.only or args.only in entry]
    if not runs:
        print(f"FAIL no run matches {args.only}")
        return 1
    # Each random start is its own run, with every flop and memory at a random value from its seed.
    if args.random_starts:
        runs = [f"{entry} +verilator+rand+reset+2 +verilator+seed+{start}"
                for entry in runs for start in range(1, args.random_starts + 1)]
    for entry in runs:
        name = ",".join(word.lstrip("+").replace("verilator+rand+reset+2", "random").replace("verilator+seed+", "start=")
                        for word in entry.split())
        log_path = out / f"{name}.log"
        with open(log_path, "w") as log:
            done = subprocess.run([str(program), *entry.split(), f"+period_ns={period}"], cwd=root,
                                  stdout=log, stderr=subprocess.STDOUT, timeout=600)
        text = log_path.read_text(errors="replace")
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        assertion = re.search(r"^.*(Assertion failed|%Error).*$", text, re.M)
        if done.returncode != 0 or assertion or "BENCH FAIL" in text or not lines or lines[-1].strip() != "BENCH PASS":
            reason = assertion[0] if assertion else f"exit {done.returncode}, last line {lines[-1] if lines else 'none'}"
            print(f"FAIL {name}: {reason.strip()[:300]}")
            failed += 1
        else:
            print(f"PASS {name}")
    print(f"bench with assertions: {len(runs) - failed} of {len(runs)} runs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
