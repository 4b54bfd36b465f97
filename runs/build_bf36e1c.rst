Build of the release queue room rule (bf36e1c)
==============================================

We ran ``make signoff`` once and without a stop in a fresh clone of bf36e1c, with ``build/`` linked to a copy of
the build folder of 2e49c04 and the threads pinned (8 for the partition, 7 for the top). The change is the
release queue's room rule and the slot checks' distance in ``pwo_release``, a module of the top
(``release_queue_room.rst``). The stage hashes found the partition's RTL, constraints and flow unchanged, so its
stages were kept and its final database is that of the build of 2e49c04. The top was built again from synthesis.
The run took 8,460 s (2 h 21 min) up to the end of ``make checks``, with the partition's sign-off run beside the
top's route, and ended with exit 2: both sign-off runs failed their record check on the moved queue-stop figures,
the top's also its gate-level runs from one random start, and ``make checks`` passed 6 of 11.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - top, fclk at SS
     - build of 2e49c04
     - this build
   * - global route after repair
     - -113.2 / -3,269.4 ps (93)
     - -80.2 / -1,246.8 ps (72)
   * - detailed route
     - 10 passes, 97 min, 15 markers
     - 9 passes, 50 min, no marker
   * - after the ECO (sign-off)
     - met
     - -16.0 ps on 5 endpoints

The worst endpoints at global route are again the grant route's registers into the partitions
(``u_grant_route/gnt_valid[3]`` into ``u_port3``, -80.2 ps). The route read fclk -62.0 ps (TNS -399.0 ps, 21
endpoints) and fclk hold -23.1 ps. The ECO's func session added 192 cells (18 of them hold cells) and resized 47,
and its shift session routed the changed nets to no marker in 9 passes (47.5 minutes). The ECO's report::

    database                   mode  corner     setup        TNS   ends      hold        TNS   ends   slew    cap
    route                      func  slow      -114.7     -589.4     25     -12.8      -32.9      6     78      0
    route                      func  fast         0.0        0.0      0     -52.4     -106.0     11     78      0
    eco                        shift fast         0.0        0.0      0      -2.0       -2.0      1     31      0
    eco                        func  slow      -115.4     -237.0      7       0.0        0.0      0      2      0

The func rows include cfg_clk, which the flow's sessions time with both corners loaded (pending row
``generated_clock_corners``).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - result
   * - partition, in ``make signoff``
     - SIGNOFF FAIL, 25 passed. Failed: record (``bench_queue_stop_latency_ns`` 9.886 and
       ``bench_queue_stop_waits_fclk`` 4, recorded as 54.517 and 55). Its mutant draw kept a new control survivor,
       ``offer_load`` in ``pwo_line_asm`` with ``line_valid`` inverted, which the first-offer flag case no longer
       reached; a7ba6a1 mends the case.
   * - partition, ``--record``, bench of a7ba6a1
     - SIGNOFF OPEN, 25 passed. Open: func setup at SS (-40.1 ps on 56 endpoints, as before) and the grant-latency
       goal (72). The draw's only survivor is the one of earlier builds in ``pwo_write_queue``.
   * - top, in ``make signoff``
     - SIGNOFF FAIL, 24 passed. Failed: record (the same two figures) and gatesim (below). Open: slack,
       electrical, levels, goals.
   * - top, ``--record``, bench of a7ba6a1
     - SIGNOFF OPEN, 24 passed. Open: gatesim, slack, electrical, levels (the partition's run is OPEN) and the
       grant-latency goal (72). DRC on 143 of 714 windows, LVS, IR (1.56 %), routing, equivalence, crossings,
       clocks, coverage and mutants (one survivor, as before) pass.

The top's open slack items are ``port3_valid`` into ``u_port3`` (-75.8 ps, as in the build of 2e49c04),
``u_release/rel_free_entry[18]`` into ``u_port3`` (-16.0 ps) and four clock gate enables of the release queue from
``u_port0``'s ``line_release`` (-11.5 ps to -0.1 ps), ``axil_phase`` output setup (-25.9 ps), and shift hold
(-2.0 ps at SS, -1.9 ps at FF). Data slew is 338.2 ps on one pin of ``u_line_mux`` against 320.

Gate-level runs from one random start
-------------------------------------

Every run of the top's final netlist from the second random start state stops at 1.0 ns::

    [1000] %Error: pwo_write_queue.sv:307: Assertion failed in tb_honiara_pwo.dut.u_u_port3.u_queue: 'assert' failed.

The runs from the other starts (all ones, seeds 1 and 3) and every run of the synthesized netlist pass. The top's
reset capture and delay flops have no reset, so from a random power-up state they can show a partition a low
``rst_n`` at the first fclk edge and a high one at the next, before the reset held at the pin has reached them.
That low edge sets the assertions' guard (``reset_seen``), while the top's RFO arbiter has not been reset and
shows ``rfo_ready`` with no request. We ran the same binary from the same start with the error limit raised
(``+verilator+error+limit+1000``): the workload, ``mixed`` (seed 2) and ``resets_fclk`` runs each fire the
assertion once, at 1.0 ns, and end ``BENCH PASS``. The guard must wait for the reset that the pin holds. That is
a change of the partition's RTL, which waits for its next layout, and the item is listed.

Project checks
--------------

``make checks`` passed 6 of 11: scan shift (44 chains), four-state reset, channels (11.99 um), SLVT share
(16.2 % and 13.5 %), IR share (0.23 % and 1.56 %) and the scan inputs' func endpoints. It failed utilization
(57.3 % at the partition's floorplan), clocks (the partition's fclk skew 83.8 ps; the top's own fclk 61.9 ps and
cfg_clk insertion 359.0 ps pass), hold-fix area (the top's 9.08 %, at most 4.11 % needed in any mode and corner),
flat timing (func fclk setup -35.0 ps at SS, pclk3 -137.7 ps, cfg_clk -25.9 ps, shift hold -46.9 ps at SS and
-26.7 ps at FF, fclk skew across the hierarchy 130.2 ps) and the view comparison (the top's cfg_clk pins, the
tool's).

Not done in this build: the grant route's registers beside the partition pins, the assertions' reset guard, and
a build of the partition from an empty folder.
