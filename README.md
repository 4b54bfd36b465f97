# Honiara-PWO

Honiara-PWO is the inbound posted-write ordering pipeline of a PCIe root complex. It takes posted memory writes
from four x4 root ports, assembles them into 64-byte lines, obtains ownership of each line from the fabric out of
order, and writes the lines to the fabric's 512-bit write channel in the order that PCIe requires (relaxed and
ID-based ordering included). It is built in ASAP7 at a 1.125 GHz fabric clock as two levels: a port partition
`pwo_port`, hardened once and placed four times, and a top `honiara_pwo` with the arbiters, the configuration port
and ten 128x64 two-port macros.

![Routed top](runs/honiara_pwo_routed_cells.png)

The routed top after its ECO (207.036 x 331.560 um core), from `make routed-pictures-honiara_pwo` on the
build of 5ae8dfc with the ECO of ce5c056, with the layers from M5 up left out so that the cells show. The four partitions stand in a column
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

- The layout figures come from three builds. The release build (`runs/release_1_0.rst`) ran `make signoff` in a
  fresh clone of d75b1f7, found three faults in the ECO stage, and went on from that stage after each fix; its
  commit is bc369a2 on the branch `release-1.0`, d75b1f7 with the three ECO fixes. Its partition's route, final
  netlist and views are byte for byte those of the build of 5ae8dfc (`runs/build_5ae8dfc.rst`), and so is its
  top's final netlist, after the same stop of the ECO's shift route on a pin without access point and the same
  second-route session.
  The build of 5ae8dfc took the partition from the route of the 755e922 rebuild (`runs/rebuild_new_machine.rst`)
  and built the top again from its global placement; its top ECO was finished by the second-route session of
  ce5c056. Each row below names its build.
- Main carries changes after the release commit that no build has yet taken to sign-off: the functional SDC of
  both levels drops setup from the scan inputs, whose every endpoint is an SI pin held by `scan_en`
  (`runs/scan_inputs_func.rst`; on the 5ae8dfc databases the top's func setup goes from -28.1 ps on 11 scan
  inputs to -6.7 ps on 5 functional endpoints), and the top's tree balances each partition's pclk pin to its
  fclk pin in shift, keeps the divider east of the partitions and holds the fclk mux beside its pin
  (`runs/honiara_pwo_scan_pins.rst`). A `make signoff` from a fresh clone of b420def (`runs/build_b420def.rst`)
  routed both levels clean (the partition's route with 11 markers for its ECO to clear) and then stopped in the
  partition's ECO on three faults of the flow, each fixed on main: the scan-pin trim read the partition's final
  abstract, the ECO's shift session skipped its route when shift had nothing to repair (the netlist reached LVS
  with 643 open nets), and the ECO's route and its second-route session both stopped on pins without access
  point (DRT-1231). Its top global route reads fclk -73.2 ps at SS after repair against -25.0 ps in the release
  build, on the partitions' `rfo_valid` into the metadata macro, which is not yet explained. The ECO fixes of the
  release build are on main too.
- Partition (release build, the same as 5ae8dfc). The ECO added a delay cell at each flop pin that hold repair
  leaves, and its route ended clean after 19 passes. `signoff run` on the release build's final database ends
  SIGNOFF OPEN with 25 checks passed, as `signoff run --record` did on 5ae8dfc, among them hold in both modes at every corner, routing, DRC, LVS, IR (0.20 %), power (8.54 mW),
  electrical, gate-level runs, equivalence and crossings. Open are func setup at SS (-25.3 ps on 34 endpoints,
  the RFO and release loops) and the bench's grant-latency goal. `signoff run --release` on the release build
  ends FAIL on the same two items, with 25 passed.
- Top (release build, the same as 5ae8dfc with the ECO of ce5c056). Global route read fclk -25.0 ps at SS after
  repair (-76.2 ps on the rebuild) and the detailed route ended clean after nine passes. The ECO's shift session
  stopped on a pin without access point (DRT-1231), its second route in the same session kept the first attempt's
  wires and ended at 661 markers, and the ECO's second-route session (`eco_reroute.tcl`) unrouted the 271 nets in
  the markers and routed them clean in seven passes. `signoff run` on the release build's final database ends
  SIGNOFF OPEN with 25 checks passed (26 on ce5c056, where the lock was compared), among them electrical, DRC,
  LVS, static IR (1.56 % against the top's 2 % share), routing, gate-level runs, equivalence, crossings and the
  macros. Open are func setup at SS (-28.1 ps on 11 endpoints, the partitions' fclk scan inputs through shift
  hold cells), shift hold at FF (-7.7 ps on 6), clock slew (66.3 ps against 60 at TT on the divider register's
  clock pin), the levels item and the grant-latency goal. `signoff run --release` ends FAIL on the same four
  items, with 25 passed.
- `make handoff` ran on the release build's final databases without `-o`, and its manifest names bc369a2 with a
  clean tree. Its hold-fix table gives 0.96 % in the partition and 2,183 cells (7.70 %) in the top, of which at
  most 0.06 % and 0.50 % are needed in any mode and corner. Its comparison finds the partition's views bound the
  partition at every timed pin, and the top's view every pin but the 88 rows of its cfg_clk pins (the tool's).
  The `make checks` of the release build: scan shift, four-state reset, channels, SLVT share (15.9 % and
  17.6 %), hold-fix area and IR (0.20 % and 1.56 % of the supply) pass; utilization (the partition's 57.3 % at
  its floorplan), clocks (the top's own fclk skew 87.2 ps against 80 and cfg_clk insertion 423.6 ps against 420
  at a reset synchroniser), flat timing (func setup -78.6 ps at SS, shift hold -31.9 ps at SS and -35.4 ps at
  FF, skew across the hierarchy 110.3 ps against 100) and the view comparison (the top's cfg_clk pins) fail:
  6 of 10 checks pass.
- The partition's views bound the partition's own timing at every timed input and output at SS and FF. Each
  clock-to-output arc of `write_timing_model` now has an early twin set to the earliest arrival
  (`runs/pwo_port_views.rst`). The top view's AXI4-Lite pins are beyond the view writer.
- The latency bound is applied to lines owned after their last beat, counted from their grant. O2's one-beat
  ninth lines meet it (5.33 ns after the grant), but 78 lines in six runs miss it, up to 43.56 ns. The bound can
  be met at the block's pins, but not by a port that releases one line per 2 fclk, in any order. That is a
  design fault, open below.

Every miss stands in `signoff/pending` with its figure. Figures below come from the run or commit that each
row names, and the runs from `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, worst port | at most 4.0 pclk per line | 4.0 | bench `+test=workload` (`bench_pclk_per_line`), ce47ee4 |
| rate at the covered ownership latency (84 ns) | at most 4.0 pclk per line | 4.0 | bench `+test=latency` (`bench_edge_pclk_per_line`), ce47ee4 |
| latency of a line owned at its last beat, sustained traffic | 2 pclk + 15 fclk (15.34 ns) | met while the release queue does not stop the line writes: 2 pclk + 14 fclk (14.45 ns) derived, 12.38 ns largest | all bench runs, 0942ff3; specification, Owned at the last beat |
| latency of a line owned at its last beat, one-beat bursts on the other ports | 2 pclk + 15 fclk (15.34 ns) | met: 2 pclk + 12 fclk (12.67 ns) derived, 9.76 ns largest, W5 + W6 4 of 4 fclk reached | bench `+test=latency` (`burst_latency_ns`), `runs/latency_bursts.rst` |
| latency of a line owned at its last beat, release queue stop | 2 pclk + 15 fclk (15.34 ns) | miss: 54.52 ns (W5 + W6 55 fclk) in sustained traffic while five lines in the release queue stop the line writes; at most 2 pclk + 118 fclk (106.90 ns) derived at 24 entries | bench `+test=latency` (`queue_stop_latency_ns`), `runs/latency_bursts.rst` |
| latency of a line owned after its last beat, from its grant | 2 pclk + 15 fclk (15.34 ns) | miss: for a line in the macros at its grant, 51 fclk (45.34 ns) derived and reached by one port's 24-line burst granted youngest first, 99 fclk (88.01 ns) derived with the other ports releasing at every cycle (97 reached), at most 128 fclk (113.79 ns) in any traffic; a line still on the line bus also waits for the release queue stop | bench `+test=latency` (`grant_burst_fclk`, `grant_burst_others_fclk`), `runs/latency_bursts.rst` |
| arbiter order | round robin | the line-write, release and RFO arbiters on the RTL and a synthesized netlist, every set of three ports and all four | `make test-arbiter-order`, 76969a0 |
| bench runs on the RTL | all pass | 12 of 12 at both levels (20 of 20 items top, 16 of 16 partition) | `make ci`, ce47ee4 |
| bench runs with the RTL's assertions compiled in | all pass | 12 of 12 | `make ci`, ce47ee4 |
| cycle identity of the age rows with the frozen RTL | every output, every cycle | 36 of 36 runs identical; a copy without the column clear differs in 33 | `tests/cases/age_rows/compare.sh`, b302b0d |
| gate-level runs, partition | all pass from every start | 48 of 48 on the synthesized netlist of 77994dc; 24 of 24 on the synthesized and the final netlist | `signoff run --only gatesim`, b302b0d; `signoff run`, eaf46af |
| gate-level runs, top | all pass from every start | 24 of 24 on the synthesized and the final netlist | `signoff run`, 3f0728b |
| coverage | 90% of lines and branches | 99.7% lines, 99.6% branches (top); 99.5% and 99.3% (partition) | `make ci`, ce47ee4 |
| mutants, top draw | 26 of 30, 14 of 20 control | pass, 29 of 30 and 20 of 20, one survivor (below) | `make ci`, ce47ee4 |
| mutants, partition draw | 26 of 30, 14 of 20 control | pass, 29 of 30 and 20 of 20, one survivor (below) | `make ci`, ce47ee4 |
| Murphi models | no error, under 5 minutes | pass, 431,629 states in 11 s and 163,366 in 5 s; the model of release at the grant (not made in the RTL), 881,172 states in three cuts in 73 to 77 s | `make model`, e710daf |
| four-state reset | no control output unknown | pass, 13 of 13 outputs known in 3,382 samples | `make ci`, ce47ee4 |
| partition cells | about 24,500 planned | 26,783 (`QUEUE_DEPTH` 24); 25,979 frozen | `make synth-port`, 77994dc |
| top's own cells | about 12,500 planned | 9,430 | `make synth-top`, 65a702e |
| partition outline | 56% at 2:1 | 121.824 x 61.020 um core, fixed at freeze; 57.3% at the floorplan with the age rows (listed) | `make check-floorplan`, 528526d |
| top outline | 52% at 1.6:1, partitions as macros | 207.036 x 331.560 um core, 51.9% | `make floorplan-top`, 65a702e |
| partition global route | no overflow | 0 (M2 63.9%, M3 49.4%) | `make global-route-port`, 77994dc |
| partition detailed route | no violation | 1 short after 10 passes (755e922), cleared by the ECO's route (0 after 19 passes) | `make route-port`, 755e922 and release build; `make eco-port`, 5ae8dfc and release build |
| partition setup, SS | no negative slack | -25.3 ps on 34 of 13,145 endpoints (the RFO and release loops), pclk met; -46.1 ps before the ECO (miss) | `signoff run`, release build bc369a2 (as `--record` on 5ae8dfc) |
| partition hold, FF | no negative slack | met in both modes, +6.1 ps (shift) | `signoff run`, release build bc369a2 (as `--record` on 5ae8dfc) |
| partition slew, capacitance, fanout | Liberty and SDC limits | pass | `signoff run`, release build bc369a2 (as `--record` on 5ae8dfc) |
| partition hold-fix cells | under 8% | 0.96% (45.6 um2); at most 0.06% needed per mode and corner | `make check-hold-fix`, release build bc369a2 |
| partition DRC and LVS | clean | clean (DRC on 36 of 91 windows), no open, no short | `signoff run`, release build bc369a2 (as `--record` on 5ae8dfc) |
| partition static IR drop and power | within its 1% share | pass, 0.20%, 8.54 mW | `signoff run`, release build bc369a2 (as `--record` on 5ae8dfc) |
| partition skew, SS | 80 ps per domain | fclk 51.8 ps, pclk 21.2 ps | `make check-clocks`, release build bc369a2 |
| top global route | no overflow | 0 (fclk -25.0 ps at SS after repair; -76.2 ps on 755e922) | `make global-route-top`, 5ae8dfc on the partition's global-route views |
| top detailed route | no violation | 0 after 9 passes; the ECO's route 0 after its second-route session (661 markers before it) | `make route-top`, 5ae8dfc; `make eco-top`, ce5c056 |
| top setup and hold | no negative slack | func setup -28.1 ps (11 endpoints, the partitions' fclk scan inputs), output setup met; shift hold -7.7 ps at FF (6) (miss) | `signoff run`, release build bc369a2 (as `--record` on ce5c056) |
| top slew, capacitance, fanout | Liberty and SDC limits, clock slew 60 ps | data slew, capacitance met; clock slew 66.3 ps at TT on `u_clocks/divide_q` (miss) | `signoff run`, release build bc369a2 (as `--record` on ce5c056) |
| top DRC and LVS | clean | clean (DRC on 143 of 714 windows), no open, no short | `signoff run`, release build bc369a2 (as `--record` on ce5c056) |
| top static IR drop | within the top's 2% share | pass, 1.56% on the routed grid | `signoff run`, release build bc369a2 (as `--record` on ce5c056) |
| top hold-fix cells | under 8% | 7.70% (2,183 cells, 159.2 um2); at most 0.50% needed per mode and corner | `make handoff` hold-fix table, release build bc369a2 |
| cfg_clk insertion at top flops, SS | 420 ps | 423.6 ps at `u_clocks/u_cfg_rst_sync/u_first` (miss) | `make check-clocks`, release build bc369a2 |
| skew across the hierarchy | 100 ps | fclk 110.3 ps at SS (top flops from 400.2 ps, partition flops to 510.5 ps), 94.9 ps at FF; the top's own fclk flops 87.2 ps against 80 (miss) | `make check-flat-timing`, `make check-clocks`, release build bc369a2 |
| flat timing | no negative slack | func fclk setup -78.6 ps at SS (TNS -1,591.8 ps), shift hold -31.9 ps at SS and -35.4 ps at FF, on the partitions' pclk-to-fclk crossings (miss); func hold met (+5.1 ps at FF) | `make check-flat-timing`, release build bc369a2 |
| partition views against the partition | every compared pin bounded | every timed input and output bounded at SS and FF, earliest outputs exactly (0.0 ps) with the early arcs | `make handoff`, release build bc369a2 |
| top view against the top | every compared pin bounded | all 910 timed inputs and 736 outputs bounded at SS and FF; the AXI4-Lite pins and scan chain 35, on cfg_clk, have no arc (tool) | `make handoff`, release build bc369a2 |
| SLVT share | at most 28% | 15.9% partition, 17.6% top | `make check-slvt`, release build bc369a2 |
| channels | at most 12 um | 11.99 um | `make check-channels`, release build bc369a2 |
| scan shift | every chain shifts | 8 partition and 36 top chains | `make check-scan-shift`, release build bc369a2 on the final netlists |

## Release 1.0

Release 1.0 is commit bc369a2 on the branch `release-1.0`, which is d75b1f7 with the three ECO fixes that its
build found (`runs/release_1_0.rst`). The release is built by `make signoff` in a fresh clone of that commit and
gathered by `make handoff` below `build/handoff/`: the GDS with the partitions merged, the LEF abstract, Liberty
views at SS, TT and FF, the final netlists with and without supply pins, SPEF, the SDC of both modes, the hold-fix
table by level, mode and corner, and a manifest. No view is committed. The hand-off of the release build names
bc369a2 with a clean tree.

The design is not signed off. On the release build the partition's `signoff run` ends SIGNOFF OPEN with 25 checks
passed and its `--release` run FAIL, both on func setup (-25.3 ps on 34 endpoints) and the grant-latency goal.
The top's `signoff run` ends SIGNOFF OPEN with 25 checks passed, on func setup (-28.1 ps on 11
scan inputs), shift hold (-7.7 ps at FF), the divider's clock slew (66.3 ps), the levels item and the same goal,
and its `--release` run FAIL on those four items with 25 passed.
Every open item stands in `signoff/pending` with its figure and in the list below.

## Open

- Partition setup. After the ECO the partition misses func setup at SS by 25.3 ps on 34 endpoints: the RFO loop
  from `rfo_valid` into `rfo_addr` (-25.3 ps), `rel_grant` into the tracker's `offered_entry` (-24.4 ps) and the
  release loop from `line_release` through the age-row release search (-22.4 ps). Moving the gated branches
  later does not help, because the same registers start the loops, and a register on the RFO candidate vector met
  the RFO loop at global route but left the release loop 42 to 62 ps short (`runs/pwo_port_rfo_retime.rst`,
  taken back). A split of the commit decode took 1,260 more cells and overflowed at global route
  (`runs/pwo_port_commit_split.rst`, taken back). Four attempts have missed this figure (the ECO with buffers,
  the candidate register, the commit split, the ECO by sizing), so it stays listed with its best figure and
  cause. What is left is a change of the budget split or of the interface (a registered `rel_grant` and
  `line_accept`), which needs a review.
- ECO stage. The func repair's estimate missed the routed result by 35 ps on the partition of 77994dc, because
  the router reroutes the resized cells' nets (`runs/eco.rst`). Each routed session's first two router passes
  still visit the whole die, and a hot spot adds late passes (19 passes in 44 minutes on the partition of
  5ae8dfc).
- Run time. The release build is the first `make signoff` from a fresh clone. It reached the partition's
  early views after 21 minutes and the top's route after 1 h 34 min, with the partition's route and ECO beside
  it, but it stopped three times in the ECO stage and went on after each fix (`runs/release_1_0.rst`,
  `runs/signoff_time.rst`). The build of b420def stopped in the ECO stage as well (`runs/build_b420def.rst`), so
  no single run has yet been timed from start to end. From the release build's stages a run without those stops
  takes about 4 h 10 min, since a route run again after DRT-1231 now stops after three passes and leaves its
  markers to the second-route session (the in-session retry held 661 markers for 45 minutes on the top).
- Latency of lines owned after their last beat. Such a line carries no release flag and leaves through its
  port's release request, which always offers the oldest ready entry and releases one line per 2 fclk. It waits
  for every older line of the port that is ready first, even one that it does not depend on (six are enough to
  miss), and a burst of grants for one port outruns that rate in any order (thirteen grants on consecutive edges
  are enough). The bound can be met at the pins, because each grant starts at most one count and the write
  channel takes one line per fclk. The runs print each miss with what it waited for and count them
  (`FIGURE grant_latency_misses`), and sign-off's goal on that figure fails, so the runs' other checks, coverage
  and the mutant draws stay in force. The fix that the specification describes, release at the grant, is not
  made. It has been worked over five forms, each reviewed from the requirements and the specification alone
  (`doc/design_review.rst`). The first four drew serious findings (Q1 to Q4, R1 and R2, G1 and G2, H1), from
  refusing or deferring late releases and from the release arbiter's count-of-one rule. The fifth form never
  refuses a late release, because its release queue holds a reference to every entry of the block (96 entries),
  and gives each port a second release request (`chain_valid`, `chain_entry`) so that lines waiting for commits
  take consecutive edges. Its review found no serious fault (J1 to J4 minor, J5 a note), and the specification's
  estimate of its cost is 7 partition pins, 12 flops and about 1,300 cells in the partition (60.3% of the frozen
  core) and about 730 flops in the top. Its tracker model passes in three cuts (`make model`). Its RTL and its bench
  cases, the bench written from the specification alone, are on the branch `grant-int`, where the bench
  passes (20 of 20 and 16 of 16 items, 12 of 12 runs with assertions) and no line misses the bound from its
  grant. The partition of that branch overflows at global route (422, in a column east of the tracker), so the
  change is not taken; its chain set needs a placement of its own first
  (`runs/grant_release_global_route.rst`, `runs/grant_latency.rst`).
- Partition utilization at the floorplan is 57.3% against the starting 56%, because the age rows added 276
  flops after the outline was frozen. The outline stays as frozen and the floorplan check lists the item.
- Top ECO. On the 5ae8dfc build the shift session's route stopped on a pin without access point (DRT-1231), and
  its second route in the same session kept the first attempt's wires and stayed at 661 markers. The ECO now
  routes the marked nets again in a session of its own (ce5c056), which cleared them in seven passes and
  50 minutes, and stops the in-session retry after three passes (9353762). On the partition of b420def that
  session stopped on DRT-1231 itself, at its fourth pass with 785 markers, and a retry in the same session held
  786 markers for eight passes, so after such a stop it now writes its database with the last pass's markers and
  the Makefile routes them in a new session, up to three (13efd8d, `runs/build_b420def.rst`); run by hand on that
  partition, the second session ended with no marker after 14 passes.
- Top timing. The sign-off run of ce5c056 misses func setup at SS by 28.1 ps on 11 endpoints, the partitions'
  fclk scan inputs (`scan_in[19]` into `u_port2` the worst). Each passes two to four HB2xp67 (about 160 ps)
  that the clock tree and global route stages' shift hold repair placed against the partition's views of its
  global route, whose SI pins ask more hold than the final views, where the partition's ECO has its own delay
  cells. Shift hold misses by 7.7 ps at FF on 6 endpoints (`fab_req_ready` into `u_rfo_arb/fab_req_valid`
  through a hold cell that drives 6.8 fF, and two scan inputs).
- Top clocks. The divider register `u_clocks/divide_q` sees 66.3 ps of clock slew at TT against 60. The top's own
  fclk flops spread 91.8 ps against 80 on the rebuild, from `u_release/rel_free[3]`, whose straggler buffer sits
  115 um from its feeding buffer (120 ps at SS). Repeaters in that wire made the tree stage's estimate worse
  (`runs/build_5ae8dfc.rst`).
- Top hold cells. 2,183 delay cells are 7.70 % of the top's cell area, under the 8 % limit with little margin,
  against at most 0.50 % needed in any mode and corner of the final database. 2,094 are in place after the
  clock tree stage. Timing moves by about 85 ps from the tree to the global route on the rebuild, so the tree
  stage repairs figures that the route does not keep.
- Views. The top's view has no arcs at the AXI4-Lite pins, because cfg_clk is generated inside it, the tool's
  limit with the smallest case in `tests/cases/timing_model`. Every other timed pin of both levels' views is
  bounded at SS and FF.
- `axil_phase`: with the slow and fast corners loaded in one session, as in the flow's stages, OpenSTA mixes
  their latencies for the generated clock (`generated_clock_corners`, case in `tests/cases/generated_latency`).
  Timed one corner a session at global route it meets (+11.4 ps setup at SS). Timing repair at the top cuts
  `axil_phase`, because OpenSTA aborts where the divider register is both clock and data
  (`tests/cases/sta_abort/`).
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
entries), `make check-reset-x` (the four-state reset simulation), `make mutants`, the partition's flow through
detailed placement (which stitches its scan chains), `make early` on both levels, `make test-reset-path` (each
raw reset bounded at 889 ps through its synchroniser to a capture flop in the synthesized netlists, and no path
without the preset and clear arcs), `make check-floorplan` and the check's own bad-input test, and ends with a
line `ci: N passed, N failed`.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on each and then `make checks` (scan shift,
four-state reset, utilization, channels, clocks, hold-fix area, SLVT share, IR drop share, flat timing, the
scan inputs' endpoints in func and each level's view against its own timing).
`make test-checks` (with `make test-hold-fix`), `make test-bench-assert` and `make test-bench-latency` plant a bad
input for each of the project's own checks and bench cases: the old length-0 framing, the old depth compare at
32 entries, the hold-fix count without the ECO's delay cells and the latency checks' slower arbiters among them. Stage targets run from `synth-port` to `final-port` and `views-port`, and from `synth-top`
to `final-top`;
`make eco-port` and `make eco-top` repair a level's routed database in both modes, route the changed nets
again and write the `eco.odb` that final reads, with the slack per mode and corner before and after each
repair in `build/LEVEL/reports/eco.rpt`;
`make handoff` builds the hand-off folder
(GDS, LEF, Liberty by corner, netlists, SPEF, SDC, the hold-fix table and a manifest) from the final databases; `make test-handoff` plants its bad inputs (`make test-boundary` alone plants the view comparison's). `make power-sources` rewrites the top's bump array in `signoff/honiara_pwo.toml` from its grid, and
`make model` runs the Murphi models.
