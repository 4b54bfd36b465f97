Latency of lines in bursts
==========================

The latency bound is listed as missed, with the worst figures that the design reaches. We derived them from the
RTL with round-robin arbiters and checked each that a run can build in the latency run (specification, section
Latency, subsections Arbiter order, Owned at the last beat, Release queue stop and Owned after the last beat). The
bench is that of 2c7a99c (067bdf7 for the release queue stop), the arbiter order test 76969a0, and every run below
was made with 3 threads on the RTL of 2e49c04.

The release queue stop below was mended in bf36e1c, where the case is held to the bound and the any-traffic figure
of 128 fclk for a line counted from its grant was withdrawn (``release_queue_room.rst``). The figures of this
record are those of the RTL of 2e49c04.

Arbiter order
-------------

``make test-arbiter-order`` builds the line-write, release and RFO arbiters from the RTL and from netlists that
Yosys synthesizes with ``read_slang``, with each set of three ports and all four requesting at every cycle::

    PASS rtl: every arbiter round robin for each set of three ports and for all four, from reset and after every other set
    PASS netlist: every arbiter round robin for each set of three ports and for all four, from reset and after every other set
      pwo_line_write ports 1110 from reset: 2 3 1 2 3 1 2 3 1 2 3 1 2 3 1 2

With the signed compare planted in a copy, all three arbiters fail on both views, ports 1 to 3 being granted
2 1 2 1 and never 3. The test takes about one minute.

Lines counted from their grant
------------------------------

Port 2 sends 24 single-line RO TLPs whose grants the fabric holds, and then grants them youngest first on 24
consecutive edges. In the second form each other port first holds a strictly ordered run of 24 one-beat lines,
owned behind its oldest line, whose grant comes 1 to 4 edges before the burst::

    grant burst port 2, other ports idle: 24 lines judged from their grant, 24 of the port, largest 45.339 ns (51 fclk) after the grant, derived 45.339 ns (51 fclk)
    grant burst port 2, other ports' runs 1 edges ahead: 27 lines judged from their grant, 24 of the port, largest 86.233 ns (97 fclk) after the grant, derived 88.011 ns (99 fclk)
    grant burst port 2, other ports' runs 4 edges ahead: 27 lines judged from their grant, 24 of the port, largest 84.455 ns (95 fclk) after the grant, derived 88.011 ns (99 fclk)

The figure fell by one fclk for each edge that the runs start earlier, because they use up their 24 lines before
the port's last grants. We did not find the start that gives the last 2 fclk.

Lines owned at their last beat
------------------------------

Port A's two-line RO TLP holds its last beat 40 pclk, and the other ports send one-beat RO TLPs. The run takes
W5 + W6 from the pins and fails past 4 fclk::

    bursts round 10 port 2, TLPs 18 18 0 18: 9.678 ns after the last beat, W5 + W6 4 fclk, derived 4
    bursts round 12 port 0, TLPs 0 18 18 18: 9.457 ns after the last beat, W5 + W6 4 fclk, derived 4

The largest time after the last beat in the run was 9.763 ns, in a random round with W5 + W6 of 3 fclk.

Release queue stop
------------------

Every port holds a strictly ordered run of one-beat lines owned behind its oldest line, sent at one line per
4 pclk, and the fourth port then sends a six-line RO TLP whose lines are owned before their last beats. The runs'
oldest lines are granted as its first line completes. The release arbiter then grants at every edge, each flagged
line of the TLP is pushed at the edge of a release grant, and the queue reaches five lines after the fourth line.
The fifth line waits at the line-write arbiter until the runs give out::

    queue stop port 0 line 3: 10.159 ns after the last beat, W5 + W6 5 fclk, derived 86 (70 run lines to write)
    queue stop port 0 line 4: 54.517 ns after the last beat, W5 + W6 55 fclk, derived 77 (61 run lines to write)
    queue stop port 0 line 5: 46.424 ns after the last beat, W5 + W6 45 fclk, derived 68 (52 run lines to write)
    FIGURE queue_stop_latency_ns 54.517

Each round (the TLP on ports 0 to 3) gave 53.73 to 54.52 ns. The traffic is sustained, so the bound is missed in
sustained traffic. A trace of the queue count register in a first form of the case showed five lines from the
fourth flagged push on and release grants at every edge for 59 edges, and the fifth line offered for 52 of them.

Figures
-------

=============================================================  ====================  ====================
figure                                                         derived               measured
=============================================================  ====================  ====================
from the grant, 24-line burst, other ports idle                51 fclk (45.34 ns)    51 fclk
from the grant, other ports requesting at every cycle          99 fclk (88.01 ns)    97 fclk (86.23 ns)
from the grant, any traffic, line written before its grant     128 fclk (113.79 ns)  not built
last beat, W5 + W6, one-beat bursts on the other ports         4 fclk                4 fclk
last beat, count, one-beat bursts on the other ports           12.67 ns              9.763 ns
last beat, count, release queue stop, any traffic              106.90 ns             not built
last beat, W5 + W6, release queue stop, the run's case         77 fclk               55 fclk (54.52 ns)
=============================================================  ====================  ====================

The count of 2 pclk + 12 fclk lies above the measured time by up to one pclk and one fclk, because it takes the
crossing's stages as whole cycles.

The planted faults (``make test-bench-latency``) fail as they must::

    PASS the bad input gives 10 grant latency misses and fails the grant bursts
      ERROR 2052.701 ns: grant burst port 2, other ports idle: 3 lines later than the derived 45.339 ns after their grant, largest 56.007 ns
    PASS the grant burst check fails on its bad input
      ERROR 2044.700 ns: grant burst port 2, other ports idle: 5 lines later than the derived 45.339 ns after their grant, largest 65.786 ns
    PASS the owned-line burst check fails on its bad input
      ERROR 4925.949 ns: owned line in bursts: port 3 line 3bfc395be099 waited 6 fclk at the line write and in the release queue, derived 4 (TLPs 18 17 13 0)

The release queue stop's check fails on a copy whose line-write room returns only after the queue has held at
most four lines for 32 fclk (``+test=queue_stop``, 067bdf7). ``make test-bench-latency`` on 5b27791 gave the four
plants' lines above and this one::

    PASS the queue stop check fails on its bad input
      ERROR 538.734 ns: queue stop: port 0 line 28e3ce77c016 waited 83 fclk at the line write and in the release queue, derived 76

``make bench-assert`` passed 12 of 12 runs and the same-line run at 32 entries, before and with the release queue
stop (64158e5). Sign-off's design and bench checks
passed on both levels (20 of 20 bench items on the top, 16 of 16 on the partition).

Not run or not checked
----------------------

- The 128 fclk need the other ports' requests timed around each skip of the port and six lines in the release
  queue at the push. We did not build that traffic.
- The 106.90 ns of the release queue stop take every entry of the block written and ready in the stop. Our case
  releases 90 run lines and reaches 55 of its 77 derived fclk. We did not build the stops of lines counted from
  their grant.
- The bench was not run on the netlists. The arbiter order was checked on netlists of the three arbiters alone.
