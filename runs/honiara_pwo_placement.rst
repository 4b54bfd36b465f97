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
