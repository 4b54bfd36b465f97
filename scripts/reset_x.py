#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

from asap7_models import PLATFORM, cell_models

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
MACRO_MODEL = "rtl/models/fakeregfile_128x64.sv"


def fail(message):
    print(f"FAIL reset_x: {message}")
    sys.exit(1)


def run(command, what):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{what}: " + (result.stderr or result.stdout)[-800:])
    return result.stdout


# Icarus reads neither the RTL's assignment patterns nor its assertions, so
# Yosys elaborates the RTL first (processes only, no mapping) and writes it out
# as plain Verilog. Cells that the wrappers instantiate stay black boxes there
# and take their Liberty models in the simulation.
def elaborate(root, work):
    design = json.load(open(os.path.join(root, "design.json")))
    sources = [os.path.join(root, MACRO_MODEL)] + [os.path.join(root, name) for name in design["files"]]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    commands = []
    for path in sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*")):
        if "SRAM" not in path:
            commands.append(f"read_liberty -lib -ignore_miss_func {path}")
    elaborated = os.path.join(work, "rtl.v")
    commands += [
        f"read_slang --ignore-assertions --keep-hierarchy --top {design['top']} {' '.join(sources)}",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {elaborated}",
    ]
    run(["yosys", "-q", "-p", "; ".join(commands)], "yosys")
    return elaborated, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    if arguments.netlist:
        for path in arguments.netlist:
            if not os.path.isfile(path):
                fail(f"cannot read {path}")
        design = arguments.netlist + [os.path.join(arguments.root, MACRO_MODEL)]
        scanned = arguments.netlist
        what = "netlist"
    else:
        elaborated, scanned = elaborate(arguments.root, arguments.work)
        design = [elaborated]
        what = "RTL"
    try:
        models = cell_models(arguments.work, scanned)
    except RuntimeError as error:
        fail(str(error))

    simulation = os.path.join(arguments.work, "reset_x.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "reset_x_tb", os.path.join(SCRIPTS, "reset_x_tb.v"),
         models, *design], "iverilog")
    output = run(["vvp", "-n", simulation], "vvp")
    open(os.path.join(arguments.work, "reset_x.log"), "w").write(output)

    results = [line for line in output.splitlines() if re.match(r"(PASS|FAIL|X) ", line)]
    for line in results:
        print(f"{line} ({what})")
    done = re.search(r"^DONE (\d+) samples$", output, re.M)
    passed = sum(line.startswith("PASS") for line in results)
    failed = sum(line.startswith("FAIL") for line in results)
    if not done or int(done.group(1)) == 0 or passed + failed != 13:
        fail("the simulation did not finish")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
