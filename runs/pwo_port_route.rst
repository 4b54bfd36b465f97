Partition route on the age rows
===============================

The partition with the age rows (77994dc) was taken from its global route to a
clean detailed route, the ECO stage and the final stage on 8 threads. Its
synthesis, placement, clock tree and global route are those of the age-row
record (``pwo_port_age_rows.rst``): the clock-tree stage of this run wrote a
database identical byte for byte to that record's, so the global route's stamp
matched and the stage was not run again. The assertions added since (the
review of the age-order change, and ``one_oldest``) leave ``synth.v`` identical.

Global route
------------

No overflow after the first route, with M2 63.9 %, M3 49.4 %, M4 48.4 % and M5
13.7 % of their resources used. After its repair the stage read fclk setup
-10.8 ps on one endpoint at SS (the RFO loop, below), fclk hold -9.7 ps on one
scan input in func at FF, and fclk skew 51.7 ps at SS at the clock tree. We did
not get a per-tile usage map: the routing heat map is not filled in a session
without the GUI (GUI-0072), so the gate was taken on the layer totals and the
timing alone.

Detailed route
--------------

``detail_route.tcl`` now lets the router go on to ten passes. The route ended
at 0 violations after the tenth pass, in 1 h 33 min and 16.1 GB. The old
selection square (die x = 80 to 100 um, y = 12 to 32 um), which held 3,141 of
the 3,405 markers left at c1c5c3f, held 608 markers after the second pass and
none after the tenth. The densest 20 um square of the early passes lay further
west (x = 50 to 70 um, y = 5 to 25 um), in the tracker band, and cleared by the
sixth pass.

=====  ==========  ==========  ===============================
pass   violations  time (min)  c1c5c3f (triangle), violations
=====  ==========  ==========  ===============================
0      18,211      17.5        19,003
1      6,127       20.5        8,691
2      5,611       18.9        8,774
3      728         9.3         4,469
4      175         3.9         3,804
5      55          1.8         3,405 (stopped)
6      29          1.8
7      20          1.1
8      20          1.1
9      0           10.5
=====  ==========  ==========  ===============================

Timing after the route
----------------------

The final stage's report on the routed database, with extracted parasitics::

    check  clock        WNS (ps)   TNS (ps)   failing endpoints
    setup  fclk            -34.6     -822.7       62
    setup  pclk              0.0        0.0        0
    hold   fclk              0.0        0.0        0
    hold   pclk              0.0        0.0        0

The fclk skew at the partition's own flops is 51.7 ps at SS and 42.9 ps at FF
(against 93.3 ps at c1c5c3f), pclk 19.8 and 14.1 ps.

The worst paths are the RFO loop and the release offer. The RFO loop starts at
``u_queue/rfo_valid``, forms ``rfo_candidates`` in the queue, drives 23 age-row
searches in the tracker (a BUFx10 on 47.7 fF, 140 ps of wire to the farthest
row), and returns ``rfo_select`` to the queue's entry multiplexer (a BUFx10 on
32.8 fF, 124 ps) into ``rfo_addr``. Its data path takes 815 ps, and its launch
clock arrives 61 ps after its capture clock::

    270.7  270.7   clock network delay (propagated)
    ...
    479.6 ^ u_tracker/place4019/Y (BUFx10_ASAP7_75t_L)      23 loads
    619.7 ^ u_tracker/_15000_/Y (AO22x1_ASAP7_75t_R)
    ...
    814.1 v u_queue/place3010/Y (BUFx10_ASAP7_75t_L)        22 loads
   1085.7 v u_queue/rfo_addr[50]$_DFF_P_/D
    209.7 1098.7   clock network delay (propagated)
    -34.6   slack (VIOLATED)

RFO loop: combinational or registered
-------------------------------------

The loop misses by 34.6 ps, less than the 61 ps of clock skew against it, and
its two broadcasts are wire-limited. A register on ``rfo_select`` would add one
fclk to every RFO issue and end the cycle identity with the frozen RTL. We kept
the selection combinational for this route and tried to close the loop in the
ECO stage, which made it worse (below). The decision is therefore still open
between two fixes: clocking the RFO output registers later (their outputs have
the fabric-side budget of the partition's ports to give), or a register on
``rfo_select``, whose cost the rate and latency runs would show. Neither is
made yet.

ECO
---

The ECO stage of this merge (``eco.rst``, Partition, age rows) routed its
changes clean after ten passes, but the extracted func setup fell to -64.3 ps
on 70 endpoints, because the repair put the return of ``rfo_select`` onto one
buffer with 38 loads, and its shift session stopped in RSZ-0074. No
``eco.odb`` was written, so the final stage and the sign-off run of this merge
use ``route.odb`` as routed.

Sign-off
--------

``signoff run signoff/pwo_port.toml -j 4 --record`` on that final database
(commit ce47ee4, 41 min) ended in FAIL only because three rows of
``signoff/pending`` named misses of c1c5c3f that no longer fail, and those rows
are now removed::

    FAIL  routing      6 of 7 items passed   nothing fails under the pending row pwo_port:routing
    FAIL  drc          3 of 4 items passed   nothing fails under the pending row pwo_port:drc
    FAIL  lvs          7 of 8 items passed   nothing fails under the pending row pwo_port:lvs
    OPEN  slack        29 of 30 items passed
    OPEN  electrical   11 of 13 items passed
    OPEN  goals        2 of 3 items passed

So routing, DRC (on the 36 of 91 windows that the deck ran on) and LVS are
clean. Bench, coverage, mutants, equivalence, crossings, gate-level runs (24 of
24), power (8.52 mW), IR and every timing check but setup pass. What is open:

- func setup at SS -34.6 ps on 63 of 13,145 endpoints, the RFO loop above,
- slew of 328.1 ps against 320 on 28 pins of ``u_line_asm`` at FF,
- the bench's grant-latency goal (34 misses in one run), which is the release
  path's fault of the latency record, not the layout's.

The run was made from a checkout without the locked limits beside it, so its
lock check reads N/A; ``make ci`` compares them (PASS on ce47ee4).

Not done
--------

- The RFO loop's fix (above) and an ECO that judges its changed nets by their
  routed parasitics.
- No per-tile congestion figure for the gate to detailed routing.
- The routed partition's own views were written from this final database;
  the top was built on them.
