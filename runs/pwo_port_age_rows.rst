Partition age rows
==================

The partition's detailed route at c1c5c3f left 3,141 of its 3,405 markers in one
20 um square, where the tracker's release and oldest searches met the queue's
triangular age matrix. Each of the matrix's 276 bits was read by the searches of
both entries of its pair, so its 552 ``older`` nets ran from the queue band into
the tracker band and had about 2,500 loads there. Padding and strips only moved
those cells to the square's edges (``pwo_port_detailed_route.rst``).

We changed the RTL at 7ef1026 (specification, section Age order):

- every entry keeps a full 23-bit age row in the tracker, beside its RFO, release
  and oldest searches, so a bit is read only by its own entry,
- the queue sends ``rfo_candidates`` and takes back ``rfo_select``,
- the new-entry stage's address and requester-ID comparators move to the queue,
  which returns ``same_addr`` and ``same_rid``, so that the two bands keep their
  areas after the tracker gains 276 flops.

Behaviour
---------

A scratch copy of both RTL versions printed every output of each ``pwo_port``
instance whenever it changed at an fclk edge. Over the twelve bench runs, from
zeros and from two random starts (``+verilator+rand+reset+2``, seeds 17 and 23),
the old and new logs were identical line for line, 5,499 to 18,174 changes per
run. The copy with the column clear left out of the rows differed in 11 of the 12
runs, so the comparison can fail. The copies are not kept in the repository.

With the RTL of 7ef1026, ``signoff run --only bench,coverage`` passed at both
levels (16 and 20 items, lines 99.5 % and 99.7 %, branches 99.3 % and 99.6 %), and
``make bench-assert`` passed 12 of 12 runs. The two lines that coverage misses are
the body of the tracker's ``rfo_behind_open_line`` check, which runs only when the
invariant fails. The mutant draws (``--only mutants``, 4 jobs) caught 29 of 30
and 20 of 20 control mutants at each level. The partition's survivor is bit
``rfo_ido`` of the RFO multiplexer stuck at 0, which the change leaves as it
was, and the top's is the reset value of a ``pwo_sync`` flop. The Murphi models order entries by their line number and keep no
matrix, so they were not changed or rerun.

Placement
---------

Both versions were placed by ``make place-port THREADS=4`` with the settings of
159057e, which lowers the placer's maximum density coefficient to 1.0. At the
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
figure, detailed placement               before (a972b6c)    after (7ef1026)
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
figure, global route               before (a972b6c)    after (7ef1026)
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
- No gate-level simulation, equivalence check or sign-off of the new netlist.
