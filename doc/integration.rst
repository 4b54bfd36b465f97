=============================
Honiara-PWO integration notes
=============================

Honiara-PWO is delivered as one hard block, ``honiara_pwo``, with its four port partitions and ten macros inside.
It sits between the four x4 root port controllers of one x16 Gen5 stack on its west edge and the fabric's mesh
stop on its east edge. The processor carries eight instances. Ports and registers are specified in *Ports and
registers*, and the design and its budgets in *Honiara-PWO specification*.

Outline and pins
================

The working outline is about 190 by 303 um, taller than wide. It is fixed at RTL freeze from the synthesized
areas, so it is an estimate until then.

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

The reset pins are placed with the pin plan at the first floorplan. Signals use M1 to M7, and the block routes over its partitions on M6 and M7. M8 and M9 carry only power, as a
mesh that is fed from a regular bump array. The static drop inside the block is held to 2.0% of the supply at the
top level and 1.0% in each partition. Each macro is taken as 3 mW.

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
     - up to 600 ps of insertion delay to the partition flops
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
     - not a pin, reaches its flops within 420 ps

The chip's clock tree should take the block's clock latency from its Liberty view. The functional clocks must be
held low while ``scan_mode`` is high, and ``scan_clk`` low while it is low.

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

* The clocks must run during a reset. cfg_clk runs only while fclk runs and ``fclk_rst_n`` is high.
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
launched from the divider's own register, which is clocked about 200 ps ahead of the cfg_clk leaves, and it is
timed as an fclk signal with the same 700 ps.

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
with its chains 0 to 2 on pclk and 3 to 7 on fclk. Bits 34 to 32 are the top's fclk chains and bit 35 its cfg_clk
chain. No chain mixes clock domains. Each chain holds a few hundred to about a thousand flops, and the exact
lengths come with the scan-inserted netlist. The reset synchronisers are the only flops outside the chains.
Only the two modes above are signed off.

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
     - the final Verilog netlist of the top and of the partition
   * - SPEF
     - parasitics per corner, the partition's under its instance paths
   * - SDC
     - the constraints by mode, ``func`` and ``shift``

The Makefile builds every view from a clean checkout with the installed tools and writes them below
``build/honiara_pwo/`` and ``build/pwo_port/``. No view is committed.

The Liberty view's setup and hold arcs already contain the block's 5% on-chip derates, and its delay arcs
expect the chip's own cell derates. Its input checks match the block's own timing at every timed pin. Three
things are not in the view and must be timed from the netlist, SPEF and SDC:

* Each output has one clock-to-output arc, from its latest arrival, so hold at the chip must not be read from
  the view. The earliest output is up to 62 ps (SS) and 30 ps (FF) before the arc.
* The AXI4-Lite pins and scan chain 35 are on cfg_clk, which is generated inside the block, and have no arcs.
* The raw resets are bounded by a one-period max-delay exception only.

What is an estimate
===================

* Cell counts, areas and the outline are estimates until synthesis and RTL freeze.
* Macro timing rests on a typical-only Liberty view, derated by 10%, and stays an estimate after sign-off.
* Power and static drop come from the final netlist with the testbench's workload activity. No figure has been
  measured yet.
* The times after a reset ends are derived from the registers on each path and are not measured.
