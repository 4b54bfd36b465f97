Top placement
=============

The top was floorplanned on the scan netlist (9,290 standard cells, 1,485 um2)
with the four placed partitions (slow-corner abstract and timing model) and
the ten fakeregfile macros counted at 52%.

========================  ==================================================
core                      223.8 x 358.6 um (height over width 1.60), 51.9 %
partitions                x 4.99 um, 69.1 um tall, 12.0 um channels, u_port0 north
data macros               one column at x 164.1 um, u_data0 north, R0 (pins west)
entry macros              x 188.4 um, 28.1 um of rows east of them
signal pins               1,768 (port pins beside their partition, fab_ east)
========================  ==================================================

Timing-driven global placement aborted twice in OpenSTA's required-time
search, on eight threads and on one, at the same iteration (2,274)::

    stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
     6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    12# gpl::TimingBase::executeTimingDriven(bool)

The top is therefore placed for wire length (``PLACE_TIMING_DRIVEN = 0``) and
repaired after. Routability-driven placement then inflated the top's own cells
by 257% (GPL-1012), which shows the crowding where the 2,300 line wires meet
the write mux between the partitions and the data macros.

The first wire-length placement stopped in the flow's own slack report, on a
path whose endpoint has no clock (fixed in ``timing.tcl``). Top slack after
placement was not measured in the time given.

Placement on the 24-entry partition
-----------------------------------

With the partitions at 24 entries the top's core became 203.3 x 325.6 um
(1.60:1) at 51.9% with the partitions counted as macros, and its own logic
9,313 cells (1,491 um2 after the scan swap). SLVT is 24.4% of the top's
synthesized cells and 25.3% of the partition's.

Routability-driven placement inflated the top's cells by 324% (GPL-1012) and
then diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The inflation came from the estimate at the line-bus crossing, where about
2,300 wires leave the partitions' east edges. The top is now placed without
routability inflation, and the congestion map's global route (ten congestion
iterations) ended with no overflow at 11% of the resources used, M3 the most at
17% (``honiara_pwo_congestion.txt``).

Detailed placement then stopped in ``repair_timing`` with the same OpenSTA
assertion as the timing-driven placer (``sta::RequiredVisitor`` in
``Search::findRequireds``). In a scratch session the repair ran to the end once
the cfg_clk generated clock was deleted, and also with only a false path to
``axil_phase``. That port is launched by the divider register, whose output is
also the cfg_clk root, so a clock is data there. The flow now cuts
``axil_phase`` from the repair session alone (``REPAIR_SKIP_PORTS``) and times
it again in the report.

The repaired placement then showed two causes at fclk:

==========================================  ===========  ===========================================
path                                        slack (ps)   cause
==========================================  ===========  ===========================================
``skid_read_pointer_q`` to ``fab_wr_data``   -437 before  one flop selects 640 bits, buffered as a chain
                                            repair       by repair_design; repair_timing rebuffers it
``line_accept`` to the partition pins        -129.6       the same four flops also selected the 576-bit
                                                         write mux, 362 ps to the pins against 200 ps
==========================================  ===========  ===========================================

The second needed an RTL change: ``pwo_line_mux`` (commit 93fe9a3) holds its
own copy of the registered grant for the mux, and ``line_accept`` now drives
only the partitions and the release push.

===========  ==========  ==========  ==========
commit       clock       WNS (ps)    TNS (ps)
===========  ==========  ==========  ==========
fda7d8b      fclk        -129.6      -222.0
fda7d8b      cfg_clk     -139.9      -139.9
93fe9a3      fclk        0.0         0.0
93fe9a3      pclk0-3     0.0         0.0
93fe9a3      cfg_clk     -139.2      -139.2
===========  ==========  ==========  ==========

The one cfg_clk endpoint is ``axil_phase`` against its 700 ps budget, with
ideal clocks. The plan closes it with the divider register clocked about
200 ps ahead of cfg_clk's leaves, which needs the clock tree, so it stays
open. The worst fclk path left is ``line_accept[3]`` into ``u_port3`` with
3.9 ps to spare.

Not checked here: hold, clock tree, routing, and timing-driven global placement
of the top (it aborts as above).
