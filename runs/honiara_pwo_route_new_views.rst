Top route on the age-row partition's views
==========================================

The top was rebuilt from its scan stage at commit 97c745a, with the scripts of
93c1f6a (``honiara_pwo_global_route_timing.rst``), on the views that the new
view scripts (``pwo_port_views.rst``) wrote from the routed age-row partition
(``pwo_port_route.rst``, its final stage on ``route.odb``). All stages ran on 8
threads beside the partition's ECO and sign-off, so their times are longer
than on an idle machine.

Clock tree and global route
---------------------------

The stage reports, with the slow and fast corners loaded together::

    check  clock        WNS (ps)   TNS (ps)   failing endpoints
    setup  fclk            -53.8     -201.3       10
    setup  cfg_clk         -74.5      -74.5        1
    hold   fclk              0.0        0.0        0
    hold   cfg_clk        -100.2     -100.2        1

Global route has no overflow (M2 9.7 %, M3 18.0 %, M4 9.5 %, M5 14.5 %). The
cfg_clk rows are ``axil_phase``, which the two-corner report misreads
(``generated_clock_corners`` in ``signoff/pending``). The three worst fclk
paths end at ``scan_out[7]``, ``scan_out[13]`` and ``scan_out[11]`` in func,
each from a partition pin whose clock-to-output arc is now 431 ps at SS,
because the view carries the partition's derates::

    254.3  254.3   clock network delay (propagated)
    430.9  685.2 v u_port0/scan_out[7] (pwo_port)
     66.3  751.5 v wire2361/Y (BUFx16f_ASAP7_75t_SL)
    124.5  876.1 v scan_out_buffer_7/Y (BUFx6f_ASAP7_75t_SL)
                             -53.8   slack (VIOLATED)

The fclk mean at the top's flops is 430.9 ps at SS and 258.3 ps at FF. The
skew column (288.9 ps) includes the divider's offset register, which the
project's clock check reports apart.

Detailed route
--------------

``make route-top`` ended at 0 violations after its sixth pass (passes 0 to 5),
in 1 h 57 min and 23.0 GB, against 82 min for the route of c4bec4e on an idle
machine. The antenna check found nothing.

=====  ==========  ==========
pass   violations  time (min)
=====  ==========  ==========
0      7,772       40.2
1      1,567       48.2
2      1,273       13.2
3      127         7.9
4      13          4.0
5      0           1.2
=====  ==========  ==========

The router's peak of 22.4 GB is also what the ECO stage's incremental route of
the top needs (``eco.rst``).

Not done
--------

The ECO stage, the final stage, the GDS, a sign-off run, flat timing and the
project's checks on this top. The shift-mode timing of the route was read only
from the stage's own report.
