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

The ports are listed in the order of the module header.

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
     - port clocks, 1.0 ns, asynchronous to fclk and to each other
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
     - byte enables, all clear for a line dropped by a port reset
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

Each partition ``pwo_port`` sees one root port. Every output except ``port_ready`` and ``scan_out`` comes
straight from a flop, and every fclk input comes straight from a flop in the top.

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
     - synchronised (``pclkN_rst_n`` and ``fclk_rst_n``), resets the pclk side except the FIFO write pointer
   * - ``pclk_fifo_rst_n``
     - in
     - 1
     - pclk
     - synchronised ``fclk_rst_n``, resets the FIFO write pointer only
   * - ``fclk``
     - in
     - 1
     -
     - fabric clock
   * - ``fclk_rst_n``
     - in
     - 1
     - fclk
     - synchronised fabric reset
   * - ``port_valid`` to ``port_ido``
     - 
     - 
     - pclk
     - as the top's ``portN_`` fields, with ``port_ready = ready register AND pclk_rst_n``
   * - ``line_valid``
     - out
     - 1
     - fclk
     - a complete line is offered
   * - ``line_accept``
     - in
     - 1
     - fclk
     - the line offered in the previous cycle was written to the macros
   * - ``line_entry``
     - out
     - 5
     - fclk
     - queue entry of the offered line
   * - ``line_release``
     - out
     - 1
     - fclk
     - the offered line is owned and has no uncommitted dependency (early release)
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
   * - ``rel_grant``
     - in
     - 1
     - fclk
     - the request offered in the previous cycle was granted, and its entry is committed
   * - ``rel_free``
     - in
     - 1
     - fclk
     - the line of ``rel_free_entry`` has been read from the macros
   * - ``rel_free_entry``
     - in
     - 5
     - fclk
     - entry read, which becomes free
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
never offers the entry again on that interface. The top's arbiters skip a port in the cycle after granting it.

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

Each line sends one request, and the block expects exactly one grant for it. The tag names the port and entry,
and the generation bit tells a reissued request from the first. A grant may come any number of cycles after the
fabric takes the request. The block writes every granted line once, with its own byte enables and no merging of
lines. A line dropped by a port reset is written with every byte enable clear, which returns its ownership.

For two lines A and B of one port, with A allocated first, B's write leaves after A's unless one of these holds:

* B's effective RO is set and the two lines are different 64-byte lines,
* B's effective IDO is set, the requester IDs differ and the two lines are different 64-byte lines.

The effective attributes are the received ones, cleared by ``strict_ro`` or ``strict_ido`` for lines allocated
while the setting is set. Lines of different ports have no order between them. Requests leave in any order. Within
a port the oldest request not yet taken is offered first, and the ports are served round robin.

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
     - [15:0] timeout in fclk cycles, 0 is off
   * - 0x020 + 4N
     - ``STATUS_N``
     - RO, W1C
     - 0x0
     - [0] timeout (W1C), [1] malformed (W1C), [15:8] dropped grant count (read only), writing 1 to bit 2 clears
       the count

N runs from 0 to 3. Unused bits read 0, and writes to them or to read-only bits are ignored. A byte lane whose
``wstrb`` bit is 0 is not written, so ``CTRL_N`` and ``STATUS_N`` need ``wstrb[0]`` and ``TIMEOUT_N`` uses
``wstrb[1:0]``.

* AW and W can arrive in either order. B follows when both have been taken, and the response is OKAY.
* One write and one read can be outstanding. ``axil_awready`` and ``axil_wready`` stay low from their handshake
  until B is taken, and ``axil_arready`` stays low from its handshake until R is taken.
* An offset from 0x030 to 0xFFF is unmapped. A read of it returns 0 with SLVERR, and a write to it changes
  nothing and is answered with SLVERR.
* ``STATUS_N`` reads the partition's status flops directly.
* The clear pulses to the partitions last one cfg_clk cycle.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two TLPs of one port write the same 64-byte line
     - Two entries, two requests and two grants. The younger always depends on the older, whatever its RO and
       IDO. The fabric sees two writes in allocation order, each with its own byte enables.
   * - two ports write the same 64-byte line
     - Each port sends its own request and writes its own line. The order of the two requests, of the grants
       and of the two writes is free, and the fabric decides ownership between them.
   * - grant for a free entry, for an entry whose request has not been taken, or a second grant for an owned entry
     - The grant is dropped and ``sts_drop_count`` increments, saturating at 255. No entry changes.
   * - grant for an entry of a line dropped by a port reset
     - Taken as any other. The line is written with every byte enable clear.
   * - grant with the old generation after a reissue
     - Dropped and counted. The entry waits for the grant with the new generation. The fabric receives one line
       write for the two requests. Until this grant arrives the entry keeps its generation bit when it is
       allocated again and is not reissued, so its old tag is never requested twice.
   * - timeout expiry
     - When the count of a port reaches its timeout, ``sts_timeout`` is set and the oldest waiting entry, if not yet
       reissued, toggles its generation and requests again. An entry is reissued once. If it has been reissued
       already, only the status bit is set and the port waits for the grant.
   * - grant taken in the cycle in which the count expires
     - The grant wins. The entry becomes owned, the count restarts at 0, and no request is reissued.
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
     - Never issued. An entry is written at least two edges after the read that frees it. If it happened, the read
       would return the old word.
   * - AXI4-Lite write and read in the same cycle
     - Both are taken. A read whose address is taken at or before the edge at which ``axil_bvalid`` rises
       returns the old value of ``CTRL_N`` or ``TIMEOUT_N``, and a later read the new value. A ``STATUS_N``
       clear reaches the partition one fclk later, so a read taken from the second cfg_clk edge after
       ``axil_bvalid`` rises returns it.
   * - a status event and its clear in the same fclk cycle
     - The event wins. The sticky bit stays set, and a cleared count becomes 1.
   * - unmapped address
     - Read data 0 with SLVERR, a write changes nothing and gets SLVERR.

Resets in traffic
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - reset alone
     - readies
     - delivered
     - dropped, ``be = 0``
     - lost
   * - ``pclkN_rst_n``
     - ``portN_ready`` falls with the pin. Other readies are unchanged.
     - Every complete line of port N, and all traffic of the other ports.
     - Port N's line being assembled, if line assembly has started it.
     - Port N's beats in its input registers and FIFO, which includes the rest of the TLP in progress.
   * - ``fclk_rst_n``
     - All four ``portN_ready`` fall with the pin. ``fab_req_valid`` and ``fab_wr_valid`` fall at the first fclk
       edge. The AXI4-Lite readies are unchanged.
     - Nothing after the first fclk edge.
     - None.
     - Every beat, line, request and release in the block. The mesh stop is reset with it.
   * - ``cfg_rst_n``
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` fall with the pin. ``axil_bvalid`` and
       ``axil_rvalid`` fall at the first cfg_clk edge.
     - All traffic.
     - None.
     - An AXI4-Lite transfer without its response.

* A port reset leaves the settings and ``STATUS_N`` unchanged, and the other ports run on.
* A fabric reset clears ``STATUS_N`` and keeps ``CTRL_N`` and ``TIMEOUT_N``. It holds the cfg_clk divider, so
  cfg_clk stops low and ``axil_phase`` stays high. The AXI4-Lite port must be idle from the assertion of
  ``fclk_rst_n`` until ``axil_phase`` toggles again, because a handshake seen by the master in that time is not
  taken by the registers. Asserting ``cfg_rst_n`` with ``fclk_rst_n`` keeps the AXI4-Lite readies low for that
  time.
* A configuration reset returns every port to enabled, with no strict ordering and no timeout. These values
  apply to traffic as a register write does.

After a reset ends
------------------

An access in the first cycle after a reset ends is held by its master until ready rises and is then taken
normally.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - first transfer taken
   * - ``pclkN_rst_n``
     - ``portN_ready`` rises once the flush has ended. The path is the reset synchroniser (2 pclk), the crossing to
       fclk (3 fclk), ``flush_busy`` (1 fclk), the crossing back (3 pclk) and the ready register (1 pclk), at
       most 6 pclk + 4 fclk (9.6 ns) after the pin rises.
   * - ``fclk_rst_n``
     - The fabric ports act from the third fclk edge after the pin rises. ``portN_ready`` follows the same flush
       path as a port reset, counted from the pin. cfg_clk restarts with the divider, and ``axil_phase`` toggles
       again from the third fclk edge.
   * - ``cfg_rst_n``
     - The AXI4-Lite readies rise at the second cfg_clk edge after the pin rises.

The times after a reset are derived from the registers on each path and are not yet measured. The testbench's
reset runs make an access in the first cycle after each reset ends.
