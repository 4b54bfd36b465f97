Partition age rows
==================

The partition's detailed route at c1c5c3f left 3,141 of its 3,405 markers in one
20 um square, where the tracker's release and oldest searches met the queue's
triangular age matrix. Each of the matrix's 276 bits was read by the searches of
both entries of its pair, so its 552 ``older`` nets ran from the queue band into
the tracker band and had about 2,500 loads there. Padding and strips only moved
those cells to the square's edges (``pwo_port_detailed_route.rst``).

We changed the RTL at 77994dc (specification, section Age order):

- every entry keeps a full 23-bit age row in the tracker, beside its RFO, release
  and oldest searches, so a bit is read only by its own entry,
- the queue sends ``rfo_candidates`` and takes back ``rfo_select``,
- the new-entry stage's address and requester-ID comparators move to the queue,
  which returns ``same_addr`` and ``same_rid``, so that the two bands keep their
  areas after the tracker gains 276 flops.

Behaviour
---------

``tests/cases/age_rows/compare.sh`` builds the top-level bench twice, with the
RTL of 8778153 (the triangle in the queue) and with the checkout's, and binds a
printer to every ``pwo_port`` instance. The printer prints all the partition's
outputs, with the time, whenever they change at an fclk edge. The twelve bench
runs are made from zeros and from two random starts (``+verilator+rand+reset+2``,
seeds 17 and 23), and the logs are compared line for line. Verilator derives each
variable's random start from its name, so the rest of the design starts alike in
both builds, while the age flops, which moved, start differently. With
``--mutant`` the script leaves the column clear out of the new rows and expects a
difference. It is not run in CI.

We ran the following on the RTL of 77994dc. The comparison, both benches and the
partition's mutants were run again with the assertion below added, and gave the
same figures.

=============================  ==================================  ==================================================
check                          command                             result
=============================  ==================================  ==================================================
outputs against 8778153        ``compare.sh``                      36 of 36 runs identical, 5,773 to 19,233 changes
                                                                   per run from zeros, 4 more from a random start
comparison on a bad input      ``compare.sh --mutant``             33 of 36 runs differ, all but the workload run
                                                                   from each start, and the bench fails those 33
bench and coverage             ``make bench THREADS=3``            16 of 16 and 20 of 20 items, lines 99.5 % and
                                                                   99.7 %, branches 99.3 % and 99.6 %
bench with assertions          ``make bench-assert THREADS=3``     12 of 12 runs
four-state reset               ``make check-reset-x``              13 of 13 outputs known in 3,382 samples
mutants, partition             ``make mutants SIGNOFF_JOBS=4``     29 of 30 (one more proved equivalent), 20 of 20
                                                                   control
mutants, top                   same                                29 of 30, 20 of 20 control
gate level, partition          ``signoff run --only gatesim``      48 of 48 on the synthesized netlist (12 runs, three
                                                                   random starts and all ones), final netlist failed
Murphi models                  ``make model``, three threads       no error, 431,629 and 163,366 states as before
=============================  ==================================  ==================================================

Coverage misses two lines and one branch at both levels, the body of the
tracker's ``rfo_behind_open_line`` search, which runs only when that invariant
fails. The gate-level check fails as a whole, because there is no
``final.odb`` yet and its final netlist half cannot run. Its synthesized netlist
is that of ``make synth-port`` (26,783 cells), and it stays byte for byte the
same with the assertion added.

The four-state testbench sends no traffic, so it never writes a row. It shows
that the unreset rows reach no control output while idle and through every
reset. A scratch copy that first sent 80 lines on port 0 (RO, IDO and repeated
lines among them) and granted every request kept the 13 outputs known in 13,670
samples, with 80 requests, grants and writes. An allocation sets the whole row,
so only the rows of entries never allocated keep unknown bits, and every search
masks them. With the RFO search also reading those bits, through a term that is
0 in two-state logic, the same copy left ``port0_ready``, ``fab_req_valid`` and
``fab_wr_valid`` unknown, so the run can fail. The copy is not kept.

The partition's survivor is at the RFO multiplexer in the queue, which the change
did not edit. In the OR that builds ``rfo_ido`` at entry 17, the value gathered
from entries 0 to 16 is stuck at 0. It can change an output only when two bits of
``rfo_select`` are set. With the triangle, one oldest entry per set followed
from the matrix's structure for any register values. With full rows it holds
only while every allocated pair is ordered one way round, which is a property of
the reachable states, and the mutant proof did not settle it in its minute. No
bench run can reach the mutant, so we added ``one_oldest`` to the tracker's
invariants (``$onehot0`` of ``rfo_select``, ``rel_select`` and ``oldest``). A copy
whose rows are not set to ones at allocation fails it in both mixed runs of
``scripts/bench_assert.py``::

    FAIL test=mixed,seed=2: [52000] %Error: pwo_commit_tracker.sv:455: Assertion failed in tb_honiara_pwo.dut.u_port0.u_tracker.one_oldest: 'assert' failed.

Sign-off builds its mutant runs without assertions, so the survivor stays in its
count. The top's survivor is the reset value of the first flop of
``pwo_sync`` in the FIFO's flush synchroniser, as before the change.

Placement
---------

Both versions were placed by ``make place-port THREADS=4`` with the settings of
77994dc, which lowers the placer's maximum density coefficient to 1.0. At the
default 1.04 the age-row RTL, with the comparators in either unit, diverged
(``GPL-0307``) in five of six trials, with the bands' boundary at 30, 31, 36, 37
and 38 um, while the old RTL converged. In the four failures whose logs were
kept, the region outside the bands reached an overflow of 0.15 to 0.17, long
before the bands, and then grew again::

    320 |   0.3111 |  1.995641e+05 |  +47.66% |  4.27e-06 |
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The one trial that converged kept the rows and the comparators both in the
tracker, whose band then held 1,572 um2 of cells in 1,980 um2. It gave a top bin
of 699 pins and 62 bins over 450, so the comparators were moved.

Pins per 5 um bin and the mix in the old square (die x = 80 to 100 um,
y = 12 to 32 um) come from the scripts ``pins.tcl`` and ``mix.tcl``, shared nets
from a count of nets with pins on both units' cells:

=======================================  ==================  ==================
figure, detailed placement               before (a972b6c)    after (77994dc)
=======================================  ==================  ==================
top bins (pins per 25 um2)               668, 628, 612       589, 583, 554
median bin, 90th percentile              327, 430            336, 449
bins over 450                            17                  31
old square: pins per um2 of cell         36.6 (22.0 in all)  24.8 (21.8 in all)
old square: largest cell types           AO32, AND4, AND5    SDFH, AO21, OR3
loads of the age flops' nets             2,525               3,310
nets on queue and tracker cells          2,297               284
tracker band pins (of 1,980 um2)         33,582              34,434
fclk setup WNS / TNS (ps)                -3.6 / -13.3 (8)    0.0 / 0.0
cells / cell area                        27,117 / 4,300 um2  27,781 / 4,412 um2
=======================================  ==================  ==================

With the default coefficient the old RTL gave 558 pins in its top bin and 15 bins
over 450, and fclk -79.9 ps on 63 endpoints.

The square is gone. The age rows and their loads now fill the tracker band
between x = 30 and 80 um, with at most 405 loads in a 10 um bin. The tracker band
holds about the same number of pins as before, but evenly, so more of its bins
lie just over 450 while the top bin falls by 79 pins. The queue band holds
28,220 pins against 27,351.

Global route
------------

``make global-route-port THREADS=4`` was run on both placements. Neither
overflowed at the end, but the new one needed fewer of the 30 extra passes and
far less wire on M3 and M5, where the older nets had run between the bands:

=================================  ==================  ==================
figure, global route               before (a972b6c)    after (77994dc)
=================================  ==================  ==================
extra passes to clear overflow     16                  10
M2 / M3 / M4 / M5 usage            64.0 / 56.5 /       63.9 / 49.4 /
                                   51.8 / 28.9 %       48.4 / 13.7 %
total demand, usage                438,274, 49.7 %     376,873, 42.9 %
wire length                        320,158 um          284,407 um
fclk setup before repair           -535.6 ps (1,644)   -83.2 ps (283)
=================================  ==================  ==================

The new run's congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              161162        102961           63.89%             0 /  0 /  0
    M3              267336        132111           49.42%             0 /  0 /  0
    M4              230807        111713           48.40%             0 /  0 /  0
    M5              220200         30088           13.66%             0 /  0 /  0
    Total           879505        376873           42.85%             0 /  0 /  0

After its repair the stage's timing at SS
(``build/pwo_port/reports/global_route.timing.rpt``) gives fclk setup -10.8 ps on
one endpoint, pclk 0, hold 0, fclk skew 53.9 ps at SS and 43.1 ps at FF, and 598
hold cells (0.92 % of the cell area). The failing path is the new RFO loop,
``u_queue/rfo_valid`` through ``rfo_candidates`` (one buffer with 23 loads in the
tracker), a row's search and ``rfo_select`` back into the queue's multiplexer to
``rfo_addr[30]``, with the capture clock 58 ps earlier than the launch clock.

The old run's worst path before repair runs from a queue address register
through a 26 fF wire (426 ps slew) into the tracker's comparators and back to
``u_queue/rfo_valid``. Its launch clock arrives at 425.7 ps against a mean of
231.4 ps, which we have not explained. Its repair was still in its first
iteration after 30 minutes (-306.7 ps, 1,781 endpoints) and was stopped, so the
old run has no repaired timing or hold figure.

Not done
--------

- No detailed route, so the change is not yet shown to clear the router's
  markers. Global route saw no overflow on the old netlist either, and its
  tiles average the demand of a 20 um square with its neighbours.
- No equivalence check, and no gate-level run or sign-off of a routed netlist.
