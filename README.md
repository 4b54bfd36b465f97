# Honiara-PWO

Honiara-PWO is the inbound posted-write ordering pipeline of a PCIe root complex. It takes posted memory writes
from four x4 root ports, assembles them into 64-byte lines, obtains ownership of each line from the fabric out of
order, and writes the lines to the fabric's 512-bit write channel in the order that PCIe requires (relaxed and
ID-based ordering included). It is built in ASAP7 at a 1.125 GHz fabric clock as two levels: a port partition
`pwo_port`, hardened once and placed four times, and a top `honiara_pwo` with the arbiters, the configuration port
and ten 128x64 two-port macros.

![Routed top](runs/honiara_pwo_routed_cells.png)

The routed top after its ECO (207.036 x 331.560 um core), from `make routed-pictures-honiara_pwo` on the
build of 2ca58f4, with the layers from M5 up left out so that the cells show. The four partitions stand in a column
against the west edge, the write multiplexer in the channel east of them, the data and metadata macros east of
that, and the release logic and fabric interface against the east edge. The routed partition on its own is in
`runs/pwo_port_routed.png` and `runs/pwo_port_routed_cells.png`, and the top with its full grid in
`runs/honiara_pwo_routed.png`.

## Status

The design is **not signed off**. The RTL was frozen at commit 65a702e (see the specification, section RTL
freeze and outlines), and every change since is in the specification's table of changes. The largest is the age
rows of 77994dc: each write-queue entry keeps its own row of the age order in the tracker, and the new entry's
address and requester-ID compares moved into the queue. The partition's outputs are cycle-identical to the
frozen RTL's in all twelve bench runs from three starts (`tests/cases/age_rows/compare.sh`). A review that had
only the requirements and the specification found eight gaps in the specification's text and no fault in the
RTL (`doc/design_review.rst`, section Review of the age-order change).

- The layout figures come from the build of 2ca58f4 (`runs/build_2ca58f4.rst`), in which both levels were built
  from an empty folder. It lays out the assertion guards of d7054fc, whose checks and guards no longer reach
  synthesis since 2ca58f4 (`runs/power_up_guard.rst`). The build ran by stage targets and `make signoff` with
  three stops: one by hand in the partition ECO's second route, which the route did not need, and two in the
  top's ECO, mended in the flow (19b2fc4, `runs/eco.rst`). The sign-off runs of record were started by hand with
  `--record` on the final databases, with the flow of 19b2fc4. No ECO script or patch is kept outside the build:
  `eco.tcl` and `eco_reroute.tcl` are stages of `make signoff`.
- Partition. `signoff run --record` on the final database ends SIGNOFF OPEN with 25 checks passed, among them
  hold in both modes at every corner (+8.0 ps at FF), routing, DRC, LVS, IR (0.27 %), power (8.55 mW),
  electrical, gate-level runs (24 of 24), equivalence, crossings, coverage and mutants. Open are func setup at SS
  (-39.7 ps on 67 endpoints, the RFO loop from `rfo_valid` into `rfo_addr`) and the bench's grant-latency goal.
- Top. `signoff run --record` on the final database ends SIGNOFF OPEN with 25 checks passed. The gate-level
  runs pass from every start (24 of 24). Open are func setup at SS (the port valid inputs into the partitions, -194.1 ps on
  `port2_valid` and -73.9 to -87.4 ps on the other three, through delay cells at the partition pins; fclk
  -45.2 ps from the grant route's registers into `u_port0`), `axil_phase` (output setup -5.8 ps, output hold in
  shift -6.8 ps at FF), data slew (329.7 ps at SS on one pin of `u_line_mux`, 334.9 ps at FF on 16 scan enable
  pins of `u_release`, against 320), the levels item and the grant-latency goal. DRC, LVS, IR (1.55 %), routing,
  equivalence, crossings, clocks, coverage and mutants pass.
- `make checks` on the build passes 7 of 11: scan shift, four-state reset, channels, clocks (the partition's
  fclk skew 63.6 ps, the top's 72.2 ps, cfg_clk insertion 368.4 ps), SLVT share (16.2 % and 13.5 %), IR drop
  share (0.27 % and 1.55 %) and the scan inputs' func endpoints. Utilization (57.6 % at the partition's
  floorplan), the top's hold-fix cells (12.17 % of its cell area against 8 %, at most 2.97 % needed in any mode
  and corner), flat timing and the view comparison (the top's cfg_clk pins, the tool's) fail (figures in `signoff/pending`).
- With `fab_wr_ready` high, the latency bound is met for a line owned at its last beat in sustained traffic,
  whatever the release traffic, and with one-beat bursts on the other ports. It is missed for a line owned after its last beat, counted from
  its grant (51 fclk for one port's 24-line burst), a fault of the partition's release path, open below.

Every miss stands in `signoff/pending` with its figure. Figures below come from the run or commit that each
row names, and the runs from `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, worst port | at most 4.0 pclk per line | 4.0 | bench `+test=workload` (`bench_pclk_per_line`), sign-off run on the build of 2ca58f4 |
| rate at the covered ownership latency (84 ns) | at most 4.0 pclk per line | 4.0 | bench `+test=latency` (`bench_edge_pclk_per_line`), sign-off run on the build of 2ca58f4 |
| latency of a line owned at its last beat, sustained traffic | 2 pclk + 15 fclk (15.34 ns) | met: 2 pclk + 14 fclk (14.45 ns) derived, 9.66 ns largest in the runs' latency check | all bench runs (`bench_max_latency_ns`), sign-off run on the build of 2ca58f4 |
| latency of a line owned at its last beat, one-beat bursts on the other ports | 2 pclk + 15 fclk (15.34 ns) | met: 2 pclk + 12 fclk (12.67 ns) derived, 9.76 ns largest, W5 + W6 4 of 4 fclk reached | bench `+test=latency` (`bench_burst_latency_ns`), sign-off run on the build of 2ca58f4 |
| latency of a line owned at its last beat, three ports releasing at every edge | 2 pclk + 15 fclk (15.34 ns) | met: at most three lines ahead in the release queue and no wait for room derived; 9.89 ns largest, W5 + W6 at most 4 fclk, with the TLP on each port and 5 and 7 idle pclk before each last beat | bench `+test=latency` (`bench_queue_stop_latency_ns`), sign-off run on the build of 2ca58f4; `runs/release_queue_room.rst` |
| latency of a line owned after its last beat, from its grant | 2 pclk + 15 fclk (15.34 ns) | miss: for a line in the macros at its grant, 51 fclk (45.34 ns) derived and reached by one port's 24-line burst granted youngest first, 99 fclk (88.01 ns) derived with the other ports releasing at every cycle (97 reached), each plus one fclk for every early release pushed during the wait; 125 fclk plus those in any traffic, with no closed bound derived | bench `+test=latency` (`grant_burst_fclk`, `grant_burst_others_fclk`), `runs/latency_bursts.rst` |
| arbiter order | round robin | the line-write, release and RFO arbiters on the RTL and a synthesized netlist, every set of three ports and all four | `make test-arbiter-order`, 76969a0 |
| release queue slot checks | every queued slot | `no_double_release` and `write_after_read` fire on a planted push and macro write of a line queued past the pointer wrap; neither fires with the four-bit distance planted | `make test-release-wrap`, bf36e1c |
| bench runs on the RTL | all pass | 12 of 12 at both levels (20 of 20 items top, 16 of 16 partition) | `make ci`, da346b6 |
| bench runs with the RTL's assertions compiled in | all pass | 12 of 12, and the same-line run at 32 entries | `make ci`, da346b6 |
| power-up from random start states, assertions from the first edge | no assertion fires | 64 of 64 starts (400 of 400 run once); with the one-edge reset guard planted 12 of 64 fail | `make bench-power-up`, `make test-power-up`, da346b6 |
| cycle identity of the age rows with the frozen RTL | every output, every cycle | 36 of 36 runs identical; a copy without the column clear differs in 33 | `tests/cases/age_rows/compare.sh`, b302b0d |
| gate-level runs, partition | all pass from every start | 24 of 24 on the synthesized and the final netlist | `signoff run --record`, build of 2ca58f4 |
| gate-level runs, top | all pass from every start | 24 of 24 on the synthesized and the final netlist | `signoff run --record`, build of 2ca58f4 |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches (top); 99.5% and 99.4% (partition) | `make ci`, da346b6 |
| mutants, top draw | 26 of 30, 14 of 20 control | pass, 29 of 30 and 20 of 20, one survivor (below) | `make ci`, da346b6 |
| mutants, partition draw | 26 of 30, 14 of 20 control | pass, 29 of 30 and 20 of 20, one survivor (below) | `make ci`, da346b6 |
| Murphi models | no error, under 5 minutes | pass, 431,629 states in 11 s and 163,366 in 5 s; the model of release at the grant (not made in the RTL), 881,172 states in three cuts in 73 to 77 s | `make model`, e710daf |
| four-state reset | no control output unknown | pass, 13 of 13 outputs known in 3,382 samples | `make ci`, da346b6 |
| partition cells | about 24,500 planned | 26,990 (`QUEUE_DEPTH` 24); 25,979 frozen | `make synth-port`, build of 2ca58f4 |
| top's own cells | about 12,500 planned | 9,416 | `make synth-top`, build of 2ca58f4 |
| partition outline | 56% at 2:1 | 121.824 x 61.020 um core, fixed at freeze; 57.3% at the floorplan with the age rows (listed) | `make check-floorplan`, 528526d |
| top outline | 52% at 1.6:1, partitions as macros | 207.036 x 331.560 um core, 51.9% | `make floorplan-top`, 65a702e |
| partition global route | no overflow | 0; fclk -28.5 ps at SS after repair and a full route | `make global-route-port`, build of 2ca58f4 |
| partition detailed route | no violation | 19 markers after 10 passes (31 min), cleared by the ECO (2 left by its shift session after 19 passes, none after 19 passes of the second-route session) | `make route-port` and `make eco-port`, build of 2ca58f4 |
| partition setup, SS | no negative slack | -39.7 ps on 67 of 13,137 endpoints (the RFO loop), pclk met; -68.6 ps before the ECO (miss) | `signoff run --record`, build of 2ca58f4 |
| partition hold, FF | no negative slack | met in both modes, +8.0 ps | `signoff run --record`, build of 2ca58f4 |
| partition slew, capacitance, fanout | Liberty and SDC limits | pass | `signoff run --record`, build of 2ca58f4 |
| partition hold-fix cells | under 8% | 1.10% (52.2 um2, the ECO's delay cells counted); at most 0.06% needed per mode and corner | `make check-hold-fix`, build of 2ca58f4 |
| partition DRC and LVS | clean | clean, no open, no short | `signoff run --record`, build of 2ca58f4 |
| partition static IR drop and power | within its 1% share | pass, 0.27%, 8.55 mW | `signoff run --record`, build of 2ca58f4 |
| partition skew, SS | 80 ps per domain | fclk 63.6 ps, pclk 23.9 ps | `make check-clocks`, build of 2ca58f4 |
| top global route | no overflow | 0; fclk -122.0 ps at SS after repair, the input `fab_gnt_tag[1]` into the grant route's tag register | `make global-route-top`, build of 2ca58f4 on the partition's global-route views |
| top detailed route | no violation | none after 6 passes (45 min); the ECO's route also clean after 7 passes (44 min) | `make route-top` and `make eco-top`, build of 2ca58f4 |
| top setup and hold | no negative slack | func setup -194.1 ps on `port2_valid` and -73.9 to -87.4 ps on the other ports' valid pins (pclk), fclk -45.2 ps (45 endpoints), output setup -5.8 ps and output hold in shift -6.8 ps at FF on `axil_phase` (miss); fclk -76.7 ps and every pclk met before the ECO | `signoff run --record`, build of 2ca58f4 |
| top slew, capacitance, fanout | Liberty and SDC limits, clock slew 60 ps | clock slew and capacitance met; data slew 329.7 ps at SS on one pin of `u_line_mux` and 334.9 ps at FF on 16 scan enable pins of `u_release`, against 320 (miss) | `signoff run --record`, build of 2ca58f4 |
| top DRC and LVS | clean | clean (DRC on 143 of 714 windows), no open, no short | `signoff run --record`, build of 2ca58f4 |
| top static IR drop | within the top's 2% share | pass, 1.55% on the routed grid | `signoff run --record`, build of 2ca58f4 |
| top hold-fix cells | under 8% | 12.17% (265.2 um2, the ECO's delay cells counted) (miss); at most 2.97% needed per mode and corner | `make check-hold-fix`, build of 2ca58f4 |
| cfg_clk insertion at top flops, SS | 420 ps | 368.4 ps at `u_clocks/u_cfg_rst_sync/u_first` | `make check-clocks`, build of 2ca58f4 |
| skew across the hierarchy | 100 ps | fclk 116.5 ps at SS (top flops from 396.8 ps, partition flops to 513.2 ps), 100.4 ps at FF (miss); the top's own fclk flops 72.2 ps against 80 | `make check-flat-timing`, `make check-clocks`, build of 2ca58f4 |
| flat timing | no negative slack | func setup at SS fclk -61.9 ps (TNS -3,047.7 ps), the port valid inputs pclk0 to pclk3 -133.5 to -272.5 ps, cfg_clk -5.8 ps; shift hold -42.6 ps at SS and -43.8 ps at FF (miss); func hold met (+4.2 ps at FF) | `make check-flat-timing`, build of 2ca58f4 |
| partition views against the partition | every compared pin bounded | every timed input and output bounded at SS and FF | `make check-boundary`, build of 2ca58f4 |
| top view against the top | every compared pin bounded | every timed pin but the AXI4-Lite pins and scan chain 35, on cfg_clk, which have no arc (tool), and `cfg_rst_n`, bounded only by its exception | `make check-boundary`, build of 2ca58f4 |
| SLVT share | at most 28% | 16.2% partition, 13.5% top | `make check-slvt`, build of 2ca58f4 |
| channels | at most 12 um | 11.99 um | `make check-channels`, build of 2ca58f4 |
| scan shift | every chain shifts | 8 partition and 36 top chains | `make check-scan-shift`, build of 2ca58f4 on the final netlists |

## Hand-off

`make handoff` gathers below `build/handoff/` the GDS with the partitions merged, the LEF abstract, Liberty
views at SS, TT and FF, the final netlists with and without supply pins, SPEF, the SDC of both modes, the hold-fix
table by level, mode and corner, and a manifest. No view is committed. `make handoff` has not been run on the
build of 2ca58f4; its last hand-off was of the build of bf36e1c (manifest 3526893), whose figures are not those
above.

Release 1.0 was built from bc369a2, d75b1f7 with the three ECO fixes that its build found (`runs/release_1_0.rst`),
on a branch that is not part of this repository; main carries those fixes. It has neither the repairs of 2e49c04
and bf36e1c nor the figures above.

## Open

- Partition setup. After the ECO the partition misses func setup at SS by 39.7 ps on 67 endpoints, the RFO loop
  from `rfo_valid` into `rfo_addr` (build of 2ca58f4; 40.1 ps on 56 in the build of 2e49c04); the release build missed by 25.3 ps on 34, the RFO loop and the release loop
  from `line_release` and `rel_grant` into the tracker's `offered_entry`. Moving the gated branches later does
  not help, because the same registers start the loops, and a register on the RFO candidate vector met the RFO
  loop at global route but left the release loop 42 to 62 ps short (`runs/pwo_port_rfo_retime.rst`, taken
  back). A split of the commit decode took 1,260 more cells and overflowed at global route
  (`runs/pwo_port_commit_split.rst`, taken back). Four attempts have missed this figure (the ECO with buffers,
  the candidate register, the commit split, the ECO by sizing), so it stays listed with its best figure and
  cause. What is left is a change of the budget split or of the interface (a registered `rel_grant` and
  `line_accept`), which needs a review. The partition's route of 2ca58f4 read -68.6 ps before the ECO, against
  -107.2 ps in the build of 2e49c04.
- ECO stage. The func repair's estimate missed the routed result by 35 ps on the partition of 77994dc, because
  the router reroutes the resized cells' nets (`runs/eco.rst`). Each routed session's first two router passes
  still visit the whole die, and a hot spot adds late passes (19 passes in 44 minutes on the partition of
  5ae8dfc).
- Run time. The build of 2ca58f4 started from an empty folder but ran with three stops (`runs/build_2ca58f4.rst`),
  so no build of both levels has yet run as one `make signoff` from an empty folder and been timed from start to
  end. Its stages took 31 minutes for the partition's detailed route, 47 for the partition's ECO, 45 for the
  top's detailed route and 47 for the top's ECO.
- Latency. A line owned after its last beat misses the bound, listed with its derived worst figures and checked
  by the latency run (specification, section Latency; `runs/latency_bursts.rst`). It carries no release flag and
  leaves through its port's release request, which offers the oldest ready entry and is granted at most once
  every 2 fclk, so it waits for the port's other ready lines: 51 fclk after its grant for one port's 24-line burst
  granted youngest first. The release arbiter also yields to early releases while the release queue holds four
  lines (bf36e1c), so in traffic where new lines fill the write channel a late release waits one fclk more for
  each, and no closed bound is derived for any traffic. The fix that the specification describes, release at the
  grant, has been worked over five forms, each reviewed from the requirements and the specification alone
  (`doc/design_review.rst`); its fifth form's RTL and bench cases were made on a branch that is not part of this
  repository; there no line missed the bound from its grant, but that partition overflows at global route (422,
  in a column east of the tracker), so it is not taken (`runs/grant_release_global_route.rst`).
- Partition utilization at the floorplan is 57.3% against the starting 56%, because the age rows added 276
  flops after the outline was frozen. The outline stays as frozen and the floorplan check lists the item.
- ECO routes. The ECO's route can stop on a pin without access point (DRT-1231). A stop inside the shift session
  is retried for three passes, and the markers left go to a second-route session of their own (`eco_reroute.tcl`),
  which the Makefile runs again after a stop of its own, up to three times, also when the stop comes before its
  first pass report (95c8f27). On the partition's build (2e49c04) the second session routed 10,288 markers to
  none in 14 passes (45 minutes). On the build of 2ca58f4 the partition's shift session left 2 markers, which the
  second session cleared in 19 passes (20 minutes), and the top's ECO route ended clean in 7 passes. A func
  session whose repair stops on RSZ-0074 (a net whose global routes miss a pin, one net of the top of 2ca58f4)
  is run again with its changes estimated from placement (19b2fc4, `runs/eco.rst`); why that net's global
  routes miss a pin was not found.
- Top timing. After the ECO the four port valid inputs miss setup into their partitions, by 194.1 ps on
  `port2_valid` and 73.9 to 87.4 ps on the others, through delay cells at the partition pins; every pclk path met
  on the route. The ECO's func session, which estimated its changes from placement after RSZ-0074, read +12.4 ps
  and left fclk at -45.2 ps on 45 endpoints (from -76.7 ps on the route), the worst from the grant route's
  registers into `u_port0` (`runs/honiara_pwo_worst_paths.txt`). `axil_phase` misses output setup by 5.8 ps and
  output hold in shift by 6.8 ps at FF. At global route an input, `fab_gnt_tag[1]` into the grant route's tag
  register, was the worst (-122.0 ps); placing the grant route's per-port registers beside the partition pins, as
  the `line_accept` registers are, is the next change for those paths.
- Clocks and slew. Every clock of both levels meets its skew limit in the build of 2ca58f4 (the partition's fclk
  63.6 ps, the top's 72.2 ps, cfg_clk insertion 368.4 ps); the fclk skew across the hierarchy is 116.5 ps at SS
  and 100.4 ps at FF against 100. One data pin of `u_line_mux` sees 329.7 ps of slew at SS, and 16 scan enable
  pins of `u_release` see up to 334.9 ps at FF, against 320.
- Top hold cells. The top's delay cells take 12.17 % of its cell area against 8 % (265.2 um2), counted with the
  ECO's delay cells at flop pins, against at most 2.97 % needed in any mode and corner (shift at SS). Most are
  placed by the clock tree stage's shift repair, which works on the partition's early views and on timing that
  moves by about 85 ps up to the global route, so the tree stage repairs figures that the route does not keep.
- Views. The top's view has no arcs at the AXI4-Lite pins, because cfg_clk is generated inside it, the tool's
  limit with the smallest case in `tests/cases/timing_model`. Every other timed pin of both levels' views is
  bounded at SS and FF.
- `axil_phase`: with the slow and fast corners loaded in one session, as in the flow's stages, OpenSTA mixes
  their latencies for the generated clock (`generated_clock_corners`, case in `tests/cases/generated_latency`).
  Timed one corner a session at global route it meets (+11.4 ps setup at SS). Timing repair at the top cuts
  `axil_phase`, because OpenSTA aborts where the divider register is both clock and data
  (`tests/cases/sta_abort/`).
- Bench limits. With the partitions at 32 entries the whole bench passes with assertions except `+test=mixed
  +seed=2`, which reaches its drain limit (12 us) with 180 yields where 24 entries give none; the run's limits
  fit 24 entries, and the sign-off bench runs at 24. The bench takes sustained traffic as at most 8 lines per
  port in 32 pclk, which admits short bursts above one line per 4 pclk.
- One mutant survives in each draw. In the top's, the reset value of the flush synchroniser's first flop in
  `pwo_sync`, which no input within the specified minimum reset lengths reaches. In the partition's, one OR of
  the RFO multiplexer stuck at 0, which changes an output only if two bits of `rfo_select` are set; the
  assertion `one_oldest` holds them one-hot in every bench run, and sign-off's mutant runs leave assertions out.
- The bench on the kit's Verilog cell models counts differently from the Liberty-derived models because
  Verilator updates the kit's flop primitives at once (`runs/kit_cell_models.rst`). The path checked has
  120.5 ps of hold slack at FF, so it is not a hold hazard.
- At power-up cfg_clk only starts when the fabric reset ends, so `cfg_rst_n` and the port resets must be released
  at least 24 fclk after `fclk_rst_n` (integration notes).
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
(the same runs with the RTL's assertions compiled in, and a same-line run with the partition's queue at 32
entries), `make bench-power-up` (the power-up case with the assertions from 64 random start states) and
`make test-power-up` (the same with the assertions' one-edge reset guard planted), `make test-arbiter-order` (the three arbiters' round robin on the RTL and a netlist),
`make test-release-wrap` (the release queue's slot checks past the pointer wrap, in a bench of `pwo_release`),
`make check-reset-x` (the four-state reset simulation), `make mutants`, the partition's flow through
detailed placement (which stitches its scan chains), `make early` on both levels, `make test-reset-path` (each
raw reset bounded at 889 ps through its synchroniser to a capture flop in the synthesized netlists, and no path
without the preset and clear arcs), `make check-floorplan` and the check's own bad-input test, and ends with a
line `ci: N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on each and then `make checks` (scan shift,
four-state reset, utilization, channels, clocks, hold-fix area, SLVT share, IR drop share, flat timing, the
scan inputs' endpoints in func and each level's view against its own timing).
`make test-checks` (with `make test-hold-fix`), `make test-bench-assert` and `make test-bench-latency` plant a bad
input for each of the project's own checks and bench cases: the old length-0 framing, the old depth compare at
32 entries, the hold-fix count without the ECO's delay cells, the latency checks' slower arbiters, the old
release queue room and the release flag loaded while a line waits among them. Stage targets run from `synth-port` to `final-port` and `views-port`, and from `synth-top`
to `final-top`;
`make eco-port` and `make eco-top` repair a level's routed database in both modes, route the changed nets
again and write the `eco.odb` that final reads, with the slack per mode and corner before and after each
repair in `build/LEVEL/reports/eco.rpt`;
`make handoff` builds the hand-off folder
(GDS, LEF, Liberty by corner, netlists, SPEF, SDC, the hold-fix table and a manifest) from the final databases; `make test-handoff` plants its bad inputs (`make test-boundary` alone plants the view comparison's). `make power-sources` rewrites the top's bump array in `signoff/honiara_pwo.toml` from its grid, and
`make model` runs the Murphi models.
