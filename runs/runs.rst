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
pwo_port       6a78a9c     clock tree    -70.9 / -2353.8 (66 ends)    0 / 0      -2.2       .         .      26,308 synth  5,005
pwo_port       6a78a9c     global        stopped, overflow            .          .          300       .      .             .
pwo_port       80bdb51     clock tree    0.0 / 0.0                    0 / 0      0          .         .      hold 4,592    4,919
pwo_port       80bdb51     global        -77.9 / -893.0 (52 ends)     0 / 0      -9.3       0         .      hold 4,948    4,961
pwo_port       80bdb51     detailed      running, pass 7              .          .          .         3,405  .             .
honiara_pwo    (estimate)  clock tree    cfg_clk 386 ps at SS         met        met        .         .      hold 6.39 %   .
honiara_pwo    (estimate)  global        -85.7 (11 ends)              met        met        0         .      hold 7.72 %   2,007 cells
honiara_pwo    (estimate)  detailed      stopped in pass 3            .          .          .         910    .             .
pwo_port       c1c5c3f     detailed      6 passes, stopped            .          .          .         3,405  .             .
pwo_port       c1c5c3f     final         -104.0 / -3812.5 (197 ends)  0 / 0      -1.1       .         3,405  hold 4,942    4,934.5
pwo_port       c1c5c3f     sign-off      -104.0 (199 ends)            0          -2.4       .         80     61 shorts     4,934.5
pwo_port       (scratch)   clock tree    -13.2 / -52.7 (10 ends)      0 / 0      0          .         .      hold 601      4,626.7
pwo_port       (scratch)   global        stopped, overflow            .          .          .         397    .             .
honiara_pwo    c4bec4e     global        -173.2 / -604.3 (15 ends)    -41.4      0          0         .      hold 7.66 %   1,990.2
honiara_pwo    c4bec4e     detailed      6 passes                     .          .          .         0      .             .
honiara_pwo    c4bec4e     final         -159.2 / -1035.1 (50 ends)   0 / 0      -8.6       .         0      hold 2,115    1,992.1
honiara_pwo    c4bec4e     sign-off      -243.1 (axil_phase)          0          -7.6       .         n/r    1 short       1,992.1
pwo_port       (scratch)   placed        -0.1 / -0.1 (1 end)          0 / 0      .          .         .      25,979        .
pwo_port       (scratch)   clock tree    -0.4 / -0.4 (1 end)          0 / 0      0          .         .      hold 131      4,615
pwo_port       (scratch)   global        -101.9 / -671.1 (45 ends)    0 / 0      -5.8       0         .      hold 602      .
pwo_port       b861eff     synthesis     (guarded assertions)         .          .          .         .      26,308        .
pwo_port       b861eff     placed        -79.9 / -2259.9 (63 ends)    0 / 0      .          .         .      HPWL +14 %    .
pwo_port       b861eff     clock tree    -69.3 / -2139.6 (68 ends)    0 / 0      0          .         .      hold 113      4,704
pwo_port       b861eff     global        stopped, first route         .          .          629       .      .             .
honiara_pwo    bffeac2     global        -147.4 / -254.5 (8 ends)     -0.1       0          0         .      hold 637      .
honiara_pwo    (run 1)     global        -39.8 / -186.1 (12 ends)     0 / 0      0          0         .      hold 753      2,000.6
honiara_pwo    (run 2)     global        -41.2 / -76.1 (6 ends)       0 / 0      0          0         .      hold 918      2,005.0
honiara_pwo    93c1f6a     global        -18.8 / -43.9 (5 ends)       0 / 0      0          0         .      hold 965      2,009.8
pwo_port       77994dc     synthesis     (age rows)                   .          .          .         .      26,783        3,784
honiara_pwo    c4bec4e     ECO           -102.6 est. (14 ends)        .          .          .         n/r    +127 -6       .
pwo_port       c1c5c3f     ECO           -13.5 est. (21 ends)         .          .          .         13557  +108 -2       .
pwo_port       77994dc     placed        0.0 / 0.0                    0 / 0      .          .         .      26,783 synth  4,258 scan
pwo_port       77994dc     clock tree    0.0 / 0.0                    0 / 0      0          .         .      .             .
pwo_port       77994dc     global        -10.8 / -10.8 (1 end)        0 / 0      -9.7       0         .      hold 598      4,745
pwo_port       77994dc     detailed      10 passes                    .          .          .         0      .             .
pwo_port       77994dc     final         -34.6 / -822.7 (62 ends)     0 / 0      0          .         0      .             .
pwo_port       77994dc     sign-off      -34.6 (63 ends)              0          0          .         0      .             4,745.3
honiara_pwo    97c745a     global        -53.8 / -201.3 (10 ends)     0 / 0      0          0         .      .             .
honiara_pwo    97c745a     detailed      6 passes                     .          .          .         0      .             .
pwo_port       fe344f0     synthesis     (RFO candidate register)     .          .          .         .      26,557        3,821
pwo_port       fe344f0     placed        -0.1 / -0.1 (1 end)          0 / 0      .          .         .      26,557 synth  4,297 scan
pwo_port       fe344f0     clock tree    0.0 / 0.0                    0 / 0      0          .         .      .             .
pwo_port       fe344f0     global        -61.5 / -544.5 (41 ends)     0 / 0      -6.0       0         .      hold 595      4,791
pwo_port       77994dc     ECO func      -24.2 / -217.9 (25 ends)     0 / 0      -2.7       .         0      +28 (221 sz)  .
pwo_port       77994dc     ECO           -24.7 / -262.9 (28 ends)     0 / 0      0          .         0      +32           .
pwo_port       77994dc     final (ECO)   -24.7 / -262.9 (28 ends)     0 / 0      0          .         0      hold 630      4,754.2
honiara_pwo    97c745a     ECO func      -44.5 / -142.4 (10 ends)     0 / 0      -4.5       .         0      +101 (33 sz)  .
honiara_pwo    97c745a     ECO           -44.4 / -226.4 (15 ends)     0 / 0      -0.9       .         0      +226 (33 sz)  .
honiara_pwo    97c745a     final (ECO)   -44.4 / -226.4 (15 ends)     0 / 0      -0.9       .         0      hold 1,681    2,074.2
honiara_pwo    97c745a     sign-off      -45.3 (8 out), -25.8 (7)     0          -0.7       .         0      .             2,074.2
pwo_port       77994dc     sign-off      -24.0 (27 ends)              0          0          .         0      .             4,754.2
pwo_port       edbe087     synthesis     (commit decode split)        .          .          .         .      28,043        3,958
pwo_port       edbe087     placed        0.0 / 0.0                    0 / 0      .          .         .      28,043 synth  4,433 scan
pwo_port       edbe087     clock tree    0.0 / 0.0                    0 / 0      0          .         .      .             .
pwo_port       edbe087     global        stopped, GRT-0116            .          .          21        .      .             .
pwo_port       5bc1460     synthesis     (split, kept nets)           .          .          .         .      28,277        3,963
pwo_port       5bc1460     placed        -5.3 / -11.1 (3 ends)        0 / 0      .          .         .      28,277 synth  4,438 scan
pwo_port       5bc1460     clock tree    0.0 / 0.0                    0 / 0      0          .         .      .             .
pwo_port       5bc1460     global        stopped, first route         .          .          n/r       .      .             .
honiara_pwo    ad5a72b     clock tree    -60.4 / -496.3 (18 ends)     0 / 0      -1.7       .         .      .             .
honiara_pwo    ad5a72b     global        -45.1 / -223.5 (12 ends)     0 / 0      0          0         .      .             .
honiara_pwo    ad5a72b     detailed      9 passes                     .          .          .         0      .             .
honiara_pwo    ad5a72b     global        -78.9 / -2683.2 (97 ends)    0 / 0      -2.3       0         .      .             .
pwo_port       755e922     global        -10.8 / -10.8 (1 end)        0 / 0      -9.7       0         .      .             .
pwo_port       755e922     detailed      10 passes                    .          .          .         1      .             .
pwo_port       755e922     ECO           -34.4 / -415.5 (35 ends)     0 / 0      -15.0      .         0      +27 (219 sz)  .
pwo_port       755e922     sign-off      -34.4 (36 ends)              0          -14.6      .         0      hold 625      4,753.5
honiara_pwo    755e922     clock tree    -52.0 / -388.4 (16 ends)     -2.9       0          .         .      hold 268      1,921.7
honiara_pwo    755e922     global        -76.2 / -2954.4 (115 ends)   0 / 0      -4.7       0         .      hold 2,134    2,095.1
honiara_pwo    755e922     detailed      10 passes                    .          .          .         17     .             .
honiara_pwo    755e922     ECO           -61.7 / -239.7 (14 ends)     0 / 0      0          .         0      +157 (73 sz)  .
honiara_pwo    755e922     sign-off      -61.4 (6 out), -21.7 (7)     0          0          .         0      hold 2,189    2,110.6
pwo_port       5ae8dfc     ECO           -25.3 / -369.9 (34 ends)     0 / 0      0          .         0      +29 (219 sz)  .
pwo_port       5ae8dfc     sign-off      -25.3 (34 ends)              0          +6.1       .         0      .             4,753.7
honiara_pwo    5ae8dfc     clock tree    -0.6 / -0.6 (1 end)          0 / 0      0          .         .      hold 2,094    2,028.0
honiara_pwo    5ae8dfc     global        -25.0 / -41.9 (4 ends)       0 / 0      0          0         .      hold 2,145    .
honiara_pwo    5ae8dfc     detailed      9 passes, 67 min             .          .          .         0      .             .
honiara_pwo    5ae8dfc     ECO           stopped, FLW-0116            .          .          .         661    +144 (63 sz)  .
honiara_pwo    ce5c056     ECO reroute   -44.9 / -171.4 (12 ends)     0 / 0      .          .         0      .             .
honiara_pwo    ce5c056     sign-off      -28.1 (11 ends)              0          -7.7       .         0      hold 2,183    2,068.1
honiara_pwo    (probe)     global        -90.8 / -4395.7 (120 ends)   0 / 0      -5.9       0         .      .             .
pwo_port       bc369a2     ECO           -25.3 / -369.9 (34 ends)     0 / 0      0          .         0      +29 (219 sz)  .
pwo_port       bc369a2     sign-off      -25.3 (34 ends)              0          +6.1       .         0      .             4,753.7
honiara_pwo    bc369a2     clock tree    -0.6 / -0.6 (1 end)          0 / 0      0          .         .      .             .
honiara_pwo    bc369a2     global        -25.0 / -41.9 (4 ends)       0 / 0      0          0         .      .             .
honiara_pwo    bc369a2     detailed      9 passes, 59 min             .          .          .         0      .             .
honiara_pwo    bc369a2     ECO reroute   -44.9 / -171.4 (12 ends)     0 / 0      .          .         0      +144 (63 sz)  .
honiara_pwo    bc369a2     sign-off      -28.1 (11 ends)              0          -7.7       .         0      .             2,068.1
pwo_port       b420def     synthesis     .                            .          .          .         .      26,784        3,784
pwo_port       b420def     global        -15.3 / -108.8 (13 ends)     0 / 0      -0.6       0         .      .             .
pwo_port       b420def     detailed      10 passes, 48 min            .          .          .         11     .             .
pwo_port       bc76b68     ECO           stopped, DRT-1231            .          .          .         1,739  .             .
pwo_port       13efd8d     ECO reroute   second session, 14 passes    .          .          .         0      .             .
honiara_pwo    b420def     global        -73.2 / -1562.3 (52 ends)    0 / 0      0          0         .      .             .
honiara_pwo    b420def     detailed      6 passes, 55 min             .          .          .         0      .             .
pwo_port       grant-int   synthesis     (release at the grant)       .          .          .         .      27,485        3,880
pwo_port       grant-int   global        -163.4 before repair         0 / 0      .          422       .      .             .
pwo_port       89ca3af     global        -137.3 / -8790.8 (140 ends)  0 / 0      0          0         .      .             .
pwo_port       2e49c04     synthesis     .                            .          .          .         .      26,764        .
pwo_port       2e49c04     global        -117.3 / -1675.2 (64 ends)   0 / 0      -31.8      0         .      .             .
pwo_port       2e49c04     detailed      -107.2 / -7608.3 (255 ends)  0 / 0      0          .         16     .             .
pwo_port       2e49c04     ECO           -40.1 (56 ends), sign-off    0 / 0      +7.7       .         0      29,692        4,734
honiara_pwo    2e49c04     global        -113.2 / -3269.4 (93 ends)   0 / 0      -1.8       0         .      .             .
honiara_pwo    2e49c04     detailed      10 passes, 97 min            .          .          .         15     .             .
honiara_pwo    2e49c04     ECO           fclk met, sign-off           -75.8      -11.3      .         0      14,791        2,096
honiara_pwo    bf36e1c     global        -80.2 / -1246.8 (72 ends)    0 / 0      0          0         .      .             .
honiara_pwo    bf36e1c     detailed      -62.0 / -399.0 (21 ends)     0 / 0      -26.1      .         0      .             .
honiara_pwo    bf36e1c     ECO           -16.0 (5 ends), sign-off     -75.8      -2.0       .         0      14,775        2,102
pwo_port       d7054fc     synthesis     .                            .          .          .         .      26,669        .
pwo_port       d7054fc     global        stopped, incremental route   .          .          62        .      .             .
pwo_port       2ca58f4     synthesis     .                            .          .          .         .      26,990        .
pwo_port       2ca58f4     global        -28.5 / -321.9 (22 ends)     0 / 0      .          0         .      .             .
pwo_port       2ca58f4     detailed      -68.6 / -1491.0 (85 ends)    0 / 0      0          .         19     .             .
pwo_port       2ca58f4     ECO           -39.7 (67 ends), sign-off    0 / 0      +8.0       .         0      29,822        4,755
honiara_pwo    2ca58f4     synthesis     .                            .          .          .         .      9,416 own     .
honiara_pwo    2ca58f4     global        -122.0 / -563.3 (38 ends)    0 / 0      .          0         .      .             .
honiara_pwo    2ca58f4     detailed      -76.7 / -1597.6 (83 ends)    0 / 0      -9.1       .         0      .             .
honiara_pwo    2ca58f4     ECO           -45.2 (45 ends), sign-off    -194.1     -6.8       .         0      15,727        2,180
=============  ==========  ============  ===========================  =========  =========  ========  =====  ============  ==========

Records: ``pwo_port_cell_count.rst``, ``pwo_port_placement.rst``,
``honiara_pwo_placement.rst``, ``pwo_port_clock_tree.rst``, ``pwo_port_global_route.rst``,
``honiara_pwo_clock_tree.rst``, ``honiara_pwo_shift_clock.rst``, ``pwo_port_detailed_route.rst``,
``honiara_pwo_route.rst``, ``honiara_pwo_global_route.rst``, ``honiara_pwo_ir.rst``, ``sta_abort.rst``,
``pwo_port_routability.rst``, ``rebuild_new_machine.rst``, ``flat_timing.rst``, ``kit_cell_models.rst``, ``pwo_port_views.rst``, ``pwo_port_age_rows.rst``,
``honiara_pwo_global_route_timing.rst``, ``eco.rst``, ``pwo_port_route.rst``,
``honiara_pwo_route_new_views.rst``, ``pwo_port_rfo_retime.rst``, ``honiara_pwo_final.rst``, ``pwo_port_commit_split.rst``, ``honiara_pwo_post_eco_views.rst``, ``signoff_time.rst``, and for the bench ``grant_latency.rst``. Rows marked (interim) come from an RTL between 65a702e's parent and
65a702e that was changed again before the freeze, and (scratch) from a top built on a partition
view written for the purpose. Their figures are kept because they decided the settings. The rows of
6a78a9c come from a netlist of the same logic that ABC mapped to 26,308 cells; 80bdb51 returned the
partition to the frozen netlist, with the queue and tracker bands of 6a78a9c. The detailed route's DRC
figure is the router's count after its sixth pass, with the route still running. The (estimate) rows of the top come from
the hooks of commit 9392ce2 on a partition view written from the partition's clock-tree database
(``honiara_pwo_shift_clock.rst``). The last (scratch) rows of the partition are the frozen netlist with the scan
chains stitched by clock gate (6f15a29), built on 4 threads from the committed ``pdn.odb`` at 629bd3f, and its hold
column counts the hold cells that the stages inserted. The b861eff rows are the guarded netlist on the same flow:
its detailed placement has 14 % more wire (214,174 against 187,747 um), and its first global route ended with 629
overflows (M2 78.1 %, M3 75.9 %, M4 65.4 %) after dropping the spacing rule from five clock trunks, so the stage
was stopped there.

The c1c5c3f rows are the 80bdb51 database routed with six passes. Its sign-off row is the whole ``signoff run``:
setup and hold are the worst of both modes (hold -2.4 ps is shift at FF), DRC counts the deck's markers in
the 36 of 91 windows that it ran on, and the shorts are LVS's. The (scratch) clock-tree row of the
partition has the scan chains stitched by clock gate and the age matrix in its own strip
(``pwo_port_detailed_route.rst``, What follows). The c4bec4e rows of the top are built on the routed
partition's views (``honiara_pwo_route.rst``); its sign-off row left drc out (n/r), and its final stage is that
of 6f15a29, which renames nets that share a cell's name.
The 77994dc rows are the partition with a full age row per entry in the tracker (``pwo_port_age_rows.rst``).
Its placement, clock tree and global route were built with the settings of that record, its detailed route with
ten passes and its final stage at the merge of the closure work (``pwo_port_route.rst``). Its global-route hold
figure is one scan input timed in func at FF, and its final row is the routed database before the ECO stage.
The fe344f0 rows are the partition with the RFO candidate vector registered in the tracker
(``pwo_port_rfo_retime.rst``), built on 4 threads with the same settings. Its global-route hold figure is two
scan inputs timed in func at FF.
The edbe087 rows are the partition with the tracker's commit decode split by the two commit inputs
(``pwo_port_commit_split.rst``), built on 4 threads with the same settings. Its global route ended its 30 extra
passes with 21 overflows and stopped at the first incremental route, so the stage has no repaired figure.
The 5bc1460 rows are the same logic with the four per-row results kept as nets. Its first route was stopped in
its fourth round of 30 passes, with the spacing rule dropped from three fclk nets, and printed no overflow count (n/r).
The 97c745a row of the top is built on that partition's views (``honiara_pwo_route_new_views.rst``); its figures
are the stage's own report with both corners loaded.

The last three rows of the top start from the placed database of bffeac2. The rows (run 1) and (run 2) are runs of
``honiara_pwo_global_route_timing.rst`` with part of the changes that the 93c1f6a row has. Their figures are the
stage's own report with both corners loaded; one corner a session, the 93c1f6a row reads -37.5 ps at SS, and the
stage's cfg_clk misses are the tool's (``generated_clock_corners`` in ``signoff/pending``).

The ECO rows of c4bec4e and c1c5c3f are the func repair of each route (``eco.rst``), with setup estimated on the
repair's own parasitics before routing. The top's incremental route was stopped at 14 GB in its first pass (n/r), and the
partition's DRC column is the router's count after its first ECO pass, on a route that already held 3,405
markers. The cells column counts the cells that the repair added and removed. The 77994dc and 97c745a ECO
rows are extracted after the ECO's own route, from ``eco.rpt`` (the top's fclk figures from its session report);
their cells column counts the cells added and, in parentheses, resized. Their sign-off rows are the whole runs of
``eco.rst`` (partition) and ``honiara_pwo_final.rst`` (top) on the final stage of each ECO.

The ad5a72b rows of the top are built on the views of the partition's final database, with the tree balanced to the
partition's mean flop latency and a port buffer on ``scan_en`` (``honiara_pwo_post_eco_views.rst``); their figures are
the stage's own report with both corners loaded. Its second global row is the (scratch) probe with a buffer beside each
far-driven partition input, built from the same power grid with the shift hold limit of 204335b, and was not taken.

The 5ae8dfc rows are the build of ``build_5ae8dfc.rst``: the partition's ECO, final stage and sign-off on the
755e922 route, and the top from its global placement with the partitions' scan pins beside them, on the
partition's global-route views with early output arcs. The top's figures are the stage's own report with both
corners loaded. Its ECO's route stopped at 661 markers after a DRT-1231 retry; its cells column counts the two
sessions' added cells and, in parentheses, resized. The ce5c056 rows are the same ECO finished by the new session
that routes the marked nets again (``eco_reroute.tcl``), and the whole sign-off run on its final database.

The bc369a2 rows are the release build of ``release_1_0.rst``, a ``make signoff`` from a fresh clone of d75b1f7
that went on from the ECO stage after each of three fixes. Its partition equals that of 5ae8dfc, and its top's
stages up to the ECO gave the 5ae8dfc figures again.

The b420def rows are the build of ``build_b420def.rst``, a ``make signoff`` from a fresh clone that stopped in
the partition's ECO on flow faults, fixed in bc76b68 and 13efd8d; the top's figures are the stage's own report
with both corners loaded. The grant-int rows are the partition of release at the grant on its branch
(``grant_release_global_route.rst``), whose global route stage was stopped in its repair. The 89ca3af and 2e49c04 rows are the build
of ``build_2e49c04.rst``: the 89ca3af partition's global route kept the incremental route after repair, and
from a320f61 on the stage routes the whole design again; the ECO rows are the sign-off runs on the final
databases (setup at SS, hold the worst of both modes). The bf36e1c rows are the top of ``build_bf36e1c.rst``,
laid out again for the release queue's room rule on the partition of the 2e49c04 rows, whose inputs had not
changed; its global route hold counts fclk and scan_clk (cfg_clk reads -63.8 ps with both corners loaded, the
pending row generated_clock_corners). The d7054fc rows are the partition of the first build of the power-up
guards, whose first global route ended 30 passes with 62 overflows and whose incremental route after repair was
stopped after 45 minutes (``power_up_guard.rst``). The 2ca58f4 rows are the build of ``build_2ca58f4.rst``, both
levels from an empty folder; the detailed rows are the ECO's own timing of the routed database (fclk, setup at SS;
the top's hold is fclk at SS before repair), and the ECO rows the sign-off runs on the final databases, whose
hold is the worst of both modes (the top's -6.8 ps is the shift output hold of ``axil_phase`` at FF).
