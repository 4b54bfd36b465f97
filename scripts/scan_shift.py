#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from asap7_models import cell_models

EXTRA_CYCLES = 64


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit():
            fail(f"{path}: unreadable line '{line}'")
        chains.append((int(fields[0]), fields[1], int(fields[2])))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def top_ports(netlist, module):
    text = open(netlist).read()
    start = re.search(rf"^module {module}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist} has no module {module}")
    end = text.index("endmodule", start.end())
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              text[start.end():end], re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    return ports


def testbench(module, ports, chains, clocks):
    total = len(chains)
    longest = max(length for _, _, length in chains)
    cycles = longest + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {module} dut (\n    {connections});")
    lines += [
        "  reg shift_clock = 0;",
        f"  reg pattern [0:{total - 1}][0:{cycles - 1}];",
        f"  integer length [0:{total - 1}];",
        f"  integer port [0:{total - 1}];",
        f"  integer errors [0:{total - 1}];",
        "  integer cycle, chain, failures;",
        "  integer seed = 1;",
        "  reg expected;",
        "  always #5 shift_clock = ~shift_clock;",
    ]
    for name in clocks:
        lines.append(f"  always @(shift_clock) {name} = shift_clock;")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction != "input" or name in clocks:
            continue
        value = "'1" if name in ("scan_en", "scan_mode") or name.endswith("_rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    for index, (bit, _, size) in enumerate(chains):
        lines.append(f"    port[{index}] = {bit}; length[{index}] = {size}; errors[{index}] = 0;")
    lines += [
        f"    for (chain = 0; chain < {total}; chain = chain + 1)",
        f"      for (cycle = 0; cycle < {cycles}; cycle = cycle + 1)",
        "        pattern[chain][cycle] = $random(seed);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge shift_clock);",
        f"      for (chain = 0; chain < {total}; chain = chain + 1) begin",
        "        if (cycle >= length[chain] && cycle < length[chain] + " + str(EXTRA_CYCLES) + ") begin",
        "          expected = pattern[chain][cycle - length[chain]] ^ (length[chain] % 2);",
        "          if (scan_out[port[chain]] !== expected)",
        "            errors[chain] = errors[chain] + 1;",
        "        end",
        "        scan_in[port[chain]] = pattern[chain][cycle];",
        "      end",
        "    end",
        "    failures = 0;",
        f"    for (chain = 0; chain < {total}; chain = chain + 1)",
        "      if (errors[chain] == 0)",
        "        $display(\"PASS chain %0d shifts %0d bits through %0d flops\", port[chain], "
        + str(EXTRA_CYCLES) + ", length[chain]);",
        "      else begin",
        "        $display(\"FAIL chain %0d: %0d of " + str(EXTRA_CYCLES)
        + " bits wrong after %0d flops\", port[chain], errors[chain], length[chain]);",
        "        failures = failures + 1;",
        "      end",
        "    $display(\"DONE %0d chains, %0d failed\", " + str(total) + ", failures);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.models:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    os.makedirs(arguments.work, exist_ok=True)
    chains = read_chains(arguments.chains)
    ports = top_ports(arguments.netlist[0], arguments.module)
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in ports:
            fail(f"{arguments.module} has no port {name}")

    # In shift the top muxes scan_clk onto every root. A partition alone gets
    # the shift clock on both of its clock pins.
    clocks = ["scan_clk"] if "scan_clk" in ports else [name for name in ("fclk", "pclk") if name in ports]

    try:
        models = cell_models(arguments.work, arguments.netlist)
    except RuntimeError as error:
        fail(str(error))
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    with open(bench, "w") as out:
        out.write(testbench(arguments.module, ports, chains, clocks))

    simulation = os.path.join(arguments.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", bench, models,
                       *arguments.models, *arguments.netlist]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        fail("iverilog: " + result.stderr[-800:])
    result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
    output = result.stdout
    open(os.path.join(arguments.work, "scan_shift.log"), "w").write(output + result.stderr)
    lines = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL", "DONE"))]
    for line in lines:
        print(line)
    done = re.search(r"^DONE (\d+) chains, (\d+) failed$", output, re.M)
    if result.returncode != 0 or not done or int(done.group(1)) != len(chains):
        fail("the simulation did not finish")
    if int(done.group(2)) > 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
