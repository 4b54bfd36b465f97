# Honiara-PWO

Honiara-PWO is the inbound posted-write ordering pipeline of a PCIe root complex. It takes posted memory writes
from four x4 root ports, assembles them into 64-byte lines, obtains ownership of each line from the fabric out of
order, and writes the lines to the fabric's 512-bit write channel in the order that PCIe requires (relaxed and
ID-based ordering included). It is built in ASAP7 at a 1.125 GHz fabric clock as two levels: a port partition
`pwo_port`, hardened once and placed four times, and a top `honiara_pwo` with the arbiters, the configuration port
and ten 128x64 two-port macros.

![Placed top](runs/honiara_pwo_placed.png)

The placed top (203.3 x 325.6 um core): the four partitions in a column on the west edge, the eight data
macros in one column and the two entry macros east of them, from `make pictures-honiara_pwo`.

## Status

The design is **not signed off**. The RTL, testbench, protocol models, constraints and the flow through
detailed placement exist for both levels. Clock tree, scan stitching, routing, GDS, the hand-off views beyond
the placed abstract, and a whole `signoff run` at either level have not been run yet.

Figures below come from commit 93fe9a3 unless a row names another, and from the run records in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, worst port | at most 4.0 pclk per line | 4.0 | bench `+test=workload` (`bench_pclk_per_line`) |
| rate at the covered ownership latency (84 ns) | at most 4.0 pclk per line | 4.0 | bench `+test=latency` (`bench_edge_pclk_per_line`) |
| latency of an owned, unblocked line | 2 pclk + 15 fclk (15.34 ns) | 9.82 ns largest over the runs, 7.21 ns unloaded | all bench runs |
| bench runs on the RTL | all pass | 12 of 12 | `make bench` |
| mutants, top draw | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (commit 34d29fb) | `make mutants` |
| mutants, partition draw | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (commit 34d29fb) | `make mutants` |
| Murphi models | no error, under 5 minutes | pass, 32 s and 198 s on 4 threads | `make model` |
| partition cells | about 24,500 planned | 24,629 (`QUEUE_DEPTH` 24; 31,366 at 32) | `make synth-port` |
| top's own cells | about 12,500 planned | 9,313 | `make synth-top` |
| partition outline | 56% at 2:1 | 118.9 x 59.9 um core, 55.5% | `make floorplan-port` |
| top outline | 52% at 1.6:1, partitions as macros | 203.3 x 325.6 um core, 51.9% | `make floorplan-top` |
| partition setup after placement, SS | fclk WNS no worse than -45 ps, pclk -50 ps | fclk 0 ps, pclk 0 ps | `make place-port` |
| top setup after placement, SS | fclk WNS no worse than -45 ps, pclk -50 ps | fclk 0 ps, pclk0-3 0 ps; cfg_clk -139 ps at `axil_phase` | `make place-top` |
| SLVT share | at most 28% | 25.3% partition, 24.4% top, at synthesis | synthesis reports |
| early sign-off, both levels | SIGNOFF PARTIAL, no failure | pass | `make early` |
| floorplan and scan targets | every item | pass at both levels | `make check-floorplan` |
| clock tree, skew, insertion, hold, IR drop, DRC, LVS | see the specification | not run | |

## Open

- No clock tree, scan stitching, routing or GDS yet, so no whole `signoff run`, no hold, skew, IR drop, DRC or
  LVS figure, and no hold-fix area report.
- `axil_phase` misses its 700 ps AXI4-Lite budget by about 150 ps at placement with ideal clocks. The fix in the
  plan (the divider clocked about 200 ps ahead of cfg_clk's leaves) needs the clock tree.
- Timing repair at the top aborts inside OpenSTA's required-time search while `axil_phase` (driven by the cfg_clk
  divider register, a clock that is also data) is timed. The flow cuts that port from the repair session only and
  times it again in the report. Timing-driven global placement of the top aborts the same way, so the top is placed
  for wire length.
- Routability-driven placement of the top diverged (GPL-0305) after inflating the top's cells by 324%, so the top
  is placed without it. A bounded global route for the congestion map shows no overflow at either level (one
  gcell at the partition), but neither level has been routed.
- The latency bound has no spare stage left for the O2 burst (2 pclk + 15 fclk exactly), since the line-write
  grant is registered ahead of the macro write.
- During an fclk reset alone the cfg_clk divider stops and `axil_phase` stays high, so the AXI4-Lite master must
  be idle across it (stated in the integration notes). The readies are not gated by the fclk reset.
- Two mutant survivors have no test: in the partition draw, the line buffer's offer register reloading while a
  line waits (it only re-evaluates the early-release flag, so lines of different ports leave sooner, in an order
  that is free), and in the top draw, the tracker's new-row enable stuck at 1 (believed equivalent, since it
  rewrites the newest row with the same bits; the proof did not finish).
- The partition's `rel_grant` and `line_accept` inputs reach the release selection in one cycle behind a 200 ps
  budget; the top meets it with 3.9 ps to spare after placement, before any clock tree.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our model of `fakeregfile_128x64` |
| `tb/` | the reference model (`pwo_ref_pkg.sv`) and the top-level testbench |
| `model/` | Murphi models of the ordering protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the Tcl stages after synthesis |
| `scripts/`, `tests/` | the floorplan and scan check and its bad-input test |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Building and testing

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator,
and Debian's `rumur` for `make model`. `build/` is created by the Makefile and holds every result.

The test command is

    make ci

which runs `make bench` (lock, design and the twelve bench runs at both levels), `make mutants`,
the partition's flow through global placement, `make early` on both levels, `make check-floorplan`
and the check's own bad-input test, and ends with a line `ci: N passed, N failed`.

Other targets: `make place-port`, `make place-top` (every stage in between has its own target),
`make views-port`, `make pictures-pwo_port`, `make model`.
