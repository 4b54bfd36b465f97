=====================
Ports and registers
=====================

This note gives what is seen at the pins of ``honiara_pwo`` and ``pwo_port`` and in the configuration registers,
and the outcome wherever two requests meet on one address or resource. The design and its derivations are in
*Honiara-PWO specification*.

A transfer on a valid/ready pair happens at a rising edge of its clock at which valid and ready are both high.
Valid is never withdrawn, and the fields it covers stay stable, until the transfer. All resets are active low.
Addresses are byte addresses, and a line address is bits [51:6].

Top ports
=========

Within each table the ports follow the order of the module header.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - port
     - dir
     - width
     - clock
     - function
   * - ``fclk``
     - in
     - 1
     -
     - fabric clock, 889 ps
   * - ``pclk0`` to ``pclk3``
     - in
     - 1
     -
     - port clocks, 1.0 ns within ±300 ppm, asynchronous to fclk and to each other
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 10 ns
   * - ``fclk_rst_n``
     - in
     - 1
     - async
     - fabric reset, also resets every port's pclk side
   * - ``pclk0_rst_n`` to ``pclk3_rst_n``
     - in
     - 1
     - async
     - port resets
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, also the AXI4-Lite reset
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable, and the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects scan_clk at every clock mux and bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 36
     - scan_clk
     - chain inputs, bits 8N+7 to 8N for partition N, 34 to 32 for the top's fclk chains, 35 for its cfg_clk chain
   * - ``scan_out``
     - out
     - 36
     - scan_clk
     - chain outputs in the same order, tied low in the RTL

Root ports
----------

The fields below are repeated for each port N from 0 to 3, on ``pclkN``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - function
   * - ``portN_valid``
     - in
     - 1
     - beat valid
   * - ``portN_ready``
     - out
     - 1
     - the block can take a beat
   * - ``portN_sop``
     - in
     - 1
     - first beat of a TLP, the header fields are read only with it
   * - ``portN_data``
     - in
     - 128
     - beat data, address aligned: byte lane k is byte (16-byte-aligned beat address + k)
   * - ``portN_addr``
     - in
     - [51:2]
     - address of the first DW
   * - ``portN_len``
     - in
     - 10
     - length in DW, 1 to 128 (512 bytes)
   * - ``portN_first_be``
     - in
     - 4
     - byte enables of the first DW
   * - ``portN_last_be``
     - in
     - 4
     - byte enables of the last DW, ignored when the length is 1
   * - ``portN_rid``
     - in
     - 16
     - requester ID
   * - ``portN_ro``
     - in
     - 1
     - relaxed ordering
   * - ``portN_ido``
     - in
     - 1
     - ID-based ordering

Fabric
------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - function
   * - ``fab_req_valid``
     - out
     - 1
     - read-for-ownership request
   * - ``fab_req_ready``
     - in
     - 1
     - the fabric takes the request
   * - ``fab_req_addr``
     - out
     - [51:6]
     - line address
   * - ``fab_req_tag``
     - out
     - 8
     - ``{generation, port[1:0], entry[4:0]}``
   * - ``fab_gnt_valid``
     - in
     - 1
     - ownership grant, at most one per cycle, with no ready
   * - ``fab_gnt_tag``
     - in
     - 8
     - tag of the request being granted
   * - ``fab_wr_valid``
     - out
     - 1
     - line write
   * - ``fab_wr_ready``
     - in
     - 1
     - the fabric takes the write
   * - ``fab_wr_addr``
     - out
     - [51:6]
     - line address
   * - ``fab_wr_data``
     - out
     - 512
     - byte k is byte (line address x 64 + k)
   * - ``fab_wr_be``
     - out
     - 64
     - byte enables, all clear for a line dropped by a port reset and for a yield
   * - ``fab_wr_rid``
     - out
     - 16
     - requester ID of the TLP
   * - ``fab_wr_ro``, ``fab_wr_ido``
     - out
     - 1 each
     - the TLP's attributes as received, whatever the strict settings

All fabric ports are on fclk.

AXI4-Lite
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - function
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - write address handshake
   * - ``axil_awaddr``
     - in
     - 12
     - write byte address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - write data handshake
   * - ``axil_wdata``
     - in
     - 32
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - OKAY (00) or SLVERR (10)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - read address handshake
   * - ``axil_araddr``
     - in
     - 12
     - read byte address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - read data handshake
   * - ``axil_rdata``
     - out
     - 32
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - OKAY (00) or SLVERR (10)
   * - ``axil_phase``
     - out
     - 1
     - high in the fclk cycle that ends at a cfg_clk rising edge

The AXI4-Lite channels are on cfg_clk, which is fclk divided by two inside the block. The master runs on fclk and
samples and launches the AXI4-Lite signals only at fclk edges that end a cycle in which ``axil_phase`` is high.
Those edges are the cfg_clk rising edges. ``axil_phase`` itself is an fclk signal.

Partition ports
===============

Each partition ``pwo_port`` sees one root port. Every output except ``scan_out`` comes straight from a flop, and
every fclk input comes straight from a flop in the top. The ``cfg_`` inputs come from the cfg_clk registers of
``pwo_cfg`` and are timed with fclk.

The top uses the defaults of the partition's parameters.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - parameter
     - value
     - effect
   * - ``QUEUE_DEPTH``
     - 24
     - queue entries 0 to 23. The 5-bit entry fields never carry 24 to 31.
   * - ``YIELD_CYCLES``
     - 1024
     - length of the yield count (section Yields)

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``pclk``
     - in
     - 1
     -
     - port clock
   * - ``pclk_rst_n``
     - in
     - 1
     - pclk
     - port reset (``pclkN_rst_n`` and ``fclk_rst_n``) from the top's reset synchroniser, asserted
       asynchronously and released on pclk. It passes the partition's pclk capture flops and resets
       ``port_ready``, then the pclk side except the FIFO write pointer and the malformed toggle.
   * - ``pclk_fifo_rst_n``
     - in
     - 1
     - fclk
     - the top's ``fclk_rst_sync_n``. It passes the partition's pclk capture flops and resets ``port_ready``, then
       the pclk side with the FIFO write pointer and the malformed toggle.
   * - ``fclk``
     - in
     - 1
     -
     - fabric clock
   * - ``fclk_rst_n``
     - in
     - 1
     - fclk
     - the synchronous fabric reset, from the partition's own copy of the top's last fabric reset delay flop
       (``u_clocks/g_port_fclk_rst[N].u_stage``). It loads at the same edge as ``fclk_rst_sync_n`` and so
       changes at the same edges.
   * - ``port_valid`` to ``port_ido``
     - 
     - 
     - pclk
     - as the top's ``portN_`` fields
   * - ``line_valid``
     - out
     - 1
     - fclk
     - a complete line is offered
   * - ``line_accept``
     - in
     - 1
     - fclk
     - the line offered was granted in the previous cycle and is written to the macros at the edge that ends
       this one
   * - ``line_entry``
     - out
     - 5
     - fclk
     - queue entry of the offered line
   * - ``line_release``
     - out
     - 1
     - fclk
     - the offered line is owned and has no uncommitted dependency (early release). The flag's value is taken
       when the line is first offered and held until its accept.
   * - ``line_data``
     - out
     - 512
     - fclk
     - line bytes, byte k is byte (line address x 64 + k)
   * - ``line_be``
     - out
     - 64
     - fclk
     - byte enables, all clear for a dropped line
   * - ``rfo_valid``
     - out
     - 1
     - fclk
     - RFO request
   * - ``rfo_ready``
     - in
     - 1
     - fclk
     - the request offered in the previous cycle was taken
   * - ``rfo_entry``
     - out
     - 5
     - fclk
     - entry
   * - ``rfo_gen``
     - out
     - 1
     - fclk
     - generation bit, sent as tag bit 7
   * - ``rfo_addr``
     - out
     - [51:6]
     - fclk
     - line address
   * - ``rfo_rid``
     - out
     - 16
     - fclk
     - requester ID
   * - ``rfo_ro``, ``rfo_ido``
     - out
     - 1 each
     - fclk
     - the TLP's attributes as received
   * - ``gnt_valid``
     - in
     - 1
     - fclk
     - grant for this port
   * - ``gnt_entry``
     - in
     - 5
     - fclk
     - tag bits [4:0]
   * - ``gnt_gen``
     - in
     - 1
     - fclk
     - tag bit 7
   * - ``rel_valid``
     - out
     - 1
     - fclk
     - release request
   * - ``rel_entry``
     - out
     - 5
     - fclk
     - entry to release
   * - ``rel_yield``
     - out
     - 1
     - fclk
     - the request is a yield, written with every byte enable clear and not committed
   * - ``rel_grant``
     - in
     - 1
     - fclk
     - the request offered in the previous cycle was granted. A release commits its entry, a yield gives up
       the entry's ownership.
   * - ``rel_free``
     - in
     - 1
     - fclk
     - the line of ``rel_free_entry`` has been read from the macros. This is the only event that frees an entry.
       The entry counts as free from the second cycle after ``rel_free``, and a new line takes the lowest free
       entry.
   * - ``rel_free_entry``
     - in
     - 5
     - fclk
     - entry read, which becomes free, or deferred after a yield
   * - ``cfg_enable``
     - in
     - 1
     - fclk
     - port enable
   * - ``cfg_strict_ro``, ``cfg_strict_ido``
     - in
     - 1 each
     - fclk
     - treat RO or IDO as clear for lines allocated while set
   * - ``cfg_timeout``
     - in
     - 16
     - fclk
     - RFO timeout in fclk cycles, 0 is off
   * - ``cfg_clear``
     - in
     - 3
     - fclk
     - clear pulses for ``sts_timeout`` [0], ``sts_malformed`` [1] and ``sts_drop_count`` [2]
   * - ``sts_timeout``
     - out
     - 1
     - fclk
     - sticky, an RFO timed out
   * - ``sts_malformed``
     - out
     - 1
     - fclk
     - sticky, a malformed TLP was discarded
   * - ``sts_drop_count``
     - out
     - 8
     - fclk
     - dropped grants, saturating at 255
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - chains 0 to 2 on pclk, 3 to 7 on fclk, ``scan_out`` tied low in the RTL

On ``line_``, ``rfo_`` and ``rel_`` the accept comes one cycle late, from a register in the top. The partition
holds valid and the fields until the accept arrives, and in the cycle in which the accept is high its output
register still shows the same request. The partition updates the register at the edge that ends that cycle and
never offers that request again. An entry is offered again on ``rfo_`` and ``rel_`` only after a yield. The top's
arbiters skip a port in the cycle after granting it.

Root port transfers
===================

A TLP is a run of beats, the first with ``portN_sop`` high. Beat b of a TLP carries the 16 bytes from
(``addr`` rounded down to 16 bytes) + 16b. The number of beats is ``((addr[3:2] + len + 3) >> 2)``, with a length
field of 0 counted as 1024 DW.

* The first DW is enabled by ``first_be`` and the last by ``last_be`` (only ``first_be`` when the length is 1).
  DWs between them are fully enabled, and bytes outside the TLP are disabled.
* A TLP is cut at every 64-byte boundary. Each piece is one line, with the line's byte enables set for the TLP's
  enabled bytes in it. Lines of one TLP go to the fabric in address order unless RO lets them pass.
* A TLP with a length of 0 or above 128 is malformed. All its beats are taken and discarded, and
  ``sts_malformed`` is set.
* A beat that is expected to be a first beat but has ``sop`` low is discarded and sets ``sts_malformed``.
  ``sop`` on a beat that is not expected to be first is ignored, and the beat is taken as data.
* ``portN_ready`` is low between TLPs while the port is disabled.

Fabric transfers
================

The block relies on this ownership contract with the fabric:

* The fabric keeps ownership per request tag. It grants a line to one holder at a time, and every tag of the
  block is a holder of its own, as a tag of another agent is. Two requests of the block for one line are
  therefore never granted together, and the second is granted only after the line has been written back.
* A write of a line by the block returns the ownership that the block holds for it, whatever the byte enables.
  Because only one tag of the block can hold a line, the write carries no tag.
* The fabric never loses a grant and never grants a tag that it did not receive. It may hold a grant back for any
  time while another agent holds the line, and grants return in any order.
* The fabric never asks for a line back. A line held by the block returns only by a write.

Each line sends one request, and one more after each of its yields. The block expects exactly one grant for each
request. The tag names the port and entry, and its generation bit toggles at every allocation of the entry and
at every granted yield, so a grant can only match the entry's latest request. A grant may come any number of
cycles after the fabric takes the request. The block writes every granted line once, with its own byte enables
and no merging of lines. A line dropped by a port reset is written with every byte enable clear, which returns
its ownership.

For two lines A and B of one port, with A allocated first, B's write leaves after A's unless one of these holds:

* B's effective RO is set and the two lines are different 64-byte lines,
* B's effective IDO is set, the requester IDs differ and the two lines are different 64-byte lines.

The effective attributes are the received ones, cleared by ``strict_ro`` or ``strict_ido`` for lines allocated
while the setting is set. Lines of different ports have no order between them, and yield writes have no order
against any other write.

Requests leave in any order, with one exception. When A and B are the same 64-byte line of one port, B's request
is sent only after A has committed, that is after A has entered the release queue. Within a port, the
partition's request register (``rfo_*``) is loaded with the oldest pending request, in allocation order, whenever
it is empty or its request is taken. A request already offered is not replaced by an older one that becomes
pending later. The ports are served round robin.

Yields
------

An entry is blocked-owned when it is owned, not committed and still waits for an uncommitted older line of its
port. Each port counts the fclk cycles in which both of these hold:

* the port's oldest uncommitted entry has no grant (its request waits to be sent, waits at the fabric, or is
  yet to be sent again after a yield),
* at least one entry of the port is blocked-owned.

The count restarts at 0 in every cycle in which either condition fails, which includes the commit of the oldest
entry. When both have held for 1,024 consecutive cycles (``YIELD_CYCLES`` of ``pwo_port``, 0.91 us), every entry
that is blocked-owned in the next cycle yields, and the count restarts.

* A yield is arbitrated, queued and read like a release. The fabric sees a write of the entry's line address,
  requester ID and attributes with ``be = 0`` and data that has no meaning. The yield commits nothing.
* An entry yields only once its line has been written to the macros, so a blocked-owned entry whose line is still
  being assembled yields when the line is complete.
* An entry that stops being blocked-owned before its yield is offered to the top is released normally instead.
* When a release and a yield of one port are ready in the same cycle, the release goes first.
* After a yield the entry requests the line again, with the other generation bit, once the yield's line has been
  read from the macros (``rel_free``) and the entry no longer waits for an uncommitted older line. After that
  grant its line is written normally.
* Yield writes use write channel slots. They come only when a port's oldest uncommitted line goes 1,024 fclk
  without a grant while a younger line is blocked-owned, so traffic whose grants return sooner has none.
* The yield write is timed from the ``fab_gnt_valid`` edge of the grant that made the entry blocked-owned, when
  the oldest entry already had no grant and the entry's line was already in the macros. With the release path and
  the write channel idle, ``fab_wr_valid`` rises after the 1,031st fclk edge from it, and with ``fab_wr_ready``
  high the write is taken at the 1,032nd.

This breaks a cycle in which each side holds a line that the other waits for: two ports of one instance, two
instances, or a port and another agent.

Registers
=========

The registers sit on cfg_clk behind the AXI4-Lite port, with 12-bit byte addresses and 32-bit data. Address bits
[1:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 10 44

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000 + 4N
     - ``CTRL_N``
     - RW
     - 0x1
     - [0] enable, [1] strict_ro, [2] strict_ido
   * - 0x010 + 4N
     - ``TIMEOUT_N``
     - RW
     - 0x0
     - [15:0] grant timeout in fclk cycles, 0 is off
   * - 0x020 + 4N
     - ``STATUS_N``
     - RO, W1C
     - 0x0
     - [0] timeout (W1C), [1] malformed (W1C), [15:8] dropped grant count (read only), writing 1 to bit 2 clears
       the count

N runs from 0 to 3. Unused bits read 0, and writes to them or to read-only bits are ignored. A byte lane whose
``wstrb`` bit is 0 is not written, so ``CTRL_N`` and ``STATUS_N`` need ``wstrb[0]`` and ``TIMEOUT_N`` uses
``wstrb[1:0]``.

* AW and W can arrive in either order. B follows when both have been taken, and the response is OKAY for an
  offset below 0x030.
* One write and one read can be outstanding. ``axil_awready`` and ``axil_wready`` stay low from their handshake
  until B is taken, and ``axil_arready`` stays low from its handshake until R is taken.
* An offset from 0x030 to 0xFFF is unmapped. A read of it returns 0 with SLVERR, and a write to it changes
  nothing and is answered with SLVERR.
* ``STATUS_N`` reads the partition's status flops directly.
* Port N's timeout count runs while any of its entries waits for a grant. An entry waits from the edge that ends
  its ``rfo_ready`` cycle until its grant reaches it, two fclk edges after the ``fab_gnt_valid`` edge. With
  ``fab_req_ready`` high throughout, the wait starts at the edge at which the fabric takes the request. Under
  request backpressure it starts earlier, while the top still holds the request in its output register or skid
  entry. The count restarts when a grant reaches an entry or when it reaches ``TIMEOUT_N``. Reaching it sets
  ``STATUS_N`` bit 0 and changes nothing else. For a lone waiting entry, with ``fab_req_ready`` high, the bit is
  set at the edge T + 1 fclk after the fabric takes the request, where T is the timeout.
* The clear pulses to the partitions last one cfg_clk cycle, so each acts at two fclk edges (section Requests
  that meet).

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two TLPs of one port write the same 64-byte line
     - Two entries, two requests and two grants. The younger always depends on the older, whatever its RO and
       IDO. Its request is sent only after the older line has committed. With three or more, each waits for the
       one before it. The fabric sees the writes in allocation order, each with its own byte enables.
   * - two ports write the same 64-byte line
     - Each port sends its own request and writes its own line. The fabric grants the line to one of them and to
       the other after that write. The order of the two requests, of the grants and of the two writes is free.
   * - two ports, two instances or a port and another agent each hold a line that the other waits for
     - Each port with a blocked-owned entry yields after its count (section Yields), and the other side is
       granted the line. The yielded line is requested again and written later.
   * - a release and a yield of one port ready in the same cycle
     - The release is offered first. The yield follows in a later cycle if the entry is still blocked-owned.
   * - several releases, or several yields, of one port ready in the same cycle
     - The oldest release, in allocation order, is offered first. Among yields the lowest entry number goes first.
   * - grant for a free entry, for entry 24 to 31, for an entry whose request has not been sent or taken, for an
       entry after its yield, or a second grant for an owned entry
     - The grant is dropped and ``sts_drop_count`` increments, saturating at 255. No entry changes. The count
       changes at the edge at which the grant reaches the entry, two fclk edges after its ``fab_gnt_valid`` edge.
   * - grant for an entry of a line dropped by a port reset
     - Taken as any other. The line is written with every byte enable clear.
   * - grant whose generation bit does not match the entry's latest request
     - Dropped and counted. The entry keeps waiting for its own grant.
   * - timeout expiry
     - When the count of a port reaches its timeout, ``sts_timeout`` is set and the count restarts. Nothing else
       changes, and the entry keeps waiting for its grant. A grant that never comes holds the entry, and every
       younger line that depends on it, until a fabric reset.
   * - grant taken in the cycle in which the count expires
     - The grant wins. The entry becomes owned, the count restarts at 0, and ``sts_timeout`` is not set.
   * - ``TIMEOUT_N`` changed while the count runs
     - The new value applies at once. If the count is already at or above it, the count expires in the next cycle.
       0 stops expiry.
   * - ``enable`` cleared in the middle of a TLP
     - The TLP is taken to its last beat. ``portN_ready`` then stays low between TLPs. Queued lines and their
       requests drain. The new value applies at the first TLP boundary after it has crossed to pclk, at most
       5 pclk after ``axil_bvalid`` rises. A TLP that starts earlier is taken whole.
   * - ``enable`` set
     - ``portN_ready`` rises between TLPs within the same delay.
   * - ``strict_ro`` or ``strict_ido`` changed in the middle of a TLP
     - Lines allocated after the value reaches fclk get the new dependencies. Lines allocated earlier keep theirs.
       A TLP's lines can therefore be treated differently, and both orders are legal for the lines allocated
       within 2 fclk of the write response. ``fab_wr_ro`` and ``fab_wr_ido`` are not changed.
   * - a line write with the release flag and a release grant in the same cycle
     - Both are pushed into the release queue, the release grant's entry first. They cannot name the same entry.
   * - an allocation in the cycle of a commit
     - The commit also clears the new entry's dependency on the committed entry.
   * - a release requested for an entry in the cycle in which its grant arrives
     - Not possible. The tracker never selects an entry in the cycle in which its grant arrives.
   * - read and write of the same macro address at one edge
     - Never issued. ``rel_free`` is the only event that frees an entry. The top raises it in the cycle after the
       edge that latches the release queue head's read address at the macros, for an early release, a requested
       one and a yield alike. A reallocated entry's first writes, of its line and of its request's word in
       ``u_meta_addr``, come at the fifth edge after the read at the earliest. A yielded entry keeps its line, and
       its new request writes ``u_meta_addr`` at the fourth edge after the read at the earliest. If it happened,
       the read would return the old word.
   * - AXI4-Lite write and read in the same cycle
     - Both are taken. A read whose address is taken at or before the edge at which ``axil_bvalid`` rises
       returns the old value of the register, and a later read the new value. A ``STATUS_N`` clear reaches the
       partition's flops at the next fclk edge, which comes before the next cfg_clk edge.
   * - a status event while its clear is high
     - The clear acts at the two fclk edges after the edge at which ``axil_bvalid`` rises. An event taken at the
       second of them wins. The sticky bit stays set, and a cleared count becomes 1. An event taken at the first
       is cleared again at the second and is lost, although a read whose address is taken at the second edge still
       returns it.
   * - unmapped address
     - Read data 0 with SLVERR, a write changes nothing and gets SLVERR.

Resets in traffic
=================

Edges are counted at the registers, from the pin's fall. The first figure holds when the capture flop takes the
asserted reset at its first edge, and the one in brackets when it takes it one edge later. A ready falls after
the edge given, and a transfer can still complete at that edge but at no later one.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - reset alone
     - readies
     - delivered
     - dropped, ``be = 0``
     - lost
   * - ``pclkN_rst_n``
     - ``portN_ready`` falls after the third (fourth) pclkN edge. Other readies are unchanged.
     - Every complete line of port N, and all traffic of the other ports.
     - Port N's line being assembled, if line assembly has started it.
     - Port N's beats in its input registers and FIFO, which includes the rest of the TLP in progress.
   * - ``fclk_rst_n``
     - All four ``portN_ready`` fall as for a port reset. ``fab_req_valid`` and ``fab_wr_valid`` fall after the
       sixth (seventh) fclk edge, which is always after every ``portN_ready``. The AXI4-Lite readies are
       unchanged.
     - What the fabric takes up to the sixth (seventh) fclk edge.
     - None.
     - Every other beat, line, request and release in the block. The mesh stop is reset with it.
   * - ``cfg_rst_n``
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` fall after the third (fourth) cfg_clk edge,
       ``axil_bvalid`` and ``axil_rvalid`` after the fourth (fifth).
     - All traffic.
     - None.
     - An AXI4-Lite transfer whose ``axil_bvalid`` or ``axil_rvalid`` has not risen. A write whose
       ``axil_bvalid`` has risen has taken effect, even if its B is never taken, and the reset then returns
       ``CTRL_N`` and ``TIMEOUT_N`` to their defaults.

* A port reset leaves the settings and ``STATUS_N`` unchanged, and the other ports run on.
* A fabric reset clears ``STATUS_N`` and keeps ``CTRL_N`` and ``TIMEOUT_N``. It holds the cfg_clk divider from the
  sixth (seventh) fclk edge, so cfg_clk stops low and ``axil_phase`` stays high. The AXI4-Lite port must be idle
  from the assertion of ``fclk_rst_n`` until ``axil_phase`` toggles again, because a handshake seen by the master
  in that time is not taken by the registers. The AXI4-Lite readies keep their value while cfg_clk is stopped, and
  a configuration reset asserted in that time takes effect after cfg_clk restarts.
* A configuration reset returns every port to enabled, with no strict ordering and no timeout. These values
  apply to traffic as a register write does.
* After power-up the AXI4-Lite readies are unknown until the third cfg_clk edge after the divider first runs,
  which is the twelfth (thirteenth) fclk edge after ``fclk_rst_n`` rises. ``cfg_rst_n`` must be asserted at
  power-up.

After a reset ends
------------------

An access in the first cycle after a reset ends is held by its master until ready rises and is then taken
normally. Edges are counted from the pin's rise. The counts take every synchroniser at its first edge, and each
one that resolves one edge late adds one edge of its clock. When resets overlap, each reset's rules hold from its
own pin, and the first transfer is taken within the later of their bounds.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - first transfer taken
   * - ``pclkN_rst_n``
     - ``portN_ready`` rises once the flush has ended. The path is the top's reset synchroniser (2 pclk), the
       partition's capture flops (2 pclk), the logic reset register (1 pclk), the crossing to fclk (2 fclk), the
       flush register (1 fclk), the crossing back (2 pclk), the ready register (1 pclk) and the transfer
       (1 pclk). The first beat is taken at most 9 pclk + 3 fclk (11.7 ns) after the pin rises, and at most
       11 pclk + 4 fclk (14.6 ns) when the reset synchroniser and both crossings resolve late.
   * - ``fclk_rst_n``
     - ``fclk_rst_sync_n`` rises after the seventh (eighth) fclk edge, and the fabric ports act from the next
       edge. cfg_clk restarts with the divider at that edge, and ``axil_phase`` falls after it. ``portN_ready``
       waits for the partition's capture flops (2 pclk) and logic reset register (1 pclk), and then for the
       flush as for a port reset (3 fclk + 4 pclk). The first beat is taken at most 10 fclk + 7 pclk (15.9 ns)
       after the pin rises, and at most 12 fclk + 9 pclk (19.7 ns) when every synchroniser resolves late.
   * - ``cfg_rst_n``
     - The AXI4-Lite readies rise after the fifth (sixth) cfg_clk edge after the pin rises, and the first
       transfer is taken at the next edge.

The times after a reset are derived from the registers on each path and are not yet measured. The testbench's
reset runs make an access in the first cycle after each reset ends.
