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

The design is **not signed off**. The RTL is frozen at commit 65a702e (see the specification, section RTL
freeze and outlines), with later changes to the top's assertions only. Both levels have been taken to GDS and
through a whole `signoff run` once, however dirty, to see every class of miss:

- The partition (frozen netlist, placement of 80bdb51) was routed with six detailed-routing passes at commit
  c1c5c3f and stopped at 3,405 router markers, nearly all in one 20 um square over the queue's age matrix.
  Its sign-off run failed on routing, DRC, LVS (61 shorts in that square), setup (-104.0 ps) and slew.
- The top was rebuilt on the routed partition's views at commit c4bec4e and routed clean (0 markers). Its run
  (drc left out for time, then run alone: 106 markers in u_port0's square) failed on setup (-159.2 ps, and -243.1 ps at `axil_phase`), slew, static IR drop,
  one VDD-VSS short, gate-level runs and three configuration items fixed after it.
- Flat timing across the hierarchy misses badly (fclk -501 ps setup and -353 ps hold at SS), and the fclk skew
  across the hierarchy is 387 ps.

Every miss stands in `signoff/pending` with its figure. The flow of the latest commit differs from the routed
databases' in the scan chain order and in net names at the final stage (see `runs/`), so the next build
starts again from detailed placement.

Figures below come from the run or commit that each row names, and the runs from `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, worst port | at most 4.0 pclk per line | 4.0 | bench `+test=workload` (`bench_pclk_per_line`), 65a702e |
| rate at the covered ownership latency (84 ns) | at most 4.0 pclk per line | 4.0 | bench `+test=latency` (`bench_edge_pclk_per_line`), 65a702e |
| latency of an owned, unblocked line | 2 pclk + 15 fclk (15.34 ns) | 9.66 ns largest, 7.22 ns unloaded | all bench runs, 65a702e |
| bench runs on the RTL | all pass | 12 of 12 at both levels | `make ci`, 80bdb51 |
| bench runs with the RTL's assertions compiled in | all pass | 12 of 12 | `make ci`, 80bdb51 |
| gate-level runs, partition | all pass from every start | 24 of 24 on the synthesized and the routed netlist | `signoff run --only gatesim`, c9e3ffb on the c1c5c3f route |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches (top) | `make bench`, 65a702e |
| mutants, top draw | 26 of 30, 14 of 20 control | pass, one survivor (below) | `make ci`, 80bdb51 |
| mutants, partition draw | 26 of 30, 14 of 20 control | pass | `make ci`, 80bdb51 |
| Murphi models | no error, under 5 minutes | pass, 431,629 states in 13 s and 163,366 in 7 s | `make model`, 0557452 |
| four-state reset | no control output unknown | pass, with the power-up sequence of the integration notes | `make check-reset-x`, 80bdb51 |
| partition cells | about 24,500 planned | 25,979 (`QUEUE_DEPTH` 24) | `make synth-port`, 65a702e |
| top's own cells | about 12,500 planned | 9,430 | `make synth-top`, 65a702e |
| partition outline | 56% at 2:1 | 121.824 x 61.020 um core, 55.9% | `make floorplan-port`, 65a702e |
| top outline | 52% at 1.6:1, partitions as macros | 207.036 x 331.560 um core, 51.9% | `make floorplan-top`, 65a702e |
| partition detailed route | no violation | 3,405 router markers after 6 passes, 3,141 in one 20 um square | `make route-port`, c1c5c3f |
| partition setup, sign-off, SS | no negative slack | -104.0 ps, 199 endpoints (fclk), pclk met | `signoff run`, c1c5c3f |
| partition hold, sign-off, FF | no negative slack | -1.1 ps func, -2.4 ps shift | `signoff run`, c1c5c3f |
| partition DRC and LVS | clean | 80 deck markers in 36 of 91 windows, 61 shorts, all in the square above | `signoff run`, c1c5c3f |
| partition static IR drop and power | within its share | pass, 8.43 mW | `signoff run`, c1c5c3f |
| partition hold-fix cells | under 8% of cell area | 7.30% (needed 2.99% func FF, 2.81% shift FF) | `make checks`, c1c5c3f |
| partition skew, routed, SS | 80 ps per domain | fclk 93.3 ps (miss), pclk 17.4 ps | `make checks`, c1c5c3f |
| top detailed route | no violation | 0 after 6 passes | `make route-top`, c4bec4e |
| top setup, sign-off, SS | no negative slack | fclk -159.2 ps (44 endpoints), `axil_phase` -243.1 ps | `signoff run`, c4bec4e route with the final stage of 6f15a29 |
| top hold, sign-off, FF | no negative slack | -5.6 ps func, -7.6 ps shift | `signoff run`, same |
| top static IR drop | within the top's 2% share | VDD 3.21%, VSS 7.20% (miss) | `signoff run`, same |
| top LVS | clean | one VDD-VSS short | `signoff run`, same |
| top DRC | clean | 106 deck markers in 143 of 714 windows, in the same 5 rules as the partition's | `signoff run --only drc`, same |
| top hold-fix cells | under 8% | 7.74% (needed 4.53% func FF, 4.69% shift FF) | `make checks`, same |
| cfg_clk insertion at top flops, SS | 420 ps | 403.7 ps, skew 15.8 ps | `make checks`, same |
| top fclk skew, SS | 80 ps | 321.7 ps over the top's registers and partition pins (miss) | `make checks`, same |
| insertion at partition flops from the top pins | 600 ps | fclk 578.5 ps, pclk 292 to 295 ps | `make check-flat-timing`, same |
| skew across the hierarchy | 100 ps | fclk 386.8 ps (miss), pclk 25 ps, cfg_clk 15.8 ps | `make check-flat-timing`, same |
| flat timing, func, SS | no negative slack | fclk setup -501.2 ps, hold -352.6 ps; pclk hold -170 ps (miss) | `make check-flat-timing`, same |
| SLVT share | at most 28% | 18.3% partition, 18.7% top | `make check-slvt`, same |
| utilization | 56% and 52% at the floorplan | 55.9% and 51.9% at the floorplan, 66.4% and 52.6% routed | `make check-utilization`, same |
| channels | at most 12 um | 11.99 um | `make check-channels`, same |
| scan shift | every chain shifts | 8 partition and 36 top chains | `make check-scan-shift`, same |

## Open

- The partition's route stops after six passes with 3,405 markers over the age matrix (`u_queue/g_age*`),
  whose 553 `older` nets feed 904 tracker pins packed in one 20 um square (`runs/pwo_port_detailed_route.rst`).
  A strip that spread the matrix along the band edge made global routing overflow 397 times, so the
  placement of the matrix and its readers is still open.
- Scan chains now follow the clock gates, which cut the partition's hold cells after the tree from 4,717 to
  539 on the 80bdb51 placement. This order has not been routed yet, and the routed databases above use the
  old one.
- Setup: the partition misses by 104 ps (queue address into the RFO selection, `rel_grant` into the release),
  the top by 159 ps on the reset register into every partition's `fclk_rst_n` and by 243 ps at
  `axil_phase`, where functional hold repair put five cells after the tree script's three. No ECO has run.
- The fclk tree: 93 ps of skew inside the partition, 322 ps over the top's registers and partition pins, and
  387 ps across the hierarchy; flat timing misses setup by 501 ps and hold by 353 ps (fclk) and 170 ps (pclk).
  The top's tree is balanced to the partition view's latency, which flat timing does not bear out, and the
  flat figures (shift hold -572 ps too) lie so far from each level's own that the flat script itself is
  suspect until they are explained.
- The top's static drop is 3.21% (VDD) and 7.20% (VSS) against its 2% share, with the worst points at the
  metadata macro and the memory clock buffers. There is one VDD-VSS short at the top, and slew reaches 749 ps
  on the port reset synchronisers and pclk muxes.
- The top's DRC ran alone after its whole run and found 106 markers in the partition's five rules. Its
  crossings, structure and clock-offset entries were corrected after the whole run; crossings and structure
  then passed in a run of those checks alone.
- The top's gate-level runs fail from every start: the partitions are simulated as RTL there, and the
  assertions inside their modules judge from the first clock edge, because a guard there changes the
  partition's mapping.
- The design counts the grant timeout from the top's RFO arbiter taking the request, which equals the fabric
  taking it only while `fab_req_ready` is high; no run checks the count under request backpressure.
- Timing repair at the top cuts `axil_phase` from setup and shift hold repair, because OpenSTA aborts in its
  required-time search where the divider register is both clock and data.
- One mutant survives in the top draw (the reset value of the flush synchroniser's first flop in `pwo_sync`).
  No input reaches it: after the pclk logic reset ends, `ready` is held low by the enable synchroniser for the
  one cycle in which the two designs differ. The proof did not finish.
- At power-up cfg_clk only starts when the fabric reset ends, so `cfg_rst_n` and the port resets must be released
  at least 24 fclk after `fclk_rst_n` (integration notes). The four-state simulation fails with 12 fclk.
- The bench on the kit's Verilog cell models (UDP clock gates) gives different cycle counts from Liberty-derived
  models, so `make bench-assert` uses the latter, as sign-off's bench does.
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
