Top final stage and sign-off on the partition's ECO
===================================================

The top's ECO database (``eco.rst``, Top) went through the final stage and a
whole ``signoff run --record`` at 12 jobs, with the partition's final database
and views of its ECO beside it.

Final stage
-----------

The first final stage left six cells of the ``axil_phase`` chain with their
supply pins on no net, which sign-off's grid check found::

    fail pins: 12 supply pins are on no net of their kind (global_connect ties cells
    that were added late): output961/VDD, output961/VSS, axil_phase_launch2581/VDD, ...

The clock-tree script holds those cells dont_touch, and ``global_connect``
skips such a cell with only a warning (ODB-0383). The final stage now releases
held cells around its ``global_connect``. The partition has no held cell, and
its final netlist and DEF came out identical.

The stage's own report, both corners loaded::

    check  clock        WNS (ps)   TNS (ps)   failing endpoints
    setup  fclk            -44.4     -226.4       15
    setup  cfg_clk         -66.8      -74.0        2
    hold   fclk              0.0        0.0        0
    hold   cfg_clk         -92.1      -92.1        1

The cfg_clk rows are the two-corner reading of ``generated_clock_corners``.
Hold cells are 5.91 % of the top's standard-cell area (1,681 cells).

Sign-off
--------

The first run ended in FAIL with 21 checks passed. Every failed check (ir,
drc, lvs, clocks, record) failed only on a pending row of the c4bec4e route
that nothing failed under any more. Those rows were removed, the partition's
run was made again on its final GDS (the final stage above had written it
again after the partition's first run, so the top's levels item found no run
that had judged it), and the top's run was made again at 12 jobs (33 min, at 3f0728b). It
ends SIGNOFF OPEN with 25 checks passed:

=============  ===================================================================
check          item
=============  ===================================================================
slack          func setup at SS -25.8 ps on 7 of 6,597 endpoints, from
               ``fab_req_ready`` into ``u_rfo_arb/skid_valid_q`` through a shift
               hold cell of the ECO; output setup -45.3 ps on 8 of 760, the
               partitions' ``scan_out`` in func; output hold in shift at SS
               -0.7 ps on ``axil_phase``
electrical     slew 320.8 ps against 320 on ``u_line_mux/_1052_/C`` at SS in both
               modes; ``scan_en`` meets logic without a port buffer
levels         the partition's own run is OPEN
goals          the bench's grant-latency goal (34 misses in one run)
=============  ===================================================================

What passed, with its figures from ``report.json``: static IR drop 1.56 %
(10.9 mV) against the top's 2 % share on the routed grid of M8 and M9 straps
(3.21 % and 7.20 % on the grid of c4bec4e), DRC on the 143 of 714 windows that
the deck ran on (the 106 markers of c4bec4e were in the partition's old
square), LVS with no short or open, the clocks check (port skew, clock slew),
gate-level runs 24 of 24, equivalence, crossings, power 137.8 mW (126.3 mW of
it the macros: the ten memories at 3 mW each by the specification's figure and
the four partitions from their own run; the first run, which found no
partition run for the GDS, gave 103.7 mW), hold met in func at every corner
and in shift at FF.

The drop maps of that run (``honiara_pwo_drop_VDD.png`` and
``honiara_pwo_drop_VSS.png``, written by ``make drop-maps`` with
``scripts/drop_map.py`` from sign-off's per-pin voltages, red at 14 mV) put the
worst points at the metadata macros for VDD (10.7 mV at ``u_meta_be/u_macro``)
and at the data macros for VSS (10.9 mV at ``u_data3/u_macro``). The worst violating path of each kind
per mode, from sign-off's SS reports, is in ``honiara_pwo_worst_paths.txt``,
and the partition's in ``pwo_port_worst_paths.txt``. Both files now hold the
paths of the sign-off runs of ``build_5ae8dfc.rst``, and the drop maps are those of its
top run on ce5c056 (worst 10.71 mV on VDD and 10.94 mV on VSS); this run's are in git history.

.. image:: honiara_pwo_drop_VSS.png

Project checks
--------------

``make checks`` on the final databases of both levels, before this record's
IR figure was written:

- scan shift: all 8 partition chains and 36 top chains shift 64 bits.
- four-state reset, channels (11.99 um), SLVT share (15.8 % and 18.8 %),
  hold-fix area (0.97 % and 5.91 %, and at most 1.03 % needed per mode and
  corner), skew per level (partition fclk 50.9 ps, top fclk 72.1 ps, cfg_clk
  41.9 ps) and cfg_clk insertion (402.5 ps against 420) pass.
- utilization fails as listed: 57.3 % at the partition's floorplan against 56 %.
- flat timing: func fclk setup at SS -76.2 ps (TNS -1,070.9 ps), func hold met
  at SS and FF, shift hold at SS -35.9 ps; fclk skew across the hierarchy
  100.0 ps over the partition and top flops (412.6 to 512.6 ps) against 100.
- IR share: 0.20 % of the partition's 1 % and 1.56 % of the top's 2 %, read from
  the runs above (``make check-ir``).

Hand-off
--------

``make -o build/pwo_port/final.odb -o build/honiara_pwo/final.odb handoff`` on
these final databases (manifest at be6dbe4, tree clean) wrote both levels'
GDS, LEF, Liberty by corner, netlists, SPEF and SDC, checked the merged GDS
(the partition's 383,242 shapes in the top's), and wrote the hold-fix table,
from ``hold_fix.rpt``::

    level        mode   corner  cells  area um2  needed needed um2 of level
    pwo_port     func   WC        630     45.93       9       0.66    0.01%
    pwo_port     func   BC        630     45.93      41       2.99    0.06%
    pwo_port     shift  WC        630     45.93       8       0.58    0.01%
    pwo_port     shift  BC        630     45.93      39       2.84    0.06%
    honiara_pwo  func   WC       1681    122.54       7       0.51    0.02%
    honiara_pwo  func   BC       1681    122.54      80       5.83    0.28%
    honiara_pwo  shift  WC       1681    122.54      24       1.75    0.08%
    honiara_pwo  shift  BC       1681    122.54     294      21.43    1.03%

"Needed" counts, for each chain of hold cells, as many of its cells at their
mean delay as make up the delay by which its worst hold path would fail
without the chain in that mode and corner. The boundary comparison of the views against their levels fails as
listed (``boundary_pwo_port``: earliest outputs 20 to 49 ps optimistic at SS
and FF, the view writer's single clock-to-output arc).
