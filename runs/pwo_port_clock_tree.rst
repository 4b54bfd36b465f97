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

Earlier runs on the intermediate RTL decided three settings.

* Once the chains were stitched, the first repair after the tree with a 15 ps
  hold margin stopped at the buffer limit (``RSZ-0060``, 5,985 hold cells,
  +9.5 % area, 5,807 endpoints). The margin is now 8 ps, which still covers
  the 4 to 6 ps by which flat timing reads a block's hold worse, and hold
  repair alone may use the HB1 and HB2 delay cells in LVT and RVT, which the
  platform's ``*xp*`` pattern bars. The next run needed 4,409 hold cells
  (6.5 %).
* ``scan_en`` reached placement with 6,354 pins and no buffer, because
  ``repair_design`` leaves a net under case analysis alone, and global routing
  overflowed around it. Detailed placement now lifts the case for
  ``repair_design``, which adds about 260 buffers (2 % of the area).
* The platform's clock wire estimate (51 ohm/um) is nearly three times that of
  M5 (19 ohm/um), which the trunks use. With the M5 value the mean insertion
  at SS is about 250 ps.

==========================  ==============  ==============
intermediate RTL            15 ps margin    8 ps, HB cells
==========================  ==============  ==============
hold endpoints repaired     5,807           4,241
hold cells                  5,985, stopped  4,409
hold cell area              +9.5 %          6.5 %
shift-mode hold cells       .               58
==========================  ==============  ==============
