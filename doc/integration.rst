=============================
Honiara-PWO integration notes
=============================

Honiara-PWO is delivered as one hard block, ``honiara_pwo``, with its four port partitions and ten macros inside.
It sits between the four x4 root port controllers of one x16 Gen5 stack on its west edge and the fabric's mesh
stop on its east edge. The processor carries eight instances. Ports and registers are specified in *Ports and
registers*, and the design and its budgets in *Honiara-PWO specification*.

Outline and pins
================

The block is 209.196 by 333.720 um, taller than wide, with a core of 207.036 by 331.560 um. The outline was
fixed at RTL freeze (*Honiara-PWO specification*, section RTL freeze and outlines), and the final databases of the
build of bf36e1c have that die.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - west
     - ``port0_*`` to ``port3_*`` in port order from north to south, each port's ``pclkN`` beside it
   * - east
     - ``fclk``, ``fab_req_*``, ``fab_gnt_*`` and ``fab_wr_*``, with ``fab_wr_data`` in bit order
   * - south
     - ``axil_*``, ``scan_*`` and ``scan_clk``

The reset pins are placed with the pin plan at the first floorplan. Signals use M1 to M7, and the block routes
over its partitions on M6 and M7. The sign-off run finds no signal net above M7 in the block and none above M5 in
the partition.

Floorplan
---------

The four partitions stand in a column against the west edge in port order, and the ten macros in two columns
east of them. Every instance is placed in R0. The corners below are those of the macro placement of the release
build (``make macros-top``).

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - instance
     - content
     - x (um)
     - y (um)
   * - ``u_port0``
     - partition of port 0
     - 4.992 to 128.976
     - 248.016 to 311.196
   * - ``u_port1``
     - partition of port 1
     - 4.992 to 128.976
     - 172.848 to 236.028
   * - ``u_port2``
     - partition of port 2
     - 4.992 to 128.976
     - 97.680 to 160.860
   * - ``u_port3``
     - partition of port 3
     - 4.992 to 128.976
     - 22.512 to 85.692
   * - ``u_data0`` to ``u_data7``
     - data macros, abutted in one column, ``u_data0`` at the north
     - 152.976 to 161.336
     - 32.448 to 301.248
   * - ``u_meta_addr``
     - entry macro
     - 177.312 to 185.672
     - 166.848 to 200.448
   * - ``u_meta_be``
     - entry macro
     - 177.312 to 185.672
     - 133.248 to 166.848

The channels between the partitions are 11.99 um, against at most 12 um in the specification
(``make check-channels``).
The strip between the entry macros and the east edge of the core is 22.4 um wide and holds the release logic and
the fabric interface registers.

At the top's floorplan 51.9% of the core is used, counting the four partitions and ten memories as macros
(34,142.2 um2) and 1,511.0 um2 of cells (``make floorplan-top``). Each partition is 123.984 by 63.180 um with a
core of 121.824 by 61.020 um (the sign-off run). Its floorplan uses 57.3% of the core, which misses the
specification's starting 56% by more than the one point allowed (``make check-utilization``). The final database
of the partition uses 63.9%.

Power grid and static drop
--------------------------

M8 and M9 carry only power, as a mesh that is fed from a regular bump array. The static drop limit of 3% is
shared out between the levels, 2.0% of the supply for the top level and 1.0% for each partition. Each macro is
taken as 3 mW. The sign-off run analyses the top with ideal supplies at the 120 VDD and 105 VSS points of the
bump array, and the partition on its own with ideal supplies at its 23 pin shapes per rail on M5.

.. list-table::
   :header-rows: 1
   :widths: 16 10 26 14 34

   * - level
     - rail
     - static drop
     - share
     - worst at
   * - top
     - VDD
     - 1.53% (10.7 mV)
     - 2.0%
     - ``u_meta_be`` macro
   * - top
     - VSS
     - 1.56% (10.9 mV)
     - 2.0%
     - ``u_data3`` macro
   * - partition
     - VDD
     - 0.20% (1.41 mV)
     - 1.0%
     - ``delaybuf_5_fclk``
   * - partition
     - VSS
     - 0.20% (1.43 mV)
     - 1.0%
     - ``u_fifo``

Both levels are within their shares in the sign-off run. ``make check-ir`` passes the partition's 0.20%. In
``make checks`` the top's share was checked before the top's sign-off report existed and failed for that reason.
It passes when ``make check-ir`` is run alone.

Port budgets
------------

The budgets at the pins are those of *Honiara-PWO specification*, section Port budgets. Sign-off counts them from
the mean clock arrival at the port registers. In the sign-off run at SS the top's fclk port registers lie within
25.6 ps of their mean (limit 44.45 ps). In the partition the fclk port registers lie within 37.1 ps (limit
44.45 ps) and the pclk port registers within 11.3 ps (limit 50 ps).

In the top's sign-off run on the build of bf36e1c five fclk endpoints miss setup in ``func`` by up to 16.0 ps,
``port3_valid`` misses its partition's input by 75.8 ps and ``axil_phase`` its output by 25.9 ps, and in
``shift`` hold misses by 2.0 ps at SS and 1.9 ps at FF on one endpoint each. The partition meets hold in both
modes at every corner.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 32 14 36

   * - clock
     - source
     - frequency
     - note
   * - ``fclk``
     - the fabric clock, east edge
     - 1.125 GHz
     - 532.4 ps of insertion delay at the latest partition flop at SS, against 600 ps
   * - ``pclk0`` to ``pclk3``
     - each root port controller, west edge
     - 1.0 GHz
     - asynchronous to fclk and to each other, no phase relation needed
   * - ``scan_clk``
     - tester, south edge
     - 100 MHz
     - drives every scan flop in shift
   * - ``cfg_clk``
     - fclk divided by two inside the block
     - 562.5 MHz
     - not a pin, 359.0 ps at its latest flop at SS, against 420 ps

The chip's clock tree should take the block's clock latency from its Liberty view. The functional clocks must be
held low while ``scan_mode`` is high, and ``scan_clk`` low while it is low.

Insertion delay and skew
------------------------

The figures below are at SS with extracted parasitics, from the final databases of the build of bf36e1c. Each
level alone is measured by ``make check-clocks`` from its own pins, and the whole block by
``make check-flat-timing`` from the top pins.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 22 12 12

   * - level
     - clock
     - flops
     - arrival (ps)
     - skew (ps)
     - limit (ps)
   * - partition alone
     - fclk
     - 4,499
     - 241.9 to 325.7
     - 83.8 (miss)
     - 80
   * - partition alone
     - pclk
     - 2,014
     - 225.6 to 252.9
     - 27.3
     - 80
   * - top's own flops
     - fclk
     - 2,213
     - 402.1 to 464.1
     - 61.9
     - 80
   * - top's own flops
     - pclk0 to pclk3
     - 2 each
     - 266.6 to 269.2
     - 0.0
     - 80
   * - top's own flops
     - cfg_clk
     - 146
     - 323.6 to 359.0
     - 35.4
     - 80
   * - whole block
     - fclk
     - 17,996 and 2,213
     - 402.1 to 532.4
     - 130.2 (miss)
     - 100
   * - whole block
     - pclk0 to pclk3
     - 2,014 and 2 each
     - 266.2 to 308.1
     - 37.6 to 40.0
     - 100

The partition's fclk flops miss the specification's 80 ps, from 241.9 ps at ``u_tracker/g_dep[14].waits_for[4]``
to 325.7 ps at ``u_queue/g_field[10].addr[44]``. The top's own flops meet it, and the cfg_clk insertion at the
top's flops (359.0 ps) meets its 420 ps. Across the hierarchy fclk misses its 100 ps at SS, with 130.2 ps from
the top's earliest flop (``u_release/g_skid[1].entry_q[342]``) to ``u_port2/u_queue/g_field[10].addr[44]``, and
117.7 ps at FF.

The top's tree balances its own flops to the mean flop latency that the partition's views carry
(``make views-port``).

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - fclk
     - 206.90
     - 155.77
     - 127.38
   * - pclk
     - 194.21
     - 142.46
     - 113.81

Clock slew meets the 60 ps limit at TT at both levels in the sign-off runs on the build of bf36e1c.

Resets
======

Each domain has its own active-low reset pin. The pins are asynchronous and may be driven from any domain. They
are synchronised inside the block, and logic sees them synchronously.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - pin
     - minimum length
     - rule
   * - ``fclk_rst_n``
     - 16 fclk
     - Asserted only together with the mesh stop's reset, so that no request or grant is outstanding across it. It
       also resets the pclk side of every port.
   * - ``pclkN_rst_n``
     - 4 pclk
     - May be asserted alone at any time, for example at a link-down of port N. The other ports keep running.
   * - ``cfg_rst_n``
     - 4 cfg_clk (8 fclk)
     - The AXI4-Lite reset. The AXI4-Lite master must be reset with it.

* The clocks must run during a reset. Every pclk runs whenever fclk runs, also for a port that is idle or held in
  reset. cfg_clk runs only while fclk runs and ``fclk_rst_n`` is high.
* At power-up all resets are asserted together. ``fclk_rst_n`` is released first, after 16 fclk, and
  ``cfg_rst_n`` and every ``pclkN_rst_n`` at least 24 fclk later, because cfg_clk only starts when the fabric
  reset ends (*Honiara-PWO specification*, section Power-up).
* ``fclk_rst_n`` stops cfg_clk and holds ``axil_phase`` high. Assert ``cfg_rst_n`` with it, or keep the
  AXI4-Lite master idle until ``axil_phase`` toggles again, because a handshake seen in that time is not taken.
* Every ready is a plain register. It falls at the third or fourth edge of its own clock after a reset pin
  behind it, and a transfer can complete up to that edge. After a reset ends, a port takes its next transfer once
  its ready rises, which is a few cycles later (*Ports and registers*, sections Resets in traffic and After a
  reset ends).

AXI4-Lite and axil_phase
========================

The AXI4-Lite port runs on cfg_clk, but the master is clocked by fclk. ``axil_phase`` tells it which fclk edges
are cfg_clk rising edges. It is high in the fclk cycle that ends at a cfg_clk rising edge. The master samples the
AXI4-Lite outputs, and launches its own AXI4-Lite signals, only at the fclk edges that end a cycle with
``axil_phase`` high.

The budgets are 700 ps both ways, counted against cfg_clk's mean arrival inside the block. ``axil_phase`` is
launched from the divider's own register, and it is timed as an fclk signal with the same 700 ps. In the
5ae8dfc build the divider register is clocked at 153.2 ps at SS, ahead of the cfg_clk flops in section
Insertion delay and skew (``make check-clocks``).

In the sign-off run at SS the cfg_clk port registers lie within 21.5 ps of their mean, against 88.9 ps. In the
flat timing of the 5ae8dfc build the cfg_clk paths meet setup by 66.4 ps at SS and hold by 6.2 ps at FF. On the
build of bf36e1c ``axil_phase`` misses its output budget by 25.9 ps at SS, in the top's sign-off run and flat
(``make check-flat-timing``).

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - mode
     - settings
     - behaviour
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - functional clocks and synchronised resets
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - scan_clk at every clock root, every clock gate open, every reset synchroniser passing its pin

In shift the tester holds every functional input (``port*``, ``fab_*`` and ``axil_*``) at its
pattern value, and changes it only after the last shift edge, ahead of capture.

The block has 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. Bits 8N+7 to 8N belong to partition N,
with its chains 0 to 2 on pclk and 3 to 7 on fclk. The pins of partitions 0 to 2 are on the west edge in the
channel below the partition, those of partition 3 on the south edge under it. Bits 34 to 32 are the top's fclk
chains and bit 35 its cfg_clk chain, on the south edge. No chain mixes clock domains. The reset synchronisers are the only flops outside the chains. The lengths
below are those of the scan reports of the release build, and ``make check-scan-shift`` shifts 64 bits through
every chain of the final netlists.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - scan bits
     - level
     - clock
     - flops per chain
   * - 8N to 8N+2
     - partition N
     - pclkN
     - 671, 671, 672
   * - 8N+3 to 8N+7
     - partition N
     - fclk
     - 899, 900, 900, 900, 900
   * - 32 to 34
     - top
     - fclk
     - 737, 737, 738
   * - 35
     - top
     - cfg_clk
     - 144

Only the two modes above are signed off. The functional constraints of both levels drop setup from the scan
inputs, whose every endpoint is an SI pin that ``scan_en`` deselects (*Honiara-PWO specification*, section Scan
and clock gating). Output setup from the partitions' ``scan_out`` is met, because the scan pins stand beside the
partitions.

In shift the top's sign-off run on the build of bf36e1c misses hold by 2.0 ps at SS (``axil_araddr[2]`` into
``u_cfg``) and 1.9 ps at FF (``fab_wr_ready`` into ``u_release``). The partition's run meets it. Timed flat, the
block misses shift hold by 46.9 ps at SS and 26.7 ps at FF (``make check-flat-timing``).

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the routed block with its partitions merged
   * - LEF
     - abstract of the block, pins and blockages on M1 to M7, power on M8 and M9
   * - Liberty
     - timing models at the slow, typical and fast corner, written one corner per session without driving cells
   * - netlist
     - the final Verilog netlist of the top and of the partition, each with and without supply pins
   * - SPEF
     - parasitics of each level, one file for every corner because the kit has one set of extraction rules
   * - SDC
     - the constraints by mode, ``func`` and ``shift``
   * - hold-fix table
     - hold cells per level, and the share needed in each mode and corner

The Makefile builds every view from a clean checkout with the installed tools and writes them below
``build/honiara_pwo/`` and ``build/pwo_port/``. ``make handoff`` gathers them from the final databases, with the
hold-fix table and a manifest, below ``build/handoff/``. No view is committed. The hand-off of the build of
bf36e1c names commit 3526893 with a clean tree. The hold-fix count takes every delay cell that the flow inserts for
hold: the repair's cells, the ECO's cells at flop pins and the tree script's cells on ``axil_phase``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - level
     - hold cells
     - hold-cell area
     - share of cell area
     - most needed in any mode and corner
   * - partition
     - 879
     - 64.1 um2
     - 1.35%
     - 0.14%
   * - top
     - 2,621
     - 190.9 um2
     - 9.08%
     - 4.11%

The top is over the specification's 8% (``make check-hold-fix``), although at most 4.11% is needed in any mode
and corner.

The block is not signed off. On the build of bf36e1c both levels' sign-off runs end OPEN. Timed flat, the
block misses ``func`` fclk setup by 35.0 ps at SS (TNS -2,222.1 ps) and meets ``func`` hold by 6.3 ps at FF
(``make check-flat-timing``).

The Liberty view's setup and hold arcs already contain the block's 5% on-chip derates, and its delay arcs
expect the chip's own cell derates. Its input checks match the block's own timing at every timed pin. Three
things are not in the view and must be timed from the netlist, SPEF and SDC:

* Each output's clock-to-output arc has an early twin, set to the earliest arrival at the output's load, and the
  chip's timing takes the lesser for hold. On the partition's view every output is bounded at SS and FF, and on
  the top's view of the 5ae8dfc build (ECO of ce5c056) every one of its 736 timed outputs, by 0.7 ps at least
  (``make check-boundary``).
* The AXI4-Lite pins and scan chain 35 are on cfg_clk, which is generated inside the block, and have no arcs.
* The raw resets are bounded by a one-period max-delay exception only.

What is an estimate
===================

* The cell counts and areas of the specification are estimates. The final databases of the build of bf36e1c hold
  29,692 cells in the partition and 14,775 in the top (``make check-slvt``).
* Macro timing rests on a typical-only Liberty view, derated by 10%, and stays an estimate after sign-off.
* Power and static drop come from the sign-off run on the final databases with the activity of the testbench's
  workload run, 8.54 mW for the partition and 138 mW for the block at TT. They are estimates, because the
  macros' power is only what their Liberty view and the 3 mW per macro give, and because the activity comes
  from a run without cell delays, which leaves glitch power out.
* The times after a reset ends are derived from the registers on each path and are not measured.
