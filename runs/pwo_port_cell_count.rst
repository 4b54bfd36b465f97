Partition cell count against queue depth
========================================

The partition was synthesized twice at its first landing, once at the RTL's
default ``QUEUE_DEPTH`` of 32 and once at 24 (``VERILOG_TOP_PARAMS``, count run
only). Settings were those of ``flow/pwo_port/config.mk``: hierarchical
synthesis, no adder map, ``-noabc`` inside ``synth``, LVT, RVT and SLVT at the
WC corner, DFFHQx4 barred.

=============  ==========  ================  ==========================
QUEUE_DEPTH    cells       cell area (um2)   sequential share of area
=============  ==========  ================  ==========================
32             32,483      4,532             46.7 %
24             24,472      3,500             50.0 %
=============  ==========  ================  ==========================

The count at 24 lies within 30 cells of the planned 24,500. At 32 the
partition is 33% over plan and 34% under the locked ceiling of 49,000. The
RTL default decides the build, so every run below is at 32. A later RTL change
(generation bit of a reissued entry) gave 31,366 cells and 4,416 um2 at 32.

The top's own logic, with the partitions as black boxes and the ten macros
counted as one cell each, came to 9,303 cells (plan 12,500), of which 9,290
are standard cells after the scan swap. Its SLVT share is 22.0 %, the
partition's 22.6 % (limit 28 %).

Commands::

    make synth-port synth-top
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/pwo_port/config.mk \
      WORK_HOME=$PWD/build/flow-dev/count24 VERILOG_TOP_PARAMS='QUEUE_DEPTH 24' ...

Not checked: timing at depth 24, which was only counted.

Decision
--------

``QUEUE_DEPTH`` was set to 24 in the RTL (commit 1e1948a), the depth that comes
nearest the planned size. The build at 24, with the stale-flag change, gave
24,629 cells and 3,510 um2 (``build/pwo_port/reports/synth_stat.txt``). The
twelve bench runs pass at 24, with 4.0 pclk per line at 80 ns of ownership
latency and at the 84 ns edge that 24 entries cover.
