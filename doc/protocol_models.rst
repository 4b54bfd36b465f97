Protocol models
===============

We model-checked the ordering protocol in Murphi before the tracker's RTL, with two models in ``model/``. The
messages model treats every exchange between a partition, the top and the fabric as one atomic step and lets
them interleave freely. The tracker model runs the commit tracker and the top's arbiters cycle by cycle with
every table they keep. Both are checked with Rumur (Debian package ``rumur``, v2025.02.02) by ``make model``,
which generates the C verifier, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it on four threads. The
run is outside CI. A verifier stops with a trace at the first failed check and then exits non-zero, so a failed
model fails ``make model``.

Both models use the same size. Port 0 has two entries and port 1 has one, three entries in all. This is the
smallest size at which requests collide: two entries of one port are needed for a dependency and for the two
release paths to meet, a second port for the arbiters, the request channel and the release queue, and a reused
entry for the generation bit. Each port sends two lines per run, so port 1 reuses its entry and port 0 has two
lines in flight at once. The first line of a port always has strict ordering, because with no older line its
attributes change nothing. Bytes are modelled as the line's number. The data macro holds that number, the
address macro holds it too, and the write channel carries both.

Idle fields (a free entry, an empty register or queue slot, a written line's attributes) are undefined, so
they add no states. When every line has been written, a combined fclk and fabric reset returns the model to
its start state. Deadlock detection is Rumur's stuttering mode, so a state whose every successor is itself is
an error. Every step other than that restart moves a line forward, spends one of the bounded faults or is a
self-loop, so a state graph without deadlocks has every line written on every path.

Messages model
--------------

``model/pwo_messages.m`` has these steps:

- A line is allocated into the lowest free entry (first beat), completes later, or is dropped by a port reset
  while incomplete. A dropped line completes at once with every byte enable clear and keeps its entry.
- The oldest pending entry offers its RFO. The top's accept sends the request with tag
  ``{generation, port, entry}`` to the fabric, writes the address macro, and the entry waits for its grant.
- The fabric grants any outstanding request at any time and in any order. A grant is taken only by a waiting
  entry whose generation matches, and every other grant is dropped.
- The oldest complete, unwritten line is offered with the release flag (owned and free of dependencies). The
  top's accept writes the data macro, and a flagged line enters the release queue and is committed.
- The oldest owned, written, uncommitted and unblocked entry requests release. The top's grant pushes it into the
  release queue and commits it. A commit clears the entry's column of the dependency matrix.
- The release queue pops in order. The pop reads both macros into the write channel and frees the entry. The
  fabric takes the write.

The environment adds these actions:

- An RFO timeout on port 1 at any time while an entry waits. The oldest waiting entry, if not yet reissued,
  toggles its generation and sends its RFO again. The original grant may then arrive at any later time.
- One lost grant per run, on port 1, for a request that was not itself a reissue.
- Stray grants at any time, without a limit, for any tag that the protocol must drop, that is, an entry that is
  not waiting or a generation that does not match, and no request is outstanding for that tag.
- One port reset per run, on port 0.

A message that its receiver does not expect stops the check with an error, for example an accept for an entry
that is not offered, a release grant for an entry that is not ready, a free of an uncommitted entry or a pop of a
line that was never written.

Tracker model
-------------

``model/pwo_tracker.m`` steps the whole block by one fclk cycle per rule. Every register is updated from the
state at the start of the cycle, as the RTL does. The model holds the following:

- per entry, the state (free, pending, waiting, owned), complete, written, committed, generation, reissued and the
  dependency row
- the partition's output registers ``rfo_*``, ``line_*`` with the release flag and ``rel_*``, each held until its
  registered accept
- the top's registered ``rfo_ready``, ``line_accept``, ``rel_grant`` and ``rel_free``, seen by the partition one
  cycle late
- the three round-robin arbiters, which skip a port whose registered grant is still high
- the request channel with its output register and one skid entry, and ``fab_req_ready`` as an input
- the grant path with the east-edge register and the per-port route register
- the release queue, with the release arbiter's push ahead of the early release in one cycle
- the pop when the skid count plus the read in flight is below two, the one-cycle macro read, the write channel
  with its output register and two skid entries, and ``fab_wr_ready`` as an input

The tracker never selects for release the entry whose ``rel_grant`` arrives in that cycle, and a grant taken in
the cycle of a timeout expiry restarts the counter instead of reissuing. The model has no other stalls or
bypasses than these and the one found below. The fabric answers a request no earlier than the cycle after it took
it. The grant then reaches the partition two cycles after the entry became waiting, so the RFO accept and the
move to waiting can be one step in the messages model.

Each cycle takes at most one environment event (a new line, a line completing, a grant, a timeout expiry, or an
expiry together with a grant on port 1), with both ready inputs chosen freely. Internal events of the same
cycle all happen together. The second line of port 0 takes one of five attribute sets: strict, RO on another
line, RO on the same line, IDO from another requester, IDO from the same requester.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
     - models
   * - ownership
     - A grant is taken only for the entry's own line and current generation, a stray grant is never taken, no
       tag is sent while a grant for it is outstanding, and a line is written only after its grant was taken.
       Every taken grant is returned by exactly one write.
     - both
   * - data
     - Each line is written once, its data and address macros name the same line, and a pop never reads a macro
       that was not written since the last read. In the messages model a dropped line has every byte enable
       clear.
     - both
   * - order
     - At a write, no older unwritten line of the port is one that the line must follow (same 64-byte line, or
       neither RO nor IDO with another requester). A dependency bit names only an older, uncommitted entry.
     - both
   * - release
     - No entry is granted release twice, and an entry is freed only after its line was read from the macros.
     - tracker
   * - deadlock
     - Stuttering deadlock detection with the restart after the last write, as above.
     - both

Findings
--------

Two counterexamples were found against the protocol as first specified. Both models now carry the fixes
below, and each trace is a bench case.

**Generation bit wraps after a reissue.** The generation bit toggles at allocation and at a reissue. If an RFO
times out while its grant is only late, the entry is reissued with the other generation, the new grant is taken,
and the line is written and freed. The next allocation of the entry toggles the bit back, so its RFO carries the
original tag while the original grant is still outstanding. The fabric then holds two requests under one tag,
and the late grant makes the new line owned before its own grant. The messages model found this in 10 steps on
port 1 (the tag invariant, or "tag reused while its grant is outstanding" without it), the tracker model in 17
cycles. The fix adds one bit per
entry, ``stale``. It is set at a reissue and cleared when a grant with the other generation arrives for that
entry, which is dropped and counted as before. While ``stale`` is set, an allocation keeps the generation instead
of toggling it, and the entry is not reissued again. A stale grant that never comes leaves the bit set, and that
entry then loses its timeout recovery and its protection against repeated grants. One spare bit in the tag would
not remove the hazard, only move it to a later reuse.

**A new row misses a commit of the same cycle.** The dependency row of a new entry is written from the committed
state at the start of the cycle, while the commit of that cycle clears the column only in the existing rows.
A line allocated in the cycle in which an older line it must follow is committed keeps a bit that no later commit
clears, and the port hangs. The tracker model found this in 10 cycles (first as the dependency invariant, and as
a deadlock when that invariant is taken out). The fix treats an entry committed in the current cycle (by
``line_accept`` with the release flag or by ``rel_grant``) as committed when the new row is written.

Decisions
---------

These points were not fixed by the protocol as written and were decided for the models:

- A dropped grant (stray, or old generation after a reissue) is not returned by a write. The fabric gets one
  write per line, so the ownership carried by a late old-generation grant is left to the fabric to retire.
- Only a first-generation grant may be lost. A lost reissued grant hangs the port, because the entry is reissued
  once, and the models leave that out.
- A stray grant that carries the tag of a waiting entry's current request cannot be told from the real grant, so
  it is left out. So is a stray grant with the generation that a ``stale`` entry still expects.
- The release flag is fixed when the line is offered and held until the accept, with the rest of the request.
- A grant taken in the cycle of a timeout expiry wins, and no request is reissued.
- A line with both RO and IDO set is ordered as RO.
- An entry is allocated at the lowest free number. The protocol does not depend on the choice.

Cuts
----

The first messages model sent four, then three lines on port 0, with timeouts, resets and lost grants on both
ports and a Rumur liveness property. It ran past five minutes (over ten million states with three lines on port
0, and the liveness pass did not finish), so we cut it as follows:

- Two lines per port, so one reuse of each entry.
- Timeouts and lost grants only on port 1, port resets only on port 0, one lost grant and one port reset per run.
- The top's accepts and grants are atomic with the partition's update. The one-cycle registered accept, the skip
  after a grant and the exact order of ``rel_free`` behind an accept are therefore checked only in the tracker
  model.
- The liveness property is replaced by stuttering deadlock detection with the restart, as argued above.

The tracker model was cut in the same way, and further:

- At most one environment event per cycle. Two lines completing together, or a grant arriving in the cycle of an
  allocation, are not combined.
- No port reset and no lost grant. A dropped line behaves like any other line in the tracker apart from its byte
  enables.
- The release queue never holds more than three entries, so its room-for-two-pushes stall never applies.
- The enable and strict-ordering settings are left out of both models. Strict ordering is the same as a line
  allocated with the attribute clear, which both models generate.

Results
-------

Runs of ``make model`` on four threads:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``pwo_messages``
     - 912,466
     - 8,295,831
     - 30 to 31 s
     - no error
   * - ``pwo_tracker``
     - 3,891,639
     - 25,427,697
     - 180 to 199 s
     - no error

Each check was shown to fail on a broken copy of a model:

.. list-table::
   :header-rows: 1

   * - model
     - change
     - first error
     - states
   * - messages
     - grant taken with any generation
     - stray grant taken as ownership
     - 48
   * - messages
     - same-line clause left out of the dependency row
     - line overtook an older line it depends on
     - 20,097
   * - messages
     - release flag set on ownership alone
     - line overtook an older line it depends on
     - 4,833
   * - messages
     - generation toggled at every allocation (first rule)
     - tag invariant, or tag reused without it
     - 12,105 or 8,203
   * - tracker
     - release arbiter without the skip after a grant
     - entry granted release twice
     - 20,878
   * - tracker
     - tracker selects the entry whose release grant arrives
     - entry granted release twice
     - 37,091
   * - tracker
     - line-write arbiter without the skip after a grant
     - line accept without a line
     - 595
   * - tracker
     - new row from the start-of-cycle committed state (first rule)
     - dependency invariant, or deadlock without it
     - 4,056 or 1,433,795
   * - tracker
     - generation toggled at every allocation (first rule)
     - outstanding request with the current tag belongs to the entry's line
     - 434,504

Bench cases
-----------

The testbench replays both counterexamples:

- **Reissue and reuse.** On one port, hold the grant of an entry's first RFO until its timeout reissues it, grant
  the reissued tag at once, and keep the first grant back while the line is written and the entry freed. When the
  same ``{port, entry}`` appears again on ``fab_req_tag``, its generation must differ from the held grant's.
  Deliver the held grant before the new request's own grant. The held grant must be dropped and counted
  (``sts_drop_count`` + 1), and the new line is written only after its own grant.
- **Allocation in the commit cycle.** On one port, send a line A and then a strictly ordered line B, with B's
  first beat reaching line assembly in the fclk cycle in which the partition sees A's ``line_accept`` with the
  release flag. In the tracker trace, A is allocated in cycle 1, its request is taken in cycle 4 and granted in
  cycle 5, it completes in cycle 7, the top accepts it in cycle 9, and B is allocated in cycle 10. Repeat with
  the commit by ``rel_grant`` (A completed before its grant). B must be written after A and the port must not
  hang. At the top level the cycle is hit by stepping the gap between A and B one pclk at a time.
