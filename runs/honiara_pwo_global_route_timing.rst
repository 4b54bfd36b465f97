Top global route: pin slew, shift repair, cfg_clk and the clocks across levels
===============================================================================

The top was taken again from the placed database of bffeac2 through the clock
tree and global route, on the partition views of c1c5c3f, three times as the
changes below went in (four threads, the stage rules' own commands). Run 1 had
the slew limit, the shift repair change, the new scan roots, the both-corner
fabric balance and one leaf buffer at each partition fclk pin. Run 2 added the
repeaters on the partition branch, and run 3 the both-corner balance of the
ungated flops. Run 3 is the scripts of 93c1f6a. No detailed route was run.

Figures are from sessions of our own with one corner loaded (slow libraries
and the slow view at SS, fast and fast view at FF), the committed SDC and
global-route parasitics, which is how sign-off times a level. The stage
reports, which load both corners, are named where they are quoted.

Wires into the partitions
-------------------------

At global route of bffeac2 the worst func setup path was a scan input into a
partition::

    1   50.5   17.7   24.2 1006.5 v input954/Y (BUFx12f_ASAP7_75t_SL)
               665.0  220.6 1227.1 v u_port0/scan_in[7] (pwo_port)
                       30.7 1078.1   library setup time
                            -149.0   slack (VIOLATED)

The path is timed in func on purpose. The view is written in func, with
``scan_en`` held at 0, and still has setup and hold arcs on every
``scan_in`` pin, because the SI check of ``SDFHx1`` has an arc without a
``when`` condition beside its ``(D * SE)`` and ``(!D * SE)`` arcs, and
OpenSTA keeps that arc whatever ``SE`` is. The partition alone times the same
pin in func (``scan_in[3]`` reads -4.5 ps there). The top's func SDC holds
``scan_en`` at 0 too, and the budget of 500 ps from the fclk mean is the one
that the sign-off configuration asks of the scan ports in func. So the path
stays as it is, and the miss is the wire.

Repair never saw the wire. The view's pins carry no ``max_transition`` and its
library no default, so OpenSTA has no slew limit at a partition pin, and
``repair_design`` judges such a net at its driver (17.7 ps here). The two
``gnt_entry`` nets had the same cause: their INVx4 drivers read 368 and 350 ps
against 320, with 492 to 507 ps at the far partition pins, and repair found
both and changed nothing, because the buffering it tries is steered by the
loads' limits::

    [INFO RSZ-0034] Found 2 slew violations.
        final |     +0.0% |       0 |       0 |             2 |         0

The top's clock tree and global route hooks now set the kit's 320 ps on the
whole design for their repair sessions. In a trial on the bffeac2 database the
same ``repair_design`` then inserted 21 buffers in 14 nets and left
``gnt_entry[4]`` at 83 ps. The SDC does not carry the limit, because
``axil_rdata[31:16]``, tied off, read 594 to 722 ps at their ports, which
repair cannot buffer and sign-off would then judge.

=======================================  =============  =============
figure (func, SS)                        bffeac2        run 3
=======================================  =============  =============
partition input pins over 320 ps         22 of 1072     0
worst slew at a partition pin            676.0 ps       301.1 ps
``u_port0/scan_in[7]`` slew              669.6 ps       89.1 ps
``gnt_entry[2]`` and ``[4]`` drivers     350, 368 ps    70, 26 ps
setup into ``u_port0/scan_in[7]``        -149.0 ps      +6.6 ps
=======================================  =============  =============

Flat timing shows that a slew under 320 ps is still too much for the views.
``u_port1/scan_in[3]`` arrives with 274 ps of slew, the hold buffer behind the
pin then takes 209 ps, and flat timing reads -111.5 ps on that path where the
top through the view reads -20.9 ps. The view's arcs are written at the slew of
the partition SDC's BUFx4 driver. Holding the partition pins nearer that slew
needs a limit on those pins alone, which the SDC cannot give a macro's pins,
and has not been done.

fab_wr_ready and shift repair
-----------------------------

The shift session sees no functional setup. At bffeac2 its repair put an
HB2 on ``fab_wr_ready`` at the port, ahead of the OR gate that makes the
release output gate's enable, whose clock arrives 250 ps ahead of the fclk
mean at the head of its gated branch. Func setup at that enable read -103.5
ps, of which the delay cell took 86 ps.

In shift ``scan_en`` is 1, every flop loads SI and every clock gate passes
the clock whatever its enable. The tester holds the functional inputs at
their pattern values through the whole shift and sets them after the last
shift edge, for capture (integration notes, Scan). The hold check of
``fab_wr_ready`` against scan_clk is therefore kept as it stands, as for every
clocked input, and the shift SDC now says why. The top sets
``SHIFT_HOLD_KEEPS_ENABLES``, and shift repair then holds the nets from input
ports to clock gate enables (seven at the top) as dont_touch, so its delay
cells go past the gates' enable logic.

==================================================  ========  ========
func setup at SS                                    bffeac2   run 3
==================================================  ========  ========
``u_release/u_output_gate/u_icg/ENA``               -103.5    -7.1
``u_release/skid_count_q[0]``                       -106.9    -18.4
``u_release/skid_count_q[1]``                       -82.2     -37.5
``u_release/fab_wr_valid``                          -61.4     met
==================================================  ========  ========

Both modes were timed at both corners after each run. Shift hold is met at
SS and FF in run 3, and so is func hold. Two things are left:

- The enable path reads -7.1 ps with no cell on it. The gate's clock leads
  the fclk mean by 250 ps and the input budget is 490 ps, so the enable logic
  has about 60 ps, and it is not met by repair.
- The shift cells now sit on the branch to the skid registers, which the same
  input reaches in func. ``skid_count_q[1]`` carries two HB2 (117 ps at SS)
  and misses func setup by 37.5 ps, ``skid_count_q[0]`` by 18.4 ps.

The shift need is real. At FF in shift, ``skid_count_q[1]`` is clocked 64.5
ps after the input's reference pin (451.5 against 387.0 ps): about 14 ps of
lag on the scan_clk mean, and the 5 % derates over a 420 ps clock path, of
which the reference pin gets no reconvergence credit. The input's own logic
is 9 ps short of that, or 17 ps with the 8 ps hold margin, which is about 41
ps at SS since an HB2 slows by 2.4 from FF to SS. In func the path has 79 ps
of setup to spare without the cells, so both modes fit. Repair put two HB2 on
it (``hold4387`` and ``hold3930``, 117 ps at SS), because the shift session
cannot see what the delay costs in func. A repair that sees the func setup of
each net while it fixes shift hold would close it, and has not been written.

axil_phase and cfg_clk
----------------------

The stage report of run 3, with both corners in one session, still reads::

    setup  cfg_clk         -96.5      -96.5        1
    hold   cfg_clk         -90.4      -90.4        1

Sign-off would decide, but it does not take a database without detailed
routes. A run of ``signoff run signoff/honiara_pwo.toml --only
parasitics,slack`` with the global-route database in place of the final one
stopped at once::

    ERROR parasitics   0 of 1 items passed, 4 s
            error run: extraction found no routed net

So each corner was timed alone in its own session with the committed SDC:

========================  ==========  ==========  ==========  ==========
``axil_phase``            setup SS    setup FF    hold SS     hold FF
========================  ==========  ==========  ==========  ==========
bffeac2, func             +11.1       +67.0       +70.1       +35.1
run 3, func               +11.4       +67.3       +70.1       +34.9
run 3, shift              .           .           +17.2       +14.6
========================  ==========  ==========  ==========  ==========

The miss in the stage report is the tool's. The case in
``tests/cases/generated_latency`` has the divider register, its feedback gate,
the inverter that carries the divided clock, one register on it behind a
buffer and three buffers to the output, with no wires. Run once with both corners and once
with each::

    CORNERS="slow fast" sta -no_splash -exit tests/cases/generated_latency/run.tcl

=================  ====================  ===========
slack at phase     both corners loaded   one corner
=================  ====================  ===========
setup, SS          +88.4                 +142.3
hold, SS           +12.9                 +12.9
setup, FF          +170.0                +170.0
hold, FF           -53.0                 +7.7
=================  ====================  ===========

The case stands in ``signoff/pending`` under ``generated_clock_corners``. The
flow keeps ``axil_phase`` out of repair as before, so the false misses cost
nothing.

Clocks across the levels
------------------------

At bffeac2 the top's flops sat on the partitions' mean at SS but 26 to 58 ps
ahead of them at FF, because the tree was balanced at SS and the top's tree
slows more from FF to SS than the partitions' pins and trees. The four
partition fclk pins also came 31 ps apart after global route: two pins hung
on each buffer of the branch, 75 um apart, with 112 to 180 ps of slew at the
pins. We changed the tree in ``cts_honiara_pwo.tcl``:

- Each partition fclk pin gets a leaf buffer beside it, and the four pins are
  delayed to the latest of them.
- The top's fclk flops are balanced to the partitions' flops (pin plus the
  view's latency, 234.6 ps at SS and 153.7 ps at FF) on the mean of both
  corners, with SLVT delay stages.
- The ungated flops are centred on the fclk mean over both corners. At SS
  alone they came 15 ps late at SS and 21 ps at FF after global route.

Run 1 showed that global route moves the partition branch far more than the
placement estimate says. The pins came 65 to 83 ps later than the tree had
them, against 6 ps for the top's own flops: the trunk's wire went from 26 to
46 fF through the line bus channel. Run 2 put repeaters every 40 um on the
branch, and the drift fell to about 25 ps.

=================================================  =========  =======  =======  =======
figure, global route (ps)                          bffeac2    run 1    run 2    run 3
=================================================  =========  =======  =======  =======
top fclk flops, SS                                 440.2      450.7    451.9    452.1
partition flops, SS                                432-463    489-505  467-476  461-475
top fclk flops, FF                                 256.4      271.2    271.6    272.0
partition flops, FF                                283-314    324-338  299-307  293-306
spread of the partition fclk pins, SS              30.9       16.4     9.1      14.0
=================================================  =========  =======  =======  =======

In run 3 the partitions' flops still come 17 ps after the top's at SS and
28 ps at FF, against -5 and +11 ps when the tree was built. The tree is
balanced on placement parasitics and cannot see the drift. A balance on the
first global route, in the route hook, is the next step, and its delay would
have to move the local, memory and scan branches with it.

In shift, each partition's pclk pin now meets its own fclk pin at FF (the
proposal in the record "Flat timing across the hierarchy", taken per
partition). The difference of the pins (fclk less pclk) went from -5.8,
13.2, 32.6 and 30.1 ps at bffeac2 to -17.2, -23.0, 3.7 and -8.9 ps in run 3 at
FF. The port inputs lost their lead in shift and drew about 120 more delay
cells at the partitions' ``port_*`` pins, as that record foresaw.

Flat timing was run with the project's script, ``scripts/flat_sta.tcl``, on
the top's global-route netlist and a SPEF written by ``estimate_parasitics
-global_routing -spef_file``, with the partition's routed netlist and SPEF.
``make check-flat-timing`` itself cannot judge the top before it is routed,
since it takes the top's final netlist, or else the placed one, which has no
clock tree.

=========================================  ======================  ===========
flat figure                                c4bec4e route (before)  run 3
=========================================  ======================  ===========
fclk skew across the hierarchy, SS         144.5                   108.8
fclk skew across the hierarchy, FF         .                       98.6
partition and top fclk means, SS           461.0-480.5 / 423.5     458.3 / 449.6
partition and top fclk means, FF           .                       286.8 / 270.7
func fclk setup, SS                        -288.3                  -111.5
func fclk hold, FF                         -12.6                   -1.1
shift hold, SS                             -30.3                   -39.6
shift hold, FF                             -75.1                   -18.5
=========================================  ======================  ===========

Both ends of the 108.8 ps are partition flops (``u_port0/u_tracker/youngest[5]``
at 451.3 ps, ``u_port2/u_queue/g_field[5].rid[15]`` at 560.1 ps), so the rest
is the partition's own 93.3 ps and the 14 ps between copies. The func setup
figure is the ``scan_in[3]`` path above and the partition's own queue paths
(``rfo_valid`` -100.0 ps). Shift hold at SS is ``u_port3``'s read pointer
synchroniser (fclk into pclk), and at FF the queue fields of ``u_port2`` and
the read synchronisers (-18.5 to -11 ps), crossings in both directions.

``make check-clocks`` runs on the global-route database, with placement
parasitics for the top: fclk skew at the top's own flops reads 93.4 ps (96.3
ps on the bffeac2 database read the same way, 79.4 ps routed), and cfg_clk
reads 531 ps of insertion on both databases alike, which the routed figure of
403.7 ps does not bear out. Neither is a routed figure.

Hold-fix cells
--------------

``make check-hold-fix`` on run 3 (placement parasitics for the top):

==============  ===========  ============  =============  ==============
database        hold cells   area um2      share          needed, worst
==============  ===========  ============  =============  ==============
bffeac2         581          42.54         2.17 %         1.14 % shift FF
run 3           965          70.35         3.50 %         2.30 % shift FF
==============  ===========  ============  =============  ==============

The limit is 8 %. The 384 more cells are mostly the shift repair's, at the port
inputs into the partitions and past the clock gate enables.

Not checked
-----------

- Detailed route, extraction and sign-off of any of these runs.
- Flat timing with a routed top. The SPEF here is the router's estimate.
- The partition's own figures, which are those of its routed c1c5c3f views.
