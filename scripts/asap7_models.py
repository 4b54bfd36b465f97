import glob
import os
import re
import subprocess

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# The Liberty ICG is a clock_gating_integrated_cell, which read_liberty leaves
# out. The latch is written with a blocking assignment, so that a gated clock
# edge lands in the same scheduling region as a free one and no chain hop races.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(work, netlists):
    models = os.path.join(work, "cells.v")
    commands = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*"))
            if not found:
                raise RuntimeError(f"no {group} {flavour} Liberty under {PLATFORM}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    commands.append(f"write_verilog -noattr {models}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("yosys could not write the cell models: " + result.stderr[-400:])

    defined = set(re.findall(r"^module (\S+?)\s*\(", open(models).read(), re.M))
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_\w+|TAPCELL\w*)\s", open(netlist).read(), re.M))
    with open(models, "a") as out:
        for name in sorted(used - defined):
            if name.startswith("ICG"):
                out.write(ICG_MODEL.format(name=name))
            else:
                out.write(f"module {name} ();\nendmodule\n")
    return models
