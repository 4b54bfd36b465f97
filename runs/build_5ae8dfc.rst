Build of 5ae8dfc: scan pins beside the partitions, views with early arcs
========================================================================

This build took the partition's route of the 755e922 rebuild
(``runs/rebuild_new_machine.rst``) through the ECO of eb7975f and its final
stage, wrote its views with the early output arcs of 5ae8dfc, and built the top
again from its global placement. Four changes were made for it:

- Each partition's ``scan_in`` and ``scan_out`` bits stand beside it at the
  top, on the west edge in the channel below u_port0 to u_port2 and on the
  south edge under u_port3 (640e758). They had stood on the south edge east of
  the column, so u_port0's ``scan_out[7]`` crossed the die.
- A clock leaf of eight sinks or fewer splits off flops over 30 um from its
  buffer, against 40 um for the others (640e758).
- In the top's func sessions ``repair_design`` runs with the case on
  ``scan_en`` lifted, and the top repairs slew to 300 ps against the kit's 320
  (640e758).
- The partition's views give each output an early clock-to-output arc
  (5ae8dfc, ``runs/pwo_port_views.rst``), and the top's repairing stages hash
  the views.

The partition ran on 8 threads and the top on 7, side by side.

Partition
---------

The ECO's func session sized 219 cells and added 27 hold cells, two of them
the delay cells at the SI pins of ``u_queue/g_field[12].addr[34]`` and
``addr[44]`` that ``repair_timing -hold`` leaves (``FLW-0123 2 delay cells at
the pins of flops that hold repair left``). Its shift session added two hold
cells and routed both sessions' changes clean after 19 passes in 44 minutes::

    eco      shift slow    0.0   0.0   0    0.0    0.0  0
    eco      shift fast    0.0   0.0   0    0.0    0.0  0
    eco      func  slow  -25.3 -369.9 34    0.0    0.0  0
    eco      func  fast    0.0   0.0   0    0.0    0.0  0

``signoff run --record`` on the final database ends SIGNOFF OPEN with 25 checks
passed. Hold is met in both modes at every corner (6.1 ps at FF in shift).
Open are func setup at SS, -25.3 ps on 34 endpoints (the RFO loop into
``rfo_addr``, ``rel_grant`` and the release loop into ``offered_entry``,
``runs/pwo_port_worst_paths.txt``), and the bench's grant-latency goal. The
first run without ``--record`` failed only its record item, because hold had
moved from the recorded -14.6 ps to +6.1 ps.

==========================  ====================  ====================
partition, sign-off         755e922 rebuild       5ae8dfc
==========================  ====================  ====================
func setup at SS            -34.4 ps, 36 ends     -25.3 ps, 34 ends
hold, worst mode at FF      -14.6 ps (2 SI pins)  +6.1 ps
cell area                   4,753.5 um2           4,753.7 um2
verdict                     OPEN, 25 passed       OPEN, 25 passed
==========================  ====================  ====================

Top
---

The first global route on the new pins, still on the old views, read fclk
-5.9 ps at SS after repair, against -76.2 ps on the 755e922 rebuild, with
``scan_out[15]`` at +0.2 ps. The build itself, on the views with early arcs,
read at SS (each stage's own report, both corners loaded):

====================  =========================  =========================
stage                 755e922 rebuild            5ae8dfc
====================  =========================  =========================
clock tree            -52.0 ps, 16 ends          -0.6 ps, 1 end
global route, before  -137.1 ps                  -153.1 ps, 179 ends
global route, after   -76.2 ps, 115 ends         -25.0 ps, 4 ends
detailed route        17 markers after 10        0 after 9 passes, 67 min
====================  =========================  =========================

The stage reports also show cfg_clk misses of about -60 ps in setup and
-100 to -127 ps in hold at ``axil_phase``, which are the tool's with both
corners loaded (``generated_clock_corners`` in ``signoff/pending``).

The worst path after global route is ``fab_req_ready`` into
``u_rfo_arb/fab_req_valid`` through an HB2xp67 that the tree stage's func hold
repair left driving 6.8 fF (161 ps at SS). The route's worst was
``scan_in[30]`` into ``u_port3`` at -90.9 ps, through four HB2xp67 cells that
the shift hold repair of the tree and global route stages placed against the
views of the partition's global route. The partition's ECO later put its own
delay cells at those SI pins, so the final views ask less hold there.

ECO
---

The ECO's first session timed the route::

    route      shift slow    0.0     0.0    0  -15.2   -22.3   2   47  0
    route      shift fast    0.0     0.0    0  -11.0   -97.5  20   47  0
    route      func  slow  -90.9  -535.3   32  -16.2   -33.8   6   47  0
    route      func  fast    0.0     0.0    0 -109.9  -111.3   2   47  0

The func miss of -109.9 ps in hold at FF is ``axil_phase`` with both corners
loaded, the tool's. The func session added 120 cells (102 slew buffers, among
them the ``scan_en`` branches that its func repair now reaches, and 18 hold
cells) and resized 63, and met func setup by its own estimate (+0.3 ps). The
shift session added 24 cells, 22 of them hold cells and two delay cells at pins
that hold repair left. Its route then stopped in its third pass::

    [ERROR DRT-1231] Pin u_release/g_skid\[1\].entry_q\[196\]$_DFF_P_/SE does not have access point

The script unrouted that pin's net and routed again in the same session, as
it does for DRT-1231. The second route came down to 661 markers by its seventh
pass, the count that the first attempt had reached before it stopped, and
stayed there for its remaining passes. The stage ended with ``FLW-0116 661
router violations after the shift repair`` and wrote ``eco_unclean.odb``. Of
the markers 515 are metal spacing and 53 shorts, and 252 name a supply net,
mostly against the clock nets of the top's own branches (``clock_local_*``,
``clock_local_delay_*``) on M1 and M2 beside flop clock pins. The route itself
had ended clean, so these wires are the first attempt's, which the second
attempt kept. The shift session took 78 minutes, 33 of them in the stopped
attempt's first two passes.

A probe read ``eco_unclean.odb`` in a new session, removed the wires of the
271 signal nets named in the markers and routed again on 14 threads: 2,244
markers after the first pass and 148 after the second. That session became a
stage of the ECO (ce5c056, ``flow/scripts/eco_reroute.tcl``), which the
Makefile runs when the shift session leaves ``eco_unclean.odb``. Run on the
top's 7 threads it went 2,244, 148, 73, 5, 5, 5, 0 in seven passes and
50 minutes. The ECO's last session then timed func on the result::

    eco      func  slow  -44.9  -171.4  12    0.0     0.0  0
    eco      func  fast    0.0     0.0   0 -111.0  -111.0  1

The ECO's own stamp of this build predates ``eco_reroute.tcl``, so the final
stage and the hand-off of this build were made with ``-o`` on both levels'
``eco.odb``. A ``make`` from the commit runs the partition's ECO again, which
does not reach the new session.

Top sign-off
------------

``signoff run --record`` on the top's final database ended SIGNOFF FAIL with
24 checks passed, its only failure the electrical item's pending row, under
which nothing failed any more. Data slew passed everywhere, with ``scan_en``
repaired in func. The row was removed and the run repeated without
``--record``, which ended SIGNOFF OPEN with 26 checks passed (record
included). Against the rebuild's run:

=============================  ============================  ============================
top, sign-off                  755e922 rebuild               5ae8dfc with ce5c056
=============================  ============================  ============================
func setup at SS               -21.7 ps, 7 ends              -28.1 ps, 11 ends
output setup at SS             -61.4 ps, 6 ends (scan_out)   met
hold, worst mode at FF         met                           -7.7 ps, 6 ends (shift)
data slew                      335.2 ps on 12 pins at FF     met
clock slew at TT               76.8 ps on 4 pins             66.3 ps on 1 pin (divide_q)
static IR                      1.56 %                        1.56 %
DRC, LVS, routing              pass                          pass
hold cells                     2,189, 7.56 %                 2,183, 7.70 %
verdict                        FAIL, 24 passed               OPEN, 26 passed (run again)
=============================  ============================  ============================

The func setup misses are each partition's fclk scan inputs, ``scan_in[19]``
into ``u_port2`` the worst, through two to four HB2xp67 from the shift hold
repair of the tree and global route stages (about 160 ps), which those stages
placed against the views of the partition's global route. The shift hold
misses are ``fab_req_ready`` into ``u_rfo_arb/fab_req_valid`` and two scan
inputs, up to 7.7 ps. ``make handoff`` found every timed pin of the top's view
bounded at SS and FF, the earliest outputs by at least 0.7 ps, apart from the
pins on cfg_clk, which have no arc (88 failing rows of the comparison).

Probes not taken
----------------

- Repeaters in the input wire of each straggler buffer (40 um). The latest top
  fclk flop, ``u_release/rel_free[3]``, hangs on ``clock_straggler2468``,
  115 um from ``clkbuf_1_0_0_fclk_root_regs``, a BUFx12f with 61.1 fF and
  72 ps of slew, and the straggler's stage took 120 ps at SS. With the
  repeaters the tree stage's own skew of the top's fclk flops read 110.1 ps
  against 96.7 ps without, and cfg_clk 92.5 ps against 69.2 ps (estimates from
  placement), and ``rel_free[3]`` stayed the latest flop.
- The top's ECO with ``unbuffer`` among its setup moves, on a copy of the
  route, so that the func repair could take out the shift hold cells on the
  scan inputs. Its func session met setup by its estimate (+0.3 ps, 11 buffers
  removed), as the sizing-only session did, and its shift session then stopped
  with signal 11 in ``sta::Path::vertex`` under ``get_property`` of a path end,
  in the step that puts delay cells at the pins that hold repair leaves.

Checks
------

``make checks`` was run check by check on the final databases, with ``-o`` on
both ``eco.odb`` as for the hand-off, and ``make check-ir`` after the sign-off
run. Scan shift, four-state reset, channels, SLVT share (15.9 % and 17.6 %),
hold-fix area and IR pass. Utilization fails on the partition's 57.3 % at its
floorplan, clocks on the top's own fclk skew (87.2 ps against 80) and on
cfg_clk insertion (423.6 ps against 420 at ``u_clocks/u_cfg_rst_sync/u_first``),
flat timing on func setup (-78.6 ps at SS), shift hold (-31.9 ps at SS,
-17.4 ps at FF) and fclk skew across the hierarchy (110.3 ps against 100), and
the view comparison on the top's pins on cfg_clk, which have no arc. The flat
paths were not read.

The drop maps ``honiara_pwo_drop_VDD.png`` and ``honiara_pwo_drop_VSS.png`` were
drawn again by ``make drop-maps`` from the top's sign-off run repeated without
``--record`` on ce5c056: worst 10.71 mV on VDD and 10.94 mV on VSS over 125,824
pins, against the top's 14 mV share (1.56 %).
