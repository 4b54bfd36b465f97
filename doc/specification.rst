=========================
Honiara-PWO specification
=========================

Honiara-PWO is the inbound posted-write ordering pipeline of one x16 Gen5 stack, bifurcated into four x4 root
ports. It takes posted memory-write TLPs from the four port controllers, cuts them into 64-byte lines with byte
enables, asks the fabric for ownership of each line out of order, and writes the owned lines to the fabric in the
order that PCIe requires. Relaxed ordering (RO) lets a write pass older writes, and ID-based ordering (IDO) limits
the check to writes of the same requester.

The block is built in ASAP7 at a fabric clock of 1.125 GHz in two levels. The port partition ``pwo_port`` is
hardened once and placed four times. The top ``honiara_pwo`` holds the shared arbiters, ten two-port 128x64
macros and the AXI4-Lite configuration port. Ports, registers and the outcome of every collision are specified in
*Ports and registers*.

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 12 42

   * - level
     - module
     - instances
     - planned cells
     - contents
   * - partition
     - ``pwo_port``
     - ``u_port0`` to ``u_port3``
     - 24,500
     - ingress, asynchronous FIFO, line assembly, write queue, commit tracker
   * - top
     - ``honiara_pwo``
     - 1
     - 12,500 of its own
     - line-write arbiter, RFO arbiter, grant router, release queue and write channel, configuration, clocks

Cell counts are estimates until the first synthesis. The sign-off size ceilings (49,000 and 25,000 cells) are
twice these and are not the plan. The project counts cells at every synthesis and compares them with the
planned figures.

The partition units, in the order in which data passes through them:

* ``pwo_ingress`` (pclk) registers every port input at the pins, counts beats to find TLP boundaries, checks the
  header and writes each beat into the FIFO. ``port_ready`` comes from a register.
* ``pwo_async_fifo`` is a flop array of 8 beats written on pclk and read on fclk. Its Gray pointers cross
  through two-flop synchronisers.
* ``pwo_line_asm`` (fclk) reads at most one beat per cycle, splits each TLP at 64-byte boundaries, computes the
  byte enables and holds two 576-bit line buffers (512 data bits and 64 byte enables). A line buffer is the
  partition's registered output to the top.
* ``pwo_write_queue`` (fclk) holds ``QUEUE_DEPTH`` entries (24, chosen from 24 to 32 at the first synthesis). An entry is
  allocated at the first beat of a line, and its RFO is issued at once.
* ``pwo_commit_tracker`` (fclk) keeps the dependency and age matrices and decides which owned line may be
  released.

The top units are ``pwo_line_write`` (4:1 arbiter onto the macros' write port), ``pwo_rfo_arb`` (4:1 arbiter
onto the fabric request channel), ``pwo_grant_route`` (grant tag to port), ``pwo_release`` (4:1 release
arbiter, release queue, macro read and write channel), ``pwo_cfg`` (AXI4-Lite slave and registers) and
``pwo_clocks`` (scan clock muxes, the cfg_clk divider and the reset synchronisers). SRAMs, clock gates,
synchronisers and clock muxes sit behind the wrappers ``pwo_sram_2p``, ``pwo_clock_gate``, ``pwo_sync``,
``pwo_reset_sync`` and ``pwo_clock_mux``.

Line life
=========

Normal operation
----------------

A TLP arrives as 16-byte beats, address aligned, with its header on the first beat. The ingress counts
``((addr[3:2] + len + 3) >> 2)`` beats for it and writes them into the FIFO. Line assembly reads the beats on
fclk. At the first beat of each 64-byte line it allocates a queue entry and hands the queue the line address,
requester ID and attributes. The entry sends its RFO as soon as it is allocated, unless an older entry of the
port holds the same line (section Requests for one line), and grants return in any order.

The fabric grants a line to one request tag at a time and takes it back only when the block writes the line,
with any byte enables. Each tag of the block counts as a holder of its own, so two requests of the block for one
line are never granted together. The fabric never loses a grant and never recalls a line, but it may hold a grant
back while another agent holds the line. *Ports and registers*, section Fabric transfers, states this contract.

One cycle after allocation, at its new-entry stage, the tracker writes the new entry's row of the dependency
matrix. Entry *i* depends on every older, allocated and uncommitted entry *j* that holds the same 64-byte line, and
on every other such *j* unless *i* has RO set, or *i* has IDO set and the requester IDs differ. The settings
``strict_ro`` and ``strict_ido`` clear the attribute for this purpose only, for lines allocated while they are set.
The fabric still sees the TLP's attributes as received.

When a line completes, it is offered to the top on the line bus. If its entry was already owned and free of
uncommitted dependencies in the cycle before, the line carries the release flag (early release). A one-beat line
that is offered in its allocation cycle is never flagged, because its entry is still free. One that waits behind
another line takes its flag at its first offer, as any line does. The top writes the line into the macros at the line-write grant
and, if flagged, pushes it into the release queue in the same cycle. Otherwise the tracker later asks for release
of the oldest entry that is owned, written, uncommitted and free of dependencies, and the release arbiter's grant
pushes it.

Commit and entry life
---------------------

A line is committed when it enters the release queue. The queue holds only ``{port, entry}`` and is in order for
all four ports, so every later line of the port leaves the write channel after it. On the commit the tracker clears
the committed entry's column, and a younger entry that waited only for it may ask for release in the next cycle.
Commit evaluation across all entries takes one fclk cycle. A new row leaves out every entry that commits in its
stage cycle, because its write and that column clear fall at the same edge. The row is not read before then, since
the entry cannot be owned in its stage cycle.

Under release at the grant (section Latency), which is not made, a line is also committed in the cycle in which
``late_release`` is high for its entry, and the top pushes it at the end of that cycle. The commit vector takes this
third event as it takes a release grant or an early release, and ``rel_free`` frees the entry after a late release
as it does after the other two.

The head of the release queue is read from all ten macros, and the top reports the read to the partition
(``rel_free``). The entry becomes free at that report, which is the only event that frees an entry, for an early
release as for a requested one. An entry freed by ``rel_free`` in cycle *t* leaves the allocated set at the end of
*t* and is registered as the allocation candidate at the end of *t* + 1, so it can be allocated again by
``alloc_valid`` in cycle *t* + 2 at the earliest. The macro latches the read address at the pop edge. The first
write of a reallocated entry is its RFO's write of ``u_meta_addr`` at the RFO grant, no earlier than two edges
later, so old data is never overwritten before it is read. ``pwo_release`` asserts that no write of a data,
byte-enable or entry macro reaches an address that waits in the release queue.

Every top arbiter (line write, RFO and release) skips a port in the cycle after granting it, because the
partition sees the grant one cycle late through a register. For the same reason the tracker never selects an
entry for release in the cycle in which its grant arrives. A port needs a grant at most once every 4.5 fclk
(section Rate), so the skip costs no rate. Under release at the grant (section Latency), which is not made, the
release arbiter may grant the port's second request, the chain request, in that cycle.

Age order
---------

Three choices of a port go to the oldest entry of a set, where age is allocation order:

* the RFO loaded into ``rfo_*``, the oldest pending entry other than the one that ``rfo_*`` offers while
  ``rfo_valid`` is high,
* the release request, the oldest entry that is owned, written, uncommitted, unblocked and not on ``rel_*``,
* the yield count's condition, which asks whether the oldest uncommitted entry has no grant.

Release at the grant (section Latency), which is not made, adds no fourth search. A late release names the entry
that takes the grant, so it chooses nothing among entries. Its chain request takes the entry with the lowest number
in its set, because no member of that set depends on another, and the release request then also leaves out the
entry on ``chain_*``.

The tracker keeps the order as one full row per entry (``g_age``), 24 rows of 23 bits. Bit *j* of row *i* is set
when entry *j* was allocated before entry *i*. When entry *k* is allocated, row *k* is set to all ones and bit *k*
is cleared in every other row, at the allocation edge itself. The rows are therefore written at every allocation,
each through its own clock gate enabled by ``alloc_valid``, and a new entry's row is valid from the first cycle
in which it is pending. The tracker decodes the allocated entry from ``alloc_valid`` and ``alloc_entry``.

Entry *i* is the oldest of a set *S* when it is in *S* and no set bit of row *i* names an entry of *S*. Each entry
evaluates this for the three sets from its own row and three 24-bit vectors that go to every row: the queue's
``rfo_candidates``, the tracker's ``ready`` and ``uncommitted``. The result for the RFO returns to the queue as
the one-hot ``rfo_select``, which drives its entry multiplexer as before. At most one entry of a set is the
oldest, because for two entries of a set exactly one row names the other.

``rfo_*`` is loaded whenever it is empty or taken, so while ``rfo_valid`` is low its fields are rewritten in
every cycle, and an entry number left in them excludes nothing from the search.

The rows have no reset. Each allocation of an entry rewrites its relation to every other entry in both rows, so
any two entries that have both been allocated since the fclk reset are ordered correctly. Every searched set holds
only allocated entries, so a bit left over from before the reset is never read:

* ``uncommitted`` is formed as allocated and not committed,
* ``ready`` holds only owned entries, and ``rfo_candidates`` only pending ones,
* an entry is owned or pending only between its allocation and its free.

Assertions in the tracker and the queue check that a free entry is not owned, written, committed or a candidate,
that every dependency bit names an older entry that is allocated and uncommitted, that a held entry waits for an
older open entry of its line, and that ``rfo_*`` offers only a pending entry.

Age rows and comparators
^^^^^^^^^^^^^^^^^^^^^^^^

The frozen RTL held only the lower triangle of the order in the queue (276 flops), and the bit for a pair was
read by the searches of both entries, two of the three searches in the tracker. Its 552 ``older`` nets crossed from the queue
to the tracker and had about 2,500 loads, which the placer packed into a 20 um square against the boundary of the
two units' bands. The partition's detailed route left 3,141 of its 3,405 markers in that square. With full rows
every bit is read only by its own entry's searches, and a row with its searches can be placed anywhere.

The rows add 552 flops to the tracker and remove the triangle's 276 from the queue. To keep the bands' areas as
they were, the new-entry stage's address and requester-ID comparators move to the queue, beside the entry fields
that they read, and with them the stage's 62 address and requester-ID flops. The tracker therefore gains 490 flops
and the queue loses 214, which leaves the partition 276 flops up. The queue keeps the new entry's address and
requester ID for the stage cycle (``stage_addr``, ``stage_rid``, loaded on ``alloc_valid`` as the tracker's stage
is) and returns ``same_addr`` and ``same_rid``, one bit per entry. The tracker builds the dependency row and the
hold decision from them as before. ``entry_addr`` still reaches the tracker, but only its invariants read it.

Neither change alters any choice or any cycle at the partition's ports. The order that the rows hold is the one
that the triangle held for every pair of allocated entries, and the comparators compare the same registers in the
same cycle. The release and oldest searches read only tracker registers and the tracker's own vectors. The RFO
search now lies between two crossings of the unit boundary, from the queue's registers through ``rfo_candidates``
and a row's search back to the RFO registers. At global route it is the partition's worst path, -10.8 ps at SS on
one endpoint (run record Partition age rows). The hold decision also crosses twice, from ``stage_addr`` and the
entry fields through the queue's comparators, ``same_addr`` and the hold back to ``rfo_valid`` and ``pending``
through ``rfo_cancel``, as it did before the change through ``entry_addr`` and the tracker's comparators. It met
timing at that stage. Neither path has been timed after detailed route.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``pwo_port``)
     - triangle in the queue
     - rows in the tracker
   * - cells, synthesis
     - 26,308
     - 26,783
   * - cell area, synthesis
     - 3,735.8 um2
     - 3,783.7 um2
   * - age flops
     - 276
     - 552
   * - all flops
     - 6,237
     - 6,513
   * - clock gates
     - 117
     - 119
   * - nets with pins on both units' cells, placed
     - 2,297
     - 284

The outline stays as frozen. The cell area after scan insertion rises by 1.6 %, from 4,190 to 4,258 um2 (56.4 % to
57.3 % of the core). Every allocation now clocks all 552 age flops, against at most 276 before. The added flops
join the five fclk chains, which hold 899 or 900 flops each.

Requests for one line
---------------------

Two entries of one port that hold the same line are always ordered, so the younger can commit only after the
older. If both requests were out, the fabric could grant the line to the younger first, which would then wait
for the older entry while the older waits for the line. The younger entry's RFO is therefore held until the
older entry commits.

* The tracker decides at its new-entry stage, one cycle after allocation, from the queue's address matches
  that also build the dependency row. No comparator is added.
* Same-line entries commit in allocation order, so only the youngest open one matters. Each entry keeps a flag
  that is set at the end of its stage and cleared at the end of the stage of a younger entry of its line. A
  commit or a free leaves the flag as it is, so the hold takes the flag only from an entry that is allocated,
  uncommitted and of the new line (``same_addr``), and never from the stage entry itself, whose field always
  matches and whose flag can remain from its previous occupant. A held entry keeps the number of the entry that
  it waits for.
* An entry that has committed but still waits in the release queue holds no new RFO, because the fabric grants
  its line to the new request only after that write.
* Entry fields are written at the allocation edge and the flag at the end of the stage, so the stage of an
  entry allocated in the next cycle sees both.
* The commit of that entry, at a release grant or at an early release, makes the held RFO pending in the next
  cycle. The hold decision does not see the commits of its own cycle, which keeps ``rel_grant`` off the path to
  ``rfo_valid``. A commit of the awaited entry in that cycle makes the RFO pending again at once, one cycle late.
  Under release at the grant (section Latency), which is not made, a late release is a third such commit and ends
  the hold in the same way, from ``late_entry``.
* A new entry is pending from its allocation, and the stage takes it back when it is held. It is then the
  youngest pending request, so taking it back changes no other choice. An entry that is not held sends its RFO
  as early as without the hold.
* The take-back (``rfo_cancel``) acts at the edge that ends the stage. ``pending`` drops the entry at that edge,
  and ``rfo_valid`` is loaded only from candidates that are not taken back, so a held entry is never offered on
  ``rfo_*``, even as the only candidate. A new entry is not pending in the cycle before its stage, so it is
  never on ``rfo_*`` when it is taken back, and a take-back never meets the top's take.

Lines of different ports need no hold, because the fabric orders them.

Yields
------

An entry is blocked-owned when it is owned, not committed and still has an uncommitted dependency. Such an entry
can close a cycle with another port, another instance or another agent, where each side holds a line that the
other waits for. Each port therefore returns the ownership of its blocked-owned entries after a bounded wait, and
requests those lines again later. The count, its limit ``YIELD_CYCLES`` and what the fabric sees are given in
*Ports and registers*, section Yields.

* The count's condition is formed from registered state and registered once more before the counter, which
  keeps the age search for the oldest uncommitted entry off the counter's path.
* At expiry every blocked-owned entry is marked. A marked entry asks for release with ``rel_yield`` set once its
  line has been written, because the top must never write a line whose address waits in the release queue. The
  mark is dropped when the entry is no longer blocked-owned.
* The release request register takes a normal release first, the oldest as before, and otherwise the marked
  entry with the lowest number.
* The release queue keeps a yield bit with each entry, and the write channel clears every byte enable of a yield
  after the macro read. The macros keep the line for its later write.
* A granted yield commits nothing and clears no dependency. The entry stops being owned and its generation bit
  toggles at the grant. At the yield's ``rel_free`` the entry is not freed. It keeps its data, byte enables and
  dependency row and becomes deferred.
* A deferred entry makes its RFO pending again when its dependency row is empty. After that grant it is released
  by a normal release request, since its line is already written.

Under release at the grant (section Latency), which is not made, a deferred entry that is granted again always
leaves by a late release, because its line is written and it asks again only when it has no uncommitted
dependency. That change keeps no set of entries, so the marks of this section stay the only marks. The yield
selection leaves out the entries shown on ``late_release`` and on ``chain_*``, and ``chain_*`` never holds a yield.

A yield request waits at the release arbiter as any other request does (section Release queue and write channel).
Normal releases go first on ``rel_*``, so a yield is the k-th release grant of its port after its mark, where k - 1
counts the port's normal releases and yields granted before it. Each of those k grants comes at the fourth chance at
the latest, because at most three other ports go first. Chances come at most 901 cycles apart in sustained traffic
and ``RELEASE_WAIT`` + 1 cycles apart in any traffic, and the yield then has at most 2 lines ahead of it in the
queue in sustained traffic and 95 in any traffic. With ``fab_wr_ready`` high, the yield write therefore shows on
``fab_wr_valid`` no later than these fclk edges after the grant that made the entry blocked-owned, against the
1,031st with the release path idle (*Ports and registers*, section Yields):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - traffic
     - k-th grant of the port
     - first and second grant
   * - sustained
     - 1,031 + 3,604k + 2
     - 4,637 and 8,241
   * - any
     - 1,031 + 4,100k + 95
     - 5,226 and 9,326

In the case of finding H2 (*Honiara-PWO design review*) two blocked-owned entries of port 0 yield while no normal
release of the port is ready, so their yields are the port's first and second grants.

Assertions in the tracker check that a yield never commits, that a deferred entry is not owned until its new
grant, that every release request names an owned, written and uncommitted entry, and that no RFO is started
while an older open entry of the port holds its line.

Grants, timeouts and dropped lines
----------------------------------

The request tag is ``{generation, port[1:0], entry[4:0]}``. A grant is taken only by an entry that is waiting
for one and whose generation bit matches. Any other grant is dropped and counted in status. The generation bit
toggles at every allocation and at every granted yield, so it always differs between an entry's consecutive
requests and a grant can only match the latest one.

Each port counts fclk cycles while any of its requests has been taken from the partition by the top's RFO
arbiter and its grant has not yet reached the entry. A request held in the top's request register or skid entry
while ``fab_req_ready`` is low therefore counts, and a request still in the partition does not. At the pins the
count starts at the edge at which the request first shows on ``fab_req_valid``, which is the fabric's take while
``fab_req_ready`` is high. A request that waited in the skid entry behind a stalled one starts its count between
the edge after the stall began and the edge at which it shows. When the count reaches the port's timeout *T*, the
sticky ``sts_timeout`` bit is set, *T* + 1 fclk after a lone request's count started, and the count restarts. Nothing else happens, and the entry keeps
waiting for its grant. A grant that the fabric never sends therefore hangs the entry and every younger line that
depends on it. The fabric contract excludes this, and the status bit reports it. The RFO is not sent again,
because the fabric never loses a grant and would grant a second request for the line only after the first had
been written back.

A port reset drops the line that is being assembled. That line is completed at once with every byte enable
clear and follows the normal path, so its entry waits for its grant and the fabric receives a write with
``be = 0``. This returns ownership for every RFO that was sent.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 18 38 12 12

   * - instances
     - macro
     - content at address ``{port[1:0], entry[4:0]}``
     - written
     - read
   * - ``u_data0`` to ``u_data7``
     - ``fakeregfile_128x64``
     - bytes 8k to 8k+7 of the line in ``u_data{k}``
     - line-write grant
     - release pop
   * - ``u_meta_addr``
     - ``fakeregfile_128x64``
     - address [51:6] in bits [63:18], requester ID in [17:2], RO in [1], IDO in [0]
     - RFO grant (again at the RFO after a yield)
     - release pop
   * - ``u_meta_be``
     - ``fakeregfile_128x64``
     - 64 byte enables
     - line-write grant
     - release pop

The 128 words give 32 entries to each of the four ports. Each macro has one write port and one read port, both on
fclk, and the write mask is tied high. A read and a write of one address at one edge return the old word in our
model (``rtl/models/fakeregfile_128x64.sv``). The design never does this (section Commit and entry life). We use our
own model because the kit's Verilog has other ports. The Liberty view is typical only, so every macro timing
figure here is an estimate and sign-off derates macro arcs by 10%. From that Liberty the read clock-to-output is
218 ps and the setup and hold requirements are 50 ps.

Rate
====

A port at full rate delivers one 16-byte beat per pclk, so one 64-byte line every 4 pclk (4.0 ns). In fclk
cycles this is 4.0 / 0.889 = 4.5 fclk per line. With all four ports at full rate the top sees 4 lines every
4.5 fclk, which is 0.89 lines per cycle. The rate is one line per 4 pclk for TLPs of any size, single-line and
one-beat TLPs included. The macro write port, the macro read port, the request channel and the
write channel each move one line (or one request) per cycle, so each runs at 89%.

* Each arbiter serves the requesting ports in round robin, so a waiting port is granted after at most one grant to
  each other port, within 4 fclk with all four ports requesting (section Latency, subsection Arbiter order). A port
  needs one every 4.5 fclk.
* When every port has complete, owned and unblocked lines waiting and ``fab_wr_ready`` is high, the line-write
  grants rotate over the four ports. A granted port shows its next line in the cycle after its skip, so the
  rotation is not broken by the skip. Early release pushes the lines in grant order, so any four consecutive
  writes of such a burst come from four different ports.
* A strictly ordered stream needs each line committed before the next may ask for release. The release request
  is registered, and in the cycle in which its registered grant arrives the commit is seen and the next request
  is selected, so one port releases one line every 2 fclk. A younger line that waits only for a committed line
  therefore reaches ``fab_wr`` 2 fclk after it when both are owned and written. With four ports in such a loop
  the release arbiter gives each one line per 4 fclk, which is below the 4.5 fclk that the port delivers.
* Under release at the grant (section Latency), which is not made, the release arbiter grants only while the
  queue count register holds at most one line, or after the queue has held two lines or more for ``RELEASE_WAIT``
  edges (section Release queue and write channel). A commit still unblocks the next line in the following cycle,
  and only its push waits. Each port offers a second request, the chain request, which the arbiter may grant in the
  cycle after granting the port, so one port's releases can take consecutive edges. Lines under the bound leave by
  the flag or by a late release and never wait for the arbiter.
* A strictly ordered stream whose line is granted after the next one goes through the release arbiter until it
  catches up, because each later line is then granted while the line before it still waits. While a port has two
  requests or more waiting, the arbiter can grant one of them at every edge at which the count register holds at
  most one line, the first on ``rel_*`` and each later one on ``chain_*``, so such a stream gets every write-channel
  slot that the other lines leave. A line that takes its own grant in the cycle in which the arbiter grants the line
  before it is not yet owned when ``chain_*`` is loaded at the end of that cycle. It is loaded on ``rel_*`` one cycle
  later and is pushed two edges after that line, at the edge at which a late release would push it had it taken its
  grant one cycle later, so the stream loses one edge there. In sustained traffic the early and late releases of the
  other three ports take at most two thirds of the slots on average, and the stream needs two ninths. A stream held
  back by a burst of other pushes catches up in the next gap at one line per fclk, and its later lines, granted after
  the line before them has committed, leave by late releases again. The wait adds to the life of the stream's
  entries in the same way as a wait at the queue head (section Queue depth and covered ownership latency).
* In the case of finding H1 (*Honiara-PWO design review*), ports 1 to 3 push 12 lines in every 18 fclk, none at 7
  edges, an early and a late release at the next edge and one line at each of the 10 edges after it. Port 0 sends a
  strictly ordered stream at full rate, granted in order 20 fclk after allocation, except that its first line is
  granted after its second. Stepped cycle by cycle, the lines that waited for commits are pushed at consecutive
  edges at which the count allows a grant, except for a line that takes its grant in the cycle of the release grant
  of the line before it, as above. Every later line leaves by a late release, and port 0 keeps one line per
  4.0 pclk. The review of the chain request stepped the case at all 18 phases of the pattern, with the first line
  granted 1 to 13 edges after the second. At most 11 lines of the stream went through the arbiter, and at most 12 of
  port 0's entries were in use at once (*Honiara-PWO design review*, section Review of release at the grant with a
  chain request). With one request per port the stream stays behind the arbiter at one line per 4.6 pclk, and at
  one per 5.1 pclk with bursts four times as long at the same average.
* When the ports offer more lines than the write channel takes, other pushes can hold the queue at two lines or
  more. A strictly ordered stream then waits up to ``RELEASE_WAIT`` fclk for its next release, and from then on
  releases one line per fclk while the arbiter grants at any count. In the case of finding G4, port 0 holds a
  chain of 24 written, strictly ordered lines whose first line is granted last, ports 1 to 3 send 32-byte RO writes
  to distinct lines back to back, and the queue holds at most one line when the first line is pushed. The second
  line is pushed one cycle after the first, the third 1,025 cycles after the first, and the rest on the 21 edges
  that follow. The other ports' lines wait behind the chain and leave up to 28 fclk after their grants. That is
  outside the bound, but their traffic is above the sustained rate.
* ``fab_wr_ready`` and ``fab_req_ready`` drive the load enable of their output registers directly, through the
  register's clock gate. With the input budget of 490 ps this leaves 889 - 490 - 25 = 374 ps for the pin,
  the buffering and the gate's enable setup. A ready that was registered first would let a slot turn over only
  once in three cycles, which would hold the write channel to 2 lines per 3 fclk and every port to one line per
  6 fclk.
* The stages behind those registers count free slots from registered state. The write channel has two skid
  entries, because when ``fab_wr_ready`` falls one line may be in its macro read and one more may have been
  popped in the same cycle. The request channel has one, because only the request granted in the current cycle
  can be in flight.

The sustained rate is checked by the testbench's workload run, which prints ``FIGURE pclk_per_line``, the worst
port's pclk cycles per accepted line over a window that starts and ends on line boundaries. The goal is at most
4.0. No figure has been measured yet.

Latency
=======

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - clock
     - action
   * - P1
     - pclk
     - port inputs registered at the pins (the acceptance edge)
   * - P2
     - pclk
     - beat written into the FIFO, write pointer advanced
   * - F1 to F3
     - fclk
     - write pointer through the synchroniser, counted as three edges to cover phase and metastability
   * - F4
     - fclk
     - FIFO read merged into the line buffer, line complete
   * - F5
     - fclk
     - line-write grant, registered (wait W5)
   * - F6
     - fclk
     - macros written, a flagged line pushed into the release queue
   * - F7
     - fclk
     - release queue head read from the macros (wait W6)
   * - F8
     - fclk
     - write-channel register drives ``fab_wr_*``

The latency of a line is counted from the pclk edge at which its last beat is accepted at the port pins to the
fclk edge at which ``fab_wr_valid`` shows it. Without waits it is 2 pclk + 8 fclk. Every stage is counted as a
whole cycle, so the real figure lies below the count by up to one pclk and one fclk. The write mux is selected
from the registered grant to keep the arbiter off the path to the macro pins, which costs F6.

W5 is the number of lines written ahead of the line after it completes, and W6 the number of lines ahead of it in
the release queue when it is pushed. With ``fab_wr_ready`` high each of them costs one fclk, so

  latency = 2 pclk + (8 + W5 + W6) fclk.

An owned line with no dependency on an otherwise idle block has no waits. Its exact latency is shorter than the
count, because P1 is the acceptance edge itself and F1 is the first fclk edge after P2, which comes within one
fclk. The line therefore reaches ``fab_wr_valid`` 1 pclk + 6 fclk plus that phase after its last beat, at most
1 pclk + 7 fclk (7.22 ns), when the synchroniser resolves at its first edge as it does in simulation. A
synchroniser that resolves one edge late adds one fclk, which the count of three edges for F1 to F3 already
holds. The testbench asserts 1 pclk + 7 fclk for such lines on every port.

The bound
---------

The block promises a latency of at most 2 pclk + 15 fclk (15.34 ns) for a line that is owned and has no
uncommitted dependency, while ``fab_wr_ready`` stays high. The count starts at the later of two edges at the pins:
the pclk edge that accepts the line's last beat, and the fclk edge at which ``fab_gnt_valid`` carries the line's
grant. The line must have no uncommitted dependency at that edge. A line that is still blocked then is not bounded
by this rule.

The block misses the bound in one case, and the RTL stays as it is for the present layout. A line owned after its
last beat, counted from its grant, waits for the other ready lines of its port. The port releases one line per
2 fclk with the other ports idle, and one per 4 or 5 fclk when they release too. A line that is in the macros at
its grant takes up to 51 fclk (45.34 ns) with the other ports idle and up to 99 fclk (88.01 ns) while they request
release at every cycle, in both cases one fclk more for each early release pushed during its wait
(subsection Owned after the last beat).

With bursts of one-beat TLPs of any length on the other ports, a line owned at its last beat meets the bound. It
takes at most 2 pclk + 12 fclk (12.67 ns).

The bound holds in sustained traffic, in which every port completes at most
one line per 4 pclk (section Rate), with ``fab_wr_ready`` high since the release queue last held at most one line with both skid entries of the
write channel empty. A stall of ``fab_wr_ready`` leaves lines in the queue, and every later line waits behind them.
Under release at the grant (subsection Release at the grant), which is not made, a late release still meets the
bound after a stall if at most 12 lines wait ahead of it in the queue when it is pushed, and a line that is flagged
while it waits on the line bus meets it if W5 + W6 is at most 12. A line that is owned at its first offer takes the
stages of a line owned at its last beat and needs W5 + W6 at most 7, as that line does, even when its grant came
after its last beat and its count starts at the grant.

We start the count at the grant for a line that is not owned at its last beat, because the requirements bound the
latency of an owned line, and until its grant arrives such a line waits for the fabric. That wait is the ownership
latency, which the queue depth covers (section Queue depth and covered ownership latency) and which no stage of
the block can shorten. From the grant edge on, the grant's own registers are counted inside the bound, as the
port's crossing is for a line owned at its last beat. A line whose request leaves at its last beat, such as a
one-beat line, is never owned at that beat, so its count always starts at its grant.

Arbiter order
^^^^^^^^^^^^^

The line-write, release and RFO arbiters keep, for every port, the set of ports that go before it, and rewrite the
sets at each grant from the ports' positions after the granted port, compared as unsigned 2-bit values. After a
grant to port g the order is g + 1, g + 2, g + 3, g (modulo 4). Each arbiter also skips a port in the cycle after
granting it (section Line life).

* With two ports or more requesting at every cycle, every edge carries a grant, and the grants go round the
  requesting ports in rising port order. Each of N requesting ports is granted once in every N grants.
* A port that keeps requesting is granted after at most one grant to each other port. Its grants are at most
  4 fclk apart while every other port requests at every cycle, and at most 5 fclk apart when the other ports
  request only from the cycle after its skip.

Owned at the last beat
^^^^^^^^^^^^^^^^^^^^^^

Such a line carries the release flag and takes the stages above. The bound holds whenever W5 + W6 is at most 7.

* Sustained traffic. Every port completes at most one line per 4 pclk on average and each of its line buffers
  is free when its next line starts. Then at most one line of each other port is written first (W5 at most 3),
  and the room rule of the release queue leaves at most three lines ahead of it (W6 at most 3, subsection
  Release queue room), whatever the release traffic. The latency is 2 pclk + 14 fclk
  (14.45 ns), with one stage spare.
* Both line buffers of every port full. Seven lines can be written first: the six lines in the other ports'
  buffers and the port's own older line. W5 reaches 7. If the release queue also holds up to three lines of
  earlier releases, the latency is 2 pclk + 18 fclk (18.0 ns), which is outside the bound.
* The burst of the review's finding O2. Each port finishes a 512-byte TLP that starts 16 bytes into a line, so
  its eighth line and its one-beat ninth line complete about one pclk apart and both buffers of every port are
  full. Port 0's ninth line is written behind seven lines (W5 = 7). An owned line in that place, with the queue
  draining one line per cycle as fast as the line writes fill it (W6 = 0), would reach 2 pclk + 15 fclk
  (15.34 ns), the bound exactly, and one further line ahead in the release queue would take it outside. The
  ninth line itself is one beat long and is owned only after its last beat, so it is counted from its grant
  (below).
* Bursts of one-beat TLPs on the other ports, outside sustained traffic. A one-beat line is never flagged, so
  every other push is a release grant, at most one per edge, and only the grant pushed at the line's own edge goes
  ahead of it (W6 at most 1). The port has written its older lines by the time the line completes, because the
  line's ownership takes longer than the three other line writes that the arbiter lets go first. W5 is therefore
  at most 3, and the latency at most 2 pclk + 12 fclk (12.67 ns), whatever the lengths of the bursts. The other
  ports reach it when each has a line on the line bus as the line completes and the last line write was of the
  line's port.
* Release traffic. The release arbiter never holds back a line write while ``fab_wr_ready`` stays high, so
  release grants at every edge add nothing to W5 and at most three lines to W6 (subsection Release queue room).

Without early release the same burst would reach 2 pclk + 19 fclk, because a blocked line needs its accept to be
seen, a release request, a grant and the macro read before it can leave. Early release removes those stages for
every line that is owned and unblocked at completion.

Owned after the last beat
^^^^^^^^^^^^^^^^^^^^^^^^^

An entry that is not owned in the cycle before its line is first offered gives the line no release flag. The line
is written into the macros as any other, and the tracker asks for its release once the entry is owned and the
line written. Counted from the grant edge:

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - clock
     - action
   * - G1
     - fclk
     - grant registered at the east edge (the grant edge)
   * - G2
     - fclk
     - grant routed to its port, registered
   * - G3
     - fclk
     - entry owned
   * - G4
     - fclk
     - release request registered, once the line is also in the macros (wait WP)
   * - G5
     - fclk
     - release grant, line pushed into the release queue (wait WR)
   * - G6
     - fclk
     - release queue head read from the macros (wait W6)
   * - G7
     - fclk
     - write-channel register drives ``fab_wr_*``

WP is the wait of the release request behind older lines of the port, WR the wait at the release arbiter, and W6
the lines ahead in the release queue as before. A line that is already in the macros at G3 leaves

  latency = (6 + WP + WR + W6) fclk

after its grant, 6 fclk (5.33 ns) without waits. A grant that reaches the entry after the flag is fixed but before
the line is written moves G4 behind the macro write (F6). The grant edge is then no earlier than 2 fclk before the
first offer, so the count from the grant is at most (8 + W5 + WP + WR + W6) fclk. In sustained traffic W5, WR and
W6 are each at most 3, because the arbiters serve each other port at most once ahead of the line. With WP = 0 that
gives at most 17 fclk (15.11 ns), inside the bound.

WP is a fault against the requirements (findings O2, O4 and O5 of *Honiara-PWO design review*). A port holds one
release request, which offers the oldest ready entry and is granted at most once every 2 fclk (section Rate). Two
cases follow from that.

* Older lines first. A line owned after its last beat waits for every older line of its port that is ready
  before it leaves, even one that it does not depend on, such as a member of a strictly ordered chain that a late
  grant unblocks. Six such lines with no other wait give 6 + 2 x 6 = 18 fclk (16.0 ns) after the grant.
* Grants faster than releases. The fabric may send one grant per fclk, all for one port. When n written and
  unblocked lines of one port are granted on n consecutive edges, their releases span at least 2(n - 1) fclk and
  their grants n - 1, so the line released last leaves at least (6 + n - 1) fclk after its own grant, in any
  order. From n = 13 on this is 18 fclk or more.

Offering the lines owned after their last beat ahead of the others would remove the first case but not the
second. The port must also release such lines faster than one per 2 fclk.

The worst case for a line that is in the macros at its grant edge g is summed below. Every line that the port
releases after the line is owned and before the line itself is older, or was already on ``rel_*``, so at most
``QUEUE_DEPTH`` - 1 of them go first, and the line is the port's 24th release grant from g + 3 on. The port
requests release at every cycle from then on, except in the cycle after each of its grants.

With ``fab_wr_ready`` high the release queue holds at most four lines (subsection Release queue room). The release
arbiter stops in a cycle that starts with four lines, and each such cycle follows an edge that pushed an early
release, so the arbiter loses at most one cycle for each early release pushed during the wait (E below). A release
grant is pushed with at most three lines in the queue, one of which leaves at that edge, so W6 is at most 2.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - stage (fclk)
     - other ports idle
     - other ports request at every cycle
     - any traffic
   * - G1 to G3, grant to owned entry
     - 2
     - 2
     - 2
   * - first release grant of the port, behind at most three other ports
     - 1
     - 3
     - 4
   * - WP and WR, 23 further release grants of the port
     - 46 (2 each)
     - 92 (4 each)
     - 115 (5 each)
   * - stops of the release arbiter
     - E
     - E
     - E
   * - G6 and G7
     - 2
     - 2
     - 2
   * - W6
     - 0
     - 0
     - 2
   * - total
     - 51 + E (45.34 ns with E = 0)
     - 99 + E (88.01 ns with E = 0)
     - 125 + E (111.13 ns with E = 0)

The 51 fclk are reached by 24 single-line RO TLPs of one port, written while the fabric holds their grants and
then granted on 24 consecutive edges, youngest first. The youngest line is released first and every older line
next, so the line granted second leaves last.

While the other three ports request at every cycle, the port is granted once in every 4 grants. Its first request
finds at most two of them ahead, because the port granted last goes behind it. We check the 99 fclk with the same burst while each other port releases a strictly ordered run of 24
one-beat lines, owned behind its oldest line, whose grant comes just before the burst. A run offers its next line
in the cycle of each commit, so its port requests at every cycle. That traffic reaches 97 fclk. No early release
takes place in it, so W6 is 0.

The 125 fclk need the other ports to request only from the cycle after each skip of the port, each with a single
ready line whose grant the fabric times, and three of them ahead of the port's first request. They also need the
release queue to hold three lines when the line is pushed. We have not built that traffic.

E has no fixed bound below the line rate of the ports. Every port can complete one line per 4 pclk, so early
releases can take 8 of every 9 fclk of the write channel, and a late release then gets the rest. The write
channel writes every line once, by either path, so this only delays released lines behind new ones and never
lowers the rate. We have not derived a closed figure for E in any traffic.

A line that its grant reaches while it waits on the line bus also waits at the line-write arbiter (W5).

The bound itself can be met at the block's pins, so the fault lies in the release path and not in the interface.
A count starts either at a grant edge, and ``fab_gnt_valid`` carries at most one grant per fclk, or at the last
beat of a line that was granted before it. Each port cuts its lines in order from one beat stream, so at any time
at most one line per port has its grant and not yet its last beat. In any window of n fclk at most n + 4 counts
therefore start, while the write channel takes n lines. A release path that commits counted lines in the order in
which their counts start, ahead of lines that are not counted, keeps at most four counted lines waiting for the
write channel beyond those already in the release queue. That fits in the slack of both kinds of line, 11 fclk
after the 6 fclk path from the grant and 7 fclk after the 2 pclk + 8 fclk path from the last beat. A counted line
has no uncommitted dependency, so committing it ahead of every uncommitted line keeps the order rule. A line that
is not counted, such as a chain member that a commit unblocks, has no bound under this rule and may wait.

Release queue room
^^^^^^^^^^^^^^^^^^

The release arbiter grants only while the queue count register holds at most three lines (``queue_room``), and
the line-write arbiter only while it holds at most four (``line_room``), because a flagged line is pushed one cycle
after its grant. A release grant is pushed at the edge that ends its cycle, ahead of an early release at the
same edge.

With ``fab_wr_ready`` high both skid entries stay empty, and the queue pops one line at every edge at which it
holds one. The count then rises only at an edge that pushes a release grant and an early release together, which
needs at most three lines before it, and a cycle that starts with four lines pushes no release grant. The count
therefore never passes four, ``line_room`` stays high and no line write waits for room. An early release is
pushed behind at most three lines, the release grant of its own edge among them, and a release grant behind at
most two, leaving out in both cases the line that the edge pops.

With ``fab_wr_ready`` toggling, the queue does not pop while the output register and both skid entries are full,
so the count can reach six, and every cycle of a stall adds to the wait. Such a line is outside the bound, which
requires ``fab_wr_ready`` high since the queue last held at most one line with both skid entries empty.

The latency run checks the room rule in sustained traffic in which the release arbiter grants at every edge.

* Every port holds a strictly ordered run of one-beat lines, owned behind its oldest line, 24 lines on three ports
  and 18 on the fourth port, which then sends a six-line RO TLP whose lines are owned before their last beats,
  with 5 or 7 idle pclk before each last beat.
* The runs' oldest lines are granted on consecutive edges as the TLP's first line completes. Each run releases
  one line per commit, so the release arbiter grants at every edge, and each flagged line of the TLP is pushed at
  the edge of a release grant.
* Every line of the TLP must reach ``fab_wr_valid`` within 2 pclk + 15 fclk of its last beat, and the runs must
  still have lines to write at that beat.

Release at the grant
^^^^^^^^^^^^^^^^^^^^

This change is not made, and the RTL stays as the sections above describe it. It adds seven output pins to the
partition, which would then have to be hardened again. Four earlier forms were reviewed before any RTL
(*Honiara-PWO design review*, sections Review of release at the grant, Review of the reworked release at the grant,
Review of release at the grant with a wait limit and Review of release at the grant with a release queue for every
entry). The form below follows the last review. It keeps the fourth form's release queue, which has a place for
every entry of the block, so no late release is ever refused. It adds a second release request per port, so that
the lines that still go through the release arbiter can take consecutive edges.

A line owned after its last beat becomes owned either while it still waits on the line bus or after its line has
been written. The change deals with both at the cycle in which the entry takes its grant, so no entry waits at its
port for a later release and the partition keeps no set of such entries.

* The release flag follows ownership. At the edge that first shows a line on the line bus, and at every later edge
  until its accept, the flag is loaded from the entry's state after that edge, so a grant taken in the cycle that
  ends at that edge counts. A one-beat line is first shown in the cycle of its allocation, while its entry is still
  free and so not owned, and its first offer carries no flag. The top still pushes the line with the flag shown in
  the accept cycle, and the partition commits with that value. The flag can only rise while the line waits,
  because ownership ends only at a yield grant, a yield needs a written line, and a dependency row only loses bits.
  A line owned while it waits is thus pushed at its line write as an early release.
* A grant releases a written line. In the cycle in which an entry takes its grant, the partition loads
  ``late_release`` if the entry's line is written, or is accepted in that cycle without the flag, and the entry has
  no uncommitted dependency. The dependency test reads ``unblocked``, the vector that the flag reads, with the
  commits of that cycle masked in. In the next cycle the entry commits and the top pushes ``{port, entry}`` into
  the release queue, as an early release commits at its line accept. The push is never refused.
* An entry that still has an uncommitted dependency when it takes its grant becomes owned as usual and leaves
  through a release request once the dependency has committed.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - port of ``pwo_port``
     - direction
     - function
   * - ``late_release``
     - out
     - Register, high in the cycle after an entry took its grant under the conditions above. That entry commits in
       this cycle.
   * - ``chain_valid``
     - out
     - Register, the chain request (below) is offered.
   * - ``chain_entry``
     - out
     - Register, 5 bits, the entry of the chain request.

The top keeps the port and entry of each routed grant for one more cycle (``late_address``, 7 bits) and pushes
that address when the port shows ``late_release``. The partition keeps the entry number (``late_entry``) for its
commit. The following rules hold:

* At most one late release falls in a cycle in the whole block. ``fab_gnt_valid`` carries at most one grant per
  fclk and all grants pass the same two registers, so at most one entry takes a grant in a cycle. A line written
  while its entry is owned and unblocked carries the flag and is pushed at its line write. The late release and the
  line write of one entry meet only when the grant is taken in the accept cycle.
* A grant gives at most one late release. While ``late_release`` is high, the release requests and the yield
  selection leave its entry out, as they leave out the entries on ``rel_*`` and ``chain_*``. The entry commits at
  the end of that cycle, and an owned entry takes no further grant.
* A late entry has no uncommitted dependency when it is chosen. A release grant, an early release and a late
  release of one port in one cycle do not depend on each other, because each was chosen from a state in which the
  others were still uncommitted. A younger line that waits for the late entry is unblocked in the cycle of its
  commit and is pushed at a later edge, so the queue keeps the order rule.
* The late release is a third commit event (sections Commit and entry life and Requests for one line), and it ends
  a hold on its entry as the other two do. A deferred entry that is granted again leaves by a late release
  (section Yields).
* Every line that is owned and has no uncommitted dependency at the start of its count leaves by an early or a late
  release. Only lines that were still blocked at the start of their count, and yields, reach the release arbiter.
  None of these lies under the bound, so the arbiter can give way to the others (section Release queue and write
  channel).

The lines that reach the release arbiter are granted only while the queue holds at most one line, except after the
busy count has run out (section Release queue and write channel). The arbiter skips a port in the cycle after
granting it, so with one request per port a strictly ordered chain could use only every second edge at which the
queue allows a grant, and a stream whose line was granted after the next one could fall below the port rate for good
(finding H1). Each port therefore offers a second request, the chain request, which the arbiter may grant in exactly
that cycle.

* ``chain_*`` is loaded with the entry with the lowest number in the chain set. An entry is in the set when it is
  owned, written and uncommitted, does not commit in the cycle, is shown on none of ``rel_*``, ``chain_*`` and
  ``late_release``, and its uncommitted dependencies, with the commits of the cycle masked in, are at most one
  entry, the leader. The leader is the entry that ``rel_*`` will show in the next cycle, and it must be a normal
  release. The set thus holds the port's ready entries and the entries that wait only for the leader. No member
  of the set depends on another, and none lies under the bound, so the lowest number serves and no age search is
  needed. A strictly ordered chain has exactly one entry that waits only for the leader.
* ``chain_*`` is loaded at a move (below), with the moved entry as the leader, and in every cycle in which it is
  empty while ``rel_*`` keeps its entry, with that entry as the leader. The leader is thus always a register's
  present value, and the search never waits for the result of another search in the same cycle. ``chain_*`` never
  holds a yield, and it holds an entry only while ``rel_*`` does.
* When the grant of ``rel_*`` arrives (``rel_grant``), the entry on ``chain_*`` moves to ``rel_*``, whether or not
  the top has granted it, and ``chain_*`` is loaded again at the same edge. With ``chain_*`` empty, ``rel_*`` is
  loaded as in the present RTL, with the oldest ready entry or else the marked entry with the lowest number, and
  ``chain_*`` stays empty for that cycle.
* The release arbiter lets a port that it granted in the previous cycle take part only with ``chain_*``, and every
  other port only with ``rel_*``, in one round robin and under the same count-of-one rule. A chain grant pushes
  ``chain_entry``. The round robin has just passed the port, so a chain request never goes ahead of another port's
  waiting ``rel_*``.
* A chain grant falls in the cycle in which the partition sees the port's previous grant and moves the entry, so
  its own ``rel_grant`` arrives while the entry is shown on ``rel_*``. ``rel_grant`` therefore always names the
  entry on ``rel_entry``, which commits at the end of that cycle, or gives up its ownership for a yield.

With A on ``rel_*`` and B, C and D each waiting only for the line before it, a release grant of A at a count of one
gives the following, while the count allows a grant at every edge:

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 16 38

   * - cycle
     - ``rel_*``
     - ``chain_*``
     - ``rel_grant``
     - release grant
     - at the edge that ends the cycle
   * - *t*
     - A
     - B
     -
     - A
     - A pushed
   * - *t* + 1
     - A
     - B
     - high
     - B, chain
     - B pushed, A commits, B moves to ``rel_*``, C loaded on ``chain_*``
   * - *t* + 2
     - B
     - C
     - high
     - C, chain
     - C pushed, B commits, C moves, D loaded
   * - *t* + 3
     - C
     - D
     - high
     - D, chain
     - D pushed, C commits, D moves

If the count holds two lines or more after the edge that ends *t*, B is not granted in *t* + 1. It still moves to
``rel_*``, now unblocked, and is offered there from *t* + 2 with C behind it on ``chain_*``. Each line is pushed
one edge after the line that it waits for and commits one edge after its own push, so a line that depends on it is
pushed at a later edge on every path.

The chain request changes none of the figures below. Its grants obey the count-of-one rule, so the release arbiter
still pushes at most once in a window of the sustained case, at its first edge, whichever request it grants. Lines
under the bound never reach either request.

A late release takes these stages, counted from the grant edge:

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - stage
     - clock
     - action
   * - G1
     - fclk
     - grant registered at the east edge (the grant edge)
   * - G2
     - fclk
     - grant routed to its port, registered
   * - G3
     - fclk
     - entry owned, ``late_release`` loaded
   * - G4
     - fclk
     - entry committed, pushed into the release queue
   * - G5
     - fclk
     - release queue head read from the macros (wait W6)
   * - G6
     - fclk
     - write-channel register drives ``fab_wr_*``

The stages take one cycle each, one stage less than the release request's path without its waits, so a late
release leaves

  latency = (5 + W6) fclk

after its grant. It meets the bound, 17 whole fclk (15.11 ns) from a grant, while W6 is at most 12. The line X of
finding O4 leaves 5 fclk after its grant, and the lines of the O5 burst 5 or 6 fclk after theirs.

A line counted from its grant that is not flagged at its first offer was granted no earlier than 1 fclk before that
offer, since a grant two edges earlier is taken in the cycle that ends at the offer and sets the flag there. If
the grant is taken while the line waits on the line bus, the line carries the flag from that edge and leaves at
most (5 + W5 + W6) fclk after its grant. A line that is owned at its first offer but granted after its last beat
stays within the figures for lines owned at their last beat, because its count from the grant is the shorter one.

Late releases share the queue with lines owned at their last beat, so W5 and W6 are derived again for those lines.

* Sustained traffic. We count over a window of n edges that ends at the line's push and follows the last edge at
  which the queue held at most one line. Every port completes at most one line per 4 pclk on average, each of its
  line buffers is free when its next line starts, and at most one line of each port that was granted more than
  three edges before the window is still unwritten at its start. With at most one line before the window and a
  pop at each edge that finds a line, the line has at most 1 + A - n lines ahead of it, where A counts the pushes
  ahead of it in the window.

  An early or late release lands at least three edges after its grant, so each one in the window was granted in
  the n edges that start three edges before the window, one per edge, or is one of the four older lines of the
  premise. A line owned at its last beat is one of those four. The grant of the edge three before its push lands
  behind it, because a late release enters the queue after the early release of its edge, so at most n + 2 early
  and late releases land ahead of it. The release arbiter adds one push, the one that it made when the queue last
  held at most one line, so A is at most n + 3. W5 stays at most 3 and W6 is at most 4, which gives at most
  2 pclk + 15 fclk (15.34 ns), the bound itself. Counted exactly, with P1 at the acceptance edge, the line leaves
  no later than 1 pclk + 15 fclk (14.34 ns). Without the release arbiter's push W6 stays at most 3 and the latency
  at most 2 pclk + 14 fclk, as with the present RTL.

  Any further push in the window would put one more line ahead. The release arbiter makes none, because the queue
  holds two lines or more after every edge of the window, and the window is shorter than ``RELEASE_WAIT`` (section
  Release queue and write channel). Finding R4's case, with three completions of other ports and three late
  releases timed to land with them, reaches W5 = 3 and W6 = 4.
* A late release in the same traffic is pushed three edges after its own grant, which is the last of the n grants,
  so the n - 1 others, the four older lines and the arbiter's push can all land ahead of it. A is then at most
  n + 4, W6 at most 5, and the line leaves at most 10 fclk (8.9 ns) after its grant. A line counted from its grant
  that is not flagged at its first offer leaves at most 12 fclk (10.7 ns) after its grant.
* The grant burst of finding Q4, with chained releases on the other ports, holds the queue at two or three lines
  while it lands and pauses the chains. A line owned at its last beat is written at its first chance and has one
  line ahead (W5 = 0, W6 = 1), 2 pclk + 9 fclk. The burst's lines leave 5 to 7 fclk after their grants.
* The O2 burst alone leaves its ninth line at most 12 fclk after its grant, by the flag or by a late release, with
  W5 = 7 and W6 = 0. With a late release landing at every edge of the burst and the release arbiter's push at its
  first edge, the ninth line has eight lines ahead of it when it is pushed (W6 = W5 + 1 = 8), and it reaches
  ``fab_wr_valid`` 19 edges after its first offer. The line is one beat long, so it is allocated in the cycle of
  that offer, and its grant reaches the pins no earlier than the fourth edge after it (``rfo_*``, the top's request
  register, the fabric's take, the grant). Counted from that grant, it leaves after at most 15 fclk (13.3 ns). The
  burst's lines that are owned at their last beat are eighth lines, written in the first round with W5 at most 3 and
  W6 at most 4.

A stall of ``fab_wr_ready`` leaves lines in the release queue and the write channel, and every later line waits
behind them. In the bursts of finding G1, every line is an RO write to a distinct address and is written before its
grant, so no line of a burst depends on another. ``fab_wr_ready`` is low at E1 to E13, and the fabric grants one
line at every edge from E1 to the burst's last line. Every line after the first then has seven lines ahead of its
late release and leaves 12 fclk after its grant. This holds for twenty lines of port 2 in either grant order (E1 to
E20), for sixty lines of ports 1 to 3 granted youngest first within each port (E1 to E60), and for 24 lines of
every port granted in one stream of 96 (E1 to E96). The queue reaches 8 lines. With ``fab_wr_ready`` low at E1 to
E\ *s* and a grant at every edge, the lines leave (*s* - 1) fclk after their grants from *s* = 6 on, so they meet
the bound up to *s* = 18. The queue holds 4 x ``QUEUE_DEPTH`` lines only when every entry of the block has committed
during a stall.

A line whose grant reaches the pins one fclk after its last beat is counted from its grant, but it is owned at its
first offer and leaves by the flag. With ``fab_wr_ready`` low at E1 to E18 and a grant at every edge, every push has
12 lines ahead of it. Such a line, written with W5 = 0 and pushed with W6 = 12, reaches ``fab_wr_valid`` no earlier
than 1 pclk + 17 fclk (16.1 ns) after its grant, which is outside the bound. That traffic is not sustained, so the
bound does not cover it. The G1 bursts grant only written lines and do not reach such a line.

We weighed two simpler answers to finding H1 and took neither.

* A line whose last blocker commits could be released at that commit, as a late release is made at a take. Within
  the take cycle this is already done, because the commits of that cycle are masked into the test. In H1's case,
  though, each line is granted while the line before it still waits at the arbiter, so that alone leaves the stream
  behind the arbiter. Made at any commit, the release becomes a push from the partition that no grant accounts for.
  A chain of lines would then land one line per edge on top of the other ports' releases, up to four lines per edge
  with four such chains, and each such push in a window of the sustained case puts one more line ahead of a line
  owned at its last beat, which has no stage to spare. It would also need an entry field per port and up to four
  more write ports on the queue, and holding such pushes to the count-of-one rule makes them arbitrated requests
  again.
* The release arbiter could be given a share of grants at any count, for example one edge in every k. Each such
  push that lands in a window of the sustained case takes a line owned at its last beat to W6 = 5, 2 pclk + 16 fclk.
  A share that gives a stream one line per 4.5 fclk while the queue stays busy (k of 4 or less) lands in nearly
  every window.

The chain request keeps every grant under the count-of-one rule and only fills the edge that the skip leaves
empty. The review proposed that it name the oldest entry that waits only for the first request. We take the ready
entries into its set as well, so that two unrelated ready entries of a port also leave on consecutive edges, and we
pick by number to avoid an age search.

*Ports and registers* changes with the RTL as follows. A row that the change contradicts is replaced, not kept
beside the new one.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - section
     - row
     - with the change
   * - Partition ports
     - ``late_release``, ``chain_valid``, ``chain_entry`` (new)
     - as in the port table above
   * - Partition ports
     - ``line_release`` (replaced)
     - Loaded at the edge that first shows a line and at every later edge until its accept, from the entry's owned
       and unblocked state after that edge. It can rise while the line is offered and never falls. The value shown
       in the accept cycle is the one pushed.
   * - Partition ports
     - ``rel_grant`` (replaced)
     - The request offered in the previous cycle on ``rel_*``, or on ``chain_*`` after a grant of the port in the
       cycle before, was granted. The entry shown on ``rel_entry`` in this cycle is the one granted. A release
       commits it, and a yield gives up its ownership.
   * - Partition ports
     - the paragraph on held requests (replaced)
     - ``line_release`` is the one field that may change while its line is offered. At the grant of ``rel_*`` the
       entry on ``chain_*`` moves to ``rel_*``, granted or not. The line-write and RFO arbiters skip a port in the
       cycle after granting it, and the release arbiter offers it only ``chain_*`` in that cycle.
   * - Yields
     - yield write under load (new bullet)
     - the latest edge of the yield write for the k-th release grant of its port after its mark, in sustained and
       in any traffic, as in section Yields
   * - Requests that meet
     - a line write with the release flag and a release grant in the same cycle (replaced)
     - A line write with the release flag, a late release and a release grant in the same cycle are all pushed at
       the edge that ends the cycle, in that order. They never name the same entry.
   * - Requests that meet
     - several releases, or several yields, of one port ready in the same cycle (replaced)
     - ``rel_*`` offers the oldest ready release, and ``chain_*`` the ready entry, or the entry that waits only for
       the one on ``rel_*``, with the lowest number. At the grant of ``rel_*`` the entry on ``chain_*`` moves to
       ``rel_*`` ahead of older ready entries. Among yields the lowest entry number goes first.
   * - Requests that meet
     - a grant taken in the accept cycle of its line (new)
     - The line is written without the flag and pushed by the late release at the next edge, after its data.
   * - Requests that meet
     - a grant of a written line while ``fab_wr_ready`` is low (new)
     - The line is committed and pushed. No push is refused, and the lines leave in push order when the write
       channel moves again.
   * - Requests that meet
     - a release or yield request while other pushes keep the release queue at two lines or more (new)
     - Granted when the queue next holds one line, or once it has held two or more for ``RELEASE_WAIT`` edges,
       within the time that section Release queue and write channel gives for a request with k - 1 requests of its
       port ahead of it.
   * - Requests that meet
     - a strictly ordered stream whose line is granted after the next one (new)
     - The lines that are blocked at their grant leave through ``rel_*`` and ``chain_*``, one per edge while the
       queue holds at most one line, until a line is granted after the line before it has committed. A line that
       takes its grant in the cycle of the release grant of the line before it follows that line two edges later.
       The stream keeps one line per 4 pclk in sustained traffic.

Before the RTL changes, the following must be done:

* The tracker model of release at the grant (section Protocol models) holds ``late_release``, the flag that follows
  ownership in place of the fixed one, ``chain_*`` with its move at the grant of ``rel_*``, the release arbiter's
  choice between the two requests, a release queue with a place per entry and its three pushes in order, and the
  count-of-one rule with ``RELEASE_WAIT`` cut to two edges. It runs in three cuts, which section Protocol models
  gives with their states and with what each leaves out.

  - A line reaches ``rel_*`` as a normal release only if it was blocked at its grant, so a chain needs three lines
    of one port and a chain grant after a chain grant needs four. The cut with two entries on port 0 and one on
    port 1 therefore reaches neither chain case, and is kept for the cases of two ports.
  - The cut with three entries on port 0 reaches a chain grant after a grant of ``rel_*`` and a yield on ``rel_*``
    ahead of an entry that waits only for it.
  - The cut with four entries on port 0 reaches a chain grant after a chain grant, the choice within the chain set,
    the masking in the move cycle and a grant at a count above one once the busy count runs out.
  - No cut reaches a chain request behind the other port's ``rel_*``, the round robin between ports or three pushes
    at one edge, because the model takes one environment event per cycle. The bench cases of section Checks cover
    them.
* *Ports and registers* takes the rows above.
* The partition is timed at global route. New paths run from ``gnt_*`` through the take to ``late_release`` and
  ``line_release``, from ``rel_grant`` through ``unblocked`` to ``late_release``, and from ``rel_grant`` through
  the masked dependency rows, the chain set and its priority encoder to ``chain_entry``. The last is the release
  loop with a priority encoder in place of the age search, and it adds a load to every masked row. The loop itself
  gains masks from the ``late_entry`` and ``chain_entry`` registers and the move into ``rel_entry``. It already
  misses setup at SS in the partition's sign-off, so the change is taken only if that miss does not grow. In the
  top, the head's 96-way multiplexer ahead of the macros' read address, the slot decode of the three pushes and the
  choice between ``rel_*`` and ``chain_*`` ahead of the release push are timed at global route.
* The testbench gains the cases and assertions of subsection Checks.

We estimate the cost without a synthesis:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - fourth form
     - this form
   * - partition east-edge pins
     - 1 more (677)
     - 7 more (683), one per 1.83 M4 tracks
   * - partition flops
     - 6 (``late_release``, ``late_entry``)
     - 12 (``late_release``, ``late_entry``, ``chain_valid``, ``chain_entry``)
   * - partition logic
     - about 280 cells of decode and gating
     - about 1,300 cells: the fourth form's 280, about 800 for the chain set (a column mask on each of the 24
       masked dependency rows and an OR tree per row), and its priority encoder, the move into ``rel_*`` and the
       exclusions of the ``chain_*`` entry
   * - release queue entries
     - 4 x ``QUEUE_DEPTH`` = 96 of 8 bits
     - 96 of 8 bits
   * - release queue write ports
     - 3
     - 3
   * - top flops
     - about 730 (88 more queue entries of 8 bits, 11 more pointer and count bits, ``late_address``, an 11-bit
       busy count, less ``queue_room`` and ``line_room``)
     - about 730, the same, with the busy count at 11 bits for ``QUEUE_DEPTH`` = 24
   * - top logic
     - about 2,000 cells (the slot decode and data selects of 96 entries, the head multiplexer, 88 clock gates)
     - about 2,040 cells, with a request choice per port and the chain entry into the push
   * - top cell area after scan
     - about 1,980 um2, 52.6 % of the frozen core against 51.9 %
     - about 1,990 um2, 52.6 %
   * - top fclk scan chains
     - three of about 1,045 flops
     - three of about 1,045 flops

With scan, the partition's cell area rises from 4,258 to about 4,480 um2, 60.3 % of the frozen core, against about
4,310 um2 (58.0 %) for the fourth form. Most of the rise is the chain set. The partition's placement density is
checked with the global-route timing above.

Checks
^^^^^^

The testbench checks the bound in every run, counted from the later edge, for the lines whose traffic meets the
sustained case or the O2 burst. A miss is counted without stopping the run. A miss of a line owned at its last
beat fails the run at its end. The misses of lines counted from their grant are printed
(``FIGURE grant_latency_misses``) and judged by sign-off's goal on their largest count, which must be 0, so that
the release path's open fault leaves the runs' other checks, coverage and the mutant draws in force. For each such
miss the run prints what was written after the grant and before the line (``LATENCY LATE``): the older lines of
its port, the lines of other ports, how many of those were counted from an earlier edge, and the write-channel
slots left idle. Every run prints the largest latency of the lines owned at their last beat
(``FIGURE max_latency_ns``), of the lines counted from their grant (``FIGURE max_grant_latency_ns``) and the
number of misses of the first kind (``FIGURE latency_misses``).

The latency run drives the O2 burst three times and fails unless every port's ninth line was judged from its
grant. It then drives the second case above with n = 20 on port 2, RO lines granted youngest first
(``FIGURE grant_burst_misses``), and fails unless all twenty lines are judged from their grant. Over the twelve
runs of 0942ff3 the unloaded latency is 7.12 ns (``FIGURE unloaded_latency_ns``, latency run) and the largest
latency of a line owned at its last beat is 12.38 ns. Six runs miss the bound from the grant on 78 of 2,274
lines, up to 43.56 ns after the grant, 7 of them in the grant burst (*Honiara-PWO design review*, findings O2, O4
and O5).

With release at the grant, a miss of a line counted from its grant also fails the run, and
``FIGURE grant_latency_misses`` is dropped. A run also fails when a line that the bench judges under the bound is
offered on ``rel_*`` or ``chain_*``, because such a line must leave by the flag or by a late release. The runs gain
the cases below. Each one fails when the rule named in brackets in its last column is broken.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - case
     - fails when
   * - ``+test=latency``
     - The bursts of finding G1, each from an idle release path and each of RO lines to distinct addresses that are
       written before their grants. ``fab_wr_ready`` is low at E1 to E13, and the fabric grants one line at every
       edge from E1 to the burst's last line: twenty lines of port 2 youngest first (E1 to E20), then 24 lines of
       every port in one stream of 96 (E1 to E96), then twenty lines on each of ports 1 to 3, youngest first within
       each port (E1 to E60).
     - a line after the first of a burst leaves more than 12 fclk after its grant (late release never refused)
   * - ``+test=backpressure``
     - ``fab_wr_ready`` is held low while every port keeps sending short RO TLPs and the fabric model grants each
       request at once, so that the entries freed by the three lines held in the write channel are allocated,
       granted and committed again. It goes high once every entry of the block has committed, three times.
     - the queue never holds 4 x ``QUEUE_DEPTH`` lines (cover), or a line is lost, written twice or out of order
       (queue size, pointer wrap)
   * - ``+test=latency``
     - The case of finding R4, with written, strictly ordered lines on port 3 whose release requests stay ready
       throughout, so that an early release, a late release and a release grant land at one edge
     - line L takes more than 11 fclk from its first offer to ``fab_wr_valid`` (W5 = 3, W6 = 4), or the three
       pushes never land at one edge (count-of-one rule, push order)
   * - ``+test=latency``
     - A strictly ordered run of 24 written lines on port 1, granted oldest first on consecutive edges
     - any line of the run is offered on ``rel_*`` or ``chain_*`` (commits of the take cycle in the late release's
       test)
   * - ``+test=latency``
     - line X of finding Q5, its grant stepped one cycle at a time across its line write, behind six ready older
       lines
     - X is offered on ``rel_*`` or ``chain_*`` (flag that follows ownership, late release in the accept cycle)
   * - ``+test=mixed``
     - The case of finding H1, with ``fab_wr_ready`` high. In every 18 fclk ports 1 to 3 push no line at 7 edges,
       an early and a late release at the next edge and one line at each of the 10 edges after it, from RO lines
       to distinct addresses at full rate. Port 0 sends a strictly ordered stream at full rate, granted in order
       20 fclk after allocation, except that its first line is granted after its second. The case is stepped over
       the 18 phases of the pattern and over 1 to 13 edges between the second line's grant and the first's.
     - port 0 takes more than 4.0 pclk per line over the run's window (``FIGURE strict_pclk_per_line``), or the
       release arbiter grants line *k* + 1 of the stream later than this rule allows, where line *k* was granted
       by the arbiter in cycle *t* (chain request, move at the grant). Line *k* + 1 must be granted in *t* + 1 if
       it was owned and written at the start of *t* (its grant on ``fab_gnt_valid`` three edges or more before the
       edge that ends *t*), and in *t* + 2 if it took its grant in *t* (two edges before that edge). The rule is
       applied only while the count register shows at most one line and no other port has a request in that
       cycle.
   * - ``+test=mixed``
     - The case of finding G4. Port 0 holds a strictly ordered chain of 24 written lines whose first line is granted
       last, ports 1 to 3 send 32-byte RO writes to distinct addresses back to back, and ``fab_wr_ready`` stays
       high.
     - a chain line is granted on a count above one before the queue has held two lines or more for
       ``RELEASE_WAIT`` edges, or the chain's last line is not pushed within ``RELEASE_WAIT`` + 48 fclk of its first
       line's commit (busy count, grants at any count), or two chain lines that the arbiter grants at any count are
       pushed on edges that are not consecutive (chain request)
   * - ``+test=backpressure``
     - The case of finding G2. ``fab_wr_ready`` is low for 1,000 fclk while port 0's release request waits, and a
       paced line of port 3, owned at its last beat, is counted after the queue has drained to one line.
     - the paced line takes more than 11 fclk from its first offer to ``fab_wr_valid``, or a release grant lands on
       a count above one less than ``RELEASE_WAIT`` edges after the queue held one line (restart of the busy count)
   * - ``+test=grants``
     - The case of finding H2. Port 0's oldest line crosses with another agent, two strictly ordered younger lines
       of the port are granted and written, and ports 1 to 3 send the traffic of finding G4.
     - the first yield write shows later than the 5,226th edge after its blocking grant, or the second later than
       the 9,326th (yields under load, figure per request)
   * - ``+test=grants``
     - The case of finding J3. Port 0 writes O, Y and C to distinct lines. O is strict with requester *a*, and
       another agent holds its line until it has been granted Y's line, so O has no grant. Y is strict and C is
       IDO, both with requester *b*, and both are granted and written, so Y waits for O and C waits only for Y.
       At the yield count's expiry both are marked, and Y's yield is loaded on ``rel_*``. Ports 1 to 3 send the
       traffic of finding G4, so the yield waits there while the queue holds two lines or more.
     - C is never owned, written and waiting only for Y while Y's yield is on ``rel_*`` (cover), or C's write with
       bytes shows before Y's write with bytes, which follows Y's second grant (leader is a normal release)

A busy count that never forces leaves the G4 chain and the yields of the H2 and J3 cases waiting for as long as the
other ports send, so those cases fail on the time limit.

Assertions are added with the change. In ``pwo_release``:

* ``queue_bounded`` holds the queue at 4 x ``QUEUE_DEPTH`` entries,
* at most one late release comes in a cycle, and only from the port in ``late_address``,
* ``no_double_release`` covers the three pushes against every queued entry,
* the pushes of one edge enter in the order early release, late release, release grant,
* a release grant lands on a count above one only while the busy count is at ``RELEASE_WAIT``,
* the busy count is zero after every edge at which the queue holds at most one line,
* a chain request is granted only in the cycle after a grant of its port.

In the tracker:

* ``late_release`` names an entry that took its grant in the cycle before, is written or was accepted in that cycle
  without the flag, is uncommitted, is on neither ``rel_*`` nor ``chain_*``, and whose dependency row, with the
  commits of its take cycle masked in, is empty,
* ``chain_*`` names an entry that is owned, written and uncommitted, whose uncommitted dependencies are at most
  the entry on ``rel_*``, and that one only while ``rel_*`` holds a normal release,
* the flag does not fall while its line is offered, and the flag shown with an offered line equals the entry's
  owned and unblocked state after the edge that started the cycle.

Sizes
=====

FIFO depth
----------

``port_ready`` is a register, so a slot must be counted as used from the cycle in which ready is loaded until
the pclk side sees that the beat has been read. We count the loop from the edge that loads ready (time 0):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - time after the ready edge
   * - beat accepted at the pins (P1)
     - 1 pclk
   * - beat written, write pointer advanced (P2)
     - 2 pclk
   * - pointer through two fclk flops and read at F4
     - 3.8 to 4.7 ns (1.8 to 2.7 ns after P2)
   * - read pointer through two pclk flops
     - second pclk edge after the read, at 5 or 6 pclk
   * - ready register loaded with the free slot
     - 6 or 7 pclk

A slot is therefore held for at most 7 pclk, and at one beat per pclk at most 7 beats are in flight. The FIFO
takes the next power of two for its Gray pointers, 8 beats, which leaves one slot spare. A flop that resolves
late only moves a pointer to the next edge, which is already inside these ranges. The depth assumes that line
assembly reads whenever a beat is visible. A read held back by a full line buffer or a full queue lowers
``port_ready``, which is the intended backpressure.

Queue depth and covered ownership latency
-----------------------------------------

We define the ownership latency as the time from the fabric taking a request (``fab_req_valid`` and
``fab_req_ready`` high at an edge) to the edge at which ``fab_gnt_valid`` carries its tag. An entry lives for
that latency plus 7 to 13 fclk of registers and arbitration. The 7 cycles are the request register, the fabric
request register, the grant register at the east edge, the routed grant register, the release request, the
release grant and the read at the queue head. Up to 6 more come from waits of 3 cycles at the release arbiter and
3 at the queue head. The split is an estimate until the RTL runs.

At full rate a port allocates one entry every 4.5 fclk, so N entries sustain full rate while an entry lives for at
most 4.5 N fclk.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - ``QUEUE_DEPTH``
     - life at full rate
     - covered latency, 13-cycle overhead
     - covered latency, 7-cycle overhead
   * - 32
     - 144 fclk (128 ns)
     - 131 fclk (116 ns)
     - 137 fclk (122 ns)
   * - 24
     - 108 fclk (96 ns)
     - 95 fclk (84 ns)
     - 101 fclk (90 ns)

The nominal 128 ns of the requirements is therefore not covered at 32 entries. At 128 ns an entry lives 151 to
157 fclk, and a port sustains one line per 4.19 to 4.36 pclk. We state the covered latency as 116 ns at 32 entries
and 84 ns at 24. ``QUEUE_DEPTH`` is set within 24 to 32 at trial synthesis to come nearest the planned cell count.
The first synthesis of the partition gave 31,366 cells at 32 entries and 24,472 at 24 (against 24,500 planned),
so the depth is 24 and the block covers 84 ns of ownership latency at full rate. A mesh stop whose ownership
latency is longer will see the port rate fall below one line per 4 pclk.
The workload run holds the ownership latency at 80 ns, which both depths cover. The latency run uses
4 x ``QUEUE_DEPTH`` - 12 ns, the upper edge (116 ns at 32 entries, 84 ns at 24).

Release queue and write channel
-------------------------------

The release queue holds 8 entries of ``{port, entry}`` (7 bits). Two pushes can land in one cycle, the release
arbiter's first and then the early release. The release arbiter grants only while the count register shows at
most three lines and the line-write arbiter only while it shows at most four, so the queue never holds more than
six lines (section Latency, subsection Release queue room). The head is popped when the skid count plus the read
in flight is below two.

Release at the grant (section Latency), which is not made, changes the queue and the release arbiter.

* The queue holds 4 x ``QUEUE_DEPTH`` = 96 entries of ``{port, entry}`` with the yield bit (8 bits). An entry
  commits once, and a yielded entry asks again only after its yield has been read, so no entry is in the queue
  twice and a push always finds a place. No arbiter checks room, and no push is refused. The pop rule and the write
  channel are unchanged.
* Up to three pushes land at one edge, at most one of each kind, in this order: the early release of the line
  accepted in that cycle, the late release, and the release arbiter's grant. The pushes of one edge never depend on
  each other, so any order keeps the order rule. The two kinds of line under the bound go first, the early release
  ahead because its slack is the smaller (W5 + W6 at most 7), and the release grant goes last.
* The release arbiter grants in a cycle only when the queue count register, which holds the count after the
  previous edge, shows at most one line (the count-of-one rule), so that its pushes do not add to the wait of lines
  under the bound.
* A release grant is registered at the edge that ends its cycle, and the same edge pushes the granted entry, behind
  that edge's early and late releases. The partition sees the grant in the next cycle and commits the entry at the
  edge after the push. A push one edge later would let two arbiter pushes land in one window of the sustained case.
* A port that the arbiter granted in the previous cycle takes part only with its chain request, and every other port
  only with ``rel_*``, in one round robin over the four ports (section Latency, subsection Release at the grant).
* The top counts the consecutive edges after which the queue holds two lines or more (the busy count). The count
  restarts at every edge after which the queue holds at most one line, and the fabric reset clears it. When it
  reaches ``RELEASE_WAIT``, a parameter of ``pwo_release``, it holds there, and the arbiter grants at any count, in
  round-robin order, until the queue holds at most one line again. The count is ``$clog2(RELEASE_WAIT + 1)``
  bits wide, 11 bits for 1,024 and 12 for 2,048, so that it can reach the parameter at every allowed depth.

The busy count keeps requests from waiting without limit while other pushes hold the queue at two lines or more
(*Honiara-PWO design review*, finding R1). A request is granted at the fourth chance at the latest, because at most
three other ports go first in the round robin. A chance comes at least once in every ``RELEASE_WAIT`` + 1 cycles, so
every request is granted within 4 x (``RELEASE_WAIT`` + 1) cycles. A request with k - 1 requests of its port ahead
of it is granted within 4k x (``RELEASE_WAIT`` + 1) cycles.

``RELEASE_WAIT`` must exceed the longest run of busy edges that sustained traffic gives with ``fab_wr_ready`` high,
so that no grant at a higher count lands in the windows of the sustained case (section Latency, subsection Release
at the grant). Take a run of n edges after an edge at which the queue held at most one line. The queue pops a line
at each of them, so it must receive at least n + 1 lines. The release arbiter pushes only at the first edge, and
every other push is the early or late release of a line of its own. Such a line either held an entry when the run
began, at most 4 x ``QUEUE_DEPTH`` lines, or was allocated during it. In sustained traffic each port completes at
most one line per 4 pclk, so the four ports allocate at most 8n/9 + 4 lines in n fclk. Then

  n + 1 <= 4 x QUEUE_DEPTH + 8n/9 + 5, so n <= 9 x (4 x QUEUE_DEPTH + 4),

which is 900 edges at 24 entries. ``RELEASE_WAIT`` = 1,024 covers ``QUEUE_DEPTH`` up to 27, and 28 to 32 entries
need 2,048. A run of ``RELEASE_WAIT`` busy edges thus means that ``fab_wr_ready`` has been low or that the ports
have offered more lines than the write channel takes. The lines that wait behind the arbiter's pushes in that state
are outside the bound in any case. In sustained traffic a request is granted within 4 x 901 = 3,604 cycles, or
3,604k with k - 1 requests of its port ahead of it, and its line has at most two lines ahead of it, the early and
late releases of its own edge.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 20 26

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - sinks
   * - ``fclk``
     - top pin, east edge
     - 889 ps
     - 25 / 10 ps
     - top flops, macros, partitions' fclk side
   * - ``pclk0`` to ``pclk3``
     - top pins, west edge, beside their port
     - 1.0 ns
     - 30 / 10 ps
     - partition ingress and FIFO write side, the top's port reset synchronisers
   * - ``cfg_clk``
     - fclk divided by two in ``pwo_clocks``
     - 1.778 ns
     - 50 / 10 ps
     - ``pwo_cfg``
   * - ``scan_clk``
     - top pin, south edge
     - 10 ns
     - 200 / 10 ps
     - every scan flop in shift

The pclks are asynchronous to fclk and to each other. cfg_clk and fclk are one family, and the paths between them
are timed. The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` selects ``scan_clk`` at a
``pwo_clock_mux`` in front of each root (fclk, each pclk and cfg_clk). All muxes are at the top, so a partition
has only its ``fclk`` and ``pclk`` pins.

Domain crossings are few. pclk to fclk goes only through the asynchronous FIFO, the flush handshake and the
malformed-TLP toggle. The port enable and the fabric reset go from fclk to pclk through ``pwo_sync``.

Insertion delay and skew
------------------------

The requirements give 600 ps of insertion delay at the partition flops from the top pins and 420 ps for cfg_clk
at the top flops. We split it between the levels as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 18 18

   * - clock
     - top tree to partition pin
     - partition internal tree
     - sum
     - spare
   * - fclk
     - at most 330 ps
     - at most 250 ps
     - 580 ps
     - 20 ps
   * - pclk
     - at most 100 ps
     - at most 250 ps
     - 350 ps
     - 250 ps

* The top's own fclk flops are balanced to the partitions' fclk flops (about 580 ps).
* The top's pclkN registers are that port's reset synchronisers, placed beside the partition. They are
  balanced within 30 ps of the partition's port registers (about 350 ps). Sign-off counts the top's port budgets
  from the mean arrival at the top's own registers and leaves hardened blocks out. Without this balance every
  port input would miss hold by about 220 ps at the top (review finding B1).
* cfg_clk reaches the top flops at no more than 420 ps. The divider register is clocked about 200 ps ahead of
  the cfg_clk leaves, at about 220 ps.

The skew target is 80 ps within a level for each domain and 100 ps across the hierarchy. Each level holds its own
flops within 80 ps. The remaining 20 ps is given to the top, which must deliver fclk to the four partition pins
within 20 ps of each other and keep its own fclk flops within 20 ps of the partitions' mean, using the clock
latency of the partition's Liberty view. Skew is measured over flops. The macro offset below is reported beside
it.

Macro clock offset
------------------

The macros' clock pins are clocked ahead of the flops that feed them. Without this, hold at the fast corner would
need delay cells on about 800 timed macro inputs (64 data, 14 address and 2 enable pins on each of the ten macros,
with the write mask tied high). The offset must cover:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - term
     - low
     - high
   * - macro hold requirement
     - 50 ps
     - 50 ps
   * - 10% derate on the typical-only macro (of 50 ps)
     - 5 ps
     - 5 ps
   * - hold uncertainty
     - 10 ps
     - 10 ps
   * - 5% OCV on the unshared tree, macro branch plus flop branch (about 300 + 400 ps to 500 + 600 ps)
     - 35 ps
     - 55 ps
   * - total
     - 100 ps
     - 120 ps

The unshared tree lengths are estimates, because the macro branch leaves the flops' branch near the top's fclk
root. We take no credit for the feeding flop's clock-to-output, which stays as margin. The same offset gives time
to the read path. With the macro clocked 110 ps early:

* A write into a macro has 889 - 25 - 55 - 110 = 699 ps from the feeding flop's clock for its clock-to-output,
  the write mux and the route (setup of 50 ps with the 10% derate).
* A read has 889 - 25 - 240 + 110 = 734 ps after the macro's derated 240 ps clock-to-output to reach the
  write-channel registers.

Both are estimates on the typical-only Liberty.

cfg_clk and axil_phase
----------------------

The AXI4-Lite master runs on fclk and uses ``axil_phase`` to find the cfg_clk edges. ``axil_phase`` is high in
the fclk cycle that ends at a cfg_clk rising edge, and is the divider register's inverted output. It is launched
from the divider register, not from an fclk flop balanced to the partitions, and that register is listed as a
timing offset with this reason.

The output budget is 700 ps against cfg_clk's mean arrival (at most 420 ps), and the master samples the pin at
every fclk edge. The pin must therefore settle within 420 + 889 - 700 - 25 = 584 ps of the fclk pin's edge, and
must not change before 420 + 10 = 430 ps. From the divider's clock at about 220 ps the path (clock-to-output,
route and output buffer) must lie between 210 and 364 ps. From an fclk flop at 580 ps the slack would have been
about -130 ps (review finding B2). These figures are estimates until the first clock tree. A short path gets delay
cells on this single output.

Port budgets
============

The budgets at the top pins come from the requirements and count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - ports
     - clock
     - input delay
     - output delay
   * - ``portN_*``
     - pclkN
     - 450 ps
     - 500 ps (``portN_ready``)
   * - ``fab_*``
     - fclk
     - 490 ps
     - 445 ps
   * - ``axil_*``
     - cfg_clk
     - 700 ps
     - 700 ps

The partition's budgets are split from these. Port inputs pass through the top only as wire and buffers, and
every east-side signal runs from a flop on one side of the boundary to a flop on the other. The top's shares are
our estimates:

* 30 ps for the route from a top port pin to the partition pin beside it,
* 70 ps for a top flop's clock-to-output,
* 130 ps for a route across the channel to the partition's east pins,
* 400 ps for the write mux and the route along the macro column, to which the macro's derated setup (55 ps) and
  the clock offset (110 ps) are added.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - partition ports
     - top share
     - partition budget
     - left inside the partition
   * - ``port_*`` inputs (pclk)
     - 450 + 30
     - input delay 480 ps
     - 1000 - 480 - 30 = 490 ps
   * - ``port_ready`` (pclk)
     - 500 + 30
     - output delay 530 ps
     - 1000 - 530 - 30 = 440 ps
   * - ``pclk_rst_n``, ``pclk_fifo_rst_n``
     - 70 + 30
     - input delay 100 ps
     - 1000 - 100 - 30 = 870 ps
   * - fclk inputs from top flops
     - 70 + 130
     - input delay 200 ps
     - 889 - 200 - 25 = 664 ps
   * - ``line_``, ``rfo_``, ``rel_``, ``sts_`` outputs
     - 400 + 55 + 110
     - output delay 565 ps
     - 889 - 565 - 25 = 299 ps

The partition's outputs come straight from flops, so its 299 ps holds a clock-to-output and the drive to the pin.
Its port inputs go straight to the P1 registers. In functional timing a scan port gets half its domain's period
plus 150 ps for the route to the top pins. Only the hold checks of the scan inputs are timed in ``func`` (section
Scan and clock gating). These splits are what the constraints carry. They are not measured.

Resets
======

Each domain has its own active-low reset pin, and each pin enters a ``pwo_reset_sync`` in ``pwo_clocks``. It
asserts at once and releases after two edges of its clock. No logic uses its output directly. In every receiving
domain the output first passes two ordinary flops (``pwo_sync``, the capture flops), which assert and release on
that domain's clock, and only their output resets logic. ASAP7's scan flops have no asynchronous reset, so the
``pwo_reset_sync`` flops are the only flops outside the scan chains. Clocks run during reset, except that cfg_clk
stops low while the fabric reset holds the divider.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - pin
     - ``pwo_reset_sync`` on
     - synchronous reset
     - resets
   * - ``fclk_rst_n``
     - fclk
     - ``fclk_rst_sync_n``, after two capture flops and three delay flops in ``pwo_clocks``, and each
       partition's copy of the third delay flop on its ``fclk_rst_n``
     - the fclk control flops of the top and the partitions, and the divider. Each partition also takes
       ``fclk_rst_sync_n`` on ``pclk_fifo_rst_n`` into its own pclk capture flops.
   * - ``pclkN_rst_n`` and ``fclk_rst_n``, combined before the synchroniser
     - pclkN
     - two capture flops on pclk in partition N
     - ``portN_ready``, then partition N's pclk side except the FIFO write pointer
   * - ``fclk_rst_sync_n`` on ``pclk_fifo_rst_n``
     - none
     - two capture flops on pclk in partition N
     - ``portN_ready``, then partition N's pclk side with the FIFO write pointer and the malformed toggle
   * - ``cfg_rst_n``
     - cfg_clk
     - ``cfg_rst_sync_n``, after two capture flops in ``pwo_clocks``
     - the AXI4-Lite readies, then the rest of ``pwo_cfg``

Flops that hold data or order have no reset. Each is read only while a flop that the reset clears marks it as
written:

* in the partition, the FIFO slots, the line buffers, the queue's entry fields and stage registers, the fields of
  ``rfo_*`` and ``rel_*``, the tracker's new-entry stage, held entry numbers and dependency rows, and the age rows
  (section Age order),
* in the top, the data of the release queue, its skid entries and output register, of the RFO skid and
  output register, and of the grant routing, each behind its valid or count register.

The fabric reset delay flops in ``pwo_clocks`` and their copies carry the reset and have none of their own, so
after power-up ``fclk_rst_sync_n`` can pulse low for up to three edges before the pin's reset arrives.

Every ready output is a register of its own (``portN_ready``, ``axil_awready``, ``axil_wready`` and
``axil_arready``). It is cleared at the first edge at which the synchronous reset is seen, and the logic behind
it is reset one edge later through a register that follows the same reset. A transfer can still complete at the
edge that clears ready, and it is then taken by logic that is not yet in reset. No transfer completes at a later
edge. RTL assertions check that each ready register is low at every edge at which the logic behind it is in
reset, and that the FIFO write pointer is never written while its reset is applied.

The path from each raw reset pin through its ``pwo_reset_sync`` (the flops' preset or clear arc) and the scan
bypass to the D pin of each first capture flop is bounded as a whole to one fclk period (889 ps) less the flop's
setup. The top's constraints set the bound and turn on the timer's preset and clear arcs, without which it would
end at the synchronisers. At the top the partitions' part of a pclk reset is timed through their views, and
flat timing times the whole path. That is less than a pclk or cfg_clk period, so the first capture flop takes an
asserted reset at the first or the second edge of its clock after the pin falls. All edge counts in *Ports and
registers*, section Resets in traffic, follow from this.

The fclk logic must enter reset only after every ``portN_ready`` has fallen, so that no fclk state is reset while
a port can still take a beat. ``portN_ready`` is cleared at the third or fourth pclk edge after the pin, at most
4 pclk (4.0 ns) later. On fclk the first capture flop can take the pin at an edge that follows it at once. With
two capture flops and *k* delay flops, the fclk logic sees the reset at edge *k* + 3, which is at least *k* + 2
fclk periods after the pin. The smallest such time above 4.0 ns is 5 fclk (4.44 ns), so ``pwo_clocks`` has three
delay flops. The 0.44 ns left covers the clock-to-output of the ready register.

The last delay flop has five copies. ``fclk_rst_sync_n`` resets the top's own fclk logic, and each partition takes
its ``fclk_rst_n`` from a copy of its own (``u_clocks/g_port_fclk_rst[N].u_stage``), placed just north of that pin.
The partition's synchronous reset reaches several thousand flops and asks about 300 ps of setup at the pin, which
one register 300 um away could not meet for all four partitions. Every copy loads from the second delay flop at
the same edge, so every fclk flop still enters and leaves reset at the same edge and the edge counts above hold.

In ``scan_mode`` each ``pwo_reset_sync`` passes its pin. The capture and delay flops are scan flops, so in shift
the tester loads them, and in capture they carry the pins to the logic after the same number of ``scan_clk``
edges as in functional mode.

Port reset
----------

``pclkN_rst_n`` alone resets port N's pclk side and leaves the other ports, the top and the settings alone. It
holds the FIFO write pointer. The register that resets the pclk logic is also the flush request, and it crosses
to fclk through a ``pwo_sync``. While the fclk side sees the request, it sets the read pointer to the synchronised
write pointer in every cycle and drops the TLP state. Lines already complete stay queued, and the line being
assembled is dropped with ``be = 0``. A flag ``flush_busy`` returns the flush to the pclk side and keeps
``port_ready`` low until the flush has ended.

``beat_write`` is gated by the pclk logic reset, so the last beat reaches the FIFO at the edge at which the
request falls. Its pointer crosses to fclk no later than the request, and the first cycle of flush already copies
the final write pointer.

The minimum length is 4 pclk, and the return of the flush sets it. ``flush_busy`` is held high while the pclk
logic is in reset and takes its first sample of ``flush`` one pclk after the request rises. ``flush`` must be
high by then, or ready could rise for a cycle in the middle of the flush and a beat would be discarded. The flush
register is set at most 4 fclk (3.56 ns) after the request falls, and its value reaches the pclk synchroniser
within one more fclk period, 4.44 ns in all. The request must therefore stay low for 4 pclk. It stays low for the
pin's length rounded down to whole pclk, plus one, because the capture flop may take the fall one edge late
while the reset synchroniser releases after its usual two edges. A 3 pclk pin gives this, and the specified
4 pclk leaves one pclk of margin.

The malformed-TLP toggle is not returned to zero by a port reset, because that would show a false toggle on the
fclk side. A port reset alone therefore leaves the status registers unchanged.

Fabric reset
------------

``fclk_rst_n`` clears every queue, flushes every FIFO and clears the partitions' status, and it asserts the
port resets of all four ports. It is asserted only together with the mesh stop's reset, so no request or grant is
outstanding across it. The divider is held, so cfg_clk stops low and ``axil_phase`` stays high for the length of
the reset. The registers keep their values unless ``cfg_rst_n`` is asserted too.

Each partition takes ``fclk_rst_sync_n`` into its own pclk capture flops, which reset the FIFO write pointer and
the malformed toggle. The write pointer is therefore reset only after the read side is in reset, so its jump to
zero is never read as data. The pclk logic stays in reset until the write pointer has been released, and the
flush that follows the reset copies the final pointer.

The minimum length is 16 fclk (14.2 ns). The order of the fclk reset after every ``portN_ready`` holds for a pulse
of any length. The length is set by the malformed toggle, whose return to zero must reach the fclk side before
that side leaves reset, or it would be taken as an event. ``fclk_rst_sync_n`` falls at most 6 fclk (5.33 ns)
after the pin. The toggle is reset at most 5.89 ns later, which is the crossing bound, one pclk to the first
capture edge and four more pclk edges. Its new value needs one more crossing bound (889 ps) to reach the fclk
synchroniser. That synchroniser takes its first sample 7 fclk (6.22 ns) after the pin rises at the earliest. The
pin must therefore stay low for 5.33 + 5.89 + 0.89 - 6.22 = 5.89 ns, which is 7 fclk. The specified 16 fclk is
more than twice that and also covers a mesh stop whose reset is a few cycles longer.

Configuration reset
-------------------

``cfg_rst_n`` returns the registers to their defaults (ports enabled, no strict ordering, timeout off) and drops
an AXI4-Lite transfer in progress. It touches no traffic and no status bit. It is the AXI4-Lite interface's
reset, so the master must be reset with it.

The minimum length is 4 cfg_clk (8 fclk). The capture flops see a pulse of any length, because the reset
synchroniser holds its output low for two cfg_clk edges after the pin rises. The specified length is twice those
two edges. The settings reach the partitions through one top register and, for the enable, two pclk flops, which
need no reset length because they follow the registers.

While a fabric reset holds the divider, cfg_clk does not run and a configuration reset makes no progress. It
completes after cfg_clk restarts, because the reset synchroniser's output stays low until two cfg_clk edges after
the pin rises, however early the pin rose. For the same reason the AXI4-Lite readies keep their value through a
fabric reset, and after power-up they are unknown until the third cfg_clk edge after the divider first runs.

Power-up
--------

At power-up every flop is unknown, and the configuration registers and the pclk sides depend on each other
through the port enable. All resets are asserted together, and ``fclk_rst_n`` is released first after its
minimum length. cfg_clk restarts with the divider at about the seventh fclk edge after that, and the configuration
reset then needs its own four cfg_clk edges before the registers hold their defaults and the enable crosses to
every port. ``cfg_rst_n`` and every ``pclkN_rst_n`` are therefore released at least 24 fclk (21.3 ns) after
``fclk_rst_n``. The four-state reset simulation (``make check-reset-x``) follows this sequence. With 12 fclk the
AXI4-Lite readies and the port readies were still unknown after release, and 16 fclk was the shortest spacing that
passed, so 24 fclk leaves half that again.

Floorplan
=========

Partition
---------

The partition is a 2:1 rectangle, about 120 um east to west by 60 um north to south. We estimate 4,000 um2 of
synthesized cells, two thirds of it in about 6,500 scan flops, and at the starting utilization of 56% that needs
4,000 / 0.56 = 7,140 um2. A 2:1 outline of that area is 119.5 by 59.8 um. The frozen outline, 123.984 by 63.180 um,
is derived in section RTL freeze and outlines.

* The pclk ingress and the FIFO storage take the west third.
* FIFO read and line assembly take the middle, with the queue and tracker beside them.
* The line buffers stand against the east edge, behind their pins.
* During global placement the write queue is held in the north half and the tracker in the south half of the
  columns from x = 34 to 100 um. When the tracker still read every entry's address and age row, the two units
  left free spread east to west, so about 1,750 nets crossed the core's 61 um midline on the two horizontal
  layers. In the bands the nets between them, now about 300, run north to south on M3 and M5.

The east edge carries 676 signal pins: 584 on the line bus, 72 on the RFO channel, 7 on the grant and 13 on the
release interface. On M4 (48 nm pitch) the 60 um edge has 1,250 tracks, one pin every 1.85 tracks. The pin plan is
checked at the first floorplan. Port pins are on the west edge, settings and status on the north and south edges.
The partition routes on M1 to M5 and brings its supplies out on M5.

Top
---

::

   west                                                                   east
   +---------------------------------------------------------------------------+
   |  +--------------+                                                         |
   |  | u_port0   R0 |==>  write mux   [u_data0]  [u_meta_addr]  fab_wr_* regs |
   |  +--------------+     slices,     [u_data1]                 in bit order  |
   |     12 um             each next   [u_data2]  [u_meta_be]                  |
   |  +--------------+     to its      [u_data3]                 fab_req_*,    |
   |  | u_port1   R0 |==>  macro       [u_data4]                 fab_gnt_*     |
   |  +--------------+                 [u_data5]                 registers     |
   |  +--------------+                 [u_data6]                               |
   |  | u_port2   R0 |==>              [u_data7]                               |
   |  +--------------+                                                         |
   |  +--------------+                 line-write, RFO, release arbiters       |
   |  | u_port3   R0 |==>              release queue      pwo_cfg, pwo_clocks   |
   |  +--------------+                                                         |
   |                    axil_*, resets, scan_en, scan_clk, u_port3's scan_*, |
   |                    the top's own scan_* (south)                           |
   +---------------------------------------------------------------------------+

The top is 1.6:1, taller than wide. The four partitions stand in a column on the west edge in port order, north
to south, each behind its own port pins and its pclk pin, with 12 um channels. A partition's scan pins lie along
its south edge, so the top's ``scan_in`` and ``scan_out`` bits of u_port0 to u_port2 stand on the west edge in the
channel below their partition, and those of u_port3 on the south edge under its own pins. The column needs
4 x 60 + 3 x 12 = 276 um of height. The 576-bit line buses (2,304 wires) run east into a write mux that is split by
byte slice, each slice placed beside its data macro. The eight data macros (8.36 by 33.6 um each) stand in one
column in bit order, 8 x 33.6 = 269 um of height, with their pins facing west. The two entry macros stand in a
second column to the east. Each slice's read data then runs straight east over the macros on M6 to the
write-channel registers, which sit along the east edge in the same bit order as the ``fab_wr_data`` pins. A
single column of all ten macros would need 336 um, and a row of the eight data macros would fill 67 of the
roughly 70 um east of the partitions.

A height of 303 um holds the partition column with 27 um to spare, and at 1.6:1 the width is 190 um, which leaves
70 um east of the partitions for the channel, the write mux, both macro columns and the east registers. The top
routes on M1 to M7, over the partitions on M6 and M7. M8 and M9 carry only power.

The utilization of this outline is above the starting figure of 52%, counted with the partitions as macros:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - content
     - area
     - share of 190 x 303 um
   * - four partitions, 120 x 60 um each
     - 28,800 um2
     - 50.0%
   * - ten macros, 8.36 x 33.6 um each
     - 2,809 um2
     - 4.9%
   * - top cells, 12,500 at the partition's 0.16 um2 per cell (estimate)
     - 2,000 um2
     - 3.5%
   * - total
     - 33,609 um2
     - 58.4%

At 52% the same content needs 64,600 um2, about 201 by 322 um. The frozen outline, 209.196 by 333.720 um, comes
from the synthesized areas and is derived in section RTL freeze and outlines.

RTL freeze and outlines
-----------------------

The RTL was frozen at commit 65a702e, after the second review's changes (``QUEUE_DEPTH`` 24). From then on an RTL
change needs a reason from a report, a review or a failing test. The outlines below follow from the starting
utilizations and the cell areas of that RTL. Each level's configuration gives them to the floorplan stage
(``CORE_WIDTH``, ``CORE_HEIGHT``), so they stay fixed when a later netlist maps to another area. Cell areas are
taken after scan insertion, because those are the cells that are placed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``pwo_port``
     - ``honiara_pwo``
   * - synthesized cells, own
     - 25,979
     - 9,430
   * - synthesized cell area, own
     - 3,698.6 um2
     - 1,280.8 um2
   * - cell area after scan insertion, own
     - 4,153.3 um2
     - 1,509.4 um2
   * - hard blocks counted as macros
     - none
     - 4 x 7,833.3 + 10 x 280.9 = 34,142.2 um2
   * - core area at the starting utilization
     - 4,153.3 / 0.56 = 7,416.6 um2
     - 35,651.6 / 0.52 = 68,560.8 um2
   * - aspect
     - 2:1, wide
     - 1.6:1, tall
   * - exact outline, width x height
     - 121.79 x 60.90 um
     - 207.00 x 331.21 um
   * - core, snapped to sites and row pairs
     - 121.824 x 61.020 um (7,433.7 um2, 55.9%)
     - 207.036 x 331.560 um (68,644.9 um2, 51.9%)
   * - die, with a 1.08 um margin
     - 123.984 x 63.180 um, 7,833.3 um2
     - 209.196 x 333.720 um, 69,812.0 um2

The width snaps up to the 0.054 um site and the height to an even number of 0.27 um rows, so the rails of the
first and last rows match. At the top the four partitions stand in a column of 4 x 63.18 + 3 x 12 = 288.7 um,
which leaves 42.8 um of the core's height for the south edge's AXI4-Lite and scan logic. The channels between
partitions are 12 um, snapped down to the 48 nm pin grid (11.976 um) so that every partition's pins fall on
tracks.

Changes after the freeze
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - report that asked for it
   * - 6a78a9c
     - The assertions of the top's modules (``honiara_pwo``, ``pwo_release``, ``pwo_cfg``) wait for a clock edge
       that has seen the module's reset low. No logic changes.
     - Gate-level simulation of the partition's netlist inside the top's RTL, every run from every random start:
       ``Assertion failed in tb_honiara_pwo.dut.u_release.queue_bounded`` at time 0, before reset had acted.
   * - c9e3ffb
     - The top's ready invariant (no port ready while the fclk logic is in reset) starts when the first fclk
       reset of at least 8 edges ends. The reset delay register has no reset, so from a random start
       ``fclk_rst_sync_n`` can pulse low for up to three edges. The top's netlist is unchanged.
     - Gate-level simulation of the routed partition's netlist, 8 of 24 runs from the second random start:
       ``honiara_pwo.sv:630: Assertion failed`` 3 ns after power-up.
   * - 629bd3f
     - Each partition's ``fclk_rst_n`` comes from its own copy of the last fabric reset delay flop, placed beside
       the pin (``pwo_reset_stage``, four instances in ``pwo_clocks``). The edge counts are unchanged.
     - Sign-off timing of the routed top, func at SS: setup -159.2 ps from ``u_clocks/fclk_rst_delay_n[2]`` to
       ``u_port0/fclk_rst_n``, one register driving about 300 um through two large buffers (282 ps slew) into a
       pin that asks 291.5 ps of setup.
   * - b861eff
     - The partition's assertions (``pwo_ingress``, ``pwo_async_fifo``, ``pwo_line_asm``, ``pwo_write_queue``,
       ``pwo_commit_tracker``) wait for an edge that has seen their own domain's reset low. The FIFO's slot-count
       check waits for the end of the first pointer reset of at least 8 pclk edges. No logic changes, but the
       netlist maps to 26,308 cells.
     - Gate-level simulation of the routed top, every run from every start: ``pwo_ingress.sv:288`` fails before
       any reset has acted.
   * - 7d5f96f
     - The timeout rule is stated as the RTL counts it, and the reference model follows it. The RTL is
       unchanged.
     - The bench's grants case did not hold ``fab_req_ready`` low across a count, so the difference between the
       fabric's take and the top's arbiter's take was never run.
   * - 77994dc
     - The age order is held as one full row per entry in the tracker, and the new-entry stage's address and
       requester-ID comparators move to the queue (section Age order). The partition's ports behave the same,
       cycle for cycle. The netlist maps to 26,783 cells.
     - Detailed route of the partition at c1c5c3f: 3,141 of 3,405 markers in one 20 um square that held the loads
       of the age matrix's 552 nets.
   * - 0942ff3
     - The section Latency states why the bound from the grant can be met at the block's pins and not by the
       present release path in any order, and describes release at the grant, which is not made. The testbench
       gains the grant burst and prints what each late line waited for. The RTL is unchanged.
     - The testbench's misses of the bound from the grant, 71 lines in five runs of b6143d3 up to 43.56 ns after
       the grant, each behind older lines of its port in its release request (design review, finding O2).
   * - 640e758
     - The top's ``scan_in`` and ``scan_out`` bits of each partition stand beside it (see Top) instead of on the
       south edge east of the column. No logic changes.
     - Sign-off timing of the routed top at 755e922, func at SS: output setup -61.4 ps at ``scan_out[7]``, a
       431 ps partition arc and 190 ps of the top's buffers and wire from ``u_port0`` to the south edge.
   * - b6e70f4
     - Subsection Release at the grant is reworked: a late release at the cycle in which an entry takes its grant,
       room sent with each grant (``gnt_room``), and a release queue of 10 entries with three pushes per cycle.
       It is still not made, and the RTL is unchanged.
     - The review of the first form (design review, findings Q1 to Q9, four of them serious). The reworked form's
       own review found two serious faults, R1 and R2.
   * - 681ef8b
     - Subsection Release at the grant is reworked after its second review and is still not made. The release
       arbiter keeps its count-of-one rule but forces a request that has waited 1,024 fclk, at a count of up to six
       and with no line write in that cycle, so that no request starves. The queue stays at 10 entries with
       ``gnt_room`` taken from the count after the router's edge. A refused line is outside the bound from its
       grant, and the testbench finds it from ``gnt_room`` at the take. The sustained case counts grants from three
       edges before its window, and the flag is loaded from the state after the edge at the first offer as well.
       The RTL is unchanged.
     - The review of the reworked form (design review, section Review of the reworked release at the grant,
       findings R1 to R5, two of them serious). This form's own review found two serious faults, G1 and G2.
   * - 52af974
     - Subsection Release at the grant is reworked a fourth time and is still not made. A late release is never
       refused, because the release queue holds a reference to every entry of the block (96 entries of 8 bits).
       ``gnt_room``, refused lines, the room rules and the per-port wait counts go. The pushes of one edge enter as
       early release, late release, release grant. The release arbiter keeps its count-of-one rule and grants at any
       count once the queue has held two lines or more for ``RELEASE_WAIT`` edges, one busy count that restarts at
       every edge with at most one line. ``RELEASE_WAIT`` follows from ``QUEUE_DEPTH``. Sections The bound, Rate,
       Yields, Release queue and write channel and Checks give the premise after a stall, the rate of strictly
       ordered streams, the yield write's latest edge under load and the bench cases of the new rules. The RTL is
       unchanged.
     - The review of the third form (design review, section Review of release at the grant with a wait limit,
       findings G1 to G8, two of them serious). This form's own review found one serious fault, H1, a strictly
       ordered stream that falls below the port rate.
   * - d56f027
     - Both levels' ``func`` constraints drop setup from the scan inputs and keep their hold (section Scan and
       clock gating), and ``make check-scan-func`` shows that each scan input reaches only SI pins whose SE is held
       at 0. No logic changes.
     - Sign-off timing of the routed top at ce5c056, func at SS: -28.1 ps on 11 endpoints, each a partition's fclk
       scan input through the shift hold cells of both levels. Flat timing of the same databases: -78.6 ps at
       ``scan_in[19]`` into ``u_port2``.
   * - d3add70
     - Subsection Release at the grant is reworked a fifth time and is still not made. Each port offers a second
       release request (``chain_valid``, ``chain_entry``) that the release arbiter may grant in the cycle after
       granting the port, and the entry on it moves to ``rel_*`` at the grant of ``rel_*``. Lines that wait for
       commits then take consecutive edges under the count-of-one rule, so a strictly ordered stream keeps one line
       per 4 pclk, and the bound of 2 pclk + 15 fclk is unchanged. The text states that a release grant is pushed
       at the edge that registers it, gives 10 fclk for a late release in sustained traffic and 15 fclk for the O2
       burst's ninth line under load, sizes the busy count from ``RELEASE_WAIT``, gives the yield write's latest
       edge per request, lists the rows of *Ports and registers* that the RTL change replaces or adds, and adds
       bench cases and assertions that fail when their rule is broken. The RTL is unchanged.
     - The review of the fourth form (design review, section Review of release at the grant with a release queue
       for every entry, findings H1 to H8, one of them serious). This form's own review found no serious fault
       (J1 to J4 minor, J5 a note).
   * - 48fe307
     - Subsection Release at the grant is corrected after the review of its fifth form and is still not made. Section
       Rate and the H1 case state that a line taking its grant in the cycle of the release grant of the line before
       it follows two edges later, and the case asks for a grant in the next cycle only for a line owned before
       that cycle. Subsection The bound gives 12 lines after a stall only for late releases and lines flagged while
       they wait, and W5 + W6 at most 7 for a line owned at its first offer. Subsection Checks adds a grants case
       that reaches the rule that the leader is a normal release, and states the G1 bursts as RO lines to distinct
       addresses with a grant at every edge. The planned change of the tracker model gains a second cut with three
       entries on port 0. The design of the fifth form and the RTL are unchanged.
     - The review of the fifth form (design review, section Review of release at the grant with a chain request,
       findings J1 to J5, four minor and a note).
   * - 89ca3af
     - ``pwo_ingress`` takes the length decrement at ten bits, so a length of 0 frames 1024 DW at every
       addr[3:2]. The tracker's ``hold_on_older_open_line`` compares the held entry number at integer width, so
       it holds at 32 entries. The top's func SDC times the synchronisers' preset and clear arcs, so the reset
       bound reaches the capture flops (section Resets).
     - A length-0 TLP at addr[3:2] = 0 was framed as 512 beats and at 1 to 3 as one, with bytes from inside it
       written; the assertion fired on every held entry at ``QUEUE_DEPTH`` 32; ``report_checks -from rst_n``
       found no path past the synchronisers.
   * - 2e49c04
     - The line-write, release and RFO arbiters compare the ports' positions as unsigned 2-bit values, so their
       order is round robin (subsection Arbiter order).
     - With three ports requesting, the signed compare granted two of them in turn and never the third, so the
       latency of a line owned at its last beat had no upper limit in bursts of one-beat TLPs.
   * - bf36e1c
     - ``pwo_release`` grants release requests only while the queue holds at most three lines, one below the line
       writes' four (subsection Release queue room). The queue's slot checks take a slot's distance from the read
       pointer at three bits, so slots past the wrap count as queued.
     - With three ports releasing at every edge, the release grants held the queue at five lines and no line was
       written, so a line owned at its last beat reached ``fab_wr_valid`` 54.0 ns after it; with the distance at
       four bits, ``no_double_release`` and ``write_after_read`` checked no slot past the wrap.
   * - d7054fc
     - The checks of ``pwo_write_queue``, ``pwo_commit_tracker``, ``pwo_line_asm``, ``pwo_release`` and the
       FIFO's read side start in the first reset of at least 8 edges. Their reset comes from the reset delay
       flops, which have no reset and can pulse it low for up to four edges after power-up.
     - Gate-level simulation of the routed top, every run from the second random start: ``pwo_write_queue.sv:307``
       (``!rfo_ready || rfo_valid``) fails in ``u_port3`` at 1.0 ns, with every reset pin low. The RTL from
       random starts failed in the same way in 12 of 64 runs of ``+test=power_up``.
   * - 2ca58f4
     - Every module's checks and their guards stand inside ```ifndef SYNTHESIS``, so an edit to a check leaves the
       netlists as they are. The netlists change once (partition 26,990 cells, top 9,416).
     - The guard edit of d7054fc drives no cell but remapped both netlists, because Yosys removed the guards'
       dead logic only after its first passes. That partition's first global route ended with 62 overflows,
       and its incremental route after repair did not finish.

Power
=====

The partition has M1 rails, M2 followpins and M5 straps, which are also its supply pins. The top uses the same low
layers, M6 and M7 straps joined to the partitions' M5, and an M8 and M9 mesh fed at a regular bump array that is
given to sign-off as the sources.

The static drop limit is 3% of the supply on each rail. A partition's drop adds to the top's at the place where it
is fed, so the limit is shared: 2.0% for the top and 1.0% for each partition. Each macro is taken as 3 mW, 30 mW
for all ten. The power of the cells comes from sign-off's power check on the final netlist with parasitics, using
the activity of the testbench's workload run. No power or drop figure has been measured yet.

Scan and clock gating
=====================

Every flop except the reset synchronisers is a scan flop, inserted after synthesis. Chains never mix clock
domains, so no lockup latches are needed. In shift every domain runs on scan_clk, but through its own root and
tree. Each chain holds a few hundred to about a thousand flops.

.. list-table::
   :header-rows: 1
   :widths: 22 22 24 32

   * - level
     - chains
     - domain
     - flops per chain (estimate)
   * - partition
     - ``scan_in[2:0]``
     - pclk
     - about 670 (FIFO array and input registers, 2,008 in all at the first placement)
   * - partition
     - ``scan_in[7:3]``
     - fclk
     - about 800 (about 4,000 in all at 24 entries)
   * - top, partition N
     - ``scan_in[8N+7:8N]``
     - as the partition
     - as the partition
   * - top
     - ``scan_in[34:32]``
     - fclk
     - about 800 (write channel and skid registers, arbiters)
   * - top
     - ``scan_in[35]``
     - cfg_clk
     - about 200 (registers and AXI4-Lite state)

The pclk side was first given two chains. The first placement counted 2,008 pclk flops, which two chains of
at most 1,000 cannot hold, so the pclk side has three chains and the fclk side five. The top has 36 chains. Each partition's chains come out to their own top ports, so a partition's chain numbers
stay the same inside the top. The top's pclk registers are only reset synchronisers and form no chain.
``scan_out`` is tied low in the RTL and connected when the chains are stitched.

Clock gates are placed in the RTL through ``pwo_clock_gate`` on every register group with a common enable (FIFO
entries, line buffers, queue entries, matrix rows and output registers). ``scan_en`` drives their test enable.

In ``func`` the constraints hold ``scan_en`` at 0, so no scan flop selects its SI pin. The kit's scan flops still
carry an SI setup check without a condition on SE, and OpenSTA times it whatever SE is. Both levels' ``func``
constraints therefore drop setup from the scan inputs and keep their hold checks. The drop stands because every
endpoint that a scan input reaches is an SI pin whose SE the mode holds at 0, which ``make check-scan-func``
shows on the partition's netlist alone and on the top's with both netlists. The partition's view is written with
those setup arcs, which the top times in ``shift``.

With ``scan_mode`` high and ``scan_en`` low every flop runs on ``scan_clk``, and every reset reaches the logic
through its capture flops without the reset synchroniser. cfg_clk is then ``scan_clk`` itself, while the divider
still toggles at every ``scan_clk`` rising edge, so ``axil_phase`` changes at every edge and no longer marks the
cfg_clk edges. The AXI4-Lite port works as in functional mode, with its master sampling and driving at every
``scan_clk`` rising edge. Its readies fall and rise at the third ``scan_clk`` edge after ``cfg_rst_n`` falls or
rises. The divider is held from the sixth ``scan_clk`` edge after ``fclk_rst_n`` falls, and ``axil_phase``
toggles again from the sixth edge after it rises. The
testbench's settings run checks this with ``scan_clk`` at 10 ns and returns to functional mode through a reset of
every domain.

Verification
============

The specification and a reference model come before the RTL. The reference model (``pwo_ref_pkg``) and the
self-checking top-level testbench (``tb_honiara_pwo``) are written from this specification by an engineer other
than the RTL's author. The model predicts, for every port, which lines reach the fabric, with which data and byte
enables, and in which order they may appear. The testbench checks every ``fab_wr`` line against it.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - run
     - traffic and checks
     - review findings
   * - ``+test=workload``
     - all four ports at full rate with an ownership latency of 80 ns, inside the covered 116 ns, and
       ``FIGURE pclk_per_line``. Its activity gives the power figure.
     - O1, L5, A6
   * - ``+test=mixed``
     - RO, IDO and requester mixes, the same line from one port and from two, long unaligned TLPs, ownership
       latencies of 2 to 150 fclk, then ordered streams and same-line chains with latencies up to 300 fclk, and on
       every port a younger line that reuses a lower entry and waits only for an older line in a higher entry
       (2 fclk between the two writes, and no release at another commit)
     - A4, A5
   * - ``+test=backpressure``
     - ``fab_wr_ready`` and ``fab_req_ready`` toggling every cycle at full rate, then random, then
       ``fab_wr_ready`` held low for 400 fclk and high in 12% of cycles while every port sends short relaxed
       TLPs that reuse entries, so early-released entries wait in a full release queue
     - O1, R2
   * - ``+test=grants``
     - repeated grants and stray grants on an idle port, a grant delayed past its timeout on every port
       (``sts_timeout`` set, no second request, the late grant taken, traffic resuming), two ports with crossed
       strict lines granted crosswise and a port whose line another agent waits for (yields 1,032 to 1,034 fclk
       after the blocking grant, then every line written once in order), and same-line pairs and chains of
       three granted youngest first, and ``fab_req_ready`` held low across two timeout counts on each port in
       turn and on all four at once (the port whose request is on the pins times out, ports whose requests are
       still in a partition do not, and every line is then written in order)
     - L1, L4, R1, R3, R4, A1, A5
   * - ``+test=settings``
     - the register map and reset values, every byte strobe alone and together on every register, unused bits,
       an unmapped address, malformed TLPs on every port, settings changed under traffic, ``enable`` cleared in
       the middle of a paced TLP on every port (the TLP completes, then ``portN_ready`` stays low), then scan mode
       with register accesses on ``scan_clk``, and on every port a TLP of length 0 (1024 DW) at each addr[3:2],
       with and without a beat inside it that carries sop and a one-beat header, and TLPs of 129 and 1023 DW,
       each followed at once by good TLPs that must all be written, with ``sts_malformed`` set after each
     -
   * - ``+test=resets_port``
     - port resets at random phases in mixed traffic with grants held past the reset, minimum-length port
       resets that start at successive points of one beat's crossing, and on every port a reset that cuts the
       line in the second line buffer while the write channel is held, with the ready edge counts of section
       Resets
     - L1, L2, L3, R5
   * - ``+test=resets_fclk``
     - fabric resets in traffic with the fabric model restarted, settings kept, and a read held through the reset
       as the first access after it
     - L2
   * - ``+test=resets_cfg``
     - configuration resets in traffic, minimum-length resets at successive points of a setting's crossing
     - L2
   * - ``+test=resets_together``
     - every reset at its minimum length at once, from random traffic and across a crossing
     - L2, L3, R5
   * - ``+test=latency``
     - the queue depth (``FIGURE queue_depth``), the O2 burst, 24 written RO lines of port 2 granted youngest
       first on consecutive edges, alone and while every other port releases a strictly ordered run of 24 lines
       (four starts), every line judged from its grant checked against the 51 and 99 fclk of subsection Owned
       after the last beat (``FIGURE grant_burst_fclk``, ``FIGURE grant_burst_others_fclk``), a line owned at its
       last beat while the other ports send bursts of one-beat TLPs, in six rounds with random ports, lengths of
       10 to 18 and starts 14 to 28 pclk before the last beat and in twelve rounds in which the three other ports
       start 18 TLPs each 0 to 2 pclk before it, its W5 + W6 checked against the 4 fclk of subsection Owned at the
       last beat (``FIGURE burst_waits_fclk``, ``FIGURE burst_latency_ns``), the sustained case of subsection
       Release queue room with the TLP on each port in turn and 5 and 7 idle pclk before each last beat, every
       line of it checked against the bound (``FIGURE queue_stop_latency_ns``,
       ``FIGURE queue_stop_waits_fclk``, also alone as ``+test=queue_stop``), a single-port
       strictly ordered stream with grants out of order, the unloaded latency on every port
       (``FIGURE unloaded_latency_ns``, at most 7.22 ns), a
       strictly ordered run of 24 lines on every port granted youngest first (``FIGURE chain_fclk_per_line``,
       at most 2), the line-write rotation of a four-port burst, the release flag held from the first offer of a
       line that its grant reaches on the line bus while another port's early releases stop the line writes (at
       least eight of them written ahead), and full rate at the covered ownership latency
       of 4 x ``QUEUE_DEPTH`` - 12 ns (``FIGURE edge_pclk_per_line``, at most 4.0)
     - O2, O3, O5, L5
   * - ``+test=power_up``
     - power-up at the shortest spacing of section Power-up, every reset pin pulsed high and then low at time 0,
       ``fclk_rst_n`` released after 16 fclk and the other resets 24 fclk later, then one TLP from each port
     - L2

Every run checks that no beat or AXI4-Lite handshake completes after the edge at which its ready must have
fallen behind a reset, that no tag is reused while it is outstanding, that no entry requests a line while an
older request of its port for that line is ungranted, that no line is written without ownership, and the latency
bound for the lines whose traffic allows it. The fabric model keeps one holder per line, with each tag of the
block and each other agent a holder of its own. Every run prints its largest latency (``FIGURE max_latency_ns``) and fails if no
line fell under the latency check.

The arbiter order test (``make test-arbiter-order``) builds the line-write, release and RFO arbiters from the RTL
and from a netlist that Yosys synthesizes with the slang front end, as the flow does. With each set of three ports
and with all four requesting at every cycle, from reset and after every other set, it requires the order of
subsection Arbiter order at every edge. The same test fails on a copy whose arbiters compare the positions as
signed values.

The release queue's slot test (``make test-release-wrap``) runs ``pwo_release`` alone with its assertions compiled
in. It queues lines across the pointer wrap (read pointer 6 with three lines, and 4 with five), then pushes the
line in slot 0 again or writes its macro words, and requires ``no_double_release`` or ``write_after_read`` to
fire, and neither to fire without the planted fault. The same test fails on a copy that takes the slot's distance
at four bits.

``make bench-assert`` runs these twelve runs with the RTL's assertions compiled in, and ``+test=same_line`` with
``QUEUE_DEPTH`` at 32 in a copy of ``pwo_port``, so that the assertions are also checked at the top of the allowed
depth. It sends on every port same-line pairs and chains of three, each grant 30 fclk after its request, alone
and behind 27 RO lines so that they take entries 27 to 31.

``+test=power_up`` is not among those runs, because sign-off takes at most twelve. ``make bench-power-up`` builds
the bench with the assertions and with every flop and memory at a random initial value, and runs it from 64
random start states. Every check must hold from the first edge, so no
check may start before the logic that it judges has been reset. The same test fails on a copy whose checks start
at the first edge that sees the reset low (``make test-power-up``).

The testbench takes sustained traffic as no port completing more than 8 lines in 32 pclk at the start of the count
and at the last beat, and for a line owned at its last beat also at its deadline. That admits short bursts above
one line per 4 pclk, so it is looser than the traffic that the bound needs. A line owned at its last beat fails
the run when it misses the bound, and a line counted from its grant is counted (``FIGURE grant_latency_misses``).

In zero-delay simulation the synchroniser resolves at its first edge, so a line owned at its last beat reaches
``fab_wr_valid`` exactly 6 + W5 + W6 fclk after the first fclk edge that follows its FIFO write, one pclk after the
beat. The testbench takes W5 + W6 from the pins in this way.

Beyond the testbench, sign-off runs the bench on the synthesized and the final netlists, and measures coverage
(from RTL freeze on) and the mutants that the bench catches. A mutant that survives is answered with a better
test. The project's own scripts run a scan shift simulation through every chain, a short four-state simulation in
Icarus in which no control output is unknown after reset, flat timing across the hierarchy, and the hold-fix area
by level, mode and corner against the 8% budget.

.. include:: protocol_models.rst

Estimates and measurements
==========================

Every figure in this specification is an estimate or a plan unless a run is named for it. None has been measured
yet. The figures that runs will give are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - source
   * - pclk cycles per line, the largest latency
     - testbench workload run and every other run
   * - cells per level
     - synthesis of each level, and sign-off's size check
   * - partition and top utilization, pin spacing
     - first floorplan and placement runs
   * - insertion delay, skew, macro offset
     - clock tree of each level, and sign-off's clock check
   * - setup and hold slack, port budgets
     - sign-off timing in both modes at both corners
   * - hold-fix area
     - the project's hold-fix report by level, mode and corner
   * - power and static drop
     - sign-off's power and drop checks on the workload activity

Macro timing rests on a typical-only Liberty view and stays an estimate even after sign-off.
