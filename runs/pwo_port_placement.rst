Partition placement
===================

The partition was placed from its scan netlist by ``make place-port`` (8
threads). The outline comes from 56% of the scan netlist's cell area at 2:1,
with a 1.08 um margin for the edge rails.

======================  =========================================================
outline (core)          133.0 x 67.0 um, 8,906 um2
die                     135.2 x 69.1 um
cell area at floorplan  4,952 um2 (55.6 %)
scan flops              7,263 (pclk 2,008, fclk 5,255)
pins                    947 signal pins, 677 of them on the east edge (M4, one every 2.1 tracks)
SLVT share              22.6 % of 31,367 cells
======================  =========================================================

Setup at SS after detailed placement, ideal clocks, 5% derate and the
specification's uncertainty, from ``build/pwo_port/reports/placed.timing.rpt``:

===========================  ==========  ==========  ==========
run                          clock       WNS (ps)    TNS (ps)
===========================  ==========  ==========  ==========
first RTL                    fclk        -58.8       -570.8
first RTL                    pclk        0.0         0.0
generation-bit fix (a3114f4) fclk        -23.5       -123.2
generation-bit fix (a3114f4) pclk        0.0         0.0
===========================  ==========  ==========  ==========

Both meet the goal of -45 ps on fclk only in the second run. In both, the
failing paths start at a release-side input and end at the tracker's release
request register::

    Startpoint: rel_grant (input port clocked by fclk)
    Endpoint: u_tracker/rel_entry[3]$_SDFF_PP1_
                          200.0  200.0 v input external delay
         20   20.9   42.3   32.8  383.1 v u_tracker/_11870_/Y (OR2x6_ASAP7_75t_SL)
         11   15.7   43.9   57.2  614.7 v u_tracker/place4287/Y (BUFx4f_ASAP7_75t_L)
                                 858.8   data arrival time
                                 -23.5   slack (VIOLATED)

In the first run the start was ``line_accept``. The grant or accept of one
entry commits it, clears its dependency column and selects the next oldest
free entry in the same cycle, about 650 ps of logic behind a 200 ps input
budget. Repair sized 568 cells and added 60 buffers and stopped (RSZ-0062).
The fix belongs in the RTL: register ``rel_grant`` and ``line_accept`` in the
tracker before they reach the selection, or select from the registered
commit state and exclude the granted entry with a one-level mask.

The floorplan and scan check passes every item but one. The pclk domain has
2,008 scan flops for its two declared chains (``scan_in[1:0]``), 8 more than
two chains of 1,000::

    FAIL scan:chains:pclk       2008 flops in 2 chains of at most 1000
    PASS scan:chains:fclk       5255 flops in 6 chains of at most 1000

Early sign-off on the placed database passed lock, placement (taps), sdc,
constrained and exceptions (``make early-port``, SIGNOFF PARTIAL).

Placement at 24 entries
-----------------------

With ``QUEUE_DEPTH`` at 24 (commit 1e1948a) and three pclk scan chains, the
partition was placed again by ``make place-top`` (which builds the partition
first, 8 threads):

======================  =========================================================
outline (core)          118.9 x 59.9 um, 7,124 um2
die                     121.0 x 62.1 um
cell area at floorplan  3,954 um2 (55.5 %)
scan flops              6,027
======================  =========================================================

===========================  ==========  ==========  ==========
run                          clock       WNS (ps)    TNS (ps)
===========================  ==========  ==========  ==========
24 entries (1e1948a)         fclk        0.0         0.0
24 entries (1e1948a)         pclk        0.0         0.0
===========================  ==========  ==========  ==========

The smaller tracker (24 by 24 matrices) brought the release selection inside
the cycle, so no RTL change was made for the path above.

A global route for the congestion map (``make pictures-pwo_port``, ten
congestion iterations at most) finished with one overflowed gcell on M4 and
45% of the routing resources used (M2 65%, M3 52%, M4 52%, M5 9%); the
excerpt is ``pwo_port_congestion.txt``. The east edge is routable at this
estimate. The picture of the congestion heat map came out without the map,
so it is not committed.

Not checked here: hold, clock tree, routing. The first global route for the
congestion map (32 entries) ran over 25 overflow iterations on M2 to M5
without finishing and was stopped.
