Top scan clock and hold cells
=============================

These runs took the top from its placement through global and detailed
routing on a partition view written from the partition's clock-tree database
(placement parasitics, one corner a session). Every figure is therefore an
estimate, and the tree's targets will be set again on the routed views. Slack
and insertion below are from single-corner sessions, as sign-off reads them,
unless the flow's own two-corner report is named.

Scan shift
----------

In shift, scan_clk reaches every root through its mux. The port drove the six
muxes on one net with no buffer, from the south edge to the pclk muxes beside
the port pins on the west edge, so each port's root got the scan clock about
300 ps after the fclk root. Every port input, whose hold counts from the mean
of the top's registers, then missed at the partition pin, and hold repair
stopped::

    hold   scan_clk       -328.5  -184164.6      934
       659.2   clock network delay (propagated)     (input reference)
       743.4   clock network delay (propagated)     u_port0/pclk
    [ERROR RSZ-0060] Max buffer count reached.

The clock tree hook now gives the muxes a tree of their own and delays each
scan input until its registers meet the others. The tree is measured in the
functional session with a clock on the scan_clk port and scan_mode set to 1
for the measurement alone. The fclk and cfg_clk roots meet at SS. The port
roots lead the fclk registers' mean by 35 ps at FF, where the port inputs'
hold is decided. Two earlier versions show why:

- Balanced from each mux's functional input, the port roots came out 25 to
  35 ps late in the shift session, and repair still added 1,537 cells for 928
  endpoints at -154 ps.
- Timed through the muxes but balanced equal at SS, 700 port inputs still
  missed by about 20 ps at FF.

The rest of the shift misses are the reset synchronisers' removal checks from
the reset pins and scan_en at a few late flops, which repair closes.

cfg_clk
-------

The cfg_clk path runs through the fclk mux and the cfg_clk mux, both AO22x2 in
RVT from their wrapper, which took 60 and 40 ps at SS. Both are swapped to
SLVT after the divider is sized, which took the mean insertion at the cfg_clk
registers from 428 to 386 ps at SS.

Memory lead and select trees
----------------------------

After global route 639 hold cells (47 um2) sat on the memories' read data at
SS, while the memory inputs kept over 40 ps of hold slack at both corners. The
lead is now at most 90 ps at SS and 45 ps at FF, which left 55 such cells.

The select_q bits of the line mux drive 576 AND-OR gates each, and repair had
buffered every net as a serial chain of BUFx24 (about 350 ps at SS). The
placement hook gives each a three-level tree, which removed the 123 endpoints
at the data macros (-142.6 ps) that set the worst slack after global route.

Offering HB3 and HB4 to hold repair raised the top's hold cells from 6.49 to
7.76 % at the clock tree, so the list was left as it was.

=============================================  ==============  ==============  ==============
figure (limit)                                 earlier record  old lead        final
=============================================  ==============  ==============  ==============
cfg_clk mean insertion at SS after tree (420)  425 ps          386 ps          386 ps
cfg_clk mean insertion at SS, global route     415 ps          .               403 ps
axil_phase hold SS / FF, tree                  34 / 16 ps      75 / 34 ps      75 / 34 ps
axil_phase hold SS / FF, global route          22 / 5 ps       .               59 / 20 ps
shift hold before repair, tree                 -328.5 (934)    -148.9 (67)     -148.9 (67)
shift hold repair, tree / global route         RSZ-0060        35 / 34 cells   74 / 27 cells
hold cells, tree (8 %)                         7.42 %          6.71 %          6.39 %
hold cells, global route (8 %)                 8.71 %          9.78 %          7.72 %
fclk setup at SS, global route (flow)          -76 (43)        -142.6 (160)    -85.7 (11)
fclk setup at SS, global route (one corner)    .               -175.1 (179)    -104.9 (32)
global route overflow                          0               0               0
=============================================  ==============  ==============  ==============

The earlier record was built on an older partition view. The middle column
has the scan tree and the SLVT muxes, but the earlier memory lead and no select
trees. Hold after global
route is met in func and shift at SS and FF (one corner, estimated), and the
project's hold-fix check reads 154.9 um2 of hold cells, 7.72 % of the top's
2,007 um2.

Detailed routing
----------------

Detailed routing of the final global route (four threads) was stopped in its
fourth pass when the time given ran out, so the top has no routed database
yet. It peaked at 17.3 GB.

=====  ===========  ==========
pass   violations   elapsed
=====  ===========  ==========
0      6,865        47.5 min
1      1,358        58.1 min
2      1,206        15.6 min
3      910 at 40 %  stopped
=====  ===========  ==========

After pass 0 most of the violations were on M2 and M3 (1,968 eolKeepOut and
1,123 rechecks on M2). The other stages took 3.0 min for the clock tree, 11.4
min for global route and about 1 min for each shift repair.

Open
----

- Detailed routing to 0 DRC, and the setup gain that routing gives, are not
  measured.

- 1,965 of the 2,125 hold cells (143 um2, 7.1 %) sit on scan chain hops in the
  fclk domain. The chains are stitched by location across clock-gate groups
  whose leaves differ by up to 75 ps at FF, so most of the budget goes there.
- The worst setup paths left are the fabric inputs (fab_wr_ready to the output
  gate's enable, -104.9 ps, and fab_req_ready), whose capture clocks sit 250
  ps early (the clock gate) or 40 ps late (the skid registers), and the
  partitions' scan_in from the south-edge pins (-91.7 ps). Hold repair in the
  shift session adds cells on those inputs without seeing func setup.
- The flow's two-corner report still shows cfg_clk hold at axil_phase near
  -119 ps. It is the divided clock's mixed source latency, and the
  single-corner sessions read +59 ps at SS and +20 ps at FF.
