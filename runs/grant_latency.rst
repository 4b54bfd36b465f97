Latency of lines owned after their last beat
============================================

Since b6143d3 the bench counts the latency of a line that is owned only after its
last beat from its grant edge, and five random runs miss the bound of
2 pclk + 15 fclk (15.34 ns) on 71 lines. We ran the twelve bench runs with the
RTL's assertions (``make bench-assert``, 4 threads) on 94c2e01 to see the misses
again, then on a bench that prints what each late line waited for, and last on
0942ff3, which adds a burst of grants for one port to the latency run. Both
levels' ``make bench`` and ``make test-bench-latency`` were run on 0942ff3. The
RTL is that of 94c2e01 throughout.

What the runs show
------------------

Each miss now prints the lines written after its grant and before it::

    LATENCY LATE port 0 line 556: 16.002 ns after its grant at 3712.464 ns, written after 6 older lines of its port (6 owned before its grant), 0 younger and 0 of other ports, 0 of them judged from an earlier edge, 7 of 13 slots idle
    LATENCY LATE port 3 line 250: 43.561 ns after its grant at 3124.835 ns, written after 21 older lines of its port (17 owned before its grant), 0 younger and 4 of other ports, 0 of them judged from an earlier edge, 18 of 43 slots idle
    LATENCY LATE port 2 line 194: 18.669 ns after its grant at 1336.167 ns, written after 0 older lines of its port (0 owned before its grant), 0 younger and 15 of other ports, 0 of them judged from an earlier edge, 0 of 15 slots idle

Of the 70 misses printed in the random runs (a third miss of ``resets_fclk`` was
never written, because its fabric reset cleared the line):

- 58 were written after 6 to 21 older lines of their port, 10 after 2 to 5
  older lines and lines of other ports, and 2 after lines of other ports only
  (13 and 15), which waited at the release arbiter and in the release queue;
- three waited for exactly six older lines and nothing else and left 16.00 ns
  (18 fclk) after the grant, as the specification's count 6 + 2 x 6 gives;
- at most six of the lines written ahead of any of them had been counted from an
  earlier edge, against the 12 write-channel slots between a line's earliest
  write (7 fclk after the grant) and its deadline;
- 57 of the 70 windows had idle write-channel slots.

The write channel is therefore not what they waited for. The port's release
request offers the oldest ready entry and is granted at most once every 2 fclk,
so a late-owned line waits for older lines that it does not depend on, and
lines of other ports that the arbiter took first.

The grant burst in ``+test=latency`` grants twenty written RO lines of port 2
youngest first on consecutive edges::

    LATENCY LATE port 2 line 45: 38.227 ns after its grant at 1786.890 ns, written after 18 older lines of its port (0 owned before its grant), 0 younger and 0 of other ports, 0 of them judged from an earlier edge, 19 of 37 slots idle
    grant burst port 2: 20 lines judged from their grant, 7 missed, largest 38.227 ns after the grant

Twenty releases at one per 2 fclk span 38 fclk against 19 fclk of grants, so
some line of this burst misses whatever order the port's request takes. The
first line granted and every second one up to the thirteenth missed.

Cause and fix
-------------

The bound counted from the grant can be met at the block's pins: a grant edge
starts at most one count, grants come at most one per fclk, and the write channel
takes one line per fclk (specification, section Latency, subsection Owned after
the last beat). The present release path cannot meet it in any order, because a
port releases at most one line per 2 fclk. The specification describes release
at the grant, the counterpart of early release for these lines, with its
estimated cost. It changes the partition's interface and is not made, so the
fault stays open under findings O2, O4 and O5 of the design review, and
sign-off's goal ``bench_max_grant_latency_misses`` (at most 0) still fails.

Figures
-------

=====================================================  ============  ============
figure (bench runs with assertions)                    94c2e01       0942ff3
=====================================================  ============  ============
runs that pass                                         12 of 12      12 of 12
lines judged from their grant                          2,225         2,274
misses from the grant, random runs                     71 in 5 runs  71 in 5 runs
misses in the grant burst                              (no burst)    7 of 20
largest latency after the grant                        43.561 ns     43.561 ns
largest latency of a line owned at its last beat       12.384 ns     12.384 ns
misses of lines owned at their last beat               0             0
planted 12 fclk grant delay, misses from the grant     220 of 220    272 of 272
=====================================================  ============  ============

The planted run (``make test-bench-latency``) misses on all twenty lines of the
grant burst, up to 48.90 ns after the grant. In that copy the latency run also
fails its fairness, first-offer flag and edge-rate checks, on 94c2e01 as on
0942ff3, because those directed cases rely on the grant path's length.

Release at the grant, forms three to five
-----------------------------------------

Each form was written in the specification and then reviewed by a reader who had only the requirements and the
specification (design review, the parts after Review of the reworked release at the grant). Nothing was built.

=====  ========================================================  ==================================
form   change                                                    review findings
=====  ========================================================  ==================================
3      a wait limit for the release arbiter, refused grants      G1 to G8, two serious
4      a release queue that holds every entry (96), no refusal   H1 to H8, one serious (H1)
5      a second release request per port (chain request)         J1 to J5, none serious
=====  ========================================================  ==================================

G1 was a refused line that waited behind every later grant, and G2 a wait count that could force a grant into
clean sustained traffic. H1 was a strictly ordered stream that fell below one line per 4 pclk, because its lines
went through the release arbiter, which grants only with at most one line queued. The fifth form lets such a
stream take consecutive edges through the chain request. Its review's reviewer stepped the rules with a script
that was not kept, as did the writers of forms four and five.

Not run or not checked
----------------------

- Release at the grant is neither written nor synthesized. Its pins, flops and
  queue ports are an estimate, and its effect on W6 for lines owned at their last
  beat is left to the review of the change.
- The argument that the bound can be met at the pins is worked by hand. No model
  or bench of a design with another release path was run.
- The "owned before its grant" counts take the grant seen at the pins, two edges
  before the entry sees it.
