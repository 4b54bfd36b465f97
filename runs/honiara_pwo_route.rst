Top on the routed partition
===========================

The top was built again from its scan stage on the routed partition's views
(commit c4bec4e, partition database of c1c5c3f), routed in six passes and
taken to GDS. The partition's GDS is merged in. Detailed routing ended clean:

=====  ==========  ==========
pass   violations  time (min)
=====  ==========  ==========
0      6,973       29.5
1      1,263       33.4
2      1,008       8.2
3      46          5.6
4      2           2.4
5      0           0.6
=====  ==========  ==========

The stage took 1 h 22 min on 8 threads and 19.9 GB. A run on views written
from the partition's global-route database, earlier the same day, ended at 2
shorts between the line-mux select trees.

Stage figures
-------------

From the final stage's report at SS (setup) and at both corners (hold), with
extracted parasitics:

==========================  =====================================
item                        figure
==========================  =====================================
fclk setup                  -159.2 ps, TNS -1,035.1 ps, 50 endpoints
cfg_clk setup               -365.7 ps, one endpoint (``axil_phase``)
fclk hold                   -8.6 ps, 10 endpoints
cfg_clk hold                -5.6 ps, one endpoint
cfg_clk insertion at SS     315.9 ps mean, 14.4 ps spread
hold cells                  2,115, 154.2 um2, 7.74 % of cell area
nets renamed before output  8
==========================  =====================================

The worst fclk paths run from the reset delay register
``u_clocks/fclk_rst_delay_n[2]`` into the four partitions' ``fclk_rst_n``. The
partition's view asks 291.5 ps of setup there, and the net fans out to every
partition through two large buffers (282 ps slew at the pin). The
``axil_phase`` path carries the tree script's three delay cells plus five hold
cells that the functional hold repair added after the tree and at global
route (HB2xp67 driving 10.8 fF, 165 ps), which use up its 139 ps window.

Two defects stopped sign-off's netlist reader and were fixed: insert_buffer
gives a buffer and its net the same name, so the top's scripts now name their
nets apart, and the final stage renames any net that shares a cell's name.

Sign-off
--------

``signoff run signoff/honiara_pwo.toml`` ran every check but drc, which was
left out for time. Bench, coverage, mutants, design, goals and the layout
items passed, and the top's routing has no violation. It missed on:

- setup at SS, -159.2 ps on 44 endpoints, and ``axil_phase`` -243.1 ps;
  hold at FF -5.6 ps (func, 6 endpoints) and -7.6 ps (shift, 19, AXI4-Lite
  inputs);
- static drop, VDD 3.21 % and VSS 7.20 % against the top's 2 % share;
- one VDD-VSS short in LVS;
- slew up to 749 ps on 189 pins at SS, on the port reset synchronisers and
  pclk muxes;
- gate-level runs, which fail from every start on the partitions' own RTL
  assertions;
- three configuration entries (structure, crossings, the clock offset), which
  were corrected after the run. A run of those three checks alone then passed
  structure and crossings, and clocks missed port skew by 7 ps at one register
  and clock slew by 10 ps at 14 pins.

drc then ran alone (45 min on 4 jobs): 106 markers in 5 rules in the 143 of
714 windows that the deck sampled (M4.S.2 68, V4.S.1-2-3 18, M5.S.2 8,
M4.AUX.3 6, M4.S.1 6), the same rules as the partition's square. Not run: any
ECO.
