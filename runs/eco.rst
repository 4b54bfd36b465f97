ECO stage on the routed databases
=================================

The ECO stage takes a level's ``route.odb`` to ``eco.odb``, which final now
reads. It repairs slew and capacitance, setup and hold (with the HB delay
cells) on the routed database, locks every cell that the repair left alone
around legalization, routes only the nets whose pins changed or moved, fills
and writes the database. Setup and hold are read with extracted parasitics at
both corners before and after each repair.

Each mode is repaired in a session of its own, because the sign-off's SDC
procedures keep one set of input delays for the whole session. Reading both
modes' SDC into OpenSTA modes at once stopped at the shift constraints::

    Error: honiara_pwo_shift.sdc, 34 scan_in[35] already has an input delay with a reference pin,
    which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

So ``make eco-port`` and ``make eco-top`` run four sessions of ``eco.tcl``:

=======  =====  ================  ================  =========================================================
session  mode   reads             writes            purpose
=======  =====  ================  ================  =========================================================
1        shift  ``route.odb``     ``route.spef``    extract, shift timing before
2        func   ``route.odb``     ``eco_func.odb``  func timing before, repair, legalize, func slacks, no route
3        shift  ``eco_func.odb``  ``eco.odb``       shift before, repair, route both repairs' nets, after
4        func   ``eco.odb``       .                 func after both repairs
=======  =====  ================  ================  =========================================================

Until 755e922 the func session routed its own nets and a fifth session timed
func on its routed database for the shift repair's limits. Each routed
session's first two router passes visit the whole die, so the func session now
leaves its changed nets without wires (their global routes kept) and writes
each endpoint's func slack from its own repair's timing. The shift session
reads the SPEF extracted from that database, in which those nets have no
parasitics, and routes the nets of both repairs at once. On the partition of
this commit the two ECO sessions took 2.7 and 32.4 min, where the five had
taken 104 min on the 77994dc route (``runs/rebuild_new_machine.rst``).

A session that writes a database never extracts it first, because extraction
rewrites the wires that it reads. On the top's ``route.odb`` their entries fell
from 751,535 to 144,069, and final already writes its database ahead of
extraction to keep the router's patches. The repair sessions
therefore read the SPEF that the session before extracted, and estimate only
the nets that the repair changes from their global routes. Each writes its
database first and then extracts it for its own after-repair figures.

The stage writes ``reports/eco.rpt`` (one line per database, mode and corner),
``eco_MODE_on_DATABASE.timing.rpt`` and ``.clock.rpt`` (the usual stage
reports, hold cells included), and ``eco_MODE.changes.rpt`` (cells added,
resized, removed and moved, nets rerouted and the router's violations). It
stops with FLW-116 if the router ends with violations, after writing the
database as ``eco_unclean.odb`` for inspection. A mode without a failing
endpoint or pin is passed through unchanged.

Two workarounds are in the script:

- Nets that share a name with a cell (left by ``insert_buffer``) are renamed
  before extraction, as final does, because the SPEF reader otherwise takes
  their nodes for the cell's pins (1,000 STA-1652 warnings on the top before
  the message limit).
- OpenSTA's fanout count crashed with signal 11 in ``CheckFanouts::check``,
  since the constraints set no fanout limit, so ``eco.rpt`` counts slew and
  capacitance misses only.

Top, c4bec4e route
------------------

The routed top of c4bec4e (0 router violations) and the partition's views
were copied into a fresh build folder. Their hash stamps do not match this
branch (the top's from synthesis on, since its ``global_route.odb`` is newer
than its route), so make would have rebuilt the top. The sessions were called
through ``flow/scripts/stage.mk`` on the copy of ``route.odb`` instead, on 3
threads.

Before the repair, from ``eco.rpt``:

=====  ======  ================================  ===========================
mode   corner  setup (ps, TNS, endpoints)        hold (ps, TNS, endpoints)
=====  ======  ================================  ===========================
func   SS      -365.7, -1,400.9, 51              -8.6, -26.0, 4
func   FF      -42.2, -42.2, 1                   -5.6, -20.5, 7
shift  SS      met                               -4.5, -4.5, 1
shift  FF      met                               -9.5, -86.4, 22
=====  ======  ================================  ===========================

The SS setup figure is ``axil_phase`` (cfg_clk, the two-corner reading of
``runs/honiara_pwo_global_route.rst``). fclk alone is -159.2 ps on 50
endpoints, as in that route's final report. 189 pins miss the Liberty slew
limit.

The func session repaired, with its own estimates for the changed nets:

- slew: 111 violations, 115 buffers in 109 nets, 6 cells resized
- setup: 56 endpoints, 6 buffers removed, 10 inserted, 31 resized (22 up,
  9 Vt), 6 pin swaps. fclk went from -159.2 to -102.6 ps with 14 endpoints
  left, all into the partitions' ``fclk_rst_n``::

      final |       6 |      31 |       10 |      0 |     6 |    +0.0% | -102.551 |   -24243.3 |     -364.8 |     14 | u_port0/fclk_rst_n

- hold: 72 endpoints under the 8 ps margin, fixed by 2 hold buffers

Legalization ran with every untouched cell locked. The incremental detailed
route then ran out of the memory allowed for it:

=======================================  ========  =================  =====================
run (first router pass)                  at start  10 % of the tiles  stopped
=======================================  ========  =================  =====================
full route of c4bec4e, 8 threads         2.1 GB    5.8 GB, 1:19       (19.4 GB peak)
ECO route, 3 threads                     2.5 GB    5.9 GB, 4:01       14.1 GB at about 25 %
same, ``MALLOC_ARENA_MAX=1``             2.5 GB    5.9 GB, 4:48       by hand at 10 %
scratch: unchanged nets' guides cleared  1.0 GB    4.3 GB, 4:41       by hand at 10 %
scratch: half the nets held as special   1.4 GB    4.8 GB, 4:06       by hand at 10 %
=======================================  ========  =================  =====================

The router keeps every net that still has wires (its incremental mode for the
first three passes), but it still visits every tile of the die in its first
pass, and its memory grows by about 3.4 GB a tenth of the tiles whatever it
has to route. The scratch rows were one-off scripts, not part of the flow. An
ECO route of the top therefore needs about as much memory as the first pass of
a full route, more than the 14 GB that a run may take here, and the top's ECO
has not been completed. There are no after-repair figures for the top, and
its shift repair (session 3) was not run.

Partition, c1c5c3f route
------------------------

The partition's route of c1c5c3f ends with 3,405 router markers, 3,305 of them
in one 20 um square of the tracker's selection logic. Its stamps do not match
this branch either (from its clock tree on), so it too was run through
``stage.mk`` on a copy. The ECO was run to see the stage through a route and
its failure, with the router stopped after two passes
(``DETAILED_ROUTE_ITERATIONS=1`` on the command line) to keep within the time.
Before the repair, from ``eco.rpt``:

=====  ======  ================================  ===========================
mode   corner  setup (ps, TNS, endpoints)        hold (ps, TNS, endpoints)
=====  ======  ================================  ===========================
func   SS      -104.0, -3,812.5, 197             met
func   FF      met                               -1.1, -1.1, 1
shift  SS      met                               met
shift  FF      met                               -2.4, -4.1, 3
=====  ======  ================================  ===========================

The slacks equal the sign-off run's for the same route, which counted 199
setup endpoints. The func session repaired:

- slew and capacitance: 6 and 1 violations, 12 buffers in 7 nets
- setup: 258 endpoints (with the 10 ps margin), 2 buffers removed, 40
  inserted, 282 resizes (105 up, 177 Vt), 59 pin swaps. Estimated fclk setup
  went from -104.0 to -13.5 ps, with 21 endpoints left
- hold: 57 endpoints under the margin, 56 hold cells (HB2xp67), worst hold
  +7.0 ps (RSZ-0064 for the rest of the margin)

``eco_func.changes.rpt`` lists 108 cells added (56 hold cells), 236 resized, 2
removed and none of the locked cells moved. The router stayed under 12.8 GB
and the stage then stopped as it should::

    [INFO DRT-0199]   Number of violations = 13557.
    [INFO DRT-0199]   Number of violations = 6720.
    [ERROR FLW-0116] 6720 router violations after the func repair

5,787 of the 6,720 markers lie in one 20 um square at (79.5, 14.9) um, the
square of the original route. The first three passes of an ECO route leave
every routed net in place, so the markers that the old route had are only
worked on from the fourth pass, which this run did not reach.

Partition, age rows
-------------------

The partition with the age rows (77994dc), routed clean in ten passes
(``pwo_port_route.rst``), was taken through ``make -o build/pwo_port/route.odb
eco-port`` on 8 threads at the merge of the closure work, with the ECO route
allowed ten passes. The first try, with five, stopped as it should::

    [INFO DRT-0199]   Number of violations = 86.
    [INFO DRT-0199]   Number of violations = 18.
    [ERROR FLW-0116] 18 router violations after the func repair

With ten passes the route ended at 0 after the tenth (6,763, 1,383, 1,094, 244,
86, 18, 16, 16, 16, 0), and the func session took 62.5 min and 16.9 GB. It
inserted 56 buffers and 27 hold cells, resized 175 cells and swapped pins on
92, and its estimate from global routes was fclk setup +10.1 ps. The extracted
figures of ``eco.rpt`` tell otherwise:

==========  =====  ======  ==========================  ==========================
database    mode   corner  setup (ps, TNS, endpoints)  hold (ps, TNS, endpoints)
==========  =====  ======  ==========================  ==========================
route       func   SS      -34.6, -822.7, 62           met
route       shift  FF      met                         met
eco_func    func   SS      -64.3, -1,171.0, 70         met
eco_func    func   FF      met                         -2.5, -2.5, 1
eco_func    shift  FF      met                         -7.0, -9.7, 2
==========  =====  ======  ==========================  ==========================

The worst path is still the RFO loop, but the repair rebuilt the return of
``rfo_select`` onto one BUFx8 with 38 loads on 50.3 fF, whose farthest load
now sees 170 ps of wire against 124 ps before. The estimate from the net's
global route did not show that. The shift session then stopped in its repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tracker/place2862/Y'
    and net 'u_tracker/net2862' at grid (80085, 23655): found route to 14 pins, expected 16

So no ``eco.odb`` was written, and the partition's sign-off of this merge runs
on the final stage of ``route.odb``, written before the ECO stage was added.
Two faults of the stage are left: the repair judges rerouted nets by their
global routes, which here made setup 30 ps worse, and the shift session's
global routes of the func session's changed nets are incomplete.

Partition, sizing only
----------------------

The stage was changed after the run above, and ``make -o build/pwo_port/route.odb
eco-port`` was run again on the same routed database (8 threads):

- Setup repair only sizes cells and swaps pins (``ECO_SETUP_MOVES``, sizeup and
  swap on the partition), so every net keeps its routed wires and the repair
  adds no buffer that it would have to time on an estimated wire. The scan
  flops may now be sized (SDFHx1 to SDFHx4 in all three Vts): a probe on the
  routed database showed four SDFHx1 starts of the worst paths (clock-to-QN up to
  122 ps on 12.9 fF) worth 8 ps of WNS and two thirds of the TNS.
- The shift session estimates its changes from placement, so it no longer reads
  the func session's incomplete guides (RSZ-0074). A first try that routed every
  net globally again at the start of the session stopped the func session in
  RSZ-0074 instead, on a net that the repair had not touched, and was dropped.
- A func session on the repaired database (``eco_func_margins``) writes each
  endpoint's func setup slack, and the shift hold repair fixes an endpoint with
  less than one HB2xp67 of it (50 ps) after the others and without the 8 ps
  margin. Without that, the shift repair put a third HB2xp67 on ``scan_in[3]``,
  whose input is timed in func too, and took the first SI pin of chain 3 from
  +24.3 to -29.3 ps of func setup (the first complete run of the stage).

The func repair resized 221 cells (167 up, 54 Vt), swapped pins on 85 and
added 27 hold cells and one slew buffer. Its estimate was +10.2 ps. The route
ended at 0 after nine passes (6,865, 1,348, 1,063, 260, 68, 31, 27, 27, 0), in
63 min and 17.1 GB.

The shift session held 655 endpoints to the second hold pass (func slack under
50 ps), added one slew buffer and three hold cells, rerouted eight nets and
ended at 0 after six passes (66, 33, 33, 3, 3, 0), in 35.5 min and 14.1 GB,
nearly all of it in the router, which visits the whole die in every pass
however few nets it has to route. From ``eco.rpt``:

==========  =====  ======  ==========================  ==========================  =====
database    mode   corner  setup (ps, TNS, endpoints)  hold (ps, TNS, endpoints)   slew
==========  =====  ======  ==========================  ==========================  =====
route       func   SS      -34.6, -822.7, 62           met                         28
route       shift  FF      met                         met                         28
eco_func    func   SS      -24.2, -217.9, 25           met                         5
eco_func    func   FF      met                         -2.7, -2.7, 1               5
eco_func    shift  FF      met                         -7.4, -10.1, 2              5
eco         func   SS      -24.7, -262.8, 28           met                         0
eco         shift  FF      met                         met                         0
==========  =====  ======  ==========================  ==========================  =====

The slew column counts pins over the Liberty limit at either corner. The ECO
closed hold and slew in both modes and took 10 ps and two thirds of the TNS
off setup, but it missed its own estimate by 35 ps. The worst paths now run
from ``rel_grant`` and ``line_accept`` through the tracker's commit decode into
``offered_entry``, ``rel_onehot`` and ``rel_valid`` (-24.8 ps on
``eco_func``), and the RFO loop's remainder into ``pending`` and ``rfo_valid``
is within 11 ps. The first complete run of the stage, before the func margins
were passed to the shift session, wrote an ``eco.odb`` at -29.3 ps on
``scan_in[3]`` (above).

Sign-off's LVS of that ``eco.odb`` found one open net, ``net5533``, the output
of a hold cell that the shift session added::

    fail opens: 1 of 29674 nets open: net5533 (hold5533/Y on M1 at 106.607 28.314 um
    does not reach u_line_asm/g_lane[2].second_mask[15]$_SDFF_PN0_/SI)

With estimates from placement the repair routes nothing, and the incremental
global route started only after it, so the nets that the repair made were not
in it. The two cells that legalization moved got guides that way, the third
did not, and the router, which counts no violation on a net that it never
routed, ended at 0. The shift session now starts the incremental route ahead
of its repair, and every repair session ends with FLW-119 if a net with two or
more pins has no wire. That check, run on the faulty ``eco.odb``, named
``net5533`` alone, and on ``eco_func.odb`` found none.

Top, route on the age-row partition's views
-------------------------------------------

The top's route of 97c745a (``honiara_pwo_route_new_views.rst``) was taken
through the stage's sessions one by one through ``stage.mk``, because its
stamps do not match (its scripts changed after it was routed). Its setup
repair may add buffers (``ECO_SETUP_MOVES`` on the top), because its misses are
long nets between the partitions, the release logic and the ports. The func
session ran on 6 threads beside the partition's ECO, with the partition's views
of its route. It ended in an error after writing its database, its SPEF and its
after-repair report, because the script was edited while it ran. OpenROAD
reads a script as it goes, so the session read the edited file from its old
offset. Its results were checked for unrouted nets (none) and kept.

The func repair inserted 47 slew buffers in 46 nets, 12 buffers and 43 resizes
for setup and 22 hold cells, rerouted 296 nets, and its route ended at 0 after
five passes (3,089, 640, 580, 7, 0), in 2 h 23 min and 23.3 GB:

==========  =====  ======  ==========================  ==========================  =====
database    mode   corner  setup (ps, TNS, endpoints)  hold (ps, TNS, endpoints)   slew
==========  =====  ======  ==========================  ==========================  =====
route       func   SS      -66.5, -469.7, 29           -19.0, -145.4, 16           54
route       func   FF      met                         -92.0, -105.1, 7            54
route       shift  FF      met                         -20.0, -67.3, 9             54
eco_func    func   SS      -66.4, -216.1, 12           met                         23
eco_func    func   FF      met                         -92.6, -97.2, 3             23
==========  =====  ======  ==========================  ==========================  =====

Both corners are loaded in these sessions, so the cfg_clk rows (-66.4 ps setup
and -92.6 ps hold, ``axil_phase``) are the two-corner reading of
``generated_clock_corners``. fclk alone went from -50.8 to -44.5 ps of setup on
10 endpoints, all ``scan_out`` outputs of the partitions in func (``scan_out[7]``
of ``u_port0`` worst, through a partition arc of 424 ps and 182 ps of the top's
buffers and wire), and fclk hold from -19.0 to -4.5 ps.

The top's shift session then ran on 6 threads with the partition's views of its
ECO. It held 41 endpoints to the second hold pass, inserted 6 slew buffers and
119 hold cells, rerouted 250 nets and ended at 0 after four passes (644, 318,
295, 0), in 1 h 46 min and 23.3 GB:

==========  =====  ======  ==========================  ==========================  =====
database    mode   corner  setup (ps, TNS, endpoints)  hold (ps, TNS, endpoints)   slew
==========  =====  ======  ==========================  ==========================  =====
eco_func    shift  SS      met                         -1.5, -1.5, 1               7
eco_func    shift  FF      met                         -19.9, -54.2, 9             7
eco         shift  SS      met                         -0.9, -0.9, 1               17
eco         shift  FF      met                         met                         17
eco         func   SS      -66.8, -300.4, 17           met                         1
eco         func   FF      met                         -92.1, -92.1, 1             1
==========  =====  ======  ==========================  ==========================  =====

fclk alone reads -44.4 ps of setup on 15 endpoints (TNS -226.4 ps) and hold is
met in func. Besides the ``scan_out`` outputs, a new func miss of -26.8 ps runs
from ``fab_req_ready`` into ``u_rfo_arb/skid_valid_q`` through an HB2xp67 that the
shift session added: the endpoint had more func slack than the one-cell limit,
but not enough for the cell, so that limit is too coarse for the top. Shift
mode is left with one SS hold miss of 0.9 ps and 17 pins over the slew limit
(the shift session's route made them, after its own repair). The top's final
stage and sign-off run on this ``eco.odb`` were not run in this record.

Run time and memory
-------------------

From the stage's time files, and the wall clock for the stopped run, on 3
threads:

==========================================  =========  ==========
session                                     time       memory
==========================================  =========  ==========
top, shift timing of ``route.odb``          68 s       1.1 GB
top, func repair                            20.5 min   14.1 GB when stopped
partition, shift timing of ``route.odb``    125 s      1.5 GB
partition, func repair, two router passes   66.2 min   12.8 GB
==========================================  =========  ==========

The partition's repair took about 15 minutes, the router's pin access 9 and
its two passes 22 and 26.

Not run or not checked
----------------------

- The partition's ``make eco-port`` as one command on the final scripts. Its
  sessions were run through ``stage.mk`` one by one as the scripts were
  changed, each with the arguments that the rule gives them, and the stamp was
  then brought to the committed scripts. The func session's script differed
  from the committed one only in naming the setup moves in place of
  ``ECO_SETUP_MOVES``, and it ran before the open-net check existed (which
  finds nothing on its database).
- The top's final stage and its sign-off run on its ``eco.odb``.
- A per-path limit for the shift hold repair. The one-cell figure
  (``ECO_HOLD_CELL_DELAY``) serves the partition, where the squeezed endpoints
  needed at most one HB1xp67.
- The retry after DRT-1231, which no run met.

Per-path limit for the shift hold repair
----------------------------------------

The one-cell rule (``ECO_HOLD_CELL_DELAY``) let the top's shift session put
three delay cells on ``fab_req_ready`` (an HB2xp67 at the port and an HB2xp67
and a BUFx2 on the net into ``u_rfo_arb/skid_valid_q``), which took the endpoint
from +29.3 ps of func setup to -25.8 ps at sign-off. The endpoint had more func
slack than one cell but less than three.

OpenROAD's hold repair keeps the setup slack of the endpoints that it slows,
but in the shift session that is the slack against scan_clk, several
nanoseconds. The shift session now narrows the setup check of every endpoint
in the func list to its func slack (never below zero) with a ``set_max_delay``
to the pin: a first limit of zero gives the offset of the endpoint's worst
shift path, and the limit adds the func slack to it. The limits are taken off
again after the hold repair, so the after-repair figures are the SDC's alone.
The skipped ports (``REPAIR_SKIP_PORTS``) keep their false path and get no
limit.

The limits were set on the top's ``eco_func.odb`` of the 97c745a route in a
session that stopped ahead of the repair (shift mode, both corners)::

    [INFO FLW-0118] 41 endpoints repaired for hold without the margin, for their func setup
    [INFO FLW-0121] 158 endpoints limited to their func setup slack in shift, largest deviation 0.0 ps

and ``u_rfo_arb/skid_valid_q$_SDFF_PN0_/D`` then read 29.3 ps of setup slack in
shift, its func figure. The other endpoints of the func list have no clocked
path in shift, so they get no limit (which of them these are was not listed).
An endpoint with negative func slack gets no hold
cell at all, so a conflict between the modes is left as a listed hold miss
instead of a new setup miss. The limits have not yet been through a repair:
the next ECO of the top is their first run.

Sign-off of the partition's ECO
-------------------------------

``signoff run signoff/pwo_port.toml -j 8 --record`` on the final stage of the
partition's ``eco.odb`` (commit eaf46af, 30 min) ended SIGNOFF OPEN with 25
checks passed. Open are func setup at SS (-24.0 ps on 27 of 13,145
endpoints, from ``rel_grant`` into ``offered_entry[4]``) and the bench's
grant-latency goal. Electrical passes (no slew miss), LVS finds no open and no
short, hold is met in both modes (+6.7 ps at FF in shift, +8.0 ps in func), IR
drop is 0.20 % and power 8.51 mW. An earlier run on the first complete
``eco.odb`` was stopped after its LVS found ``net5533`` open (above).

Func session stopped on RSZ-0074
--------------------------------

On the top of 2ca58f4 the func session's ``repair_design`` stopped at its first iteration::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_release/rel_free\[1\]$_SDFF_PN0_/QN'
    and net 'u_release/_0044_' at grid (135375, 198645): found route to 1 pins, expected 2

The routed database's global routes of that net reach one of its two pins, and the func session estimates the
nets that it changes from their global routes. A first mend (bd8e010) caught the stop inside the session and went
on with estimates from placement. That session's repair ran, but the database that it wrote held no global
routes, and the shift session stopped on ``FLW-112``. In 19b2fc4 the catch is taken back. When the func
session's log holds ``RSZ-0074``, the Makefile runs it again from ``route.odb`` with ``ECO_FUNC_FROM_PLACEMENT``,
and that session estimates its changes from placement and starts the incremental global route ahead of the
repair, as the shift session does. On the top of 2ca58f4 it took the estimated func setup from -76.7 ps to
+12.4 ps with 5 buffers from ``repair_design``, 48 cells resized and 16 buffers for setup, and 27 hold buffers.
Where no net is short of a pin, the func session is as before. Why the global routes of one net miss a pin was not
found.
