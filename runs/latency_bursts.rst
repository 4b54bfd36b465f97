Latency of lines in bursts
==========================

The RTL stays as laid out, so the latency bound is listed as missed with the worst figures that the design
reaches. We derived them from the RTL and checked each in the latency run (specification, section Latency,
subsections Arbiter order, Owned at the last beat and Owned after the last beat). The bench changes are 21e9f7d
and 29351f0, the planted faults b560414, and the runs below were made on the tree of ba9a1a3 with 3 threads.
Exploratory runs used a scratch copy of the bench that printed the line-write and release arbiters' grants and
the queue count at every fclk edge. That copy was not kept.

Arbiter order
-------------

The first trace of a burst showed the line-write arbiter granting ports 1 and 2 in turn for 22 cycles while port
3 had a line waiting. The three arbiters rewrite their order from ``2'(other - grant_port - 1) <
2'(port - grant_port - 1)``. A size cast keeps the sign of its ``int`` operand, so the compare is signed and after a
grant to g the order is g - 1, g, g + 1, g + 2. ``tests/cases/arbiter_order`` builds the line-write arbiter with
ports 1, 2 and 3 requesting, from the RTL and from a netlist that Yosys synthesizes with the slang front end, as
the flow does::

    rtl grants: 2 1 2 1 2 1 2 1 2 1 2 1
    netlist grants: 2 1 2 1 2 1 2 1 2 1 2 1

Yosys's own Verilog reader, which the flow does not use, gives 2 3 1 2 3 1. With all four ports requesting the
order turns through every port, which is why the four-port rotation check of the latency run passes.

Lines owned at their last beat
------------------------------

Port A's two-line RO TLP holds its last beat 40 pclk, and the other ports send one-beat RO TLPs. Scratch runs
with port 3 as A, ports 1 and 2 starting N TLPs each 2 pclk before the last beat and port 0 idle gave a line-write
wait W5 of exactly 2N:

=====  ==============  ================
N      W5 (fclk)       latency (ns)
=====  ==============  ================
10     20              25.454
18     36              39.678
24     48              50.346
30     60              61.014
40     80              78.794
=====  ==============  ================

A single TLP of port 0 whose line arrives as ports 1 and 2 finish adds one write (W5 = 37, 40.567 ns), and the
release grant pushed at the line's own edge adds W6 = 1. The latency run now takes W5 + W6 from the pins::

    bursts round 7 port 3, TLPs 1 18 18 0: 40.820 ns after the last beat, W5 + W6 38 fclk, derived 38
    bursts round 8 port 0, TLPs 0 0 18 18: 40.023 ns after the last beat, W5 + W6 37 fclk, derived 37

Its six rounds with random ports, lengths of 10 to 18 and starts 14 to 28 pclk before the last beat gave 7.6 to
13.6 ns (W5 + W6 of 1 to 8 fclk). A long wait needs the port above A to have finished while the two ports below
still send, which these draws seldom gave.

Lines counted from their grant
------------------------------

::

    grant burst port 2, 0 lines below: 24 lines judged from their grant, largest 45.339 ns (51 fclk) after the grant, derived 45.339 ns (51 fclk)
    grant burst port 2, 18 lines below: 24 lines judged from their grant, largest 77.343 ns (87 fclk) after the grant, derived 77.343 ns (87 fclk)

In the second burst ports 0 and 1 release 18 one-beat lines each in turn, and port 2 is passed over for 36 edges.
The bound of 105 fclk with the port above sending too was not reached, since we did not build traffic that times
its grants around the edges at which port 2 is skipped.

Figures
-------

==========================================================  ===================  ===================
figure                                                      derived              measured
==========================================================  ===================  ===================
from the grant, 24-line burst, other ports idle             51 fclk (45.34 ns)   51 fclk
from the grant, two ports below releasing 18 lines each     87 fclk (77.34 ns)   87 fclk
from the grant, bursts of 18 on all three other ports       105 fclk (93.35 ns)  not built
last beat, W5 + W6, ports below 18 + 18, port above 1       38 fclk              38 fclk
last beat, count, bursts of 18 on the other ports           42.89 ns             40.820 ns
lines owned at their last beat in sustained traffic         14.45 ns             12.384 ns
==========================================================  ===================  ===================

The count of 2 pclk + 46 fclk lies above the measured time by up to one pclk and one fclk, because it takes the
crossing's stages as whole cycles.

The planted faults (``make test-bench-latency``) fail as they must::

    PASS the bad input gives grant latency misses: FIGURE grant_latency_misses 349
    PASS the grant burst check fails on its bad input
      ERROR 2040.255 ns: grant burst port 2, 0 lines below: 5 lines later than the derived 45.339 ns after their grant, largest 65.786 ns
    PASS the owned-line burst check fails on its bad input
      ERROR 3535.553 ns: owned line in bursts: port 2 line 0b892fba90b8 waited 56 fclk at the line write and in the release queue, derived 31 (TLPs 12 17 0 13)

``make bench-assert`` passed 12 of 12 runs. The deadline check of sustained traffic left the count of judged lines
as before in the four random runs that we compared (20 in ``mixed`` seeds 2 and 13, 232 in ``backpressure``, 45 in
``settings``).

Not run or not checked
----------------------

- The bench was not run on the netlists. The arbiter order was checked on a netlist of the line-write arbiter
  alone.
- The RFO arbiter has the same order. Its effect on the ownership latency was not measured.
- The sustained-traffic check admits up to 8 lines per port in 32 pclk, which is looser than the traffic for
  which the bound is derived. No run has missed it, but a directed burst inside that limit was not tried.
