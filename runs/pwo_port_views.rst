Partition timing views
======================

The top is timed with the partition as a Liberty view, and the hand-off
carries a view of the top as well. Each view is written by OpenROAD's
``write_timing_model`` from the routed database, one corner per session. A
view is only safe if its arcs bound the level's own timing: no input may
arrive later for setup or earlier for hold, and no output may be earlier for
hold or later for setup, than the level itself allows.

We compared both levels with their views at every signal port but the clock
ports, at SS and FF, on the routed databases of c1c5c3f (partition) and
c4bec4e (top). The level is timed with its SPEF and functional SDC, the view
alone in a wrapper under the same clocks, uncertainty, loads and derates
(``make handoff``, ``scripts/handoff_boundary.py``). Before this work the
comparison named four pins of the partition and six of the top, and left the
derates off the view.

Causes
------

We read ``MakeTimingModel.cc`` and ``SdfWriter.cc`` in OpenSTA's public
source and checked each finding with the installed OpenROAD 26Q2 on small
netlists.

- The writer sets the SDC's derates aside before it times the level
  (``swapDeratingFactors``). The top derates the view's delay arcs as its own
  cells, but not its setup and hold arcs, so every input check missed the
  partition's 5 % on-chip variation on both the clock and the data path. This
  is the hold optimism that the hand-off work could not explain, and setup
  was as far off: ``rel_grant`` at SS needed a required time of 407.6 ps and
  the view gave 447.8 ps.
- A driving cell on a data port puts its delay and slew into the data side
  of every check arc. Writing the view with no driving cell at all changes
  the slews at the first cells instead.
- Each output gets one clock-to-output arc, made from the latest arrival
  alone (``findClkedOutputPaths`` reads only the maximum). The earliest output
  of the view is therefore its latest. A Liberty view has no second arc for
  it, and sign-off reads one Liberty file per corner.
- Check and clock-to-output arcs are attached to the ports on which the
  capturing clock is defined. cfg_clk is generated on the divider's mux
  inside the top, so its registers give the AXI4-Lite pins and scan chain 35
  no arcs at all.

Fix
---

``flow/scripts/view_delays.tcl`` opens the level as its own timing does (the
SDC's driving cells on the data ports, none on the clock ports) and writes
the slews at the data ports and every cell and net delay, once as calculated
and once derated (early for the minimum, late for the maximum). The cell
delays come from the timing graph and not from ``write_sdf``, for two
reasons:

- ``write_sdf`` keeps only the last arc of an arc set for each output edge,
  so one input edge of a non-unate cell is lost (an XNOR2x2 on the
  ``gnt_gen`` path read 31.25 ps instead of 32.31 ps).
- ``read_sdf`` matches few of the kit's conditional arcs (over 1,000
  warnings on the partition), and the others took the unconditional value,
  which made an AO32x1 on the worst hold path of ``cfg_timeout[4]`` 2.9 ps
  slow.

``flow/scripts/views.tcl`` then writes the view without driving cells, with
those slews as input transitions, twice: from the calculated delays and from
the derated ones. It keeps the setup and hold arcs of the second model and
everything else from the first, and stops if any delay arc is left
unannotated. The two models must agree line for line apart from values. The
checks themselves are calculated again from the slews.

Results
-------

Least margin by which the view bounds the level, in ps, negative where it is
optimistic, with the number of optimistic pins out of those timed. The top's
pins on which its view has no arc at all are counted apart below.

=====================  ======  ===================  ===================
partition check        corner  before               after
=====================  ======  ===================  ===================
latest input (setup)   SS      -40.8, 263 of 265    0.0, 0 of 265
latest input (setup)   FF      -25.5, 263 of 265    0.0, 0 of 265
earliest input (hold)  SS      -23.1, 263 of 263    0.0, 0 of 263
earliest input (hold)  FF      -13.0, 263 of 263    0.0, 0 of 263
latest output          SS      +9.9, 0 of 680       +9.9, 0 of 680
latest output          FF      +5.1, 0 of 680       +5.1, 0 of 680
earliest output        SS      -49.9, 680 of 680    -49.9, 680 of 680
earliest output        FF      -23.7, 680 of 680    -23.7, 680 of 680
=====================  ======  ===================  ===================

=====================  ======  ===================  ===================
top check              corner  before               after
=====================  ======  ===================  ===================
latest input (setup)   SS      -38.8, 910 of 910    +1.0, 0 of 910
latest input (setup)   FF      -22.0, 910 of 910    +0.7, 0 of 910
earliest input (hold)  SS      -36.8, 910 of 910    0.0, 0 of 910
earliest input (hold)  FF      -21.2, 910 of 910    0.0, 0 of 910
latest output          SS      +4.5, 0 of 736       +4.5, 0 of 736
latest output          FF      +2.5, 0 of 736       +2.5, 0 of 736
earliest output        SS      -61.8, 736 of 736    -61.8, 736 of 736
earliest output        FF      -29.5, 736 of 736    -29.5, 736 of 736
=====================  ======  ===================  ===================

The top's "before" views were written with the committed ``views.tcl`` of
8778153 on the partition's old views, and its own timing used the same
partition views. Lines from the partition's reports at SS::

    pin             clock  check           own r/f (ps)   view r/f (ps)  verdict
    rel_grant       fclk   latest input    407.6/390.9    447.8/431.7    before, optimistic by 40.8 ps
    rel_grant       fclk   latest input    407.6/390.9    407.6/390.9    after, bounds it
    rel_grant       fclk   earliest input  102.1/95.7     83.6/75.4      before, optimistic by 20.3 ps
    rel_grant       fclk   earliest input  102.1/95.7     102.1/95.7     after, bounds it
    line_valid      fclk   earliest output 371.0/363.6    413.2/400.9    both, optimistic by 42.2 ps

Two inputs of the partition, ``cfg_enable`` and ``pclk_fifo_rst_n``, are
bounded by a max-delay exception at their own level and by a pclk setup arc
in the view, which is 636 ps tighter. The top's six raw resets are bounded by
a max-delay exception alone, so its view has no arc for them. Both
exceptions go to the integrator in the hand-off SDC.

The figures above were taken again with ``make check-boundary`` on views
built by the Makefile's own rules for all three corners, and were the same.
The check fails, as it must, on the rows below.

Earliest outputs
----------------

The writer keeps one clock-to-output arc per output, from the latest arrival
(the case in ``tests/cases/timing_model``: output ``q`` arrives between 132.2
and 213.8 ps at SS and the model holds a single ``rising_edge`` arc). Since
5ae8dfc ``views.tcl`` adds an early twin to each such arc in the merged
model. The twin is the arc's own table, moved down until it gives the
earliest arrival that the level's session calculates at the output's load,
for each clock and edge. The level above takes the lesser arc for hold and
the greater for setup. Three details decided the figures:

- OpenSTA keeps only one of two timing groups alike in pins, type and
  conditions. A plain copy was dropped without a message and the view's
  earliest outputs did not move, so the twin carries ``sdf_cond :
  "early_output"``, which names no pin and disables nothing.
- The arc itself lies 10 to 26 ps above the latest arrival at SS at the same
  load (``sts_drop_count[6]``: 402.1 ps in the table, 380.3 ps calculated).
  A twin taken as the arc less the spread of the arrivals therefore kept
  that offset, and the comparison still failed on 20 output buses by up to
  26.7 ps at SS and 12.1 ps at FF.
- OpenSTA adds the view pin's own capacitance (1.76 fF at
  ``sts_drop_count[6]``) to the load at which it reads the table, so the
  twin is set at the output's load plus that capacitance. Without it the
  twin still missed by up to 15.7 ps at SS.

Comparison on the partition's final database of 5ae8dfc (``make
build/handoff/pwo_port/boundary_timing.rpt``), least margin in ps and
optimistic pins:

=====================  ======  =====================  =====================
partition check        corner  one arc (755e922)      with the twin
=====================  ======  =====================  =====================
earliest output        SS      -49.9, 680 of 680      0.0, 0 of 680
earliest output        FF      -23.7, 680 of 680      0.0, 0 of 680
latest output          SS      +9.9, 0 of 680         +9.1, 0 of 680
latest output          FF      +5.1, 0 of 680         +4.7, 0 of 680
inputs, both checks    both    0.0, 0 of 265          0.0, 0 of 265
=====================  ======  =====================  =====================

The views of the global route carry no pin capacitance, so the second
correction leaves them as they were. With the first twin the top's hold
repair at its clock tree stage found 264 endpoints against 262 with one arc.

What is left
------------

- The AXI4-Lite pins and scan chain 35 of the top's view (65 inputs, 23
  outputs and the chain's two pins). In the same case, ``half_d`` and
  ``half_q`` on a divided clock generated inside the block get no arcs. The
  integrator must time these pins from the hand-off SDC, with the top's
  netlist and SPEF.
- We compared SS and FF only. The typical views are written the same way
  and were not compared.
- ``make test-boundary`` lowers the hold arcs of ``rel_grant`` in the
  partition's fast view by 40 ps, and the comparison then fails on that pin
  (``FAIL boundary:pwo_port:FF earliest input at rel_grant: the view is
  optimistic by 40.0 ps``). The rest of ``make test-handoff`` needs a whole
  hand-off and was not run.
- The views were not yet used for a top placement or sign-off run. Because
  the partition's input checks are now up to 41 ps tighter, the top's own
  timing into the partitions will read worse than at c4bec4e.
