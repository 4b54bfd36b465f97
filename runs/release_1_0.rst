Release build of 1.0
====================

The release was built by one ``make signoff`` in a fresh clone of d75b1f7 on this machine, with the build folder
empty, pinned threads (8 for the partition, 7 for the top) and the partition's sign-off run beside the top's
ECO. The build found three faults in the ECO stage that earlier builds, whose ECOs ran on other routes, had not
met. Each was fixed on the branch ``release-1.0`` and the build went on from the stage that the fix changed, the
earlier stages being kept by their hashes. Its last commit, bc369a2, is d75b1f7 with the three ECO fixes, and the
same fixes are on main (763fec1, 77e4039, 5b0695f).

Faults found by the build
-------------------------

- The partition's func session stopped in its leftover hold step::

    [ERROR STA-2200] get_property object is null.
    Error: eco.tcl, 258 STA-2200

  One hold path ended at a buffer's output (``place3560/Y``), and the step asked for the setup path to that pin,
  which has none. With the missing path passed over (45f1cb4), the step put a delay cell at that output, and the
  shift session stopped on ``4 unconstrained endpoints``: the cell drove the buffer's net beside the buffer, and
  the D pins of ``u_line_asm/g_lane[0..3].second_word[34]`` were left on an undriven net. The step now takes
  only register inputs with a setup path (2b1f0c1).
- The top's shift session then stopped with signal 11 in ``sta::Path::vertex`` under ``get_property`` of a path
  end, the crash of the unbuffer probe of ``runs/build_5ae8dfc.rst``. The step inserted a cell while it still
  held the list of path ends, which the insertion freed. It now names the pins first and inserts afterwards
  (bc369a2).

The partition's route, its final netlist and its views came out byte for byte as those of the 5ae8dfc build,
whose partition ECO had run on the same route with the earlier script.

Stage times
-----------

The stages' own ``logs/*.time`` files, in minutes. The top's chain waits for the partition's global-route views
and its ECO for the partition's final views.

==============================================  ============  ===============
stage                                           ``pwo_port``  ``honiara_pwo``
==============================================  ============  ===============
synthesis                                       1.7           1.0
scan, floorplan, macros, pins, power grid       0.9           2.7
global and detailed placement                   2.3           1.2
clock tree with its shift hold repair           3.9           3.5
global route with its shift hold repair         7.4           6.4
views of the global route, three corners        4.6           .
detailed route                                  39.2          59.1
ECO, four sessions (top: five)                  41.1          153.9
final stage, GDS and views                      6.9           1.3 and 3.6
sign-off run (``-j 8``, top ``-j 14``)          13.7          15.5
==============================================  ============  ===============

From the start at 12:43 the partition had its early views at 13:04 and its route at 13:39, and the top its route
at 14:17. Without the three faults the top's ECO would have started on the partition's final views at about
14:27, with the partition's sign-off run beside it, and ended about 17:01. With the top's GDS, its sign-off run
and ``make checks`` (27 minutes here, beside the hand-off), such a run takes about 4 h 55 min, within the six
hours. The top's ECO is half of that: its shift session spent 94.6 minutes, 45 of them in a second route that
kept the first attempt's wires and never left 661 markers, before the second-route session cleared them in 56.5.

Partition
---------

``signoff run`` on the final database of bc369a2 (the ``make signoff`` of the release build) ends SIGNOFF OPEN with
25 checks passed, the same verdict and figures as on the 5ae8dfc build:

====================================  ==============================
figure                                release build, bc369a2
====================================  ==============================
func setup at SS                      -25.3 ps on 34 of 13,145 ends
hold, worst mode and corner           +6.1 ps (shift, FF)
clock slew at TT                      39.5 ps
static IR drop                        0.20 % (1.43 mV)
power                                 8.54 mW
cell area                             4,753.7 um2
ECO                                   27 + 2 hold cells, 219 resized
ECO route                             0 after 19 passes
open                                  slack, goals
====================================  ==============================

The open slack is the RFO and release loops of ``signoff/pending`` and the goal the grant latency of lines owned
after their last beat, the design fault that release at the grant is to remove.

Top
---

The top's stages up to its ECO gave the 5ae8dfc build's figures again: the clock tree -0.6 ps, global route
-153.1 ps before repair and -25.0 ps on 4 endpoints after it, and a detailed route clean after 9 passes. Its
ECO's shift session then stopped on the same pin without access point as in that build::

    [ERROR DRT-1231] Pin u_release/g_skid\[1\].entry_q\[196\]$_DFF_P_/SE does not have access point

The second route in the same session came down to 661 markers by its sixth pass and stayed there to its
twentieth, as on the 5ae8dfc build (the session took 94.6 minutes, the first attempt's two passes 44 of them).
The session of ``eco_reroute.tcl`` then unrouted the same 271 nets and routed them clean in seven passes
(2,244, 148, 73, 5, 5, 0) in 56.5 minutes. The top's final netlist is byte for byte that of the 5ae8dfc build
with the ECO of ce5c056.

``signoff run`` on the top's final database ends SIGNOFF OPEN with 25 checks passed (the lock is not applicable in
a clone without the locked limits beside it; ``signoff lock`` in the project's own checkout passes):

====================================  ==============================
figure                                release build, bc369a2
====================================  ==============================
func setup at SS                      -28.1 ps on 11 of 6,597 ends
shift hold at FF                      -7.7 ps on 6 of 8,960 ends
func hold at FF                       +6.2 ps
clock slew at TT                      66.3 ps on ``u_clocks/divide_q``
static IR drop                        1.56 % (10.94 mV)
power                                 138.0 mW, macros 126.4 mW
cell area                             2,068.1 um2
ECO                                   120 + 24 cells, 63 resized
open                                  slack, clocks, levels, goals
====================================  ==============================

``signoff run --release`` ends SIGNOFF FAIL on the same four items with 25 passed, and the partition's on its
two. These are the figures of the ce5c056 run. The func setup misses are the partitions' fclk scan inputs, which the
functional constraints on main no longer time for setup (``scan_inputs_func.rst``), the clock slew is the
divider's long clock wire, which the tree stage on main shortens (``honiara_pwo_scan_pins.rst``), and the levels
item follows from the partition's open run.
