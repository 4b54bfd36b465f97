Runs
====

Setup slack at SS with 5% derate and the specification's uncertainty, with
ideal clocks up to placement and propagated clocks after. Hold is the worst of
func and shift at FF and SS after the stage's repair. Overflow is the global
router's, DRC the detailed router's. Hold, overflow and DRC are not measured
before the clock tree.

=============  ==========  ============  ===========================  =========  =========  ========  =====  ============  ==========
level          RTL         stage         WNS / TNS fclk (ps)          pclk (ps)  hold (ps)  overflow  DRC    cells         area (um2)
=============  ==========  ============  ===========================  =========  =========  ========  =====  ============  ==========
pwo_port       626779d     synthesis     (depth 24 count run)         .          .          .         .      24,472        3,501
pwo_port       626779d     placed        -58.8 / -570.8 (23 ends)     0 / 0      .          .         .      32,483 synth  4,532 synth
pwo_port       a3114f4     global        -100.8 / -2694.3 (138 ends)  0 / 0      .          .         .      31,367 scan   4,952 scan
pwo_port       a3114f4     placed        -23.5 / -123.2 (7 ends)      0 / 0      .          .         .      31,367 scan   4,952 scan
honiara_pwo    a3114f4     synthesis     .                            .          .          .         .      9,303 own     1,485 scan
pwo_port       1e1948a     synthesis     (depth 24)                   .          .          .         .      24,629        3,510
pwo_port       1e1948a     placed        0.0 / 0.0                    0 / 0      .          .         .      24,629 synth  3,954 scan
honiara_pwo    fda7d8b     global        -9,102 (no repair)           0 / 0      .          .         .      9,313 own     1,491 scan
honiara_pwo    fda7d8b     placed        aborted in repair_timing     .          .          .         .      9,313 own     1,491 scan
honiara_pwo    93fe9a3     placed        0.0 / 0.0 (cfg_clk -139.2)   0 / 0      .          .         .      9,313 own     1,491 scan
pwo_port       (interim)   clock tree    stopped, RSZ-0060            0 / 0      .          .         .      hold 5,985    +9.5 % hold
pwo_port       (interim)   clock tree    -57.6 / -944.8 (42 ends)     0 / 0      0          .         .      hold 4,409    4,975
pwo_port       (interim)   global        -99.6 / -1775.8 (44 ends)    0 / 0      0          0         .      .             .
pwo_port       65a702e     synthesis     (frozen RTL)                 .          .          .         .      25,979        3,699
pwo_port       65a702e     placed        0.0 / 0.0                    0 / 0      .          .         .      25,979 synth  4,153 scan
pwo_port       65a702e     clock tree    -25.3 / -90.3 (8 ends)       0 / 0      0          .         .      hold 4,675    4,908
pwo_port       65a702e     global        stopped, GRT-0116            .          .          720       .      .             .
honiara_pwo    65a702e     synthesis     (frozen RTL)                 .          .          .         .      9,430 own     1,281
honiara_pwo    (scratch)   global        -76 (43 ends)                met        met        0         .      hold 8.7 %    .
pwo_port       65a702e     global        -26.0 / -134.0 (10 ends)     0 / 0      0          5         .      hold 4,767    4,926
=============  ==========  ============  ===========================  =========  =========  ========  =====  ============  ==========

Records: ``pwo_port_cell_count.rst``, ``pwo_port_placement.rst``,
``honiara_pwo_placement.rst``, ``pwo_port_clock_tree.rst``, ``pwo_port_global_route.rst``,
``honiara_pwo_clock_tree.rst``. Rows marked (interim) come from an RTL between 65a702e's parent and
65a702e that was changed again before the freeze, and (scratch) from a top built on a partition
view written for the purpose. Their figures are kept because they decided the settings.
