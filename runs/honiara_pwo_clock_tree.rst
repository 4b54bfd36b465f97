Top clock tree
==============

The top's tree was developed on copies of the placed top, before the partition
was routed, so every figure here is an estimate: placement parasitics, and a
partition view written from a quickly built partition tree (internal fclk
latency 250 ps at SS, 144 ps at FF). The partition's own routed views have not
been read by the top yet. Each corner was timed in a session of its own.

The hook ``flow/scripts/cts_honiara_pwo.tcl`` takes the memories' clock pins, the
partitions' fclk pins, the top's pclk registers and the divider off the clock
nets before the tree is built, so the tree builder clocks only the top's fclk and
cfg_clk flops. Each group then gets its own branch from its root, with delay
stages until it reaches its target.

=============================================  ===============  ===============  ===============
figure (limit)                                 first tree       second tree      after global route
=============================================  ===============  ===============  ===============
cfg_clk mean insertion SS / FF (420 ps)        482 / 270 ps     425 / 252 ps     415 / 239 ps
axil_phase hold SS / FF                        -15 / -2.2 ps    +34 / +16 ps     +22 / +5 ps
axil_phase setup SS                            +114 ps          +62 ps           +79 ps
top pclk registers minus partition, SS / FF    +36 / +6 ps      +5 / +5 ps       +8 / +7 ps
memory clock lead SS / FF                      96 / 46 ps       114 / 56 ps      123 / 64 ps
top fclk flops minus partition flops, SS / FF  +25 / -7 ps      +7 / -17 ps      +18 / -10 ps
fclk setup WNS at SS (failing endpoints)       -94 ps (19)      -78 ps (20)      -76 ps (43)
hold in func, both corners                     cfg_clk -15 ps   met              met
=============================================  ===============  ===============  ===============

The first tree balanced the top's pclk registers at SS. A chain of BUFx2 speeds
up more from SS to FF than the partition's tree does, so every port input then
missed hold at FF and drew 2,384 hold cells (8.66 % of cell area). The second
tree uses BUFx4 in SLVT, whose ratio between the corners is close to the
partition tree's, and meets both corners within 8 ps.

The worst setup path before the second tree ran from each port's
``line_accept`` register down the partition column to the partition's 200 ps
input budget (-175 ps). A placement hook, ``flow/scripts/place_honiara_pwo.tcl``,
now puts each port's register beside its partition's ``line_accept`` pin; that
brought the path to -34 to -74 ps. The rest is the partition's own use of the pin
(its view's setup arc is 531 ps) and the registers' late place in the top tree.

Open at the top: cfg_clk is 5 ps over its limit after the tree, ``axil_phase``
has 5 ps of hold margin at FF, hold cells reach 8.7 % after global route (over
the 8 % budget), and shift-mode hold repair stopped with ``RSZ-0060`` (maximum
buffer count) at -308 ps on about 920 endpoints. Detailed routing of the top was
not run.
