Protocol models
===============

We model-checked the ordering protocol in Murphi before the tracker's RTL, with two models in ``model/``. The
messages model treats every exchange between a partition, the top and the fabric as one atomic step and lets
them interleave freely. The tracker model runs the commit tracker and the top's arbiters cycle by cycle with
every table they keep. A third model checks release at the grant, which is not made, before its RTL (section
Release at the grant model). All three are checked with Rumur (Debian package ``rumur``, v2025.02.02) by
``make model``, which generates the C verifier, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it on four
threads. The run is outside CI. A verifier stops with a trace at the first failed check and then exits non-zero,
so a failed model fails ``make model``. A cover that is never hit also counts as an error.

The models follow the fabric's ownership contract (*Ports and registers*, section Fabric transfers). The
fabric grants a line to one tag at a time, every tag of the block being a holder of its own, and gets the line
back only when the block writes it, with or without bytes. It never loses a grant and never sends one that it
was not asked for, so a grant that no entry expects is an error in every model. The RFO timeout only sets a
status bit and is not modelled.

Size
----

The messages model has two ports with two entries each, and every port sends two lines per run. This is the
smallest size at which the crossed case exists: port 0 writes line X and then line Y, port 1 writes Y and then
X, all strictly ordered. Two lines of one port are also the smallest case of a dependency, of the RFO hold and
of the yield. The second port stands in for any other agent. An agent that only holds a line for a while and
then returns it cannot close a cycle, while another port or instance with its own ordering can. An entry is
reused whenever a port's first line is freed before its second is allocated. Bytes are modelled as the line's
number. The data macro holds that number, the address macro holds it too, and the write channel carries both.

The first line of port 0 is strict and goes to X. Its second line goes to X or Y with strict, RO or IDO
attributes, and to either requester ID when IDO is set. Port 1 sends strict lines to X or Y.

Idle fields (a free entry, an empty register or queue slot, a written line's attributes) are undefined, so
they add no states. When every line has been written, a combined fclk and fabric reset returns the model to
its start state, after checking that the fabric holds no line and no request of the block. Deadlock detection
is Rumur's stuttering mode, so a state whose every successor is itself is an error.

Every step other than the restart and the yield moves a line forward. The yield moves an entry back from owned.
A yielded entry asks again only when it has no uncommitted dependency, and a row gains no bit after it is
written, so an entry that asks again is never blocked again. Each line therefore yields at most once, which
both models check. The state graph has no cycle other than through the restart, so a graph without deadlocks
has every line written on every path.

Messages model
--------------

``model/pwo_messages.m`` has these steps:

- A line is allocated into the lowest free entry (first beat), completes later, or is dropped by a port reset
  while incomplete. A dropped line completes at once with every byte enable clear and keeps its entry.
- At allocation the dependency row is written. If an older, uncommitted entry of the port holds the same line,
  the new entry is held behind the youngest such entry, and its RFO becomes pending when that entry commits.
- The oldest pending entry offers its RFO. The top's accept sends the request with tag
  ``{generation, port, entry}`` to the fabric, writes the address macro, and the entry waits for its grant.
- The fabric grants any outstanding request whose line it does not hold, at any time and in any order.
- The oldest complete, unwritten line is offered with the release flag if it is owned and unblocked. The top's
  accept writes the data macro, and a flagged line enters the release queue and is committed.
- The oldest owned, written, uncommitted and unblocked entry requests release. The top's grant pushes it into
  the release queue and commits it. A commit clears the entry's column of the dependency matrix and makes an
  entry held behind it pending.
- While the port's oldest uncommitted entry has no grant and an owned entry of the port is blocked, the yield
  count may reach its limit at any time. Every blocked, owned entry is then marked. A mark is dropped when its
  entry stops being blocked or owned.
- When no normal request is ready, the marked entry with the lowest number whose line is written requests
  release with the yield flag. At the yield's grant the entry stops being owned, its generation toggles, and the
  yield enters the release queue.
- The release queue pops in order. A normal pop reads both macros into the write channel and frees the entry. A
  yield pop reads the address macro, sends the line's address with every byte enable clear, and makes the entry
  deferred with its data and row kept. A deferred entry with no uncommitted dependency sends its RFO again.
- The fabric takes the write and gets the line back.

One port reset per run on port 0 is the only fault. A message that its receiver does not expect stops the check
with an error, for example a grant for an entry that is not waiting, an accept for an entry that is not offered,
a release or yield grant for an entry that is not ready, or a free of an entry that is neither committed nor
yielded.

Tracker model
-------------

``model/pwo_tracker.m`` steps the whole block by one fclk cycle per rule. Every register is updated from the
state at the start of the cycle, as the RTL does. The model holds the following:

- per entry, the state (free, new, held, pending, waiting, owned, yielded, deferred), complete, written,
  committed, generation, the entry it is held behind, the yield mark and the dependency row
- the new-entry stage one cycle after allocation, which writes the row and decides the hold. A new entry may be
  chosen for ``rfo_*`` in that cycle unless the stage holds it.
- the yield count's condition, registered once before the count, so the count can expire in the cycle after
  the condition ends
- the partition's output registers ``rfo_*``, ``line_*`` with the release flag and ``rel_*`` with
  ``rel_yield``, each held until its registered accept
- the top's registered ``rfo_ready``, ``line_accept``, ``rel_grant`` and ``rel_free``, seen by the partition one
  cycle late
- the three round-robin arbiters, which skip a port whose registered grant is still high
- the request channel with its output register and one skid entry, and ``fab_req_ready`` as an input
- the grant path with the east-edge register and the per-port route register
- the release queue with its yield bit, and the release arbiter's push ahead of the early release in one cycle
- the pop when the skid count plus the read in flight is below two, the one-cycle macro read, the write channel
  with its output register and two skid entries, and ``fab_wr_ready`` as an input

The tracker never selects for release the entry whose ``rel_grant`` arrives in that cycle, for a normal request
or a yield. Commits of the current cycle are masked into the unblocked vector, which feeds the release flag, the
release request, the yield mark and the deferred entry's RFO. The new-entry stage leaves out entries that commit
in its cycle from the row. The hold counts them, but a hold on an entry that commits in the stage's cycle ends at
once, so that RFO loses only the stage cycle. A deferred entry's RFO is pending from the cycle after its free
report. The model has no other stalls or bypasses.

Each cycle takes at most one environment event: a new line, a line completing, a grant, the yield count of port
0 expiring, or that expiry together with a grant. Both ready inputs are chosen freely. Port 0 has two entries
and port 1 has one, so only port 0 can yield. The second line of port 0 takes one of five attribute sets:
strict on the same line, RO on another line, RO on the same line, IDO from another requester on another line,
IDO from the same requester on another line. Port 1 sends strict lines to the first line of port 0, so the
fabric can hold back a grant of port 0 while port 1 owns the line.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
     - models
   * - ownership
     - An owned entry holds the fabric's grant for its own line and tag, so no line is owned twice. Every line
       that the fabric granted to the block is owned, yielded, or on its way to or from the fabric. A line is
       written only while the block holds it, and no line or request is left with the fabric at the end.
     - both
   * - data
     - Each line is written once by a normal write, its data and address macros name the same line, and a pop never
       reads a macro that was not written since the last read. A dropped line has every byte enable clear.
     - both
   * - order
     - At a normal write, no older unwritten line of the port is one that the line must follow (same 64-byte
       line, or neither RO nor IDO with another requester). A dependency bit names only an older, uncommitted
       entry. A held entry waits for an older, uncommitted entry of its own line.
     - both
   * - release
     - No entry is queued twice, no line yields twice, and a marked entry is owned, uncommitted and blocked. An
       entry is freed only after its line was read from the macros.
     - both, the read in the tracker
   * - deadlock
     - Stuttering deadlock detection with the restart after the last write, as above.
     - both
   * - reach
     - Covers: an RFO held behind its line, a yield write on the write channel, a deferred entry, a line written
       after its yield, and (messages model) both ports waiting for a line that the other port holds.
     - both

Findings
--------

We ran the messages model with each protocol choice set back to the earlier design. The choices are the
constants ``YIELD``, ``HOLD`` and ``REISSUE`` at the top of ``model/pwo_messages.m``. Counterexamples and broken
copies were run on one thread, which searches breadth first, so every trace below is a shortest one.

**Without the yield, crossed lines hang** (``YIELD`` false). Port 0 writes X and then Y, and port 1 writes Y and
then X, all strict. All four RFOs are sent, and the fabric grants port 0's Y and port 1's X first. Both second
lines are written into the macros and wait for their ports' first lines, and each first line waits for a line
that the other port holds. Nothing can move. The trace has 18 steps.

**The RFO reissue leaks a line** (``REISSUE`` true, with the stale flag of the earlier design). A line's RFO is
sent with generation 1, its timeout reissues it with generation 0, and the fabric grants the first request. The
entry drops that grant because it now waits for generation 0, so the fabric has given the line to the block and
no write will return it. The ownership check fails after 4 steps. With that check taken out, the model shows
the hang in 19 steps. Both ports write X twice, both reissue their first RFO, and the fabric grants port 0's
first request, which port 0 drops. X stays with the block, so no request for X is ever granted.

**Without the hold and the yield, one port hangs on itself** (``HOLD`` and ``YIELD`` false). Port 0 writes X
twice and the fabric grants the younger entry first. It waits for the older entry, which waits for the line that
the younger one holds. The trace has 17 steps. With the yield and without the hold, the model finds no error
(610,817 states in 17 s on four threads), so the yield also breaks this cycle. The hold stays because it avoids
the 1,024-cycle wait and the extra write.

**A marked entry must not yield before its line is written.** The tracker model found this in 14 cycles with the
yield allowed as soon as an entry is marked. Port 0 sends line A to X, and then line B to Y with IDO and the same
requester, so B depends on A.

- A is allocated in cycle 1 and completes in cycle 2. B is allocated in cycle 3, when A's line is offered
  without the release flag, and the top accepts A's line in cycle 4.
- The fabric grants B in cycle 7 and A in cycle 8. B is owned from cycle 9 and A from cycle 10.
- The count's registered condition still holds from cycle 10, when A had no grant, so the count expires in
  cycle 11 and marks B. A's normal release is loaded on ``rel_*`` in the same cycle.
- B's line completes in cycle 12, and the top grants A's release.
- In cycle 13 A commits and B becomes unblocked. B's line is offered with the release flag, and B's yield is
  loaded on ``rel_*`` from the mark of the cycle before.
- In cycle 14 the top grants the yield and accepts the line, and B is queued twice.

With the specification's rule that an entry yields only once its line is written, a marked entry's line is never
offered again, so the two paths cannot meet. The messages model cannot show this, because there the line offer
and the release register load at once.

**A new row or hold misses a commit of the same cycle.** A line whose new-entry stage falls in the cycle in which
an older line it must follow commits keeps a bit that no later commit clears. In the tracker model, A is
allocated in cycle 1, the top takes its RFO in cycle 3, the fabric grants it in cycle 5, A is owned and complete
in cycle 7 and offered with the release flag in cycle 8. The top accepts A in cycle 9, the cycle in which B is
allocated, and B's stage in cycle 10 is A's commit. The row leaves out entries that commit in the stage's cycle,
and a hold on such an entry ends at once. Without either, the model fails in 10 cycles.

With the hold, the same-line clause of the dependency row no longer decides the order. A younger line of the same
line sends its RFO only after the older one commits, and the fabric grants it only after the older one's write.
Taking the clause out gives no error with the hold, and a line overtaking an older one in 11 steps without it.

Decisions
---------

The models follow specification sections Requests for one line and Yields, and *Ports and registers*, section
Yields. These points were decided for the models where the text leaves a choice:

- The yield count's length is a free choice. An expiry marks the entries that are blocked and owned in its
  cycle, with that cycle's commits masked in.
- A marked entry loaded on ``rel_*`` keeps its yield request until the grant, even if the mark is dropped
  meanwhile. The yield grant then ends ownership of an owned, written, uncommitted entry. It needs no mark.
- The partition tells a yield's free report from a normal one by the entry's state (yielded and uncommitted).
- A yield pop reads only the address macro. The data macro keeps the line, and the address macro is written
  again by the deferred entry's RFO before the line's own pop.
- Yield writes carry no bytes and are not checked for order.
- The release flag is fixed when the line is offered and held until the accept, with the rest of the request.
- A line with both RO and IDO set is ordered as RO.
- An entry is allocated at the lowest free number. With two entries per port, holding behind the youngest older
  entry of the line and holding behind any of them are the same.

Cuts
----

The messages and tracker models run in well under five minutes, so neither was cut for time. These parts are
left out of both:

- The enable and strict-ordering settings. Strict ordering is the same as a line allocated with the attribute
  clear, which both models generate.
- The RFO timeout, the dropping of unexpected grants and ``sts_drop_count``, because the fabric contract rules
  out lost and stray grants.
- An fclk reset in traffic. The restart after the last write is the only one.
- More than two entries or two lines per port, and more than two ports.
- The age order as the RTL stores it. Both models find the oldest entry of a set by its line number and keep no
  age matrix or rows. A port allocates its lines one at a time in the order in which they arrive, so the line
  number is the allocation order.

The RTL's age rows (specification, section Age order) hold the same order for every pair of entries allocated
since the fclk reset, and each set that they search holds only allocated entries, so the RTL chooses the entry
that the models choose. The models do not check how the rows are kept: the row set and the column cleared at
each allocation, the bits left unreset, and the RFO search's path from the queue to the tracker and back. The
bench covers these, and ``tests/cases/age_rows/compare.sh`` compares the partition's outputs with those of the
earlier RTL, which held a triangle of the order in the queue.

The messages model leaves out every registered accept. The one-cycle accept, the skip after a grant, the exact
order of ``rel_free`` behind an accept and the meeting of the release flag with a yield are checked only in the
tracker model. The tracker model leaves out the following:

- Two environment events in one cycle, apart from an expiry with a grant. Two lines completing together, or a
  grant arriving in the cycle of an allocation, are not combined.
- Port resets. A dropped line behaves like any other line in the tracker apart from its byte enables.
- A second entry on port 1, so port 1 never yields and the crossed case is not in the tracker model.
- The release queue never holds more than three entries, so its room-for-two-pushes stall never applies.

Results
-------

Runs of ``make model`` on four threads. Generating and compiling the three verifiers takes about 75 s more.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``pwo_messages``
     - 431,629
     - 1,610,933
     - 11 to 13 s
     - no error, every cover hit
   * - ``pwo_tracker``
     - 163,366
     - 572,622
     - 6 to 7 s
     - no error, every cover hit
   * - ``pwo_tracker_grant``
     - 881,172
     - 3,887,073
     - 73 to 77 s
     - no error, every cover hit

The age rows of 77994dc left both models as they were. ``make model`` on three threads then gave the same
states and rules fired, in 17 s and 9 s.

Each check was shown to fail on a broken copy of a model. The trace length is in steps for the messages model
and in cycles for the tracker model.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - first error
     - trace
   * - messages
     - fabric grants a line that it holds
     - owned entry holds the fabric's grant of its own line
     - 6
   * - messages
     - same-line clause left out of the row, without the hold
     - line overtook an older line it depends on
     - 11
   * - messages
     - release flag on ownership alone
     - line overtook an older line it depends on
     - 11
   * - messages
     - deferred entry asks again while blocked
     - line yielded twice
     - 17
   * - tracker
     - yield before the line is written, with the grant check relaxed to match
     - entry queued twice
     - 14
   * - tracker
     - new row without the commits of its cycle
     - dependency only on an older uncommitted entry
     - 10
   * - tracker
     - hold kept on an entry that commits in the stage's cycle
     - held entry waits for an older uncommitted entry of its line
     - 10
   * - tracker
     - new entry chosen for ``rfo_*`` although the stage holds it
     - rfo ready not expected
     - 6
   * - tracker
     - release arbiter without the skip after a grant
     - entry granted release twice
     - 10
   * - tracker
     - tracker selects the entry whose release grant arrives
     - entry granted release twice
     - 11
   * - tracker
     - tracker selects the marked entry whose yield grant arrives
     - line yielded twice
     - 15
   * - tracker
     - line-write arbiter without the skip after a grant
     - line accept without a line
     - 6
   * - tracker
     - deferred entry asks again while blocked
     - line yielded twice
     - 26
   * - tracker
     - fabric grants a line that it holds
     - owned entry holds the fabric's grant of its own line
     - 7
   * - tracker
     - yield count never expires
     - three yield covers not hit
     - none

Bench cases
-----------

The testbench replays each counterexample against the design, where it must pass:

- **Crossed lines.** Port 0 writes X and then Y, port 1 writes Y and then X, all strict, and the fabric model
  grants port 0's Y and port 1's X first. After the yield limit each port writes the line it holds with every
  byte enable clear and requests it again, and all four lines are written with their data in each port's order.
- **Timeout without reissue.** One grant is held past the port's timeout. ``sts_timeout`` is set, no second
  request for the line appears on ``fab_req_*``, the grant is taken when it arrives, ``sts_drop_count`` does not
  change, and the line is written.
- **Same line from one port.** A port writes X twice, strict and then RO, with the first grant held. The second
  request for X appears only after the first line's grant, and no write without bytes appears.
- **Yield against the release flag.** Port 0 writes A to X and then B to Y with IDO and the same requester. The
  fabric model grants B and holds A's grant until about the cycle in which the yield count expires, and B's last
  beat is held back until about A's release. A's grant delay and B's last beat are stepped one cycle at a time
  around that point. B must be written once, after A, with at most one write without bytes for Y.
- **Allocation in the commit cycle.** A port sends A and then a strictly ordered B, once on the same line and
  once on another line, with B's new-entry stage in the fclk cycle in which the partition sees A's commit, by
  ``line_accept`` with the release flag and by ``rel_grant``. B must be written after A and the port must not
  hang. At the top level the cycle is hit by stepping the gap between A and B one pclk at a time.

Release at the grant model
--------------------------

``model/pwo_tracker_grant.m`` is the tracker model with release at the grant (section Latency, subsection Release
at the grant) in place of the present release path. ``model/pwo_tracker.m`` still models the RTL. The new model
adds these parts, each updated from the state at the start of the cycle:

- The release flag is loaded at every edge while its line is offered, from the entry's owned and unblocked state
  after that edge. The top writes the macros and pushes a flagged line in the cycle in which the partition sees
  the accept (stage F6), with the flag shown in that cycle. The tracker model pushes one edge earlier, at the
  line-write grant, which is the same there because its flag is fixed at the first offer.
- ``late_release`` and ``late_entry``, loaded when an entry takes its grant with its line written or accepted in
  that cycle and no uncommitted dependency, that cycle's commits masked in. The top keeps the routed grant for one
  more cycle (``late_address``) and pushes it.
- ``chain_*`` for each port, with its set, its leader, its load while ``rel_*`` keeps its entry and its move at
  ``rel_grant``. The release request and the yield choice leave out the entries on ``chain_*`` and
  ``late_release``.
- The release arbiter, which lets a port that it granted in the previous cycle take part only with ``chain_*`` and
  grants only while the count register shows at most one line or the busy count has reached ``RELEASE_WAIT``. We
  cut ``RELEASE_WAIT`` from 1,024 to 2 edges.
- The release queue, with a place for every entry of the cut. It takes the early release, the late release and
  the arbiter's grant of one edge in that order and refuses no push.

Cuts and what they reach
^^^^^^^^^^^^^^^^^^^^^^^^

The two cuts that subsection Release at the grant plans reach only two of the six cases that it names, so we
added a third. A line reaches ``rel_*`` as a normal release only if it was blocked when it took its grant, because
an unblocked line leaves by the flag or by a late release. The leader of a chain request has therefore waited for
an older line of its port, which commits before the leader is loaded. A chain request needs three lines of one
port (that older line, the leader and the chain entry), and a chain grant after a chain grant needs four. Reusing
the older line's entry for the fourth line does not help, because the leader is granted as soon as the count
register shows one line, and with port 0 as the only port that asks, the queue seldom holds two. Finding J4 of
*Honiara-PWO design review* counted three entries because it left out that older line.

.. list-table::
   :header-rows: 1
   :widths: 16 16 38 10 10 10

   * - cut
     - entries
     - lines
     - states
     - rules fired
     - time
   * - two ports (planned)
     - 2 on port 0, 1 on port 1
     - two per port, as in the tracker model
     - 108,748
     - 398,479
     - 7 s
   * - three entries (planned)
     - 3 on port 0
     - the first strict to address 0, the second and third each strict of requester 1 to address 1, IDO of
       requester 1 to address 2, strict of requester 0 to address 2 or RO to address 1
     - 136,965
     - 500,981
     - 9 s
   * - four entries (added)
     - 4 on port 0
     - each to its own address, the later three all strict, or a strict line of requester 1 followed by IDO lines
       of requesters 0 and 1
     - 635,459
     - 2,987,613
     - 57 s

Each cut was timed alone on four threads, from a copy with its start state only. ``make model`` runs the three
start states in one verifier (table in section Results). In the three- and four-entry cuts another agent takes
address 0 once per run and keeps it until the fabric has also granted it address 1, as in finding J3. Only a yield
of port 0's line at address 1 then lets either go on.

- The two-port cut reaches neither of its planned cases. Port 0 never has a chain request, and port 1's one line
  is never blocked, so port 1 never asks the release arbiter. The cut still checks the flag, late releases,
  yields, RFO holds and the pushes of two ports.
- The three-entry cut reaches a chain grant in the cycle after a grant of ``rel_*``, and a yield on ``rel_*``
  ahead of an entry that waits only for it (finding J3), with ``chain_*`` left empty behind the yield.
- The four-entry cut reaches a chain grant after a chain grant, a choice in the chain set between an entry that
  waits for the leader and a ready entry, a chain entry that waits for the leader and for a line that commits in
  the move cycle, a chain request that moves to ``rel_*`` without its grant, and a release grant at a count above
  one after the busy count has run out. With any of three attribute sets on each later line it took 439 s
  (5.1 million states, with an agent that returned its line at any time), so it keeps the two plans above.

No cut reaches a chain request behind the other port's ``rel_*``. Both ports then need a line that was blocked at
its grant, and the two lines that they wait for must commit at one edge, one by the flag and one by a late
release, or the first request loaded is granted alone. With one environment event per cycle two lines never meet
at the line-write arbiter, so an early and a late release never land at one edge. A cut with three entries on
port 0 and two on port 1, all lines strict, took 513 s (4.6 million states) and did not reach the case. The case
of finding H1 in ``+test=mixed`` is left to cover it.

Checks
^^^^^^

Besides the tracker model's checks of ownership, data, order, release and deadlock, the model checks that:

- the flag shown with an offered line equals the entry's owned and unblocked state after the edge that started
  the cycle, and never falls while the line is offered,
- ``late_release`` names an owned, written and uncommitted entry with an empty row that is on neither request, and
  at most one comes in a cycle, from the port and entry in ``late_address``,
- ``chain_*`` names an owned, written and uncommitted entry whose only uncommitted dependency is the normal
  release on ``rel_*``, and every ``rel_grant`` names the entry on ``rel_entry``,
- no entry is queued or committed twice, the queue never holds more lines than the cut has entries, the busy
  count is above zero only while the queue holds two lines or more, and no macro is written while its entry waits
  in the queue,
- a line that is owned and unblocked when its latency count starts, at its completion or at a grant taken after
  it, is never offered on ``rel_*`` or ``chain_*``, and a deferred entry that is granted again leaves by a late
  release.

Every check holds in every cut, with no deadlock. The covers are the cases above, a late release (of a line
accepted in its take cycle, and one that ends an RFO hold), the flag rising while its line is offered, a late and
an early release each with a release grant at one edge, and the tracker model's four. Each is hit in at least one
cut.

Each broken copy below was run on one thread, so every trace is a shortest one.

.. list-table::
   :header-rows: 1
   :widths: 44 40 8 8

   * - change
     - first error
     - trace
     - cut
   * - chain set takes an entry with one uncommitted dependency on any entry, not only on the leader
     - chain request waits at most for a normal release on ``rel_*``
     - 14
     - four
   * - the same, without that invariant
     - marked entry is blocked and owned
     - 16
     - four
   * - the same, without that invariant either
     - line overtook an older line it depends on
     - 18
     - four
   * - late release tested without the commits of the take cycle
     - line under the bound offered on ``rel_*``
     - 10
     - two ports
   * - flag fixed at the first offer, as in the present RTL
     - release flag equals ownership without an uncommitted dependency
     - 11
     - two ports
   * - a port not granted in the previous cycle may offer ``chain_*``
     - none, the same 881,172 states
     -
     -

In the first trace port 0 writes its four lines in the second plan. The fabric grants lines 3, 1 and 4 but not
line 2. Line 1 leaves by a late release, and line 3, which waited only for it, is loaded on ``rel_*``. Line 4
waits only for line 2, which has no grant, and the broken set loads it on ``chain_*``. On four threads, as
``make model`` runs it, the copy fails after 154,101 states in 8 s.

The last row shows a gap. In every cut, a leader with a ready chain entry behind it is granted in its first cycle
on ``rel_*``, so no port holds a chain request while it was not granted in the cycle before. The rule that such a
port takes part only with ``rel_*`` is therefore not checked.

The model also leaves out the following:

- everything that the tracker model leaves out (section Cuts), and the one-beat line offered in the cycle of its
  allocation, because allocation and completion are separate events,
- lines meeting at the line-write arbiter, so W5 is always 0, and three pushes at one edge,
- release requests on two ports at once, so the round robin between them is not checked,
- the latency bound, the W5 and W6 figures and a stream's rate, which are the reasons for the count-of-one rule,
  the busy count and the chain request (the bench cases of subsection Checks cover them),
- RFO holds in the four-entry cut, whose lines all go to their own addresses,
- a queue deeper than the cut's three or four entries, and ``RELEASE_WAIT`` above 2.
