Partition detailed route
========================

The partition's global-route database of 80bdb51 (frozen netlist, queue and
tracker bands, no overflow) was taken through detailed routing, fill,
extraction, GDS and its hand-off views at commit c1c5c3f. The router now stops
after six passes (``DETAILED_ROUTE_ITERATIONS`` 5, passes 0 to 5), because an
earlier run of the same database needed about 5 hours for 12 passes and still
stood at 1,796 violations, with passes of 33 to 43 minutes near the end. This
run took 1 h 47 min on 8 threads and 13.7 GB.

=====  ==========  ================
pass   violations  time (min)
=====  ==========  ================
0      19,003      14 (and 4 setup)
1      8,691       19
2      8,774       16
3      4,469       25
4      3,804       20
5      3,405       18
=====  ==========  ================

Where the violations are
------------------------

The router's report after the last pass holds 3,405 markers, and 3,141 of them
lie in one 20 um square, die (80, 20) to (100, 40)::

    1547 violation type: Lef58EolKeepOut
     907 violation type: Short
     373 violation type: Lef58SpacingEndOfLine
     288 violation type: Metal Spacing
     236 violation type: Lef58CutSpacingTable
      54 violation type: Cut Short

By layer they are M2 1,321, M3 966, M4 695, M5 117 and the vias 290. The nets
named in them are the age matrix's ``older[i][j]`` (1,997 references) and the
tracker's own nets (3,900). The matrix (``u_queue/g_age*``, 299 cells) was placed
at die x = 80 to 100 um, y = 30 to 50 um, just north of the boundary between
the queue band and the tracker band, and 904 load pins of its 553 output nets
lie in the 20 um square under it. Cell density there was only 51 to 53 % at
global route (10 um bins), so the square is short of wiring, not of room for
cells. The global router saw no overflow because its tiles average the demand
over the square's neighbours.

.. image:: pwo_port_violations.png

The picture shows M2 to M4 in that square (``make routed-pictures-pwo_port``).

Timing and sign-off of the routed partition
-------------------------------------------

After extraction, at SS with the specification's uncertainty and derate, the
stage's own report gives fclk setup -104.0 ps (TNS -3,812.5 ps, 197 endpoints),
pclk 0, hold -1.1 ps on one fclk endpoint, fclk skew 82.5 ps at SS and 71.0 ps
at FF, and 4,942 hold cells (360.5 um2, 7.30 % of the cell area). The worst
path starts at a queue address register whose inverter drives 19 fF of wire
across into the tracker (303 ps slew), and the launch clock is 74 ps later
than the capture clock.

The whole ``signoff run signoff/pwo_port.toml --record`` on this database is
summarised in ``runs/runs.rst`` and the README, and its misses stand in
``signoff/pending``.

What follows
------------

Two changes go into the partition's next run, both judged on a scratch build
before any detailed route. The second is committed, the first was dropped:

- The age matrix gets its own strip along the queue band's south edge, so that
  it and its loads spread over the bands' full width. A strip 4 um high made
  global placement diverge (``GPL-0307``, the strip's overflow stuck near 0.8
  while the rest converged); at 6 um, with every band widened 4 um to the west
  to keep the queue band below 65 % density, placement converged.
- Scan chains follow the clock gates, in ``flow/scripts/scan_stitch.tcl`` from
  commit 6f15a29. On the 80bdb51 placement, hops between gated subtrees fell
  from 4,552 to 117 and hold cells after the tree from 4,717 to 539, for 2.6
  times the scan wire, and all 8 chains shifted in the scan simulation. With
  the age strip as well, the scratch build had 601 hold cells after the tree
  (0.95 % of cell area), 4,627 um2 of cells against 4,890, and fclk setup of
  -13.2 ps on 10 endpoints.

The scratch build with both changes was taken on to global route (4 threads).
Its first route still overflowed after 30 passes, with far more demand than
the routed database's::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              163096        120583           73.93%             2 /  0 / 47
    M3              267336        193607           72.42%             0 /  1 / 33
    M4              230807        143806           62.31%             3 /  1 / 269
    M5              220200         83160           37.77%             1 /  2 / 48
    Total           881439        541156           61.39%             6 /  4 / 397

against 61.0 %, 54.6 %, 48.5 % and 27.6 % and no overflow for 80bdb51. The
new chain order adds about 7 % of wire after placement (175,016 to 187,747 um),
so we take most of the growth to come from the strip and the wider bands,
which therefore stay out of the flow. The run was stopped there, and the chain order
alone has not been routed.

Not done here: no ECO for the setup misses, and no pass beyond the sixth.
