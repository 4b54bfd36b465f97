Release queue room and slot checks (bf36e1c)
============================================

Two faults of ``pwo_release`` were mended in bf36e1c, and both levels were laid out again with it
(``build_bf36e1c.rst``).

Release queue room
------------------

The release arbiter granted while the queue count register showed at most six lines, and the line-write arbiter
only while it showed at most four. An edge that pushed a release grant and an early release together raised the
count from four to five. While two ports or more had ready lines, the release arbiter then granted at every edge,
each grant pushing one line as the queue popped one, so the count stayed at five and no line was written until
the release requests gave out.

The latency run's case (specification, Latency, subsection Release queue room) builds this in sustained traffic:
three ports release strictly ordered runs of 24 one-beat lines at every edge while the fourth sends a six-line RO
TLP whose lines are owned before their last beats. On the RTL before the mend, with the case now required to meet
the bound (``bench_assert.py --run "+test=queue_stop +seed=10"``, RTL of 67682f4, bench of bf36e1c)::

    queue stop port 0 line 3: 10.031 ns after the last beat, W5 + W6 4 fclk (64 run lines to write)
    queue stop port 0 line 4: 46.170 ns after the last beat, W5 + W6 44 fclk (52 run lines to write)
    queue stop port 0 line 5: 36.081 ns after the last beat, W5 + W6 33 fclk (40 run lines to write)
    ERROR 511.175 ns: queue stop: port 0 line 28e3ce77c016 reached fab_wr_valid 54.042 ns after its last beat, bound 15.339 ns

The release arbiter now grants only while the count shows at most three lines, one below the line writes. With
``fab_wr_ready`` high the count then never passes four, so ``line_room`` stays high, an early release has at most
three lines ahead of it, and a release grant at most two.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``+test=queue_stop +seed=10``
     - before (67682f4 RTL)
     - after (bf36e1c)
   * - worst line, 5 idle pclk before each last beat
     - 54.04 to 54.45 ns on the four ports (W5 + W6 53 to 55 fclk)
     - 9.81 ns (W5 + W6 3 to 4 fclk)
   * - worst line, 7 idle pclk
     - 46.17 ns on port 0; the bench stopped at ten errors
     - 9.78 ns
   * - run lines still to write at the sixth line's last beat
     - 40 to 52 (five rounds ran)
     - 41 to 52

The partition's sign-off run of this build printed ``bench_queue_stop_latency_ns`` 9.886 and ``bench_queue_stop_waits_fclk`` 4, against 54.517 and 55 recorded on 2e49c04. ``make bench-assert`` on
bf36e1c passed 12 of 12 runs and the same-line run at 32 entries. ``tests/cases/latency_queue_stop/run.sh`` plants
the old threshold and requires the case to fail. ``make test-bench-latency THREADS=2`` on 4e5ad9a printed::

    PASS the bad input gives 10 grant latency misses and fails the grant bursts
    PASS the grant burst check fails on its bad input
    PASS the owned-line burst check fails on its bad input
    PASS the queue stop check fails on its bad input
    PASS the first-offer flag check fails on its bad input

The late releases now wait behind early releases while the queue holds four lines. The derived figures of the
grant bursts (51 and 99 fclk) assume no early release during the wait and did not move in the runs
(``bench_grant_burst_fclk`` 51, ``bench_grant_burst_others_fclk`` 97). The bound of 128 fclk in any traffic was
withdrawn, since a late release now waits one fclk more for each early release pushed during its wait, and no
closed figure replaces it.

Slot checks past the wrap
-------------------------

``queued[slot]`` took the slot's distance from the read pointer as ``4'(3'(slot) - read_pointer_q)``, which
evaluates the subtraction at four bits. For a slot below the read pointer the distance came out 9 to 15, so
``no_double_release`` and ``write_after_read`` judged no slot past the wrap. The distance is now taken at three
bits. ``make test-release-wrap`` runs ``pwo_release`` alone with its assertions, queues lines across the wrap and
plants a second push and a macro write of the line in slot 0::

    PASS no fault at read pointer 6: queue: read pointer 6, 3 lines, slot 0 holds line 18, no assertion
    PASS push at read pointer 6: Assertion failed in wrap_tb.u_release.g_check[0].no_double_release
    PASS write at read pointer 4: Assertion failed in wrap_tb.u_release.g_read_first[0].write_after_read
    bad input, distance at four bits:
      FAIL push at read pointer 6: no_double_release did not fire
      FAIL write at read pointer 4: write_after_read did not fire
    PASS the slot checks fire on a queued line past the wrap, and the four-bit distance misses it
