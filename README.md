# Honiara-PWO

Honiara-PWO is the inbound posted-write ordering pipeline of a PCIe root complex. It takes posted memory writes
from four x4 root ports, assembles them into 64-byte lines, obtains ownership of each line from the fabric out of
order, and writes the lines to the fabric's 512-bit write channel in the order that PCIe requires (relaxed and
ID-based ordering included). It is built in ASAP7 at a 1.125 GHz fabric clock as two levels: a port partition
`pwo_port`, hardened once and placed four times, and a top `honiara_pwo` with the arbiters, the configuration port
and ten 128x64 two-port macros.

![Placed partition](runs/pwo_port_placed.png)

The placed partition of commit 80bdb51 (121.824 x 61.020 um core): ingress and FIFO in the west, the write queue
in the north and the tracker in the south of the middle columns, the line buffers against the east edge, from
`make pictures-pwo_port`.

## Status

The design is **not signed off**, and no level has been routed to the end. The RTL is frozen at commit 65a702e
(see the specification, section RTL freeze and outlines), with one later change to the top's assertions. The
partition is placed, has its clock tree and a global route with no overflow, and was in detailed routing at
3,405 violations after six passes. The top has been taken through global routing on a partition view written
from the partition's clock-tree database, so its figures are estimates. No whole `signoff run` exists at either
level, and the layout, timing and power items stand in `signoff/pending`.

Figures below come from the run or commit that each row names, and the runs from `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, worst port | at most 4.0 pclk per line | 4.0 | bench `+test=workload` (`bench_pclk_per_line`), 65a702e |
| rate at the covered ownership latency (84 ns) | at most 4.0 pclk per line | 4.0 | bench `+test=latency` (`bench_edge_pclk_per_line`), 65a702e |
| latency of an owned, unblocked line | 2 pclk + 15 fclk (15.34 ns) | 9.66 ns largest, 7.22 ns unloaded | all bench runs, 65a702e |
| bench runs on the RTL | all pass | 12 of 12 at both levels | `make ci`, 80bdb51 |
| bench runs with the RTL's assertions compiled in | all pass | 12 of 12 | `make ci`, 80bdb51 |
| gate-level runs, partition's synthesized netlist | all pass from every start | 12 of 12 from three random starts and all ones | `signoff run --only gatesim`, 6a78a9c |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches (top) | `make bench`, 65a702e |
| mutants, top draw | 26 of 30, 14 of 20 control | pass, one survivor (below) | `make ci`, 80bdb51 |
| mutants, partition draw | 26 of 30, 14 of 20 control | pass | `make ci`, 80bdb51 |
| Murphi models | no error, under 5 minutes | pass, 431,629 states in 13 s and 163,366 in 7 s | `make model`, 0557452 |
| four-state reset | no control output unknown | pass, with the power-up sequence of the integration notes | `make check-reset-x`, 80bdb51 |
| partition cells | about 24,500 planned | 25,979 (`QUEUE_DEPTH` 24) | `make synth-port`, 65a702e |
| top's own cells | about 12,500 planned | 9,430 | `make synth-top`, 65a702e |
| partition outline | 56% at 2:1 | 121.824 x 61.020 um core, 55.9% | `make floorplan-port`, 65a702e |
| top outline | 52% at 1.6:1, partitions as macros | 207.036 x 331.560 um core, 51.9% | `make floorplan-top`, 65a702e |
| partition setup after the tree, SS | no negative slack at sign-off | 0.0 ps fclk and pclk | `make cts-port`, 80bdb51 |
| partition setup at global route, SS | no negative slack at sign-off | fclk -77.9 ps (52 endpoints), pclk 0 | `make global-route-port`, 80bdb51 |
| partition global route overflow | none | 0 (M2 61.0%, M4 48.5% used) | `make global-route-port`, 80bdb51 |
| partition hold-fix cells | under 8% of cell area | 4,948 cells after global route, mostly on scan hops (6.94% after the tree on 65a702e) | `make global-route-port`, 80bdb51 |
| partition skew after the tree, SS | 80 ps per domain | fclk 37.8 ps, pclk 23.2 ps | `make cts-port`, 65a702e |
| partition tree insertion, SS | 250 ps | fclk 250 ps mean, pclk 253 ps mean | `make cts-port`, 65a702e |
| SLVT share | at most 28% | 17.9% partition after the tree | `make check-slvt`, 65a702e |
| cfg_clk insertion at top flops (estimate) | 420 ps | 386 ps after the tree, 403 ps at global route | `runs/honiara_pwo_shift_clock.rst`, 9392ce2 |
| top hold-fix cells (estimate) | under 8% | 7.72% after global route | `runs/honiara_pwo_shift_clock.rst`, 9392ce2 |
| top setup at global route (estimate) | no negative slack at sign-off | fclk -85.7 ps (11 endpoints) | `runs/honiara_pwo_shift_clock.rst`, 9392ce2 |
| routing, DRC, LVS, IR drop, power, sign-off timing | see the specification | not measured | |

## Open

- No level has been routed to the end. The partition's detailed route went from 19,003 violations after its
  first pass to 3,405 after its sixth (14 to 25 minutes a pass on 8 threads) and had not converged
  (`runs/pwo_port_global_route.rst`). Over three quarters of them lie at the east end of the queue and
  tracker bands, mostly end-of-line rules on M2 and M3.
- The top's detailed route on the clock-tree view of the partition stopped in its fourth pass at 910 violations
  (2 h 11 min on 4 threads). Its tree must be set again on the routed partition's views.
- So no whole `signoff run` exists at either level, and no hold, IR drop, power, DRC or LVS figure comes from
  sign-off. Everything it has not passed stands in `signoff/pending`.
- The partition misses setup by 78 ps at global route on the `rel_grant` input and the queue's RFO selection;
  the top by 86 ps on `fab_wr_ready` into the output clock gate and on `fab_req_ready`. Neither has had an ECO.
- Hold-fix cells sit mostly on scan chain hops, at both levels (1,965 of the top's 2,125). The chains are
  stitched by location across clock-gate groups; a chain order that follows the gated clocks has not been tried.
- The partition is placed with its queue in the north and its tracker in the south half of the middle columns.
  A netlist of the same logic that ABC mapped to 26,308 cells overflowed 300 times with the same bands, so the
  result depends on the mapping more than we would like.
- The assertions inside the partition's modules still judge from the first clock edge, because a guard there
  changes the partition's mapping. They are not in its netlist, so no gate-level run sees them.
- Timing repair at the top cuts `axil_phase` from the setup repair because OpenSTA aborts in its required-time
  search where the divider register is both clock and data; the port is timed again in the report.
- One mutant survives in the top draw (the reset value of the flush synchroniser's first flop in `pwo_sync`).
  No input reaches it: after the pclk logic reset ends, `ready` is held low by the enable synchroniser for the
  one cycle in which the two designs differ. The proof did not finish.
- At power-up cfg_clk only starts when the fabric reset ends, so `cfg_rst_n` and the port resets must be released
  at least 24 fclk after `fclk_rst_n` (integration notes). The four-state simulation fails with 12 fclk.
- The bench on the kit's Verilog cell models (UDP clock gates) gives different cycle counts from Liberty-derived
  models, so `make bench-assert` uses the latter, as sign-off's bench does.
- The project's hold-fix check loads the partition's slow view at the fast corner too.
- O2's latency bound still has no spare stage (2 pclk + 15 fclk exactly).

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
Icarus Verilog for the four-state and scan shift simulations, and Debian's `rumur` for `make model`. `build/`
is created by the Makefile and holds every result.

The test command is

    make ci

which runs `make bench` (lock, design, the twelve bench runs and coverage at both levels), `make bench-assert`
(the same runs with the RTL's assertions compiled in), `make check-reset-x` (the four-state reset simulation),
`make mutants`, the partition's flow through global placement, `make early` on both levels,
`make check-floorplan` and the check's own bad-input test, and ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on each and then `make checks` (scan shift,
four-state reset, utilization, channels, clocks, hold-fix area, SLVT share, IR drop share and flat timing).
`make test-checks` and `make test-bench-assert` plant a bad input for each of the project's own checks. Stage
targets run from `synth-port` to `final-port` and `views-port`, and from `synth-top` to `final-top`;
`make power-sources` rewrites the top's bump array in `signoff/honiara_pwo.toml` from its grid, and
`make model` runs the Murphi models.
