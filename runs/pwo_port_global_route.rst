Partition global route
======================

Global routing of the partition overflowed on the horizontal layers at the
flow's stock settings, and that decided the layer adjustments in
``flow/scripts/route_pwo_port.tcl``. The first three runs used an intermediate
RTL (cell area 4,184.6 um2 at the floorplan, 4,975 um2 after the tree), the last
the frozen RTL (4,153.3 and 4,908 um2). Each is one congestion pass unless noted.

With every layer derated by a quarter the router reported::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              179688        129242           71.93%             9 /  0 / 7652
    M3              270777        130576           48.22%             1 /  0 / 11
    M4              209751        129238           61.61%             8 /  0 / 4428
    M5              199772         13029            6.52%             1 /  1 /  5

The overflow sits on M2 and M4, the two horizontal layers, while M3 and M5 are
under half used. The congested gcells lie between x = 64 and 85 um, where the
write queue meets the tracker, and their nets are the age matrix (``older``), the
entry addresses into the tracker's same-line comparators, and the entry state
vectors. The partition is twice as wide as it is tall and its data runs east to
west, so the horizontal layers carry most of its wiring. M4 has no cell pins
inside the core, so it was given its whole capacity, and M2 keeps a fifth back
for pin access.

==========================================  ===========  ===========  ===========
run                                         M2 overflow  M4 overflow  total
==========================================  ===========  ===========  ===========
every layer 0.25, one pass                  7,652        4,428        12,096
M2 0.20, M4 0.0, one pass                   313          328          645
M2 0.20, M4 0.0, 30 passes a round          4            18           28
M2 0.20, M4 0.0, 10 passes a round          0            0            0
frozen RTL, M2 0.20, M4 0.0, one pass       347          370          720
frozen RTL, M2 0.20, M4 0.0, 10 a round     3            16           30
frozen RTL, M2 0.15, M4 0.0, 10 a round     0            4            5 (M5 1)
==========================================  ===========  ===========  ===========

Between rounds the router drops the non-default spacing of the clock nets that
cross the hot spots. With 30 passes a round it ended its fourth round at 28
overflows and stopped on ``GRT-0116`` after about 35 minutes. With 10 passes a
round the same database reached no overflow in the second round, so the stage
now runs 10 a round. That run gave setup at SS of -99.6 ps on fclk (44
endpoints, TNS -1,775.8 ps) on global-route parasitics and no hold miss after
its repair in either mode.

On the frozen RTL the stage stopped on ``GRT-0116`` with 30 overflows (M2 3,
M4 16, M5 11). All nine overflowed gcells lie in one column at x = 71.25 um,
from y = 30 to 62 um, each over by one track::

    (71.2500, 46.7400) - (71.8200, 47.3100)   capacity:19 usage:20 overflow:1
    (71.2500, 52.4400) - (71.8200, 53.0100)   capacity:20 usage:21 overflow:1

The router then suggested a lower M2 adjustment::

    [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 0%

With M2 at 0.15 the first route ended with 5 overflows (M4 4, M5 1), one of
them in the same column. The incremental routes after repair leave nets that
they don't touch as they were, so those overflows stay, and an incremental
route that allows no congestion stops on them::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage now lets the first route end with overflow and allows none in the
incremental routes after repair, so it still stops before detailed routing
while any overflow is left. On the frozen RTL it stops there. To have a routed
partition for sign-off and for the top's views, the database was taken on by
hand with ``-allow_congestion`` on the incremental routes too (here and in the
shift-mode pass), the rest of the stage unchanged.

``repair_antennas`` was dropped from the stage. The kit has no antenna rules
and no diode cell, and after it the next parasitic estimate found no global
routes::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A lower placement density made no difference, because the placer already
spreads the cells uniformly at this fill::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density 0.6900.

Detailed routing and the queue and tracker bands
------------------------------------------------

The frozen RTL's database, taken on by hand with five overflows, went into
detailed routing on 8 threads. It did not converge::

    [INFO DRT-0199]   Number of violations = 33223.     (iteration 0, 36 min)
    [INFO DRT-0199]   Number of violations = 22455.     (iteration 1, 54 min)

Global routing had met only because M2 kept 85 % and M4 all of its tracks,
which the detailed router cannot use. We counted the nets whose pins lie on
both sides of a vertical cut through the placed core: about 1,750 crossed the
midline, against about 1,000 for any horizontal cut, so the two horizontal
layers (M2, M4) carried the load while M5 stayed under 10 % used. The queue and
the tracker were spread over x = 0 to 100 um, the tracker in two thin bands along
the north and south edges and the queue between them, so the tracker's reads of
every entry's address, age row and state ran east to west.

Trial placements from the same power grid were judged by one global route with
M2 0.30, M3 0.25, M4 0.20 and M5 0.25 (5 congestion passes, 2 threads):

===================================================  ==========  ===============================
trial                                                overflow    nets over the cut at x = 70 um
===================================================  ==========  ===============================
no bands, no padding                                 1,589       1,744
2-site padding on the queue and tracker only         1,908       1,762
queue north, tracker south, x = 34 to 100 um         89          858
the same bands, x = 30 to 104 um                     126         1,151
===================================================  ==========  ===============================

Padding only spread the same structure, and wider bands let both units stretch
east to west again. Bands between x = 34 and 100 um, split at half height, halve
the midline crossing and move the queue-tracker nets onto M3 and M5. Without
timing-driven mode the placer diverged with the bands in place
(``GPL-0307``), so they are used only with it, as the flow places. The bands are
removed after global placement, so the clock tree, repair and hold cells go
beside the cells that they serve (``flow/scripts/guides_pwo_port.tcl``).

The layer adjustments are now M2 0.30 and M3 0.25, which give way to pin access,
and M4 and M5 0.15, which have no cell pins inside the core.

The chain order still follows placement, not the tree's leaves; the 4,675 hold
cells on scan hops (see the clock tree record) stay under the 8 % budget.

A netlist of 26,308 cells, mapped from the same logic after an assertion-only
edit, was placed with the same bands. Its first global route still overflowed
after three rounds of 30 passes, and between rounds the router dropped the
double spacing of one clock net at a time (``GRT-0273`` on three row clocks of
the queue band, then on ``fclk`` and ``delaynet_12_fclk``). The tree gives
the rule to 252 nets, every clock gate's output and subtree root, so the
partition's routing hook now keeps it only on the trunks from the clock ports.
Even with no rule at all that netlist ended 30 passes at 300 overflows, with
M2 74.9 % and M3 71.6 % used, where the frozen netlist reached none in one round
(48.1 % in all). The partition's modules were returned to the frozen text, and
the routed partition comes from the frozen netlist.

Detailed route of the frozen netlist with the bands
---------------------------------------------------

The frozen netlist with the bands reached no overflow in the first round of 30
passes (M2 61.0 %, M3 54.6 %, M4 48.5 %, M5 27.6 % used) and cleared the
incremental routes after repair. Setup at SS after repair is -77.9 ps on fclk
(52 endpoints, TNS -893.0 ps), mostly from ``rel_grant`` into the tracker's
release selection and into the queue's RFO selection, and hold -9.3 ps on two
endpoints. Detailed routing on 8 threads counted, pass by pass::

    19003  8691  8774  4469  3804  3405

with 14 to 25 minutes a pass and a peak of 13.6 GB. It was still running, in
its seventh pass, at the end of this work, so no routed database exists yet.
A second run of the first two passes wrote the router's report, by type and
place:

=====================  =====  ====================================  =====
type                   count  place (die x, half)                   count
=====================  =====  ====================================  =====
Lef58EolKeepOut        4,057  x = 80 to 100 um, south (tracker)     5,042
Short                  1,755  x = 80 to 100 um, north (queue)       1,648
Metal Spacing          1,175  x = 40 to 60 um, both halves          860
Lef58SpacingEndOfLine  948    x = 60 to 80 um, both halves          558
other                  756    elsewhere                             583
=====================  =====  ====================================  =====

By layer: M2 3,441, M3 2,524, M4 1,964, M5 226, M1 30. Over three quarters
lie between x = 80 and 100 um, at the east end of the two bands, most of them
in the tracker's band, where its release selection meets the fabric-side
inputs and the line buffers. Not tried: a band that ends short of the line
buffers, and cell padding at the band's east end.
