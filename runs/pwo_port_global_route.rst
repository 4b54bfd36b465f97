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

=====================================  ===========  ===========  ===========
run                                    M2 overflow  M4 overflow  total
=====================================  ===========  ===========  ===========
every layer 0.25                       7,652        4,428        12,096
M2 0.20, M4 0.0, one pass              313          328          645
M2 0.20, M4 0.0, 30 passes (40 min)    0            0            0
frozen RTL, M2 0.20, M4 0.0, one pass  347          370          720
=====================================  ===========  ===========  ===========

The run with 30 passes reached no overflow after about 40 minutes on 8 threads,
with setup at SS of -99.6 ps on fclk (44 endpoints, TNS -1,775.8 ps) and no hold
miss after its repair. Its detailed route was still running at the end of this
work, at 24,046 violations after the first 80 % of the first iteration, so no DRC
figure exists yet. On the frozen RTL the same settings were tried with one pass and
congestion allowed, and the incremental route after repair then stopped with
``GRT-0116``, so the frozen RTL has no global route yet.

Not tried: cell padding over the queue and tracker, which would spread the
matrix logic over the core's free 34 %, and a chain order that follows the tree's
leaves, which would remove most of the 4,675 hold cells on scan hops (see the
clock tree record).
