# Honiara-PWO

Honiara-PWO is the inbound posted-write ordering pipeline of a PCIe root complex. It takes posted memory writes
from four x4 root ports, assembles them into 64-byte lines, obtains ownership of each line from the fabric out of
order, and writes the lines to the fabric's 512-bit write channel in the order that PCIe requires (relaxed and
ID-based ordering included). It is built in ASAP7 at a 1.125 GHz fabric clock as two levels: a port partition
`pwo_port`, hardened once and placed four times, and a top `honiara_pwo` with the arbiters, the configuration port
and ten 128x64 two-port macros.

![Routed partition](runs/pwo_port_routed.png)

The routed partition of commit c1c5c3f (121.824 x 61.020 um core), from `make routed-pictures-pwo_port`. Ingress
and FIFO lie in the west, the write queue in the north and the tracker in the south of the middle columns, and
the line buffers against the east edge. M5 (red) carries the queue-to-tracker nets north to south.

## Status

The design is **not signed off**. The RTL was frozen at commit 65a702e (see the specification, section RTL
freeze and outlines). Since then the top's and the partition's assertions wait for a reset of their own domain
(b861eff, which makes ABC map the partition to 26,308 cells instead of 25,979), and each partition takes its
fabric reset from its own copy of the last reset delay flop, placed beside its pin (629bd3f).

- The routed databases are still those of the frozen netlist: the partition of commit c1c5c3f, whose route
  stopped after six passes at 3,405 router markers in one 20 um square, and the top of c4bec4e, routed clean on
  that partition's views. Their sign-off runs failed on the items in `signoff/pending`.
- The partition's square holds the tracker's selection logic over the age order at 24 signal pins per um2
  against a median of 13. Placement padding, wider bands, the matrix moved into the tracker band and global
  routing told about the square all failed (`runs/pwo_port_routability.rst`). The guarded netlist, built with
  the committed flow, placed with 14 % more wire and its first global route ended with 629 overflows, so that
  run stopped before detailed routing. Three routability attempts are spent, and the fix left is fewer wires in
  the selection logic, an architecture change that has not been made.
- The top's clock tree, slew repair and `axil_phase` chain were reworked, and global route with them shows 637
  hold cells against 2,115 on c4bec4e (`runs/honiara_pwo_global_route.rst`).
- The top's grid was rebuilt for its static drop: 1.53 % (VDD) and 1.56 % (VSS) in the project's estimate on the
  routed top's database, against 3.21 % and 7.20 % at sign-off (`runs/honiara_pwo_ir.rst`). The grid, the
  tree and the reset copies have not been routed.
- Flat timing was misread by its own script, which timed port budgets from the ideal clock edge. With that
  fixed, fclk hold passes and the setup miss falls from 501 to 288 ps (`runs/flat_timing.rst`).

Every miss stands in `signoff/pending` with its figure. The flow's hashes mark both levels' routed databases as
stale (scan chains by clock gate, the guarded netlist), so the next build starts again from synthesis.

Figures below come from the run or commit that each row names, and the runs from `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, worst port | at most 4.0 pclk per line | 4.0 | bench `+test=workload` (`bench_pclk_per_line`), 65a702e |
| rate at the covered ownership latency (84 ns) | at most 4.0 pclk per line | 4.0 | bench `+test=latency` (`bench_edge_pclk_per_line`), 65a702e |
| latency of a line owned at its last beat | 2 pclk + 15 fclk (15.34 ns) | 12.38 ns largest, 7.22 ns unloaded | all bench runs, b6143d3 |
| latency of a line owned after its last beat, from its grant | 2 pclk + 15 fclk (15.34 ns) | miss: 71 of 2,225 lines in 5 runs, 43.56 ns largest; O2's ninth lines 5.33 ns | all bench runs, b6143d3 |
| bench runs on the RTL | all pass | 7 of 12 at both levels (15 of 20 items top, 11 of 16 partition), five open on the latency bound | `make bench`, b6143d3 |
| bench runs with the RTL's assertions compiled in | all pass | 7 of 12, the same five; no assertion fails | `make bench-assert`, b6143d3 |
| gate-level runs, partition | all pass from every start | 24 of 24 on the synthesized and the routed netlist | `signoff run --only gatesim`, c9e3ffb on the c1c5c3f route |
| gate-level runs, top | all pass from every start | 24 of 24 on the synthesized and the routed netlist | `signoff run --only gatesim`, b861eff on the c4bec4e route |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches (top) | `make bench`, 65a702e |
| mutants, top draw | 26 of 30, 14 of 20 control | pass, 29 of 30 and 20 of 20, one survivor (below) | `signoff run --only mutants`, b861eff |
| mutants, partition draw | 26 of 30, 14 of 20 control | pass, 30 of 30 and 20 of 20 | `make ci`, 292f81f |
| Murphi models | no error, under 5 minutes | pass, 431,629 states in 18 s and 163,366 in 10 s | `make model`, 1cce4ea |
| four-state reset | no control output unknown | pass, 13 of 13 outputs known in 3,382 samples | `make check-reset-x`, 1cce4ea |
| partition cells | about 24,500 planned | 26,308 (`QUEUE_DEPTH` 24); 25,979 frozen | `make synth-port`, b861eff |
| top's own cells | about 12,500 planned | 9,430 | `make synth-top`, 65a702e |
| partition outline | 56% at 2:1 | 121.824 x 61.020 um core, 55.9% | `make floorplan-port`, 65a702e |
| top outline | 52% at 1.6:1, partitions as macros | 207.036 x 331.560 um core, 51.9% | `make floorplan-top`, 65a702e |
| partition detailed route | no violation | 3,405 router markers after 6 passes, 3,141 in one 20 um square | `make route-port`, c1c5c3f |
| partition global route, guarded netlist | no overflow | 629 overflows after the first route (M2 78.1%, M3 75.9%), stopped | `make route-port`, b861eff |
| partition hold cells, chains by clock gate | under 8% of cell area | 602 cells after global route, against 4,942 with the old order | scratch build of the frozen netlist, 629bd3f (`runs/runs.rst`) |
| partition setup, sign-off, SS | no negative slack | -104.0 ps, 199 endpoints (fclk), pclk met | `signoff run`, c1c5c3f |
| partition hold, sign-off, FF | no negative slack | -1.1 ps func, -2.4 ps shift | `signoff run`, c1c5c3f |
| partition DRC and LVS | clean | 80 deck markers in 36 of 91 windows, 61 shorts, all in the square above | `signoff run`, c1c5c3f |
| partition static IR drop and power | within its share | pass, 8.43 mW | `signoff run`, c1c5c3f |
| partition hold-fix cells | under 8% of cell area | 7.30% (needed 2.99% func FF, 2.81% shift FF) | `make checks`, c1c5c3f |
| partition skew, routed, SS | 80 ps per domain | fclk 93.3 ps (miss), pclk 17.4 ps | `make checks`, c1c5c3f |
| top detailed route | no violation | 0 after 6 passes | `make route-top`, c4bec4e |
| top setup, sign-off, SS | no negative slack | fclk -159.2 ps (44 endpoints), `axil_phase` -243.1 ps | `signoff run`, c4bec4e route with the final stage of 6f15a29 |
| top hold, sign-off, FF | no negative slack | -5.6 ps func, -7.6 ps shift | `signoff run`, same |
| top static IR drop | within the top's 2% share | VDD 3.21%, VSS 7.20% (miss); 1.53% and 1.56% estimated for the grid of this commit | `signoff run`, same; estimate in `runs/honiara_pwo_ir.rst` |
| top LVS | clean | one VDD-VSS short, inside the partition's unfinished square | `signoff run`, same |
| top DRC | clean | 106 deck markers in 143 of 714 windows, in the same 5 rules as the partition's | `signoff run --only drc`, same |
| top hold-fix cells | under 8% | 7.74% (needed 4.53% func FF, 4.69% shift FF) | `make checks`, same |
| cfg_clk insertion at top flops, SS | 420 ps | 403.7 ps, skew 15.8 ps | `make checks`, same |
| top skew at its own flops, SS | 80 ps per domain | fclk 79.4 ps, pclk and cfg_clk pass | `make check-clocks`, 563172e on the same databases |
| insertion at partition flops from the top pins | 600 ps | fclk 578.5 ps, pclk 292 to 295 ps | `make check-flat-timing`, same |
| skew across the hierarchy | 100 ps | fclk 144.5 ps (miss), pclk passes | `make check-flat-timing`, 2d0a249 on the same databases |
| flat timing, SS | no negative slack | func fclk setup -288.3 ps (miss), hold +7.3 ps, pclk hold +24.7 ps; shift hold -30.3 ps, -75.1 ps at FF (miss) | `make check-flat-timing`, 48790ab on the same databases |
| SLVT share | at most 28% | 18.3% partition, 18.7% top | `make check-slvt`, same |
| utilization | 56% and 52% at the floorplan | 55.9% and 51.9% at the floorplan, 66.4% and 52.6% routed | `make check-utilization`, same |
| channels | at most 12 um | 11.99 um | `make check-channels`, same |
| scan shift | every chain shifts | 8 partition and 36 top chains | `make check-scan-shift`, same |

## Open

- Partition routing. The tracker's selection square (the three reductions over the age order, `rfo_select`,
  `rel_select` and `oldest`) leaves 3,405 router markers, and three placement and routing attempts are spent
  (`runs/pwo_port_routability.rst`). The guarded netlist's 629 overflows show that the partition has no
  routing margin. Fewer and more local wires in the selection logic is the remaining fix. It is an
  architecture change that needs review, the protocol models and both mutant draws, and none is made yet.
- Setup. The partition misses by 104 ps on the frozen netlist (a queue address inverter driving 20 fF across
  into the tracker, and a launch clock 97 ps later than the capture), and the guarded netlist by 69.3 ps after
  its clock tree. No ECO stage exists yet. The top's reset copies (629bd3f) remove the 159 ps miss into the
  partitions' `fclk_rst_n` in the top's own placement, but have not been routed.
- The top's tree gives `axil_phase` its own delay chain, kept from later repair, and at global route of
  93c1f6a it meets setup and hold at every corner when each corner is timed alone (+11.4 ps setup at SS,
  +34.9 ps hold at FF); the stage's own two-corner report still reads -96.5 ps there, because OpenSTA mixes the
  corners' latencies for the generated clock, which an eight-cell case in `tests/cases/generated_latency/`
  shows (`generated_clock_corners` in `signoff/pending`). Timing repair at the top cuts `axil_phase`, because
- ECO. On the routed databases the ECO stage's func repair reaches -102.6 ps at the top and -13.5 ps in the
  partition, both estimated before routing. Its incremental route of the top grew past 14 GB a quarter of the
  way through the router's first pass, as the full route does (19.9 GB), so it was stopped and no ECO of the
  top has been completed. The partition's stopped as it should on the router's violations, 6,720 after two passes,
  5,787 of them in its unfinished square (`runs/eco.rst`).
  OpenSTA aborts in its required-time search where the divider register is both clock and data; the smallest
  case is in `tests/cases/sta_abort/` (`runs/sta_abort.rst`).
- At global route of 93c1f6a, timed one corner a session, func setup misses by 37.5 ps at SS and both modes
  meet hold (`runs/honiara_pwo_global_route_timing.rst`). The partitions' pins now have the kit's 320 ps slew
  limit in the top's repair, which took `scan_in[7]` into `u_port0` from -149.0 to +6.6 ps and every
  `gnt_entry` net under the limit, and shift hold repair keeps off the nets to clock gate enables. What is left
  is shift hold cells on `fab_wr_ready`'s branch to the skid registers (-37.5 ps of func setup), the release
  output gate's enable itself (-7.1 ps), `rel_grant` into `u_port0`, and `scan_in[3]` into `u_port1`, whose
  274 ps of slew at the pin the view's arcs do not model (-111.5 ps in flat timing). None of it is routed.
- The top's new grid (1.53% and 1.56% estimated) has not been routed, and its denser M8 and M9 and extra M5
  straps are not yet checked by DRC. The top's one VDD-VSS short lies in the partition's unfinished square.
- Clocks. The partition's fclk skew is 93.3 ps against 80. Across the hierarchy the fclk skew is 144.5 ps
  against 100 on the routed databases, from a 40 to 57 ps offset between the top's flops and the partitions'.
  Flat timing in shift misses hold by 75 ps at FF, because the top's scan tree brings scan_clk to each
  partition's pclk pin 31 to 56 ps ahead of its fclk pin (`runs/flat_timing.rst`). The tree of 93c1f6a
  balances the levels over both corners and brings each pclk pin to its fclk pin in shift: on its global-route
  netlist, with the router's estimated SPEF, the skew across the hierarchy reads 108.8 ps (both ends inside
  the partitions) and shift hold -18.5 ps at FF and -39.6 ps at SS. Global route still puts the partitions'
  flops 17 to 28 ps after the top's, against the tree's placement estimate.
- Views. `write_timing_model` set the SDC's derates aside, so every setup and hold arc of the partition's view
  was up to 41 ps optimistic. The views now take their checks from derated delays and match both levels' own
  timing at every timed input at SS and FF (`runs/pwo_port_views.rst`). The writer still gives each output one
  clock-to-output arc from its latest arrival, so the earliest outputs are up to 49.9 ps (partition) and 61.8 ps
  (top) optimistic for hold, and flat timing stands in for hold across the boundary. The top's view has no arcs
  at the AXI4-Lite pins, because cfg_clk is generated inside it. Both are the tool's, with the smallest case in
  `tests/cases/timing_model`. The views have not yet been used for a top build. Hand-off: `make handoff`
  (`scripts/handoff.mk`).
- A line owned only after its last beat carries no release flag and leaves through its port's release request,
  which always offers the oldest ready entry and releases one line per 2 fclk. It waits for every older line of
  the port that becomes ready first, even one that it does not depend on, and from six such lines on it misses
  the latency bound counted from its grant. Five bench runs miss it on 71 lines, up to 43.56 ns after the grant,
  and stay open until the release path is changed. The runs count these misses and print them
  (`FIGURE grant_latency_misses`), and sign-off's goal on that figure fails, so the runs' other checks, coverage
  and the mutant draws stay in force. O2's one-beat ninth lines are judged from their grant and leave 5.33 ns
  after it.
- One mutant survives in the top draw (the reset value of the flush synchroniser's first flop in `pwo_sync`).
  No input within the specified minimum reset lengths reaches it. A logic reset of one pclk cycle would, which
  the specification does not allow. The proof did not finish.
- The bench on the kit's Verilog cell models counts differently from the Liberty-derived models because
  Verilator updates the kit's flop primitives at once, so a flop later in the same time step takes the new value
  (`runs/kit_cell_models.rst`). The path checked has 120.5 ps of hold slack at FF, so it is not a hold hazard.
- At power-up cfg_clk only starts when the fabric reset ends, so `cfg_rst_n` and the port resets must be released
  at least 24 fclk after `fclk_rst_n` (integration notes). The four-state simulation fails with 12 fclk.
- The constraints source the sign-off's SDC procedures (`/opt/signoff/sdc.tcl`), which a user of the hand-off
  SDC needs too.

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
four-state reset, utilization, channels, clocks, hold-fix area, SLVT share, IR drop share, flat timing and
each level's view against its own timing).
`make test-checks`, `make test-bench-assert` and `make test-bench-latency` plant a bad input for each of the
project's own checks. Stage targets run from `synth-port` to `final-port` and `views-port`, and from `synth-top`
to `final-top`;
`make eco-port` and `make eco-top` repair a level's routed database in both modes, route the changed nets
again and write the `eco.odb` that final reads, with the slack per mode and corner before and after each
repair in `build/LEVEL/reports/eco.rpt`;
`make -o build/pwo_port/final.odb -o build/honiara_pwo/final.odb handoff` builds the hand-off folder
(GDS, LEF, Liberty by corner, netlists, SPEF, SDC, the hold-fix table and a manifest) from the final databases
without rebuilding them; `make test-handoff` plants its bad inputs (`make test-boundary` alone plants the view comparison's). `make power-sources` rewrites the top's bump array in `signoff/honiara_pwo.toml` from its grid, and
`make model` runs the Murphi models.
