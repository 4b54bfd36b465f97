Runs
====

Setup slack at SS with ideal clocks, 5% derate and the specification's
uncertainty. Hold, overflow and DRC are not measured before routing.

=============  ==========  ===========  ==========================  =========  ============  ==========
level          RTL         stage        WNS / TNS fclk (ps)         pclk (ps)  cells         area (um2)
=============  ==========  ===========  ==========================  =========  ============  ==========
pwo_port       626779d     synthesis    (depth 24 count run)        .          24,472        3,501
pwo_port       626779d     placed       -58.8 / -570.8 (23 ends)    0 / 0      32,483 synth  4,532 synth
pwo_port       a3114f4     global       -100.8 / -2694.3 (138 ends)  0 / 0      31,367 scan   4,952 scan
pwo_port       a3114f4     placed       -23.5 / -123.2 (7 ends)     0 / 0      31,367 scan   4,952 scan
honiara_pwo    a3114f4     synthesis    .                           .          9,303 own     1,485 scan
pwo_port       1e1948a     synthesis    (depth 24)                  .          24,629        3,510
pwo_port       1e1948a     placed       0.0 / 0.0                   0 / 0      24,629 synth  3,954 scan
honiara_pwo    fda7d8b     global       -9,102 (no repair)          0 / 0      9,313 own     1,491 scan
honiara_pwo    fda7d8b     placed       aborted in repair_timing    .          9,313 own     1,491 scan
honiara_pwo    93fe9a3     placed       0.0 / 0.0 (cfg_clk -139.2)  0 / 0      9,313 own     1,491 scan
=============  ==========  ===========  ==========================  =========  ============  ==========

Records: ``pwo_port_cell_count.rst``, ``pwo_port_placement.rst``,
``honiara_pwo_placement.rst``.
