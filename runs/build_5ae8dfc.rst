Build of 5ae8dfc: scan pins beside the partitions, views with early arcs
========================================================================

This build took the partition's route of the 755e922 rebuild
(``runs/rebuild_new_machine.rst``) through the ECO of eb7975f and its final
stage, wrote its views with the early output arcs of 5ae8dfc, and built the top
again from its global placement. Four changes were made for it:

- Each partition's ``scan_in`` and ``scan_out`` bits stand beside it at the
  top, on the west edge in the channel below u_port0 to u_port2 and on the
  south edge under u_port3 (640e758). They had stood on the south edge east of
  the column, so u_port0's ``scan_out[7]`` crossed the die.
- A clock leaf of eight sinks or fewer splits off flops over 30 um from its
  buffer, against 40 um for the others (640e758).
- In the top's func sessions ``repair_design`` runs with the case on
  ``scan_en`` lifted, and the top repairs slew to 300 ps against the kit's 320
  (640e758).
- The partition's views give each output an early clock-to-output arc
  (5ae8dfc, ``runs/pwo_port_views.rst``), and the top's repairing stages hash
  the views.

The partition ran on 8 threads and the top on 7, side by side.

Partition
---------

The ECO's func session sized 219 cells and added 27 hold cells, two of them
the delay cells at the SI pins of ``u_queue/g_field[12].addr[34]`` and
``addr[44]`` that ``repair_timing -hold`` leaves (``FLW-0123 2 delay cells at
the pins of flops that hold repair left``). Its shift session added two hold
cells and routed both sessions' changes clean after 19 passes in 44 minutes::

    eco      shift slow    0.0   0.0   0    0.0    0.0  0
    eco      shift fast    0.0   0.0   0    0.0    0.0  0
    eco      func  slow  -25.3 -369.9 34    0.0    0.0  0
    eco      func  fast    0.0   0.0   0    0.0    0.0  0

``signoff run --record`` on the final database ends SIGNOFF OPEN with 25 checks
passed. Hold is met in both modes at every corner (6.1 ps at FF in shift).
Open are func setup at SS, -25.3 ps on 34 endpoints (the RFO loop into
``rfo_addr``, ``rel_grant`` and the release loop into ``offered_entry``,
``runs/pwo_port_worst_paths.txt``), and the bench's grant-latency goal. The
first run without ``--record`` failed only its record item, because hold had
moved from the recorded -14.6 ps to +6.1 ps.

==========================  ====================  ====================
partition, sign-off         755e922 rebuild       5ae8dfc
==========================  ====================  ====================
func setup at SS            -34.4 ps, 36 ends     -25.3 ps, 34 ends
hold, worst mode at FF      -14.6 ps (2 SI pins)  +6.1 ps
cell area                   4,753.5 um2           4,753.7 um2
verdict                     OPEN, 25 passed       OPEN, 25 passed
==========================  ====================  ====================
