Assertion guards at power-up (d7054fc)
======================================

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

An assertion drives no cell, but Yosys removes the assertions only after its first passes, so the mapped
netlists changed: the partition from 26,764 to 26,669 cells and the top's own from 9,414 to 9,408. Both levels
were therefore laid out again from an empty build folder (``build_d7054fc.rst``).
