Time of a full make signoff
===========================

``make signoff`` builds both levels from a clean checkout to GDS, ECOs
included, and then runs both sign-off configurations and ``make checks``.
Since 755e922 the top starts on views of the partition's global route and the
two chains run side by side (``make -j 2``, 8 threads for the partition and 7
for the top), and each level's ECO routes once. The release build
(``release_1_0.rst``) is the first such run from a fresh clone. It found three
faults in the ECO stage and went on from that stage after each fix, so its wall
time is not that of one run, but its stages give the chain: the partition's
early views after 21 minutes, the top's route 73 minutes later (59 of them
detailed routing), and the partition's ECO and final views beside it (48
minutes after its own 39-minute route). The stage times below are the stages'
own ``logs/*.time`` files from the rebuild of ``runs/rebuild_new_machine.rst``,
which ran the same stages by stage targets on a machine that held no earlier
results; ``release_1_0.rst`` has those of the release build.

==================================================  ==============  ===============
stage                                               ``pwo_port``    ``honiara_pwo``
==================================================  ==============  ===============
synthesis                                           1.3 min         0.9 min
scan, floorplan, macros, pins, power grid           0.6 min         2.5 min
global and detailed placement                       1.9 min         1.1 min
clock tree with its shift hold repair               3.2 min         3.4 min
global route with its shift hold repair             6.4 min         6.4 min
views of the global route, three corners            4.1 min         .
detailed route                                      36.8 min        75.2 min
ECO, four sessions                                  37.2 min        97.7 min
final stage and GDS                                 1.4 min         1.2 min
views, three corners                                4.4 min         .
sign-off run                                        22 min (-j 4)   18.5 min (-j 10)
==================================================  ==============  ===============

The partition reaches its global-route views after about 20 minutes. From
there the top's chain (about 90 minutes to its detailed route) runs beside
the partition's route, ECO and views (about 80 minutes), and the top's ECO
starts on the final views. The chain before the sign-off runs is therefore
about 3 h 25 min (17 min to the early views, 90 min for the top to its route, 98 min for its ECO). The
two sign-off runs (about 22 and 26 min at ``-j 4``) and ``make checks`` (about 25 min) follow, which
puts a full run at about 4 h 40 min on this machine, inside the six hours. That sum is an estimate from
the stage logs, not a timed run.

The earlier figures (12 hours) came from another machine, on which the
partition's detailed route took 93 min against 36.8 min here, and from the
five-session ECO, whose func session routed the whole die once more. On the
partition the ECO took 104 min in five sessions there and 37.2 min in four
here.

Where the time goes
-------------------

The detailed routes and the ECOs' routes are most of it. In each routed ECO
session the router's first two passes visit every tile of the die, however few
nets the repair changed, and a hot spot left by the route stage adds late
passes: the partition's ECO needed fifteen and the top's fourteen, at about
2 and 4 to 8 minutes a pass.
