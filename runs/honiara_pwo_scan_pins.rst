Scan clock at the partition pins, the divider and the fclk mux
==============================================================

Flat timing of the 5ae8dfc build (``make check-flat-timing``) missed shift hold by 35.4 ps at FF on 247
endpoints, every one a D pin inside a partition on a crossing from pclk to fclk (``u_malformed_sync``,
``u_write_sync``, and the FIFO words into ``u_queue``), 228 of them in ``u_port2``. At SS it missed by 10.4 ps on
the crossings back (``u_read_sync`` of ``u_port3``). The partition alone meets both, because its own shift timing
clocks its ``pclk`` and ``fclk`` pins together. At the top they were apart. Measured at the pins in shift, from
the routed top with its SPEF:

=========  ===================  ===================
partition  pclk less fclk, FF   pclk less fclk, SS
=========  ===================  ===================
u_port0    -5.5 ps              +31.5 ps
u_port1    -9.0 ps              +26.0 ps
u_port2    -37.6 ps             -26.4 ps
u_port3    -2.9 ps              +42.5 ps
=========  ===================  ===================

Causes
------

- The tree stage balanced each pclk mux's scan leg against the top's pclk registers behind it, taken to sit the
  view's pclk latency after the partition's pin. They do not, by up to 25 ps, and by a different amount for each
  port.
- The leg's delay stages were BUFx2, which slow by 1.97 from FF to SS against 1.6 for the trees, so a leg
  balanced at FF came 30 to 42 ps late at SS.
- The tree stage estimates clock wires on M5. On the global routes of trial 5 below the pins came up to 16 ps
  from where the tree stage had balanced them, and on the 5ae8dfc build the routed pins were within 10 ps of
  their global routes.

The same tree stage also left two top clock figures over their limits at sign-off. The divider register
``u_clocks/divide_q`` sat at the middle of the cfg_clk registers, which fell in a 12 um channel between two
partitions. The repeater that its branch put 80 um from it stood inside a partition, and the legalizer moved it
18 um east, leaving 97 um of wire to the register (66.3 ps of clock slew at TT, 60 allowed). And the fclk mux,
placed beside the fclk pin, was left to the legalizer along with the root, divider and local buffers that are all
put on its output's spot. It ended 46 um from the pin in the 5ae8dfc build and 68 um in trial 4, where every fclk
latency came 20 ps later than in trial 3.

Changes
-------

- The tree stage measures the partition's pclk and fclk pins themselves in shift at FF, and delays the scan leg
  with the SLVT stages of the port branches (``cts_honiara_pwo.tcl``, FLW-0136 prints both pins).
- A session after global route (``scan_pins_honiara_pwo.tcl``, fast corner alone) measures both pins on the
  global routes and adds an SLVT stage to a leg whose pclk pin is more than half a stage early, or takes one out
  where it is a whole stage late, then routes the changed nets incrementally (FLW-0138, FLW-0140). ``remove_buffers``
  takes the stage out, because destroying it in odb left the estimator inconsistent (EST-0104).
- The divider stays east of the partitions' column.
- The fclk mux is legalized as soon as it is moved and then held (FIRM).
- The ``rel_free`` register of each partition joins that partition's local branch, because ``rel_free[3]`` stood
  115 um from its leaf and was the top's latest fclk flop (87.2 ps of skew against 80 at sign-off).

Trials
------

Each trial ran the tree stage, its shift hold repair and global route of the top from the placed database of
5ae8dfc, on the partition's global-route views (``build/`` of that build, scratch copies). The pins are measured
on the global routes, one corner a session. The clock check is ``check_clocks.tcl`` on the global-route
database with placement parasitics, as the build's own ``check_clocks_gr`` was run.

====================================  ===========  ============  ===========  ================
figure                                5ae8dfc      trial 3       trial 4      trial 5
====================================  ===========  ============  ===========  ================
pins, pclk less fclk at FF            -27.8..-8.4  -8.2..+0.1    -6.4..+2.7   -2.6..+7.9
pins, pclk less fclk at SS            n/r          -12.6..+12.5  n/r          +8.9..+20.5
fclk mux from the fclk pin            46 um        46 um         68 um        3 um
top fclk skew (placement parasitics)  96.7 ps      96.7 ps       90.5 ps      96.0 ps
latest top fclk flop                  rel_free[3]  rel_free[3]   fab_wr_data  fclk reset stage
cfg_clk insertion (placement par.)    486.7 ps     447.5 ps      477.1 ps     449.9 ps
divider clock, repeater to register   97 um        78 um         78 um        78 um
====================================  ===========  ============  ===========  ================

Trial 3 had the pin measure and the divider change with BUFx2 stages, trial 4 added the SLVT stages, the
``rel_free`` registers and the trim, and trial 5 the held mux. The 5ae8dfc column's pins are the global-route
figures of that build measured the same way, and n/r marks a figure that was not measured. The trim of trial 5
took one stage out of the legs of ``u_port0`` and ``u_port1`` (16.2 and 13.7 ps late) and added one to
``u_port2`` (5.2 ps early).

The top's own fclk skew stays near 96 ps in this estimate, which read 87.2 ps on the routed 5ae8dfc top: with
``rel_free[3]`` on its local branch the latest flop is now another straggler. The cfg_clk insertion of 449.9 ps
is the placement estimate, which read 486.7 ps where the routed top gave 423.6 ps.

Not run: the detailed route, the ECO and sign-off of a top with these changes, and flat timing on it.
