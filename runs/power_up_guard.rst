Assertion guards at power-up (d7054fc, 2ca58f4)
===============================================

The sign-off runs of the build of bf36e1c stopped every run of the top's final netlist from the second random
start at 1.0 ns, on ``pwo_write_queue``'s ``!rfo_ready || rfo_valid`` in ``u_port3`` (``build_bf36e1c.rst``).
The same failure shows on the RTL alone, so it is a fault of the checks and not of the netlist.

Cause
-----

Each partition's ``fclk_rst_n`` comes from a ``pwo_reset_stage`` copy at the end of the fabric reset delay line in
``pwo_clocks``, and the top's ``fclk_rst_sync_n`` from the line's last flop. The two capture flops, the delay
flops and the stage copies have no reset. For the first five fclk edges after power-up a partition samples their
random values, and only then the low that the pin's synchroniser asserted at once. A partition could therefore
see ``rst_n`` low at the first edge and high at the second. The guards set ``reset_seen`` at the first edge that
saw ``rst_n`` low, so at the second edge the partition's checks judged ``rfo_ready``, ``rel_grant`` and
``line_accept`` from the top's arbiters, which had not been reset yet.

Mend
----

The checks of ``pwo_write_queue``, ``pwo_commit_tracker``, ``pwo_line_asm``, ``pwo_release`` and the FIFO's
read side now start in the first reset of at least 8 edges in a row, as the top's ready invariant and the FIFO's
slot count did already. The line can give at most four false low edges before a high one, and the shortest
fabric reset (16 fclk) gives the partitions 16. The guards of ``pwo_ingress`` and ``pwo_cfg`` stay at one edge:
their checks compare registers that load from the same capture flops, and hold from the second edge for any
start state.

Test
----

``+test=power_up`` applies the power-up of the integration notes at its shortest spacing: every reset pin pulsed
high and then low at time 0, ``fclk_rst_n`` released after 16 fclk and the other resets 24 fclk later, then one
TLP from each port and the latency probe. ``make bench-power-up`` builds the bench with ``--assert``,
``--x-initial unique`` and ``--x-assign unique``, and runs the case from random starts 1 to 64
(``+verilator+rand+reset+2 +verilator+seed+N``). The case is not one of the sign-off bench's runs, which the
command limits to twelve. The RTL before the mend (84d2f5f) and after it, with the bench of d7054fc:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``+test=power_up +seed=15``
     - before (84d2f5f RTL)
     - after (d7054fc)
   * - random starts 1 to 64
     - 52 of 64 pass
     - 64 of 64 pass
   * - random starts 1 to 400
     - not run
     - 400 of 400 pass
   * - first failure
     - 1.0 ns, every reset pin low
     - none

Four of the twelve failing starts, each at 1.0 ns unless marked::

    start=10: pwo_write_queue.sv:307: Assertion failed in tb_honiara_pwo.dut.u_port0.u_queue
    start=19: pwo_line_asm.sv:192: Assertion failed in tb_honiara_pwo.dut.u_port0.u_line_asm
    start=1:  pwo_write_queue.sv:299: Assertion failed in tb_honiara_pwo.dut.u_port2.u_queue  (2.0 ns)
    start=63: pwo_write_queue.sv:306: Assertion failed in tb_honiara_pwo.dut.u_port2.u_queue

``tests/cases/power_up/run.sh`` (``make test-power-up``) plants the one-edge guard in the five modules and
requires an assertion before 10 ns. On d7054fc it printed::

    PASS the power-up runs fail on their bad input in 12 of 64 starts

The release queue's unit bench (``tests/cases/release_wrap``) held its reset for 3 edges, below the fabric
reset's minimum of 16 fclk. With the new guard its planted faults no longer fired, so the bench now holds 16 and
passes again.

Layout
------

The guards drive no cell, and the flow's slang front end already drops the assertions, yet the guard edit
remapped both netlists: the partition from 26,764 to 26,669 cells and the top's own from 9,414 to 9,408. The
guards' counters and flops reached Yosys as dead logic, and their objects shift the names by which its later
passes and ABC order the design. The first build of d7054fc, from an empty folder, stopped in the partition's
global route. Its first route ended 30 passes with 62 overflows (M4 54), each gcell one track over, all in the two
columns of the M5 straps at x = 49.98 and 55.38 um, across the whole height::

    violation type: Horizontal congestion
        comment: capacity:13 usage:14 overflow:1
        bbox = (49.5900, 22.8000) - (50.1600, 23.3700) on Layer -

The incremental route after ``repair_design``, which allows no overflow, was still searching after 45 minutes
(``grt::GlobalRouter::endIncremental`` on the stack), so the run was stopped. The same placement routed again with
100 passes, in a session of its own, still left 39 overflows. Before repair the route gave fclk -135.9 ps on
1,193 endpoints, against -83.4 ps on 282 in the build of 2e49c04, from detours around the two columns.

In 2ca58f4 each module's INVARIANTS section stands inside ```ifndef SYNTHESIS`` (the flow defines
``SYNTHESIS``), so the checks no longer reach synthesis at all and a later edit to them leaves the netlists
unchanged. That netlist was built from an empty folder (``build_2ca58f4.rst``), and in its sign-off runs
every gate-level run of both levels passed from every start (24 of 24 at each level), the second random start
of the top's final netlist among them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - partition netlist
     - 2e49c04 (guards seen)
     - d7054fc (guards seen)
     - 2ca58f4 (guards left out)
   * - cells after synthesis
     - 26,764
     - 26,669
     - 26,990
   * - first global route, overflow
     - 0
     - 62 after 30 passes, 39 after 100
     - 0 (1 min 17 s)
   * - routing resources used
     - 43.7 %
     - 44.0 %
     - 44.1 %
   * - fclk at SS after repair
     - -117.3 ps (64 endpoints)
     - not reached
     - -28.5 ps (22 endpoints)
