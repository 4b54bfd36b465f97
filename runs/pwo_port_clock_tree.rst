Partition clock tree
====================

The frozen RTL (65a702e) was taken through ``make cts-port`` on 6 threads, with
the chains stitched in placement order at detailed placement. The tree is built
with ``set_wire_rc -clock -layer M5`` and the stage reads the SDC again once the
tree exists, so the port budgets count from the registers' mean arrival. Setup
and hold are repaired with the slow and fast views loaded, and hold in scan shift
in a session of its own. Figures come from ``build/pwo_port/reports/cts*.rpt``.

============================  ================  ================
figure                        slow              fast
============================  ================  ================
fclk registers                4,223             4,223
fclk insertion min/mean/max   234 / 250 / 272   134 / 144 / 160
fclk skew                     37.8 ps           26.2 ps
pclk registers                2,014             2,014
pclk insertion min/mean/max   242 / 253 / 266   135 / 144 / 157
pclk skew                     23.2 ps           22.0 ps
scan_clk skew (shift)         34.9 ps           26.6 ps
============================  ================  ================

=========================  =========================  ===========================
check at SS                func                       shift
=========================  =========================  ===========================
setup WNS / TNS, fclk      -25.3 / -90.3 ps (8 ends)  0 (scan_clk)
setup, pclk                0                          .
hold, slow and fast        0                          0
=========================  =========================  ===========================

Hold cells are 4,675 (340.8 um2), 6.94 % of the 4,907.9 um2 of standard cells,
against the 8 % budget. An earlier run on an intermediate RTL showed where they
go: of 4,464 hold cells, 3,944 drive a scan flop's SI pin, 168 a D pin, 235 a
buffer and 119 another hold cell. Chain hops need a delay cell on almost every
hop at the fast corner, because the SDFH scan input's hold time exceeds the
clock-to-QN of the flop before it even without skew. A chain order that follows
the clock tree's leaves, or a slower hop cell, would cut this and has not been
tried.

The remaining setup misses start at ``rel_grant`` and ``line_accept`` (200 ps
input budget) and end at the release request registers, through the commit
evaluation::

    Startpoint: rel_grant (input port clocked by fclk)
    Endpoint: u_tracker/offered_entry[2]$_DFF_P_
                          272.9  272.9   clock network delay (propagated)
                          200.0  472.9 ^ input external delay
                          244.4 1133.4   clock network delay (propagated)
                                 -25.3   slack (VIOLATED)

The pclk tree's mean insertion (253 ps at SS) is 3 ps over the 250 ps that the
specification gives the partition's own tree. Cell area grew from 4,153 um2 at
the floorplan to 4,908 um2 (66 % of the core), most of it hold cells and clock
buffers.
