Build of the power-up guards (2ca58f4)
======================================

Both levels were built again from an empty build folder, with the threads pinned (8 for the partition, 7 for the
top), for the assertion guards of d7054fc and 2ca58f4 (``power_up_guard.rst``). The checks no longer reach
synthesis, and the netlists are new: the partition has 26,990 cells and the top's own logic 9,416.

The build did not run as one ``make signoff``. The partition was taken to its global route by a stage target, and
``make signoff`` went on from there. That run was stopped by hand in the partition ECO's second-route session,
at its 16th pass with two markers, a stop that the route did not need: run again with the same script, the
session ended with no marker after 19 passes (19.6 minutes). The ECO's last session was then run by hand and
``make signoff`` restarted. It stopped in the top ECO's func session, whose ``repair_design`` ended on
``RSZ-0074`` (``eco.rst``)::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_release/rel_free\[1\]$_SDFF_PN0_/QN'
    and net 'u_release/_0044_' at grid (135375, 198645): found route to 1 pins, expected 2

The routed database's global routes miss one pin of that net. In 19b2fc4 the Makefile runs such a func session
again with its changes estimated from placement, as the shift session does. The top's ECO was run by its
Makefile recipe (``make -o build/honiara_pwo/hash/eco build/honiara_pwo/eco.odb``, the stamp written first on
the partition's views of the first ECO), while ``make views-port`` ran the partition's ECO again under the
changed script beside it. That ECO's ``eco.odb`` was identical to the first one byte for byte, so the
partition's final database and views did not change and the top's stamp holds. The top's final stage then ran
by ``make final-top``, and the sign-off runs of record were started by hand with ``--record``.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - partition, fclk at SS
     - build of 2e49c04
     - this build
   * - cells after synthesis
     - 26,764
     - 26,990
   * - first global route
     - no overflow
     - no overflow (1 min 17 s)
   * - global route after repair
     - -117.3 / -1,675.2 ps (64)
     - -28.5 / -321.9 ps (22)
   * - detailed route
     - -107.2 ps (255), 16 markers after 10 passes
     - -68.6 / -1,491.0 ps (85), 19 markers after 10 passes (31 min)
   * - after the ECO
     - -40.1 ps (56)
     - -39.7 / -858.3 ps (67)

The ECO's shift session ended its route with two markers after 19 passes (27 minutes), and the second-route
session took them to none.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - top, fclk at SS
     - build of bf36e1c
     - this build
   * - cells after synthesis
     - 9,414
     - 9,416
   * - global route after repair
     - -80.2 / -1,246.8 ps (72)
     - -122.0 / -563.3 ps (38)
   * - detailed route
     - 9 passes, 50 min, no marker
     - 6 passes, 45 min, no marker
   * - after the ECO
     - -16.0 ps on 5 endpoints
     - -45.2 ps (45), and the four port valid inputs (pclk) -73.9 to -194.1 ps

The worst endpoint at global route is now an input, ``fab_gnt_tag[1]`` into ``u_grant_route/tag_q[1]``. With
its changes estimated from placement, the func session inserted 5 buffers in repair_design, resized 48 cells and
inserted 16 buffers for setup (its estimate went from -76.7 to +12.4 ps) and 27 hold buffers. Its shift session routed the changed nets to no
marker in 7 passes (44 minutes). The route had read fclk -76.7 ps (83 endpoints) and met every pclk path. After
the ECO the port valid inputs miss, each through a delay cell that the ECO put at the partition pin behind the
clock tree stage's hold cells (``port2_valid``: ``hold4744``, ``hold4745`` and ``hold_pin36975``, the last
driving 11.7 fF at 278 ps of slew), and the worst fclk path runs from ``u_grant_route/gnt_entry[15]`` into
``u_port0`` (``honiara_pwo_worst_paths.txt``). The ECO's report::

    database                   mode  corner     setup        TNS   ends      hold        TNS   ends   slew    cap
    route                      func  slow       -95.2    -1692.8     84      -2.9       -3.3      2     90      0
    route                      func  fast         0.0        0.0      0     -65.1      -88.4      6     90      0
    eco                        shift fast         0.0        0.0      0      -5.8       -5.8      1     54      0
    eco                        func  slow      -194.1    -1112.4     50       0.0        0.0      0     17      0
    eco                        func  fast         0.0        0.0      0     -65.3      -65.3      1     17      0

The func rows include cfg_clk, which the flow's sessions time with both corners loaded (pending row
``generated_clock_corners``); sign-off, one corner a session, finds func hold met.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - result
   * - partition, ``--record``
     - SIGNOFF OPEN, 25 passed. Open: func setup at SS (-39.7 ps on 67 of 13,137 endpoints, the RFO loop from
       ``u_queue/rfo_valid`` into ``rfo_addr[39]``) and the grant-latency goal (72). Gate-level runs 24 of 24,
       hold +8.0 ps at FF, IR 0.27 %, power 8.55 mW. The mutant draw's only survivor is the one of earlier builds
       in ``pwo_write_queue``.
   * - top, ``--record``, pending rows of the build of bf36e1c
     - SIGNOFF FAIL, 24 passed. Failed: gatesim, whose 24 runs all pass but whose pending row had nothing left to
       judge, slack and electrical, with new misses that had no pending row (shift output hold on ``axil_phase``
       at FF, data slew at FF). Open: levels and goals.
   * - top, ``--record``, pending rows of this build
     - SIGNOFF OPEN, 25 passed. Open: slack (func setup at SS -194.1 ps on ``port2_valid`` into ``u_port2``,
       49 of 6,561 endpoints; ``axil_phase`` output setup -5.8 ps and shift output hold at FF -6.8 ps),
       electrical (data slew 329.7 ps at SS on one pin of ``u_line_mux``, 334.9 ps at FF on 16 scan enable pins
       of ``u_release``), levels (the partition's run is OPEN) and the grant-latency goal. DRC on 143 of 714
       windows, LVS, IR (1.55 %), routing, equivalence, crossings, clocks, coverage, gate-level runs (24 of 24) and
       mutants (one survivor, as before) pass.

Every gate-level run of both levels passes from every start, the failure that the guards of d7054fc mend among
them.

Project checks
--------------

``make checks`` passed 7 of 11: scan shift (44 chains), four-state reset, channels (11.99 um), clocks (the
partition's fclk skew 63.6 ps and pclk 23.9 ps, the top's fclk 72.2 ps, cfg_clk insertion 368.4 ps), SLVT share
(16.2 % and 13.5 %), IR share (0.27 % and 1.55 %) and the scan inputs' func endpoints. It failed utilization
(57.6 % at the partition's floorplan), hold-fix area (the top's 12.17 %, 265.2 um2 of 2,180 um2, at most 2.97 %
needed in any mode and corner), flat timing (func fclk setup -61.9 ps at SS, the port valid inputs -133.5 to
-272.5 ps, cfg_clk -5.8 ps, shift hold -42.6 ps at SS and -43.8 ps at FF, fclk skew across the hierarchy
116.5 ps at SS and 100.4 ps at FF) and the view comparison (the top's cfg_clk pins, the tool's).

``make handoff`` was not run on this build. Not done in this build: the grant route's registers beside the
partition pins, the delay cells that the ECO puts at the partition pins on the port valid paths, and one
uninterrupted ``make signoff`` from an empty folder.
