===========================
Honiara-PWO design review
===========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They took one
class of failure each across the whole design: ordinary operation, limits and mode changes, and budgets. They
worked concrete cases through the plan and recomputed its numbers. The plan was then fixed, and the fixes are part
of *Honiara-PWO specification*.

Every serious finding is covered by a testbench run, an assertion or a flow run. The last column gives what we
saw on commit 1cce4ea from the twelve bench runs at both levels (``signoff run --only bench,coverage``), the same
runs with the RTL's assertions (``make bench-assert``) and the four-state reset simulation. A finding covered by a
flow run cites the run record that shows it, with its commit.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 22 20 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - O1
     - With ``fab_wr_ready`` registered before use, a write slot turns over once in three cycles. The channel
       carries 2 lines per 3 fclk and each port gets one line per 6 fclk (5.3 pclk against 4.0). The request
       channel reaches 0.5 per fclk.
     - serious
     - Both ready pins drive their output register's load enable through its clock gate, with 374 ps after the
       input budget. Two skid entries on the write channel and one on the request channel, counted from
       registered state.
     - ``+test=workload`` (``pclk_per_line`` at most 4.0), ``+test=backpressure`` with both readies toggling every
       cycle.
     - passes on 1cce4ea. ``+test=workload`` gives ``bench_pclk_per_line`` 4.0, within the goal of 4.0 that
       sign-off's goals check holds, and ``+test=backpressure`` passes with both readies toggling every cycle and
       then at random. The workload run prints the rate but does not fail above 4.0 by itself.
   * - O2
     - Four ports finish a 512-byte TLP starting 16 bytes into a line. The eighth and the one-beat ninth line of
       each port complete one pclk apart, and port 0's ninth line is written seven edges after completion. It
       reaches ``fab_wr_`` at 2 pclk + 18 fclk.
     - serious
     - Early release queues an owned, unblocked line at its write, which takes two stages out. The bound of
       2 pclk + 15 fclk holds for a line owned at its last beat when W5 + W6 is at most 7, which covers
       sustained traffic (2 pclk + 14 fclk) and an owned line in the ninth line's place of this burst
       (2 pclk + 15 fclk). The specification derives the case with both line buffers of every port full.
     - The latency check in every run, counted from the later of the last beat and the grant edge, with every
       miss counted and the largest latency of each kind printed. In ``+test=latency`` the O2 burst runs three
       times and fails unless every port's one-beat ninth line is judged from its grant. The check's bad input
       (``make test-bench-latency``).
     - fails on 0942ff3, a fault of the RTL (O4 and O5 below). In ``+test=latency`` (seed 10) all twelve ninth
       lines are judged from their grant and leave 5.33 ns (6 fclk) after it, 13.6 to 16.4 ns after their last
       beat. No line owned at its last beat misses in any run (largest 12.38 ns), and such a miss still fails its
       run. Lines judged from their grant miss in six runs, 78 of 2,274 lines. The runs count these misses and
       print them (``FIGURE grant_latency_misses``) instead of failing, and sign-off's goal
       ``bench_max_grant_latency_misses`` (at most 0) fails on them and stands in ``signoff/pending``, so that
       coverage and the mutant draws stay measured (525af73). With every grant delayed by 12 fclk in a copy of
       the RTL, the latency run misses on all 272 lines judged from their grant, the twenty of the grant burst
       among them (``make test-bench-latency``). With the burst's TLP cut to 124 DW in a copy of the bench, so
       that no ninth line exists, the latency run failed on every port's ninth-line check (b6143d3).
   * - O3
     - The release request for entry A is still in its register in the cycle after its grant. With no other port
       requesting, A is granted again, goes to the fabric twice, and the second grant commits and frees a newly
       allocated entry. The line bus has the same late accept.
     - serious
     - Every top arbiter (line write, RFO and release) skips a port in the cycle after granting it, and the
       tracker never selects an entry in the cycle in which its grant arrives.
     - ``+test=latency`` with a single-port strictly ordered stream and grants out of order, checked line by line
       against the reference model. Every run checks that no tag is reused while outstanding, and the mutant
       check must show that a broken skip trips it.
     - passes on 1cce4ea for the runs. ``+test=latency`` sends 80 strictly ordered TLPs on port 1 with grants
       1 to 12 fclk after their requests, checked line by line against the reference model. Every run checks that
       no tag is requested again while outstanding, and ``no_double_release`` holds in ``make bench-assert``.
       Not run: the mutant check, so a broken skip has not been seen to trip these checks.
   * - L1
     - A port reset drops line A after its RFO. Its entry is reused by line B with the same tag, and A's late
       grant makes B writable without ownership. A's ownership is never returned.
     - serious
     - A dropped line keeps its entry until its grant and is then written with every byte enable clear. The tag
       carries a generation bit. ``fclk_rst_n`` is asserted only with the mesh stop's reset.
     - ``+test=resets_port`` with grants delayed past the reset, ``+test=grants`` with a stray and a repeated
       grant, each against the reference model.
     - passes on 1cce4ea. ``+test=resets_port`` (seeds 6 and 11) resets ports in traffic with grants up to
       200 fclk after the request, so grants arrive after the reset. Each run wrote 17 dropped lines with every
       byte enable clear, and every ownership was returned. ``+test=grants`` drops stray grants on idle port 3
       and repeated grants on ports 0 to 2, and ``STATUS_N`` counts them as the model does.
   * - L2
     - ``pclk0_rst_n`` falls 0.3 ns before an edge while the registered ready is high, and the beat transfers and
       is lost. After a fabric reset the pclk side learns of it two edges late and takes three beats that the
       flush discards.
     - serious
     - Each ready was made the AND of its register with the asynchronously asserted resets behind the port.
       Replaced by the fix of R5, in which each ready is a register cleared one edge before the logic behind it.
     - ``+test=resets_port``, ``+test=resets_fclk``, ``+test=resets_cfg`` and ``+test=resets_together``, with
       the check that no handshake completes while a reset behind its port is asserted, and an access in the
       first cycle after each reset ends.
     - passes on 1cce4ea under the fix of R5. The four reset runs check that each ready is low from the fourth
       edge of its clock after the pin falls and the fabric valids from the seventh fclk edge, and make an access
       in the first cycle after each reset. The RTL's ready assertions hold in ``make bench-assert``.
   * - L3
     - Write pointer 7 is reset to 0, which changes one Gray bit and crosses cleanly, while the flush flag
       resolves a cycle later. The read side reads slot 7 of the previous lap and completes a line with 16 wrong
       bytes.
     - serious
     - A port reset holds the write pointer. The read side discards up to the synchronised write pointer while
       the flush is seen, and ``flush_busy`` keeps ready low until the flush has ended.
     - ``+test=resets_port`` with minimum-length port resets that start at successive points of one beat's
       crossing, and ``+test=resets_together`` from random traffic, both against the reference model.
     - passes on 1cce4ea. ``+test=resets_port`` applies 4 pclk resets to port 2 at 14 points 0.33 ns apart
       after a beat's accept. ``+test=resets_together`` applies every reset at its minimum length 12 times, six
       from random traffic and six swept across a beat of port 1. The reference model's cut check passes in
       both.
   * - L4
     - With the timeout only setting a status bit, a grant that never returns blocks every later ordered line.
       The queue fills in 128 ns and the port stalls until a fabric reset, which also drops the other ports'
       lines.
     - serious
     - The RFO was reissued once on expiry. Replaced by the fix of R4: under one holder per line a reissue can
       hang the entry, so the fabric contract excludes lost grants and the timeout only sets its status bit.
     - ``+test=grants`` delays one grant past the timeout on every port and checks the sticky status, that no
       second request is sent, and that traffic resumes.
     - passes on 1cce4ea under the fix of R4. ``+test=grants`` delays one grant past the timeout on each
       port and sees ``sts_timeout`` set within 6 fclk of the expiry, no second request, and the line written
       when the grant comes. Traffic resumes after a late grant on port 1 in traffic.
   * - L5
     - An entry lives for the round trip plus 7 to 13 fclk, so 32 entries cover 116 to 122 ns and not the nominal
       128 ns. At 128 ns the port sustains one line per 4.19 pclk.
     - minor
     - The specification states the covered latency (116 ns at 32 entries, 84 ns at 24). The workload run uses a
       latency that the configured depth covers.
     - ``+test=workload`` at 80 ns, and ``+test=latency`` at the covered latency's upper edge
       (``FIGURE edge_pclk_per_line``, at most 4.0).
     - passes on 1cce4ea. ``+test=workload`` at 80 ns gives 4.0 pclk per line. ``+test=latency`` measures a
       queue depth of 24 and at 84 ns (4 x 24 - 12) gives ``edge_pclk_per_line`` 4.000, failing above 4.0.
   * - B1
     - Sign-off counts the top's port budgets from the mean arrival at the top's own pclkN registers. With only
       reset synchronisers on a 100 ps tree against port registers at 350 ps, each of 864 inputs misses hold by
       about 220 ps at SS. That is about six buffers each, over three times the top's hold-fix budget.
     - serious
     - The top's pclkN registers are balanced within 30 ps of the partition's port registers, and the top's fclk
       flops to the partitions' fclk flops.
     - The top's sign-off timing in both modes at both corners, and the hold-fix area report by level, mode and
       corner.
     - not yet met. The top's sign-off run (run record *Top on the routed partition*, top c4bec4e on the
       partition of c1c5c3f) missed hold at FF by 5.6 ps in func (6 endpoints) and 7.6 ps in shift (19 AXI4-Lite
       inputs). Hold cells are 7.74 % of the top's cell area at its final stage. No record under ``runs/`` gives
       the hold-fix area by mode and corner. The top's RTL has changed since (629bd3f).
   * - B2
     - ``axil_phase`` launched from an fclk register balanced to the partitions (530 to 580 ps) against cfg_clk's
       mean of at most 420 ps has about -130 ps of slack at 700 ps.
     - serious
     - It is launched from the divider register, which is clocked about 200 ps ahead of the cfg_clk leaves and is
       listed as a timing offset with its reason.
     - The top's sign-off timing and clock checks in ``func``.
     - not yet met. In the same run ``axil_phase`` missed setup at SS by 243.1 ps, because the five hold cells
       that functional repair added behind the tree's three delay cells use up its window. The clocks check
       failed on the offset entry, which was renamed after the run. A run of that check alone then missed port
       skew by 7 ps and clock slew by 10 ps.
   * - B3
     - The locked size ceilings (49,000 and 25,000 cells) are twice the plan, so sign-off's 1.5 times check admits
       three times the planned counts.
     - serious as reported
     - Not changed. The locked figure is a ceiling, because synthesis settings alone move the count by half. The
       planned sizes are tracked by the project's count at every synthesis, ``QUEUE_DEPTH`` is set within 24 to 32
       to come nearest them, and no logic is added or removed to reach them.
     - The cell count of each synthesis against 24,500 and 12,500, and sign-off's size check.
     - tracked. At the frozen RTL (65a702e) the partition has 25,979 cells and the top 9,430 of its own
       (runs table), against 24,500 and 12,500 planned and the locked 49,000 and 25,000, with ``QUEUE_DEPTH``
       at 24 (run record *Partition cell count against queue depth*). Size is not among the misses of either
       level's whole sign-off run (c1c5c3f, c4bec4e). Not counted again since 629bd3f.
   * - B4
     - The same case as L5.
     - minor
     - As L5.
     - As L5.
     - As L5.
   * - B5
     - Eight data macros in a row take 67 of the 77 um east of the partitions, and ten in a column need 336 of
       303 um. About 6,500 scan flops take 2,370 um2, two thirds of the earlier 3,600 um2 estimate.
     - minor
     - Data macros in one column in bit order (269 um), the two entry macros in a second column. Partition estimate
       4,000 um2, about 120 by 60 um, with east pins about 1.9 M4 tracks apart.
     - The first floorplan and placement runs, with the pin plan and congestion map kept, and the floorplan check
       in CI.
     - met in the run records *Partition placement* and *Top placement*. The data macros stand in one column
       at x 164.1 um with ``u_data0`` north and the entry macros at x 188.4 um. The 24-entry partition core is
       118.9 x 59.9 um at 55.5 % (1e1948a), and at 32 entries its 677 east pins lay one every 2.1 M4 tracks.
       Both congestion maps are kept. The floorplan check was last recorded with one miss, the pclk chain count
       at 32 entries, and was not run here.

Second review
=============

A second reading of the plan and the requirements, with nothing run, gave five more cases. Each was worked
through the design as it then stood. Four needed a change, and one was already handled.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 22 20 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - R1
     - Port 0 has strict writes to X then Y and port 1 to Y then X. The fabric grants Y to port 0 and X to port 1.
       Each port holds the line that the other waits for, there is no recall, and a held line returns only by a
       write, so both ports hang. Two instances, or a port and another agent, can block each other the same way.
     - serious
     - Each port counts 1,024 fclk while its oldest open entry has no grant and an owned entry waits behind an
       open one. At expiry every such entry yields: its line is written with every byte enable clear, which
       returns ownership, and the entry keeps its data and requests the line again once nothing older holds it.
     - ``+test=grants`` with crossed strict lines on two ports and with a line that another agent waits for,
       yields checked at 1,032 to 1,034 fclk after the blocking grant, and the tracker's yield assertions
     - passes on 1cce4ea. ``+test=grants`` runs the crossed strict lines on ports 0 and 1 and the line held
       against another agent, and sees each yield 1,032 to 1,034 fclk after the blocking grant. The tracker's
       yield assertions hold in ``make bench-assert``.
   * - R2
     - With ``fab_wr_ready`` low, an early-released entry could be freed at its line accept. The next line would
       take the entry, and its RFO would overwrite ``u_meta_addr`` before the queued release is read.
     - serious if present
     - Already handled. An entry is freed only at ``rel_free``, which the top sends when the queue head's read
       address is latched at the macros. The interface now states that this is the only free event.
     - ``+test=backpressure`` with the release queue full of early releases while entries are reused, and the
       ``write_after_read`` assertion in ``pwo_release`` (seen to fire with the free moved to the grant)
     - passes on 1cce4ea. ``+test=backpressure`` fills the release queue with early releases while short TLPs
       reuse the freed entries, and ``write_after_read`` holds in ``make bench-assert``. On a copy of the RTL
       that frees an early release at its line accept, the assertion fired at 76 ns of the same run. Until bf36e1c
       the assertion judged no slot past the pointer wrap. ``make test-release-wrap`` now plants a macro write and
       a second push of a line queued past the wrap, and ``write_after_read`` and ``no_double_release`` fire.
   * - R3
     - Two writes of one port to line X take entries 4 and 5, and both request X. Under one holder per line, a
       grant to entry 5 first leaves entry 5 waiting for entry 4, which waits for X.
     - serious
     - The fabric contract is stated as one holder per line, with each tag of the block a holder of its own. A
       new entry's RFO is held until the youngest older open entry of the port with the same line commits.
     - ``+test=grants`` with same-line pairs and chains of three granted youngest first, the request-order
       check in every run, and the ``rfo_behind_open_line`` assertion
     - passes on 1cce4ea. ``+test=grants`` writes pairs and chains of three to one line on every port with the
       youngest granted first, and no line yields. Every run checks that no request for a line leaves before the
       port's older request for it is granted, and ``rfo_behind_open_line`` holds in ``make bench-assert``.
   * - R4
     - A timeout reissues entry 7's RFO while another agent holds X. The fabric then grants the first request,
       the block drops it as an old generation, and the fabric waits for a write that never comes, so entry 7
       and every line behind it hang.
     - serious
     - The reissue is removed (this replaces the fix of L4). The fabric never loses a grant, so the timeout only
       sets ``sts_timeout``, and the entry keeps waiting for its grant. The generation bit toggles at every
       allocation and at a granted yield.
     - ``+test=grants`` with a grant delayed past its timeout on every port, with no second request allowed
     - passes on 1cce4ea. ``+test=grants`` delays a grant past its timeout on every port and sees no second
       request. An entry reused after a timeout sends one request for each allocation.
   * - R5
     - A reset asserted asynchronously was used by synchronous logic and gated into the readies. A reset edge near
       a clock edge could update part of the held FIFO write pointer, and ``portN_ready`` could fall at any point
       of the port controller's cycle.
     - serious
     - Every reset passes two ordinary flops in its receiving domain before any synchronous use. Every ready is
       a register cleared one edge before the logic behind it. The fclk logic enters reset five fclk (4.44 ns)
       after the pin, after every ``portN_ready`` has fallen. This replaces the fix of L2.
     - the four reset runs with the ready edge counts of the specification, RTL assertions that a ready is low
       whenever its logic is in reset, and the four-state reset simulation
     - passes on 1cce4ea. The four reset runs check the ready edge counts, the ready assertions hold in
       ``make bench-assert``, and ``make check-reset-x`` finds all 13 control outputs known in 3,382 samples.


Lines owned after their last beat
=================================

The bound of 2 pclk + 15 fclk, counted from the grant for a line owned after its last beat, was worked through
the interface and the release path with the specification's rates (section Latency, subsection Owned after the
last beat). At the block's pins it can be met, because each grant edge starts at most one count, at most one per
fclk, and the write channel takes one line per fclk. The present release path cannot meet it, for the two cases
below. The RTL is unchanged. The specification describes the change that would meet the bound (release at the
grant), with its estimated cost, and it is not made.

The state column gives what we saw on 0942ff3 in the twelve bench runs with the RTL's assertions
(``make bench-assert``) and at both levels' ``make bench``. For every line judged from its grant that misses,
the run prints the lines written ahead of it after its grant and the idle write-channel slots (``LATENCY LATE``).

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 22 20 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - O4
     - The fabric grants entry A0 of port 0 at edge 0 and a younger, written RO line X at edge 2. Six strictly
       ordered lines A1 to A6 behind A0 are owned and written. X depends on none of them, but the port's release
       request always offers the oldest ready entry, and A1 is ready in the cycle in which A0's release grant
       arrives. A1 to A6 leave first at one per 2 fclk, and X reaches ``fab_wr`` 18 fclk (16.0 ns) after its
       grant.
     - serious
     - Not fixed. Offering X ahead of the older lines would remove this case, but not O5. Release at the grant
       removes both, because a marked line waits neither at its port nor at the release arbiter.
     - The latency check of every run and its ``LATENCY LATE`` lines, and sign-off's goal on
       ``FIGURE grant_latency_misses``
     - fails on 0942ff3. Five random runs (``+test=mixed`` seeds 2 and 13, ``+test=settings``,
       ``+test=resets_fclk``, ``+test=resets_cfg``) miss on 71 lines, up to 43.56 ns after the grant, as on
       b6143d3. Three of them were written after six older lines of their port and nothing else, 16.00 ns after
       the grant. Of the 70 printed (one line of ``resets_fclk`` was lost to its fabric reset), 58 were written
       after 6 to 21 older lines of their port, 10 after 2 to 5 older lines and lines of other ports, and 2 after
       13 and 15 lines of other ports only, at the release arbiter and queue. At most six of the lines ahead of any
       of them were judged from an earlier edge, against the 12 slots between its earliest write and its
       deadline, and 57 of the 70 windows had idle slots.
   * - O5
     - Twenty written RO lines of port 2 are granted youngest first on twenty consecutive edges. Their releases
       span at least 38 fclk at one per 2 fclk and their grants 19, so the line released last leaves at least
       25 fclk (22.2 ns) after its grant, in any order of the port's release request.
     - serious
     - Not fixed. The port must release lines owned after their last beat faster than one per 2 fclk. With
       release at the grant each line of the burst leaves (6 + W6) fclk after its grant, and the queue drains one
       line per fclk as the grants arrive.
     - The grant burst of ``+test=latency`` (``FIGURE grant_burst_misses``), which fails unless all twenty lines
       are judged from their grant
     - fails on 0942ff3. All twenty lines are judged from their grant. The first line granted and every second
       one after it up to the thirteenth miss, 7 lines, up to 38.23 ns after the grant. Each was written after 6
       to 18 older lines of the port that were granted after it, with no line of another port and 7 to 19 idle
       slots in its window. The run passes, and the misses count under the goal.

Review of the age-order change
==============================

The change of 77994dc, which keeps the age order as one full row per entry in the tracker and moves the new entry's
compares into the queue, was reviewed with only the requirements and the specification (section Age order and its
subsection Age rows and comparators). The review graded every finding minor or a note. Most are gaps in the text
that an implementation could read the wrong way, with a hang or an unowned write as the result. We worked each case
through the RTL of 77994dc (``pwo_write_queue``, ``pwo_commit_tracker`` and ``pwo_port``). The RTL handles every
case of logic, so no logic changed. The specification now states the rule that the RTL implements, and four
assertions in the INVARIANTS sections cover the cases whose consequence would be serious. The assertions are
written per entry inside the assertion statements, so synthesis sees no logic of theirs, and ``make synth-port``
gives a netlist identical to that of 77994dc. Cycle *A* is the
new-entry stage, the cycle after the allocation edge.

The state column gives what we saw on 5e9a68b, whose logic is that of 77994dc: ``make bench-assert THREADS=2`` (12
of 12 runs), the bad inputs of ``tests/cases/age_order/run.sh``, which ``make test-bench-assert`` runs (each fires
its assertion), ``make check-reset-x`` (13 of 13 outputs known) and eight bench runs with the assertions from
random initial state (``+verilator+rand+reset+2``, seeds 17 and 23, of ``resets_fclk``, ``resets_together``,
``mixed`` seed 2 and ``grants``). For each bad input we also ran the same bench run on 77994dc, which lacks the new
assertions, to see what caught the fault before.

.. list-table::
   :header-rows: 1
   :widths: 5 22 8 22 20 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - A1
     - Entry o's RFO for line L has been taken and is not granted, and ``rfo_*`` is empty. Entry f is allocated
       for L. In cycle *A* f is the only candidate, so the row search selects it while the tracker holds it. If
       ``rfo_*`` loaded f at the end of *A*, two requests for L would be out, and a withdrawal that lost to the
       top's take would leave a request that f no longer waits for.
     - minor (gap, serious if misread)
     - None in the RTL. In cycle *A* the tracker asserts ``rfo_cancel`` for f. At the edge that ends *A*,
       ``rfo_valid`` is loaded from ``(rfo_candidates & ~rfo_cancel) != 0``, which is 0, and ``pending`` drops
       f. f was not pending in the cycle before *A*, so it is never on ``rfo_*`` when cancelled and no cancel
       meets a take. With other candidates an older one wins, since f is the youngest. The specification
       (Requests for one line) now states the edge and that a held entry is never offered.
     - ``offered_rfo_pending`` (new, queue), the queue's check that no cancelled entry is selected while another
       candidate exists, the request-order check of every bench run, and the same-line pairs of
       ``+test=grants``
     - passes on 5e9a68b. With ``rfo_valid`` loaded without the cancel, ``offered_rfo_pending`` fires at
       100 ns of ``+test=grants``. On 77994dc the same fault fails the request-order check at 100.457 ns
       ("port 0 requested line 2e43886c4003 (tag 84) before its older request 82 for that line was granted").
   * - A2
     - The RFO loop misses by 10.8 ps at SS with no plan to close it. The hold decision is a second loop
       (``stage_addr`` through 24 46-bit compares, ``same_addr``, the hold and ``rfo_cancel`` to
       ``rfo_valid``) that crosses the boundary twice and is not in that figure.
     - minor
     - The loop exists as described. It crossed twice before the change as well, through ``entry_addr`` into
       the tracker's compares and ``rfo_cancel`` back. The run record *Partition age rows* gives -10.8 ps on one
       endpoint after repair at global route (``rfo_addr[30]`` on the RFO loop), so the hold loop met timing
       there. The specification (Age rows and comparators) now names both loops. No closure plan is written,
       because neither loop has been timed after detailed route. A tracker copy of ``pending`` would take the
       RFO loop off the boundary, but it is an architecture change and is not made.
     - The partition's global route (run record *Partition age rows*) and, later, its sign-off timing
     - open. Not run here. The figure is the run record's, on 77994dc.
   * - A3
     - Entry k's RFO is taken and ``rfo_valid`` falls, while the entry field of ``rfo_*`` still names k. If the
       search left out the entry named by ``rfo_*`` without regard to ``rfo_valid``, k reused as Z would never be
       selected, and the port would hang with no timeout counting.
     - minor (hang under one reading)
     - None in the RTL. ``rfo_candidates`` is ``pending & ~(rfo_valid ? rfo_onehot : 0)``. ``rfo_*`` loads
       whenever ``rfo_valid`` is low or ``rfo_ready`` is high, so at the edge after the take ``rfo_onehot`` is
       rewritten from ``rfo_select`` (0 with no candidate) and is rewritten in every cycle while
       ``rfo_valid`` is low. Z is a candidate in *A* and, when it is not held and is the oldest, is loaded at
       the end of *A*. The specification (Age order) now defines the excluded entry as the one that ``rfo_*`` offers
       while ``rfo_valid`` is high.
     - The drain check of every bench run, in which a request that never leaves hangs its line, and
       ``offered_rfo_pending``
     - passes on 5e9a68b, 12 of 12 runs with assertions.
   * - A4
     - Strict entry n is in cycle *A* and older entry o is uncommitted. o's release grant arrives in *A*, so o's
       column is cleared at the edge that writes n's row. If the row kept o, n would wait for an entry that has
       committed. Once o's entry is reused by a younger Z that depends on n, each waits for the other.
     - minor (gap, hang if misread)
     - None in the RTL. ``new_row`` leaves out ``commit_onehot`` of the stage cycle, so n's row is written
       without o. No bit is ever set for a committed entry, and an entry commits before it is freed, so no row
       names an entry's earlier occupant. n's row is stale in *A* and is not read, because n cannot be owned.
       The specification (Commit and entry life) now states the stage write and what it leaves out.
     - ``dependency_on_older_open`` (new, tracker): every dependency bit of an allocated entry past its stage
       names an older, allocated and uncommitted entry. ``+test=mixed`` commits in stage cycles.
     - passes on 5e9a68b. With ``commit_onehot`` left out of ``new_row``, the assertion fires at 116 ns of
       ``+test=mixed`` seed 2. On 77994dc the same fault hangs the ports: "mixed: not drained after 12000 ns:
       115 lines waiting" at 12,043 ns, in both ``mixed`` runs.
   * - A5
     - (a) Entry k's last occupant was the youngest of line L. k is reused for Z with L, ``same_addr[k]`` is set
       in Z's stage and the old flag is still set, so Z waits for itself. (b) A committed entry of L still in
       the release queue holds a new entry if the flag marks the youngest allocated entry. (c) An entry freed in
       n's stage is reused at the next edge, and the two wait for each other.
     - minor (gap, hang if misread)
     - None in the RTL. ``same_line`` is ``allocated & ~committed & same_addr`` and the hold takes
       ``same_line & youngest & ~new_onehot``. (a) The stage entry never holds itself, whatever flag is left.
       (b) A committed entry never holds. (c) The freed entry is committed in n's stage, so n cannot wait for
       it, and it can be allocated again two cycles after its free at the earliest (A6). The specification
       (Requests for one line) now states when the flag is set and cleared, how the hold reads it, and when the
       entry fields and the flag are written.
     - ``hold_on_older_open_line`` (new, tracker): a held entry waits for an older, allocated and uncommitted
       entry of its line. ``rfo_behind_open_line``, the same-line pairs and chains of ``+test=grants`` and
       ``+test=mixed``
     - passes on 5e9a68b. With ``~new_onehot`` left out of the hold, the assertion fires at 94 ns of
       ``+test=mixed`` seed 2. On 77994dc the same fault hangs seed 2 ("not drained after 12000 ns: 118 lines
       waiting", 0 requests open) and fails ``rfo_behind_open_line`` at 206 ns of seed 13.
   * - A6
     - A one-beat line completes at its allocation edge. If its early-release flag read entry k's state from the
       last occupant (owned, empty row), the line would be committed and written without ownership, and its own
       grant would come after k was reused, be dropped as stray and leave the line held by the block's tag.
     - minor (gap, serious if misread)
     - None in the RTL. For a one-beat line ``offer_load`` falls in the allocation cycle and ``line_release``
       takes ``early[k]`` (owned, uncommitted, unblocked) of that cycle. ``owned``, ``written`` and
       ``committed`` clear at ``entry_free``, and an entry is owned only by the take of its own grant, so the flag
       is clear. An entry freed by ``rel_free`` in cycle *t* leaves ``allocated`` at the end of *t*, is the
       registered candidate from the end of *t* + 1 and can be allocated by ``alloc_valid`` in *t* + 2 at the
       earliest, so a free and an allocation of one entry never meet. The specification (Normal operation,
       Commit and entry life) now states both.
     - ``free_entry_clear`` (new, tracker): no free entry is owned, written, committed or an RFO candidate. The
       queue's checks that an allocation names a free entry and that no entry is freed while its RFO is pending
       or waiting, and the bench's check that no line is written without ownership
     - passes on 5e9a68b. With ``entry_free`` left out of ``owned``, the assertion fires at 135 ns of
       ``+test=workload``. On 77994dc the same fault fails at 147 ns the queue's check that no entry is freed
       while its RFO is pending or waiting.
   * - A7
     - The Resets table says that ``fclk_rst_sync_n`` resets every fclk flop, while the age rows have none, and
       the searched sets are not defined. If ``uncommitted`` were only ``~committed``, the oldest search after a
       reset would read the random rows of free entries and give none, several or X.
     - note
     - None in the RTL. ``uncommitted`` is ``allocated & ~committed``, ``ready`` lies within ``owned`` and
       ``rfo_candidates`` within ``pending``, and no entry is owned or pending while free. The specification
       (Age order) now defines the sets, and section Resets lists the flops without reset, the age rows and
       the fabric reset delay flops among them.
     - ``free_entry_clear``, bench runs from random initial state, and ``make check-reset-x``, which sends no
       traffic and so does not read the rows
     - passes on 5e9a68b. The eight bench runs from random initial state pass with every assertion, and
       ``make check-reset-x`` finds 13 of 13 outputs known in 3,382 samples.
   * - A8
     - The specification says that the rows add 276 flops to the tracker. The tracker holds 552 age flops and
       the queue loses the triangle's 276.
     - note
     - Fixed in the specification (Age rows and comparators). The tracker gains 552 age flops and loses the
       stage's 62 address and requester-ID flops (+490). The queue loses 276 and gains those 62 (-214). The
       partition gains 276, as its flop count shows.
     - A Yosys count of each unit's flops after ``proc`` and ``techmap``, with ``QUEUE_DEPTH`` 24 and a
       behavioural clock gate
     - checked on 77994dc and its parent. The queue falls from 2,082 to 1,868 flops and the tracker rises from
       953 to 1,443. The count is not part of any make target.

Review of release at the grant
==============================

Release at the grant (*Honiara-PWO specification*, section Latency, subsection Release at the grant) is meant to
close O4 and O5. It was reviewed before any RTL, with only the requirements and the specification. We worked each
case through the proposal as written, with the stages of subsection Owned after the last beat. Edges are fclk
edges. A grant on ``fab_gnt_valid`` at edge *g* makes its entry owned, and under the proposal marked, at *g* + 2
(G3). The mark is loaded on ``late_*`` at *g* + 3 (G4) and pushed at *g* + 4 (G5). A line-write grant registered
at the top at edge *a* sets ``written`` at *a* + 1. The queue has the proposal's 12 entries, and both arbiters
grant only while it holds 8 or fewer. Nothing has been built or run, so the table has no state column.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Q1
     - ``fab_wr_ready`` falls at edge 0 and stays low. The write channel's output register and skid entries are
       full, so nothing pops, and the queue holds 9 entries, so both arbiters hold. Port 0 has written RO lines
       in entries 3 to 6 whose requests were taken, and the fabric grants them at edges 1 to 4. The fabric
       contract as the specification states it does not tie grants to ``fab_wr_ready``. The four lines are
       pushed at edges 5 to 8 without a take, and entry 6 meets a full queue at edge 8 after the partition has
       committed it. The push is lost or overwrites a queued entry. A lost entry is never read or freed, and its
       line is never written back, so no other agent gets the line again.
     - serious
     - Late pushes need room that the top reserves for them ahead, for example credits that it returns as the
       queue pops. A port keeps its marks while it has no credit and commits a mark only when it spends one. A
       registered take instead would limit a port to one late release per 2 fclk and bring O5 back.
     - ``+test=backpressure`` with grants of written lines while ``fab_wr_ready`` is low, and an assertion in
       ``pwo_release`` that no push meets a full queue
   * - Q2
     - The proposal counts at most two late releases per cycle, one made by a grant and one by a line write. A
       port offers one mark per cycle, so a port with two marks carries one over. Port 0 is marked at edge 10
       for entry A by its grant and for entry B by its line write. At edge 11 port 0 loads A, port 1 is marked
       for C by a grant and port 2 for D by a line write. At edge 12 ports 0, 1 and 2 load B, C and D. With a
       release grant and an early release of port 3, the queue receives five pushes at edge 13 and has four write
       ports. A port that still holds marks from a grant burst adds a fourth late push.
     - serious
     - Either give each port two late outputs, one loaded by a grant mark and one by a line-write mark, which
       makes the count of two true, or size the queue's write ports and its room for four late pushes. Marks that
       wait for room (Q1) must still leave in order (Q3).
     - ``+test=latency`` with both marks of one port at one edge and marks of two other ports at the next, and an
       assertion in ``pwo_release`` on the pushes per cycle
   * - Q3
     - The case is O5's burst with one more line. Port 2 holds written RO lines in entries E0 (oldest) to E19
       and a younger RO line in F. F is granted at edge 0, before its line is written, and the fabric grants E19
       to E0 youngest first at edges 1 to 20. F's line is written at edge 4, the edge at which E18 is marked. The
       late search loads the older E18, and at every later edge a grant marks an entry older than F, so F is
       passed over until E0 has been loaded at edge 23. F is loaded at edge 24, pushed at 25 and reaches
       ``fab_wr`` 27 fclk (24.0 ns) after its grant, against 17 fclk. A marked line can therefore wait at its
       port, which the proposal rules out.
     - serious
     - Marks must leave in the order in which they were made, which is the order in which their counts start. An
       oldest search gives the wrong order here. Two outputs per port (Q2) would also remove this wait.
     - The grant burst of ``+test=latency`` with a twenty-first line of the port granted before the burst and
       written during it, stepped one cycle at a time (``FIGURE grant_burst_misses``)
   * - Q4
     - Late pushes do not wait for room, so while grants of written lines keep coming they hold the queue above
       the arbiters' threshold and no line is written into the macros. Ports 0, 1 and 3 have strictly ordered
       chains of owned, written lines, and the release arbiter pushes one of them per cycle. Port 2's O5 burst is
       pushed one line per cycle from edge 5 to edge 24, and ``fab_wr_ready`` stays high, so one line pops per
       cycle. The queue gains one line per cycle and holds 9 after edge 12. Each late push then replaces the line
       popped, the queue stays at 9 until edge 24, and neither arbiter grants in the cycles that end at edges 13
       to 25. Port 1's RO line L, granted before its last beat, is offered with the release flag from edge 12. It
       waits at least 13 fclk for its line-write grant and reaches ``fab_wr`` no earlier than 2 pclk + 21 fclk
       (20.7 ns) after its last beat, against 2 pclk + 15 fclk. When the arbiters grant again, the queue holds 8
       with a release push ahead of L, so W6 is 8 and the condition W5 + W6 of at most 7 fails even with W5 = 0.
       The present path sends port 2's lines through the release arbiter and its room check, which holds the line
       writes for a cycle at a time at most.
     - serious
     - Give the late pushes and the arbiters each a share of the queue's room, which Q1 needs anyway, and take
       flagged line writes and late pushes in the order in which their counts start when both wait. The fixed
       proposal must derive W5 and W6 again for lines owned at their last beat.
     - ``+test=latency`` with the O5 burst on port 2, chains on the other ports and a paced RO line owned before
       its last beat, whose miss fails the run
   * - Q5
     - Read as written, each marking rule tests the state before its edge. Port 0's RO line X is first offered
       without the release flag. Its line-write grant sets ``written`` at edge 4, and its grant sets ``owned`` at
       the same edge. At the grant the line is not yet written, and at the write the entry is not yet owned, so
       neither rule marks X. X goes to the release request and waits behind the older ready lines of its port,
       18 fclk after its grant with six of them as in O4.
     - minor (gap, miss if misread)
     - State the mark as one condition on the state after the edge. An entry is marked at the edge at which it
       becomes owned, written, uncommitted and unblocked without the flag, through its grant, its line write or
       both.
     - ``+test=latency`` with X's grant stepped one cycle at a time across its line write, behind six ready older
       lines
   * - Q6
     - The proposal does not say when a mark clears. X, port 0's only mark and only ready entry, is loaded on
       ``late_*`` at edge 11 and commits at edge 12. If the mark clears at edge 11, X is owned, written,
       uncommitted, unblocked and not marked in the cycle between, so the release request loads it at edge 12.
       If the mark clears at edge 12, the late search loads X again at that edge. Either way X is pushed twice,
       and its second ``rel_free`` can free a reallocated entry, as in O3.
     - minor (gap, serious if misread)
     - State that the entry on ``late_*`` is left out of the late search and of the release request in its
       cycle, as the tracker leaves out the entry whose release grant arrives.
     - ``no_double_release``, and a single mark on an otherwise idle port in ``+test=latency``
   * - Q7
     - Section Requests for one line ends a hold at the awaited entry's commit by a release grant or an early
       release. Port 0's A for line X is written before its grant and commits on ``late_*``, and B, a younger
       line for X, is held behind A. Read as written, nothing ends B's hold. B never requests, so no timeout
       counts for it, and every younger line of the port waits behind it.
     - minor (gap, hang if misread)
     - Name the late release among the commits that end a hold, and in section Commit and entry life among the
       events that commit a line.
     - ``+test=grants`` with same-line pairs whose older line is granted after it is written, and the drain
       check of every run
   * - Q8
     - The proposal calls its set marks, the name that section Yields gives to the entries that must yield. The
       release request takes the marked entry with the lowest number when no normal release is ready, and the
       proposal makes it leave marked entries out. With one meaning no yield is ever requested, and R1's crossed
       strict lines hang. With the other a late-marked entry can leave as a yield with its byte enables cleared.
       Section Yields also has a deferred entry released by a normal release request after its new grant, while
       the first marking rule marks it at that grant.
     - note
     - Give the set its own name (for example the late set) and say which searches leave it out. Section Yields
       must say that a deferred entry leaves on ``late_*`` after its new grant.
     - ``+test=grants`` with crossed strict lines and with a deferred entry granted again
   * - Q9
     - The proposal gives (6 + W6) fclk with at most 8 lines ahead, 14 fclk. The queue has 12 entries. A
       granting cycle that starts with 8 ends with 11 after four pushes and a pop, and in the next cycle the
       second of two late pushes has 11 lines ahead. It leaves 17 fclk (15.1 ns) after its grant, 0.2 ns inside
       the bound, and one cycle at its port (Q3) takes it outside.
     - note
     - State W6 from the queue's size and room rule after the fixes of Q1 and Q4.
     - ``+test=latency`` (``FIGURE max_grant_latency_ns``)

Reworked proposal
-----------------

We reworked the proposal after these findings (*Honiara-PWO specification*, section Latency, subsection Release at
the grant). It keeps no set of waiting entries. The release flag is loaded at every edge while a line waits on the
line bus, from the entry's state after that edge. A grant that finds its line written, or accepted in the same
cycle without the flag, releases the entry on one registered output (``late_release``) in the next cycle, if the
grant came with room (``gnt_room``). Without room the entry takes the release request. The queue has 10 entries
and three write ports, the release arbiter grants only while it holds at most one line, and line writes and late
releases are admitted up to six. We worked each case of the table through the rework by hand, edge by edge, with
the conventions above, except that a late release is loaded at *g* + 2 and pushed at *g* + 3. Nothing has been
built or run.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - how the reworked text addresses it
     - covered by
   * - Q1
     - The top gives room with each grant, and a late release is made only with it, so no push meets a full
       queue (6 + 2 + 2 = 10 entries at most). In the case the queue holds 9, so ``gnt_room`` is low when the four
       grants are routed at edges 2 to 5. Entries 3 to 6 are owned at edges 3 to 6 without a late release, become
       ready, and leave in order through the release request once the queue has drained to one line. Nothing
       commits before its push, so nothing is lost.
     - ``+test=backpressure`` with grants of written lines while ``fab_wr_ready`` is low, ``queue_bounded`` at
       10 entries, and the tracker assertion that ``late_release`` follows a take with ``gnt_room``
   * - Q2
     - A late release comes only from a take, at most one in a cycle for the block, and a line written while its
       entry is owned and unblocked carries the flag. In the case A's take at edge 10 loads ``late_release``, so B's
       take came at 9 or earlier, B's line is flagged at its accept edge 9 and it is pushed at 10. C's take at 11
       likewise leaves D flagged and pushed at 11. The queue receives B at 10, D and A at 11 and C at 12, at most
       three pushes in a cycle with a release grant, which is its number of write ports. No port carries a late
       release over to a later cycle. Had B or D still been blocked at its accept edge, it would take the release
       request, and its count would not be bounded.
     - ``+test=latency`` with takes of written lines of two ports on consecutive edges while lines of two other
       ports are written, and the ``pwo_release`` assertion of at most one late release per cycle from the port in
       ``late_address``
   * - Q3
     - Nothing waits at a port, so late releases cannot leave out of order. In the case F is taken at edge 2 while
       its line is offered, the line-write grant registered at 3 shows the flag, F is pushed at 4 and reaches
       ``fab_wr`` at 6, 6 fclk after its grant against 27 in the first form. E19 to E0 are taken and released at 3
       to 22 and pushed at 4 to 23, each 6 fclk after its grant, one more than without F ahead of E19.
     - The grant burst of ``+test=latency`` with a twenty-first line granted before the burst and written during
       it, stepped one cycle at a time (``FIGURE grant_burst_misses`` at 0)
   * - Q4
     - The release arbiter comes last in the room rule, and the release queue and write channel subsection gives
       the queue's size, pushes and room. In the case the chains hold the queue at one line. At edge 4 a release
       push and E19 land, and from edge 5 the release arbiter stops, so the queue holds two lines while the burst
       lands. L is granted at its first chance, written and pushed at 14 behind one line, and reaches ``fab_wr`` at
       2 pclk + 9 fclk after its last beat, against at least 2 pclk + 21 in the first form. W5 and W6 are derived
       again in the specification. In sustained traffic with chained and late releases sharing the queue W5 is at
       most 3 and W6 at most 4, which reaches the bound and does not pass it.
     - ``+test=latency`` with the O5 burst on port 2, chains on the other ports and a paced RO line owned before
       its last beat, whose miss fails the run
   * - Q5
     - Both parts are stated on the state after the edge. A grant taken at or before the line's accept edge sets
       the flag, and a grant taken in the accept cycle finds the line accepted without it and releases it. In the
       case X is taken and written at edge 4, so ``late_release`` is loaded at 4, X is pushed at 5 and reaches
       ``fab_wr`` at 7, 5 fclk after its grant at 2. With the take stepped from edge 2 to 6, X leaves by the flag
       (takes up to 3) or by a late release (4 on), and not by the release request.
     - ``+test=latency`` with X's grant stepped one cycle at a time across its line write, behind six ready older
       lines
   * - Q6
     - The release request and the yield selection leave out the entry on ``late_release``, as they leave out the
       entry on ``rel_*``, and it commits at the end of that cycle. A late release is loaded only at a take and an
       owned entry takes no grant, so no search can load it again. In the case X is loaded at 11, is not chosen for
       ``rel_*`` at 12, commits at 12 and is pushed once.
     - ``no_double_release`` over the three pushes, the tracker assertion that ``late_release`` names an entry not
       on ``rel_*``, and a single late release on an otherwise idle port in ``+test=latency``
   * - Q7
     - Sections Commit and entry life and Requests for one line name the late release as a third commit, which
       ends a hold as the other two do. In the case A's late release commits it, and B's RFO is pending in the
       next cycle.
     - ``+test=grants`` with same-line pairs whose older line is granted after its write,
       ``rfo_behind_open_line``, ``hold_on_older_open_line`` and the drain check of every run
   * - Q8
     - The rework keeps no set, so the marks of section Yields keep their one meaning. A late entry is unblocked
       so it is not blocked-owned, and the yield selection leaves out the entry on ``late_release``. Section Yields
       states that a deferred entry granted again leaves by a late release when its grant brings room, and by a
       normal release request otherwise.
     - ``+test=grants`` with crossed strict lines (yields at 1,032 to 1,034 fclk as before) and with a deferred
       entry granted again
   * - Q9
     - W6 is stated from the queue's size and room rule. A late release is admitted at six lines or fewer, and at
       most two admitted pushes and one early release land ahead of it, so at most nine lines are ahead, seven
       while the write channel takes a line per cycle. It leaves at most 14 fclk (12.4 ns) after its grant, and no
       cycle at its port is added as in Q3.
     - ``+test=latency`` (``FIGURE max_grant_latency_ns``)

The cases without a fault below were worked on the first form. They hold for the rework with the late release in
place of the mark, and the pins become 678. The rework drops the fourth search, which leaves about 300 cells of
decode and gating and 6 flops in the partition. It keeps the new paths that end at the partition's registers, so
the estimate below still asks for timing at the partition's global route.

The rework does not bound all lines counted from their grant. A grant that finds more than six lines in the queue
is refused and its line takes the release request. That happens after a stall of ``fab_wr_ready``, and when
several ports hold granted lines in both line buffers during a burst of late releases, where lines owned at their
last beat already miss the bound.

Cases without a fault
---------------------

* Ordering. A marked line is unblocked, so every older line that it must follow has committed in an earlier
  cycle and was pushed no later than that commit. This holds for an older line of the same port and requester on
  the same address with or without RO and IDO, because a same-line entry always depends on the older one, and its
  RFO is held until that commit. When a late push meets a release grant or an early release of an older line of
  its port in one cycle, the two lines do not depend on each other, because a dependent line becomes unblocked no
  earlier than the cycle in which the partition sees the older commit. The queue keeps push order, so the fabric
  write order follows the commit order for every pair that must be ordered.
* Yields. A yield request that is already on ``rel_*`` is not changed by a mark, and a marked entry is unblocked,
  so it is never also an entry that must yield. A deferred entry that is granted again is marked and commits on
  ``late_*``, which only the text must say (Q8).
* Resets. The mark set and ``late_valid`` are fclk control flops, and the fabric reset clears them at the same
  edge as the top's queue, so no push falls in the first cycle after it. A port reset leaves the tracker alone,
  and its dropped line, written with every byte enable clear, is marked at its grant like any written line. A
  configuration reset touches no traffic.
* Pins. Six more outputs give 682 pins on the partition's east edge, one per 1.83 M4 tracks against 1.85 now.
  Two outputs per port (Q2) give 688.

The estimate counts 30 flops but not the fourth search, a 23-input AND-OR in each of the 24 rows, about 600
cells or 100 um2 at the specification's 0.16 um2 per cell. With the flops the partition's cell area after scan
insertion rises from 4,258 to about 4,370 um2, 58.8 % of the frozen core. In the partition's sign-off on its ECO
the release loop misses setup at SS by 24.0 ps on 27 endpoints. The proposal adds a term to each entry's ready
vector and to its commit vector, both from partition registers that arrive well before ``rel_grant``, and a
fourth load on every age row. We cannot show from the plan whether this lengthens the loop, so it is not listed
as a finding. The fixed proposal must be timed at the partition's global route before it is accepted.

Changes the specification needs
-------------------------------

* Subsection Release at the grant must give the late releases per cycle (Q2), their room and the order in which
  marks leave (Q1, Q3, Q4), the marking rule on the state after the edge and when a mark clears (Q5, Q6), and W6
  in place of the 14 fclk figure (Q9). Its cost must include the fourth search.
* Sections Requests for one line and Commit and entry life must count the late release among the commits (Q7).
* Section Age order must list four searches while the proposal keeps a mark set.
* Section Yields must name the set apart from the yield marks and say how a deferred entry is released (Q8).
* Subsection Release queue and write channel must give the queue's size, its pushes per cycle and its room rule.
* The tracker model in section Protocol models keeps the release queue at three entries or fewer, so its room
  stall never applies, and Q1, Q2 and Q4 lie in that cut. The model must gain the late output and a queue that
  can fill before the tracker's RTL changes.

Review of the reworked release at the grant
===========================================

We reviewed the reworked release at the grant against the requirements and the specification alone. That is
subsection Release at the grant of section Latency, with the passages that it changes in sections Commit and
entry life, Requests for one line, Yields and Release queue and write channel. Nothing was built, and no RTL,
testbench or model was run. The cases were worked cycle by cycle from the text. For R1 and R2 we also stepped
the queue count over long runs with a short script of the stated rules, which is not kept. Where a case starts
with a grant, edges are numbered from that grant at the pins (E0). The grant is routed with ``gnt_room`` at E1
and taken in the cycle that ends at E2, and a late release is pushed at E3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Ports 1 to 3 send 32-byte writes back to back (one two-beat line per 2 pclk each) with every ownership
       latency at 40 fclk and ``fab_wr_ready`` high. The line-write port takes one line per fclk, each line is
       written before its grant, and its late release lands three edges after the grant. One push and one pop
       then fall at each edge. Port 0 holds a strictly ordered pair A, B, and B is written and granted first.
       A's late release lands at the same edge as one of port 1 and lifts the count to two. The count stays at
       two from then on and the release arbiter does not grant again. B waits for as long as ports 1 to 3 keep
       sending.

       With full-size lines on ports 1 to 3 and ``fab_wr_ready`` high at two edges in three, the count stays
       between two and three over 4,000 fclk, with the same result. A yield request of port 0 waits in the same
       way. A blocked-owned line is then not returned after a bounded wait (section Yields), and crossed lines
       with another agent stay hung while the other ports are busy. The statement that chained releases keep
       their rate holds only while nothing else pushes.
     - serious
     - Give the release arbiter a wait limit. Once its request has waited a set time (for example 64 fclk), it
       grants at a count of up to six as the present RTL does, and the line-write arbiter grants nothing in that
       cycle. The queue then holds at most 10 entries (six, the two pushes admitted before, this push and the
       late release admitted at this count). That push can stand ahead of a line owned at its last beat, whose
       bound has no stage to spare (R4). The specification must find that stage or state the bound with the
       push. The count-of-one rule can stay for the normal case.
     - ``+test=mixed`` and ``+test=backpressure`` gain both traffic patterns with port 0's strict pair, and a
       run with port 0's crossed lines against another agent. B and the yield write must reach ``fab_wr``
       within the limit. An assertion in ``pwo_release`` holds each release request to the limit. The tracker
       model's deadlock check cannot show this, because the other ports keep moving.
   * - R2
     - Port 2 holds 20 written RO lines, and the fabric grants them at E0 to E19. ``fab_wr_ready`` is low up to
       E12 and high from E13. Three pops fill the write channel and the late releases fill the queue. Grants
       11 to 13 find more than six lines after their router edge and are refused. Grants 14 to 19 are admitted
       and reach ``fab_wr`` 9 fclk after their grants. Lines 11 to 13 wait for release requests, which need a
       count of at most one, and the count falls that low only when the burst has landed. Line 13 has no
       dependency and sees ``fab_wr_ready`` high from its grant on, yet it reaches ``fab_wr`` 20 fclk after its
       grant against the 17 allowed. With 60 grants it takes 60 fclk. The wait grows with the later grants of
       its own port, not with what the stall left in the queue.

       The text says that the release request releases a refused line as the present RTL does. The present
       release arbiter competes at a count of up to six, and this one does not. Section The bound still
       promises the bound for every owned, unblocked line while ``fab_wr_ready`` is high.
     - serious
     - Correct the sentence. State in section The bound that a line whose grant is refused is outside the
       promise, and that its wait is bounded only by the wait limit of R1. The testbench then needs a rule to
       find refused lines.
     - ``+test=latency`` gains the burst of 20 and of 60 grants with ``fab_wr_ready`` low up to E12. The
       testbench reads ``gnt_room`` at each take, prints the refused lines (``FIGURE refused_grants``) and
       judges the other lines from their grants.
   * - R3
     - Section Release queue and write channel says that the router sets ``gnt_room`` while the queue holds at
       most six entries, counted from registered state as for the release arbiter. Read that way, the router of
       the cycle that ends at E1 uses the count register of that cycle, and its push lands at E3, three edges
       later. With ``fab_wr_ready`` low and the queue at six in the cycles that end at E1, E2 and E3, grants at
       E0, E1 and E2 are all routed with room. The line-write arbiter grants a flagged line of another port in
       the cycles that end at E2 and E3. Two pushes land at E3, two at E4 and one at E5, and the queue needs
       11 entries. The port table's "after that edge" gives 10, and the sentence that both pushes land two
       edges after the count that admits them is true only for that reading.
     - minor
     - State that ``gnt_room`` is taken from the count after the router's edge, that is the count register less
       that edge's pop plus the line write and late release that land at it. The release grant of that edge can
       be left out, because it lands only on a count of at most one. ``late_release`` and the line-write accept
       are then on the path to the four ``gnt_room`` flops.
     - ``queue_bounded`` at 10 in ``pwo_release``. A bench case with ``fab_wr_ready`` low, the queue at six,
       grants on three consecutive edges and two line writes of another port.
   * - R4
     - The sustained case rests on "each port holds at most one unwritten line" and counts the grants of the
       same n edges. At full rate a port holds its complete line while the next one is assembled, and the
       premise fails for the traffic that it is meant to cover. Late releases land three edges after their
       grants, and the grants of the three edges before the window land in it. The figure W6 = 4 still holds when
       the grants are counted from three edges before the window, because a port's next line is allocated only
       after its line completes and is granted inside that window.

       The bound is then met with no stage to spare. Ports 1 to 3 complete A, B and C no later than port 0's
       line L, and the line-write rotation puts L fourth (W5 = 3). A release grant, A and a late release land
       at one edge, B and C land at the next two edges each with a late release, and L lands at the fourth
       behind four lines (W6 = 4). L reaches ``fab_wr`` 2 pclk + 15 fclk (15.34 ns) after its last beat.
     - minor
     - Restate the premise as at most one line per port that was granted more than three edges before the
       window and is unwritten at its start, and count grants from three edges before the window. Say that any
       further push in the window takes the line to 2 pclk + 16 fclk.
     - ``+test=latency`` gains the case above (four completions within one fclk and three late releases timed
       to land with A, B and C), with ``FIGURE max_latency_ns`` at most 15.34.
   * - R5
     - The flag is loaded at each edge "while a line is offered", and section Line life still takes the flag of
       a first offer from the cycle before. If the old rule holds at the edge that first shows the line, a grant
       two edges before that edge gives no flag at the first offer. The line then leaves (6 + W5 + W6) fclk after
       its grant and not (5 + W5 + W6), which is 13 fclk in sustained traffic against the stated 12. The bound
       of 17 fclk is kept. The first offer's flag itself is not pushed, because the earliest accept is one cycle
       later.
     - note
     - Say which rule loads the flag at the edge that first shows a line, and give the figure for that rule.
     - Assertion in the tracker that the flag shown in the accept cycle equals owned and unblocked after the
       edge before.

Cases without a fault
---------------------

* A grant and the line write in one cycle. If the entry takes its grant in the cycle in which the line-write
  arbiter grants its line (ending at E2), the flag is loaded high at E2, the accept cycle shows it and the line
  is pushed at E3 as an early release. If the take falls in the accept cycle itself, the flag shown is low, the
  macros are written at E2, ``late_release`` is high in the next cycle and the line is pushed at E3 after its
  data. A line written earlier is pushed at E3 by the late release alone. Neither case takes both paths, and
  the release request cannot name the entry, which is not owned before E2 and is left out while
  ``late_release`` is high. Both leave (5 + W6) fclk after the grant.
* A dependency that commits in the take cycle. A release grant pushed it at E1 or before, and an early release
  or the late release of the previous grant pushes it at E2. The late entry follows at E3.
* Four ports with late releases on consecutive edges while release grants and early releases push. At most one
  push of each kind lands at an edge. Pushes of one port at one edge were chosen from states in which the others
  were uncommitted. None depends on another, and the order rule and the same-line hold are kept.
* The queue at its thresholds. At a count of six after the router's edge (the reading of R3) the queue reaches
  10 and no more. A release grant on a count of one leaves at most four. A late release admitted at six has at
  most nine lines ahead and leaves within 14 fclk of its grant.
* A grant burst on one port with ``fab_wr_ready`` high. Twenty written RO lines of port 2 granted on
  consecutive edges each reach ``fab_wr`` 5 fclk after their grants, with the count at one.
* The O2 burst with late releases of other lines landing during it. W6 of port 0's ninth line rises to at most
  4, but a one-beat line's grant comes at least three edges after its first offer, and the line still leaves
  within 12 fclk of its grant.
* Resets with a late release in flight. A fabric reset clears ``late_release``, the router's registers and the
  queue at one edge, and the mesh stop holds no grant across it. ``late_address``, ``late_entry`` and
  ``gnt_room`` are data behind those registers. A port reset leaves the fclk side running, so the late release
  completes and a dropped line takes the normal path. A configuration reset changes nothing that the proposal
  reads, since the strict settings act only at allocation.
* A deferred entry granted again. Its yield has left the queue before its RFO is sent, and ``u_meta_addr`` is
  written again at that RFO, before the late push. With room it leaves by a late release, and without room by a
  release request (R1 then applies). A late entry cannot be marked, because it is unblocked.

We did not work the new timing paths, the area estimate, the scan chains, the four-state reset check of the new
flops or the changes to the tracker model. Traffic in which several ports hold owned lines in both line buffers
was taken only as far as the O2 burst.

Changes the specification needs
-------------------------------

* Section Release queue and write channel takes ``gnt_room`` from the count after the router's edge (R3) and
  gives the release arbiter a wait limit (R1).
* Subsection Release at the grant corrects the refused line's release and the sentence on chained releases (R1,
  R2), restates the premise and grant window of the sustained case (R4), and names the rule that loads the flag
  at the first offer (R5).
* Section The bound and subsection Checks put refused lines outside the promise and say how the testbench finds
  them (R2).

Review of release at the grant with a wait limit
================================================

We reviewed the third form of release at the grant, which is not made in the RTL, against the requirements and the
specification. The subject was subsection Release at the grant of section Latency, with the passages that it
changes in sections Commit and entry life, Requests for one line, Yields, The bound, Checks, and Release queue and
write channel. We read the requirements and the specification whole, with the included protocol models, and the
sections of *Ports and registers* that these passages point to (Fabric transfers, Yields, Requests that meet and the
partition's release ports). Of the earlier parts of this review we read only the headings, the table layout and the
first lines of finding R1, which we saw while finding the layout. No RTL, testbench, model or git history was read,
and no timing path, area figure, synthesis or simulation was checked.

The cases were worked cycle by cycle from the text. Grants are numbered in the order in which ``fab_gnt_valid``
carries them, and edge E\ *k* is the edge of the *k*-th grant of a burst. A short Python script stepped the four
admission rules over every sequence of pushes and pops, and the pop rule, write channel and release arbiter through
the grant bursts. It was used for this review only and was not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - Twenty written RO lines of one port are granted at E1 to E20 on an otherwise idle block, with ``fab_wr_ready``
       low at E1 to E13 and high from E14 on. The counts after the router edges of the 12th to 14th grants are 7, 8
       and 7, so those three are refused, as the text says. The 14th line has no dependency, and ``fab_wr_ready`` is
       high for its whole count from E14. Its release request is granted only when the burst has landed and the queue
       holds one line, so it reaches ``fab_wr_valid`` at E34, 20 fclk (17.8 ns) after its grant, while the six lines
       granted after it leave 9 fclk after theirs. With the grants youngest first the 13th grant's line takes 21 fclk.
       With the same stall and 24 written lines on every port granted in one stream of 96, the 12th grant's line takes
       96 fclk (85 ns). A refused line waits for every later grant and for each older ready line of its port, not for
       what the stall left in the queue. A queue that took every late release in grant order gives each of these lines
       12 fclk. The text takes refused lines out of the bound, but the requirements bound every owned, unblocked line,
       and the stall alone would leave these lines inside it.
     - serious
     - Never refuse a late release. An entry is in the release queue at most once, so a queue of 4 x ``QUEUE_DEPTH`` =
       96 entries of 8 bits (about 800 flops and a 96-way read multiplexer in the top) can take every push.
       ``gnt_room``, the room rules and the idle line-write cycle of a forced grant then go, and the count-of-one rule
       and the wait limit stay as the release arbiter's priority. The other way is a refused mark per entry, an
       oldest-refused search in the partition and a grant for such a request at a count of six, which brings back the
       fourth search of the first form.
     - latency run, the twenty-line and 96-line bursts with every line checked from its grant
   * - G2
     - ``fab_wr_ready`` is low for 1,000 fclk while port 0's release request, for a line that waited for a commit,
       enters the arbitration in every cycle. After the stall the queue drains to one line at some edge, and at that
       edge port 1's request wins the round robin. Port 0's wait count does not restart, so after about 24 more cycles
       at two or more lines, now from sustained traffic, its request is forced. A line of port 3 whose last beat the
       port controller held back until after its grant is owned and unblocked at its last beat and is pushed later in
       the same window. The forced push is a second release-arbiter push in a window that starts at a count of one,
       and its cycle takes one line write. By the text's own figures the line then reaches 2 pclk + 16 to 17 fclk
       (16.2 to 17.1 ns), with ``fab_wr_ready`` high and the queue clean for its whole count. The text says that the
       wait limit keeps forced grants out of these windows, but its estimate of 981 fclk holds only for a wait that
       begins in sustained traffic. It also does not say when a wait count restarts.
     - serious
     - Restart a port's wait count at its grant and at every edge at which the queue holds at most one line. A forced
       grant then needs 1,024 consecutive cycles at a count of two or more, which the text's own estimate rules out in
       sustained traffic. A request still waits at most about four times the limit, because at a count of one at most
       three other ports go first.
     - latency run, a 1,000 fclk stall with a waiting request on port 0 and a paced line on port 3, and an assertion
       in ``pwo_release`` that a forced request has seen no count of one or less in 1,024 cycles
   * - G3
     - The admission table admits an early release by the line-write arbiter's grant at a count of six, but the text
       does not say that an unflagged line write needs that room as well. With the flag following ownership, a line
       that is unflagged when the arbiter grants it can take its grant in that cycle and be pushed, flagged, two edges
       later. If the arbiter granted unflagged lines at any count, such pushes would need no admission. Stepping the
       rules with that reading, the count passes 10 and rises by one in every such cycle while ``fab_wr_ready`` is
       low.
     - minor
     - State that every line write, flagged or not, needs a count of at most six, since the flag is only known in the
       accept cycle.
     - latency run, a grant taken in the line-write arbiter's cycle at a count of seven, under ``queue_bounded``
   * - G4
     - Port 0 holds a strictly ordered pair A, B, and the fabric grants B first. Ports 1 to 3 send 32-byte writes back
       to back, which offers the write channel more lines than it takes. With ``fab_wr_ready`` high a push lands at
       every edge and the count stays at two or more. A is refused too if its router edge finds seven lines or more. B
       becomes ready at A's commit and is forced in its 1,025th cycle at the arbiter, then reaches ``fab_wr_valid``
       within 7 fclk, about 1,032 fclk (0.92 us) after A's commit. Every further line of a strict chain on that port
       takes as long, so the port releases one line per about 1,030 fclk, where the present RTL gives it one per 2
       fclk and a round-robin share. Within the stated rate the text's own estimate lets a chain member wait up to 981
       fclk. The ordering rules hold, and no requirement bounds a line that was blocked when its count began, so we
       rate this minor. It does defeat the reason that the requirements give for one-cycle commit evaluation, that
       each commit unblocks younger entries in the next cycle. Section Rate still says that a strict stream releases
       one line every 2 fclk, which now holds only while the queue holds at most one line.
     - minor
     - The sustained case has no stage to spare for a release-arbiter push at a count of two, so no change of the rule
       fits inside the bound. State the outcome in section Rate and in *Ports and registers*, section Requests that
       meet, for the owner of the requirements to accept, or find one fclk of slack in the bound so that the arbiter
       can grant at a count of two.
     - latency run, the strict pair with three ports of 32-byte writes, B's write measured from A's commit
   * - G5
     - The work listed before the RTL changes leaves out *Ports and registers*, which must give every outcome at the
       ports wherever requests meet. It lacks ``gnt_room`` and ``late_release`` in the partition's ports, the three
       pushes of one edge and their order, a grant taken in a line's accept cycle, the forced grant against a line
       write, and the write order of a refused line against later lines of its port. Its yield timing is given only
       for an idle release path, and a yield can now wait up to 1,025 fclk more at the arbiter.
     - minor
     - Add these rows and ports to *Ports and registers* in the same change, and give the yield write's latest edge
       under load.
     - review of *Ports and registers* with the change
   * - G6
     - No case in subsection Checks drives a request to ``RELEASE_WAIT``. The twenty-line and sixty-line bursts hold a
       refused request for less than 60 cycles. Refused lines are left out of every latency check, and the bench takes
       the decision from the design's own ``gnt_room``. A wait count that never forces, or a refusal at the wrong
       count outside the two bursts, would pass every run, because the queue drains once traffic stops and every line
       is still written.
     - minor
     - Add a case that holds the count at two or more past 1,024 cycles (G4's traffic) and checks the forced write.
       Check each refused line against the text's bound for it (about 1,032 fclk for itself and for each older ready
       line of its port), and check ``gnt_room`` against a count that the bench keeps from the pushes that it can see.
     - latency run and backpressure run
   * - G7
     - The text and subsection Checks drive sixty written lines of one port granted on consecutive edges, but a port
       has only 24 entries. Spread over three ports, the 12th to 14th grants are still refused and their lines leave
       57 to 60 fclk after their grants. With one port and the grants youngest first, as the bench grants them, the
       last refused line is the 13th grant's, at 21 fclk, not the 14th's at 20.
     - note
     - Restate the sixty-line burst over three ports and give the figure for the bench's grant order.
     - latency run
   * - G8
     - The estimate that keeps forced grants out of sustained traffic, 9 x (4 x ``QUEUE_DEPTH`` + 13) fclk, is 981 at
       24 entries and 1,053 at 26. The requirements allow 24 to 32 entries.
     - note
     - Derive ``RELEASE_WAIT`` from ``QUEUE_DEPTH`` in the text, or state that 1,024 holds for 25 entries or fewer.
     - none, a parameter check

Cases without a fault
---------------------

* Sustained traffic on all four ports with ``fab_wr_ready`` high. Over a window that starts after the last edge
  at which the queue held one line or less, at most n + 3 pushes land ahead of a line pushed at the window's end.
  These are the n grants from three edges before the window, the four older unwritten lines of the premise and the
  release arbiter's one push, less the line itself and the late release behind it. W5 is at most 3 and W6 at most
  4, which gives 2 pclk + 15 fclk from the last beat with no stage to spare. The queue stays at six lines or fewer,
  so nothing is refused, and lines counted from their grant leave within 9 fclk (late release) or 12 fclk (flag
  raised on the line bus). At one beat per pclk no line is owned at its last beat, since its request leaves only
  after its first beat has crossed the FIFO, so only paced lines reach the count from the last beat.
* Queue size. Stepping the four admission rules over every sequence of pushes and pops gives at most 10 entries,
  both by early and late releases at a count of six on two edges and by a forced grant on a count of six. At most
  nine lines are ahead of a late release when it lands, and a late release leaves at most 14 fclk after its grant.
* The twenty-line burst of the text. The 12th to 14th grants are refused and the later lines leave 9 fclk after
  their grants, as stated. The refused lines are G1.
* Order. The release grant, early release and late release of one edge never depend on each other, because each
  was chosen while the others were uncommitted. A line unblocked by a late release is pushed at a later edge on
  every path. At most one late release falls in a cycle, and no entry is pushed twice (late release against the
  flag, against ``rel_*`` and against a yield).
* The O2 burst's one-beat ninth line. Its count starts at its grant, which comes at least three edges after the
  line is first offered, because its request leaves only after its allocation. It leaves by the flag or by a late
  release, and we found no case above 17 fclk while the queue holds six lines or fewer. The text's figure of
  12 fclk assumes that no late release lands during the burst.
* The strict pair of G4 on its forced grant. The request is granted in its 1,025th cycle on a count of six or
  fewer and its line reaches ``fab_wr_valid`` within 7 fclk. The forced cycle costs one line write, and late
  releases of the other ports that land after it stay within 14 fclk of their grants.
* Resets with a late release in flight. A fabric reset clears the queue, the wait counts and ``late_release`` at
  the same edge, and the first grant after it finds room. ``late_address``, ``late_entry`` and ``gnt_room`` are
  read only with their valid bits, so they need no reset. A port reset flushes only the pclk side, so a late
  release in flight completes, and the dropped line with ``be = 0`` takes the flag or a late release like any
  other line. A configuration reset touches none of these flops.
* Yields. A yield request waits at the arbiter like any other request and is forced at the limit, so a cycle
  with another port or agent is still broken. A late entry is unblocked at its take and is never marked, and a
  marked entry is owned and takes no grant, so a late release never meets a yield. A marked entry whose yield is
  on ``rel_*`` when its blocker commits by a late release still yields, as the models decide, and then leaves by a
  late release at its new grant when it has room.

We did not check the grant burst of finding Q4, because it is defined in an earlier part of this review that we
did not read.

Changes the specification needs
-------------------------------

* Section The bound and subsection Release at the grant keep refused lines inside the bound, or remove refusal as
  G1 proposes, and restate the figures for the twenty-line and sixty-line bursts (G1, G7).
* Section Release queue and write channel states when a wait count restarts (G2), that every line write needs
  the room (G3), and how ``RELEASE_WAIT`` follows from ``QUEUE_DEPTH`` (G8).
* Section Rate qualifies its figures for strictly ordered streams, and the outcome of G4 goes to *Ports and
  registers* (G4).
* The work listed before the RTL changes adds *Ports and registers* (G5) and the bench cases of G6.
* Section Commit and entry life says that ``rel_free`` frees an entry after a late release as after the other two.

Review of release at the grant with a release queue for every entry
===================================================================

We reviewed the fourth form of release at the grant, which is not made in the RTL. It never refuses a late release,
keeps a reference to every entry of the block in a release queue of 96 entries with up to three pushes per edge,
and lets the release arbiter grant at any count once the queue has held two lines or more for ``RELEASE_WAIT``
edges. We read the requirements, *Honiara-PWO specification* whole with its protocol models, and *Ports and
registers* where the specification points to it. We read no RTL, testbench, run record or earlier part of this
review, and we did not review timing, area or scan.

We worked the cases below cycle by cycle from the text. They cover sustained traffic on all four ports, lines
counted from their grant in sustained traffic and in grant bursts after a stall, the O2 burst alone and under load,
strictly ordered pairs and streams against busy ports, the busy count, the full queue with three pushes at one
edge, yields under load, the three resets, and the bench cases and assertions of subsection Checks. A short
throwaway script stepped the release queue, the write channel with its pop rule and skid entries, and one port's
release request loop. It was not kept. Where the text leaves a timing open we took the stage tables, so a release
grant is pushed at the edge that registers it and the partition commits one edge later.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - Ports 1 to 3 each complete one line per 4 pclk. Their lines are RO and written before their grants, and the
       fabric grants them in bursts. In every 18 fclk no line of theirs is pushed at 7 edges, two are pushed at the
       next edge (an early and a late release) and one at each of the 10 edges after it, which is 12 pushes per
       18 edges, their sustained rate. Port 0 sends a strictly ordered stream at one line per 4 pclk with grants in
       order 20 fclk after allocation, except that its first line is granted after its second. The second line is
       blocked at its grant and goes to the release request. Every later line is then granted while the line before
       it still waits, so the whole stream goes through the release arbiter at one line per 2 fclk at most. The
       queue holds two lines or more through each burst of 11 edges, so the arbiter grants only in the gaps. Port 0
       gets 0.194 lines per fclk (one per 4.6 pclk), its 24 entries fill and ``port0_ready`` falls. Longer bursts at
       the same average give one line per 5.2 pclk. The busy count stays far below ``RELEASE_WAIT``. With the same
       pushes spread evenly, port 0 keeps one line per 4.0 pclk, and the present RTL, whose release arbiter grants
       at any count, gives the stream one line per 2 fclk. The requirement that every port sustains one line per
       4 pclk with all four ports at once is broken. Section Rate says that such a stream uses the slots that the
       other lines leave, but a chain can use only every second one of them.
     - serious
     - None within this form. Lines under the bound take every slot of a burst, so a chain must catch up in the
       gaps at one line per fclk. A second release request per port, naming the oldest entry that waits only for
       the first, would let the arbiter grant a chain on consecutive edges at a count of one and give port 0 every
       slot that the others leave, a third of them here. The specification weighed that path for finding G1. It
       needs its own review before the RTL.
     - None yet. A ``+test=mixed`` case with this grant pattern that fails when port 0 takes more than 4.0 pclk
       per line.
   * - H2
     - Port 0's oldest line X waits for its grant while another agent holds the line, and two strictly ordered
       younger lines Y and Z are granted and written, so both are blocked-owned and the yield count marks both.
       Y yields first, and Z's yield request is loaded only after Y's grant. Ports 1 to 3 each keep a request at
       the release arbiter, as the figure of four chances assumes, and send the traffic of finding G4. The fabric
       pauses its grants for a few edges once in every 1,024, so the queue drops to one line just before the busy
       count would reach ``RELEASE_WAIT``, and each request gets one chance per 1,025 cycles. Y is granted at its
       fourth chance and Z at its eighth. Z's yield write shows after about the 9,200th edge from its blocking
       grant, against the 5,226th in section Yields and in the yield row of *Ports and registers*. A ready normal
       release of port 0 also goes ahead of a yield and takes a chance of its own. The sustained figure of 4,637
       edges has the same gap, by the text's own spacing of 901 cycles.
     - minor
     - State the figure per request. The k-th request of a port, counting the normal releases and yields ahead of
       it, is granted within 4k x (``RELEASE_WAIT`` + 1) cycles.
     - ``+test=grants``, crossed lines of port 0 with two blocked-owned entries under the traffic of finding G4.
   * - H3
     - Two rows of *Ports and registers* contradict the change and are not on its list. The partition holds every
       offered field until its accept, and ``line_release`` is taken when the line is first offered and held until
       its accept, but under the change the flag can rise while the line waits. Section Requests that meet pushes
       a release grant ahead of an early release of the same cycle, while the change pushes the early release
       first. A bench written from the present rows fails a correct design on both, for example when line X of
       finding Q5 is granted in the cycle before its accept.
     - minor
     - The change replaces the ``line_release`` row and the push-order row instead of adding rows beside them, and
       states the flag as the one field that may change while its line is offered.
     - The bench's interface checks, once the rows are replaced, and the tracker's assertion on the flag.
   * - H4
     - No listed check fails when the late release's dependency test leaves out the commits of the take cycle.
       Lines A and B of port 1, strictly ordered and written, are granted at E and E + 1. A commits by its late
       release in the cycle that ends at E + 3, which is B's take cycle. With the mask B leaves by a late release.
       Without it B goes to the release request and waits for a count of one. B was blocked at its grant edge, so
       the bench does not judge it, the order is kept and the check on ``rel_*`` does not apply. Every strictly
       ordered stream granted in order on consecutive edges would then pass through the arbiter at one line per
       2 fclk, and under the load of H1 below the port rate. The tracker's assertion on ``late_release`` also
       leaves out the empty dependency row.
     - minor
     - Add to that assertion that the late entry's dependency row, with the commits of its take cycle masked in,
       is empty. Add a latency run case with a strictly ordered run granted oldest first on consecutive edges that
       fails when any of its lines is offered on ``rel_*``.
     - ``+test=latency``, the added case.
   * - H5
     - In the sustained case a late release can have five lines ahead of it, not four, and leaves 10 fclk after its
       grant, not 9. The queue holds one line after edge 0. At each of edges 1 to 4 the early release of an owned
       line, one from each port, and a late release land, and the release arbiter pushes at edge 1. The late release
       of the grant at edge 2 lands at edge 5 behind five lines, stepped by the script. The count in the text
       removes both the line's own place and the place of the grant three edges before the push, which are one
       grant here. The figures for lines owned at their last beat hold, because their grant lies more than three
       edges before their push, and so does 12 fclk for a line not flagged at its first offer, because such a line
       pushed three edges after its grant had no wait at the line write.
     - note
     - State 10 fclk and count the line's own grant once. The bound is kept.
     - The bound check of every run.
   * - H6
     - The O2 burst under load stays inside the bound, but not for the reason given. With a late release at every
       edge of the burst and the arbiter's push at its first edge, port 0's ninth line has eight lines ahead of it
       when pushed (W6 = W5 + 1 = 8), not five or six, and the text's form 5 + W5 + W6 gives 20 fclk. The line is
       one beat long, so it is allocated in the cycle of its first offer, and its grant cannot reach the pins before
       the fourth edge after that offer (``rfo_*``, the top's request register, the fabric's take, the grant).
       Counted from that grant it leaves after at most 15 fclk. The lines of the burst that are owned at their last
       beat are eighth lines, written in the first round with W5 at most 3 and W6 at most 4.
     - note
     - Replace the sentences with 17 and 18 fclk by this count.
     - ``+test=latency``, the O2 burst with a late release landing at every edge.
   * - H7
     - The busy count has 11 bits and counts to 2,047, but ``RELEASE_WAIT`` must be 2,048 for a ``QUEUE_DEPTH`` of
       28 to 32. At those depths the count never reaches it, no grant is made at a count above one, and a request
       waits for as long as other pushes keep the queue busy. The built depth of 24 is not affected.
     - note
     - Size the busy count from ``RELEASE_WAIT``, 12 bits from 28 entries on.
     - ``+test=mixed``, the case of finding G4 at the built depth.
   * - H8
     - Two checks test less than their labels say. The bursts of finding G1 hold at most 8 lines in the queue
       (stepped for 20 grants and for a stream of 96), so a queue of 8 entries passes the case that is marked as a
       check of the queue size. The backpressure cover reaches 4 x ``QUEUE_DEPTH`` lines only if the ports keep
       sending through the stall, because the three lines held in the write channel free their entries, and those
       entries must be allocated, granted and committed again before 96 references can wait at once.
     - note
     - Drop the queue size from the label of the G1 case and state the traffic of the cover case.
     - ``+test=backpressure``, the cover case.

Cases without a fault
---------------------

* Sustained traffic on all four ports at one line per 4 pclk with ``fab_wr_ready`` high. A line owned at its last
  beat has W5 at most 3 and W6 at most 4, which gives 2 pclk + 15 fclk, and finding R4's case reaches both. Every
  line that is owned and unblocked at the start of its count leaves by the flag or by a late release, and we found
  no path by which such a line reaches ``rel_*``.
* Lines counted from their grant in the same traffic leave within 10 fclk by a late release (H5) and within 12 fclk
  by the flag.
* Grant bursts after a stall. With ``fab_wr_ready`` low at E1 to E13 and a grant of a written line at every edge
  from E1, every line after the first leaves 12 fclk after its grant and the queue holds 8 lines, for 20 lines of
  one port and for a stream of 96 over four ports. With the stall at E1 to E\ *s* the lines leave (*s* - 1) fclk
  after their grants from *s* = 6 on, inside the bound up to *s* = 18.
* The O2 burst alone. The ninth line leaves at most 12 fclk after its grant, by the flag when the grant is taken
  while the line waits and by a late release otherwise.
* A strictly ordered pair of one port while the other ports are busy. The younger line, granted first, is blocked
  at its grant, is not under the bound and waits for a chance at the arbiter. The older line leaves by a late
  release, and the younger is pushed at a later edge. No request starves, because the busy count forces grants
  after ``RELEASE_WAIT`` busy edges.
* Forced grants in clean sustained traffic. A busy run of n edges needs n + 1 pushes, and the ports supply at most
  4 x ``QUEUE_DEPTH`` + 8n/9 + 5 of them, so every run ends within 900 edges and no grant at a count above one
  lands while ``fab_wr_ready`` stays high.
* The full queue. An entry is pushed once per commit or yield and leaves the queue before it can be pushed again,
  so at most 96 references wait, and three pushes at one edge need three entries outside the queue. The pushes of
  one edge never depend on each other. A line that depends on one of them is unblocked only in that line's commit
  cycle and is pushed at a later edge, on each of the three paths.
* The flag that follows ownership can only rise while its line waits. A grant taken in the cycle before the accept
  sets the flag, and one taken in the accept cycle gives a late release after the data, so no entry is pushed
  twice.
* Yields of blocked-owned lines under load are pushed by the arbiter, and each request is bounded (H2 for the
  figure). A deferred entry that is granted again is written and unblocked, so it leaves by a late release.
* Resets. The fabric reset clears the queue pointers and count, the busy count and ``late_release`` at the same edge
  as the partitions' fclk logic, and the queue's entries and ``late_address`` are read only behind those. A port
  reset touches no release state on fclk, so a late release in flight completes, and the dropped line leaves by the
  flag or by a late release at its grant. A configuration reset touches no release state, since ``RELEASE_WAIT`` is
  a parameter.
* Checks. A late release that is left out, a flag fixed at the first offer, a missing late release in the accept
  cycle, a wrong push order, a count-of-one rule at two lines, and a busy count that never forces, forces early or
  keeps its value through a reset each make a listed case or assertion fail. H4 and H8 are the exceptions.

Changes the specification needs
-------------------------------

* Section Rate and subsection Release at the grant say that a strictly ordered stream can fall below the port rate
  (H1). The form needs a way to release a chain on consecutive edges, and that way needs its own review before the
  RTL.
* Section Yields and the yield row of *Ports and registers* give the yield figure per request (H2).
* The change's list for *Ports and registers* replaces the ``line_release`` row and the push-order row and makes
  the flag an exception to the rule on held fields (H3).
* Subsection Checks adds the empty dependency row to the tracker's assertion on ``late_release``, adds the cases of
  H1, H2 and H4, and corrects the labels of H8.
* Subsection Release at the grant gives 10 fclk for a late release in sustained traffic (H5) and counts the O2
  burst under load as in H6.
* Section Release queue and write channel sizes the busy count from ``RELEASE_WAIT`` (H7). It also states that a
  release grant is pushed at the edge that registers it, as the sustained count assumes. A push one edge later
  would let two arbiter pushes land in one window and take W6 to 5.

Review of release at the grant with a chain request
===================================================

We reviewed the fifth form of release at the grant, which is not made in the RTL. It keeps the fourth form's release
queue with a reference to every entry (96 entries, up to three pushes per edge), never refuses a late release, and
keeps the count-of-one rule with the busy count and ``RELEASE_WAIT``. It adds a second release request per port
(``chain_valid``, ``chain_entry``), which the release arbiter may grant only in the cycle after granting that port.
We read the requirements, *Honiara-PWO specification* whole with its protocol models, and *Ports and registers*
where the specification points to it. We read no RTL, testbench, run record, history or earlier part of this review.
We checked the arithmetic of the area and pin figures and that they are called estimates, but we did not estimate
timing, area or scan ourselves.

We worked the cases below cycle by cycle from the text. They cover sustained traffic on all four ports, lines
counted from their grant, strictly ordered streams on one port against busy ports with and without the chain
request, the chain request's set, leader and move with RO and IDO lines, a chain request that is not granted, a
yield on ``rel_*``, grant bursts after a stall, the O2 burst alone and under load, the full queue with three pushes
at one edge, yields under load, the three resets, and the bench cases and assertions of subsection Checks. A short
throwaway script stepped one port's ``rel_*``, ``chain_*`` and ``late_release`` registers, the release arbiter with
the count-of-one rule and the busy count, the release queue and the write channel with its pop rule and skid
entries. It was not kept. We found no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 26 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - J1
     - The case of finding H1 in subsection Checks, stepped with the first line granted one edge after the second.
       At several phases of the other ports' pattern, line *k* + 1 of port 0 takes its grant in the same cycle *t* in
       which the arbiter grants line *k*. Line *k* is still uncommitted, so line *k* + 1 gets no late release, and
       line *k* + 1 is not owned before the end of *t*, so the chain request loaded at that edge stays empty. In
       *t* + 1 the port may take part only with its empty chain request, and line *k* + 1 is loaded on ``rel_*`` at
       the end of *t* + 1 and granted in *t* + 2. The count register showed one line in *t* + 1 and no other port
       had a request. The design does what the text says, but the case's second condition fails it. The rate is
       kept, because only one edge is lost.
     - minor
     - Require the grant in the next cycle only for a line that was owned before the cycle in which the line
       before it was granted, and say in section Rate that a line taking its grant in that cycle follows two edges
       later. Letting the chain set take an entry in its take cycle would also close the gap, but it puts the take
       decode on the chain path.
     - ``+test=mixed``, the case of finding H1 at every phase of the pattern.
   * - J2
     - Subsection The bound says that after a stall a line counted from its grant meets the bound while at most
       12 lines wait ahead of it in the queue. That holds for a late release (5 + W6 fclk) and for a line flagged
       while it waits with W5 + W6 at most 12. A line whose grant reaches the pins one fclk after its last beat is
       also counted from its grant, but it is owned at its first offer and takes the path of a line owned at its
       last beat. After the stall of the G1 bursts with ``fab_wr_ready`` low at E1 to E18 and a grant at every
       edge, each push has 12 lines ahead of it. Such a line, written with W5 = 0 and pushed with W6 = 12, reaches
       ``fab_wr_valid`` no earlier than 1 pclk + 17 fclk (16.1 ns) after its grant, against 15.34 ns.
     - minor
     - Limit the sentence to late releases and to lines flagged after their grant, and state that a line owned at
       its first offer needs W5 + W6 at most 7, as a line owned at its last beat does. The bound is promised only
       in sustained traffic, so no design change is needed.
     - Text only. The G1 bursts grant written lines and do not reach this line.
   * - J3
     - The rule that the leader must be a normal release has an assertion but no traffic that reaches it. Port 0
       writes O (requester *a*, crossed with another agent and not granted), then Y (requester *b*, strict) and C
       (requester *b*, IDO), both granted and written. Y waits for O, and C waits only for Y. At expiry both are
       marked, and Y's yield is loaded on ``rel_*``. A chain request loaded with C behind that yield would be
       granted in the cycle after the yield's grant, so C's data would reach the fabric before Y's own write,
       against the order rule for one requester. The grants run and the case of finding H2 use strict lines, where
       C also waits for O, and the mixed run's ownership latencies never run the yield count out.
     - minor
     - Add this case to ``+test=grants`` with ports 1 to 3 keeping the queue busy, and check that C is written only
       after Y's write that follows its second grant.
     - ``+test=grants``, the new case.
   * - J4
     - The tracker model keeps two entries on port 0 for the change. A chain grant in the cycle after a chain grant
       needs three entries of the port at once, because the first line has committed but is not yet free when the
       third is loaded. So do a choice in the chain set between the entry that waits for the leader and an
       unrelated ready entry, and a chain entry that waits for the leader and for a line committing in the move
       cycle. These are the cases in which the masks of the chain set and the rule on the port's previous grant
       decide the order, and the planned cut cannot reach them.
     - minor
     - Add a cut with three entries on port 0 and none on port 1, with the second agent as the only other holder,
       and state in section Protocol models what each cut leaves out.
     - ``make model``, the three-entry cut.
   * - J5
     - The first row of subsection Checks gives grants at E1 to E20 for all three bursts and calls only the first
       burst RO. The stream of 96 and the sixty lines need a grant at every edge up to their last line. Lines of
       ports 1 to 3 granted youngest first leave by late releases only if they have no order between them. Built as
       strictly ordered lines, they would be blocked at their grants, go through ``rel_*`` and ``chain_*``, and fail
       the 12 fclk check on a correct design.
     - note
     - State a grant at every edge from E1 to the last line of each burst, and RO lines to distinct addresses in
       all three.
     - ``+test=latency``, the G1 bursts.

Cases without a fault
---------------------

* Sustained traffic on all four ports at one line per 4 pclk with ``fab_wr_ready`` high. A chain grant needs the
  count register at one line or less, as a grant of ``rel_*`` does, and it lands behind the early and late releases
  of its edge. The release arbiter therefore still pushes at most once in a window of the sustained case, at its
  first edge. A line owned at its last beat keeps W5 at most 3 and W6 at most 4 (2 pclk + 15 fclk), a late release
  leaves within 10 fclk of its grant and a line flagged after its grant within 12 fclk. We found no path by which a
  line that is owned and unblocked at the start of its count reaches ``rel_*`` or ``chain_*``.
* Strictly ordered streams against busy ports. We stepped the case of finding H1 at all 18 phases of the other
  ports' pattern, with the first line granted 1 to 13 edges after the second. With the chain request, up to 11
  lines of the stream went through the arbiter, the last of them was pushed within 38 edges of the first line's
  grant, and at most 12 of port 0's entries were in use at once, so the port keeps one line per 4 pclk. Without the
  chain request the stream's backlog grew without limit, as finding H1 says.
* Other ports' lines. At the edge after a grant of port 0 the round robin has passed port 0, so its chain request
  goes after every other port's waiting ``rel_*``. Lines under the bound never reach either request, and the chain
  grants change no figure of the bound.
* The chain request's rules. A member of the set waits at most for the leader, with the commits of the cycle masked
  in, and the leader is always the present or the moved value of ``rel_*``. A chain grant comes only in the cycle
  after a grant of the port, and that grant was always the leader's, which was pushed at the edge before. RO and
  IDO act only through the dependency rows, and a younger entry of the leader's line is not owned before the leader
  commits, so it cannot be a member. A chain request that is not granted moves to ``rel_*`` unblocked and waits for
  a chance there. A yield on ``rel_*`` leaves ``chain_*`` empty, so no chain grant follows a yield grant.
  ``rel_grant`` always names the entry on ``rel_entry``, for a grant of either request.
* Grant bursts after a stall. With ``fab_wr_ready`` low at E1 to E13 and a grant at every edge for 20, 60 or 96
  written RO lines, each line after the first leaves 12 fclk after its grant and the queue reaches 8 lines. With
  the stall at E1 to E\ *s* the lines leave (*s* - 1) fclk after their grants from *s* = 6 on.
* The O2 burst. The ninth line alone leaves within 12 fclk of its grant. Under load it has 8 lines ahead and
  reaches ``fab_wr_valid`` 19 edges after its first offer, at most 15 fclk after its grant. The text puts the
  earliest grant at the fourth edge after the offer. Since a new entry is first pending in its stage cycle, we
  count the fifth, so the text's figure is one edge generous.
* The full queue. An entry is in the queue at most once, so three pushes at one edge need three entries outside
  it. With ``fab_wr_ready`` low the three lines in the write channel free their entries, which can return as
  commits, so the backpressure cover reaches 96 references.
* Yields under load. Chain grants count among the port's earlier grants, and ``chain_*`` never holds a yield, so
  the figures per request still hold (4,637 and 8,241 edges in sustained traffic, 5,226 and 9,326 in any traffic).
  A busy run in sustained traffic ends within 900 edges at 24 entries, so ``RELEASE_WAIT`` = 1,024 covers up to
  27 entries, and the busy count's width follows from it.
* Resets. A fabric reset clears ``rel_*``, ``chain_*``, ``late_release``, the arbiter's record of the previous
  grant, the queue pointers and count and the busy count at one edge in the top and the partitions. A reset that
  falls between a chain grant's push and its commit therefore leaves nothing behind. A port reset or a
  configuration reset touches no release state on fclk.
* Checks. A late release that is refused, a flag fixed at the first offer, commits of the take cycle left out of the
  late release's test, a push ahead of the early release, a release grant at two lines, a busy count that never
  forces or never restarts, and a port with only one request each make a listed case or assertion fail. J3 is the
  exception, and J1 and J5 are conditions that can fail a correct design. The order of a late release and a release grant at one edge is checked only by the
  assertion. That is enough, because the other order costs a late release one fclk and stays inside the bound.
* Estimates. The cost table is stated as an estimate without a synthesis. Its arithmetic holds for 683 east-edge
  pins on 1,250 tracks (1.83 tracks each), 12 flops, about 4,480 um2 at 60.3 % of the frozen core, and the top at
  52.6 %.

Changes the specification needs
-------------------------------

* Subsection Checks restates the second condition of the H1 case (J1) and the G1 row (J5), and adds the case of J3
  to ``+test=grants``.
* Section Rate says that a line which takes its grant in the cycle of the grant of the line before it follows two
  edges later (J1).
* Subsection The bound limits the sentence on lines after a stall to late releases and lines flagged after their
  grant (J2).
* The list of work before the RTL adds a cut of the tracker model with three entries on port 0 (J4).
