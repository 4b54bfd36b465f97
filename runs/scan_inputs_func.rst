Scan inputs in the functional mode
==================================

The top's sign-off run of ce5c056 missed func setup at SS by 28.1 ps on 11 endpoints, every one a partition's
fclk scan input, and flat timing of the same databases missed by 78.6 ps at ``scan_in[19]`` into the SI pin of
``u_port2/u_tracker/g_age[4].earlier[14]``::

               500.0  969.7 v input external delay
   0.6   14.9    1.2  971.0 v scan_in[19] (in)
   0.6   20.8   53.0 1024.0 v hold5530/Y (HB2xp67_ASAP7_75t_R)
   0.5   20.0   54.4 1078.4 v hold5364/Y (HB2xp67_ASAP7_75t_R)
   0.6   21.6   55.4 1133.8 v hold4925/Y (HB2xp67_ASAP7_75t_R)
   9.7   52.2   40.6 1174.4 v input935/Y (BUFx2_ASAP7_75t_L)
   0.5   20.6   78.8 1253.2 v u_port2/hold5293/Y (HB2xp67_ASAP7_75t_R)
   0.7   23.5   57.2 1310.5 v u_port2/hold4749/Y (HB2xp67_ASAP7_75t_R)
   4.2   19.7   29.6 1340.1 v u_port2/scan_in_buffer_3/Y (BUFx3_ASAP7_75t_L)
         20.7    2.4 1342.5 v u_port2/u_tracker/g_age[4].earlier[14]$_SDFF_PP1_/SI (SDFHx1_ASAP7_75t_L)
                      -78.6   slack (VIOLATED)

Five delay cells stand on the path, three from the top's shift hold repair and two from the partition's. Each
level repairs shift hold on its own, and the path must also meet func setup, so every repair of one mode took from
the other. In ``func`` the constraints hold ``scan_en`` at 0, so the flop loads D and its SI pin is never
selected. The check is there anyway, because the SI setup and hold arcs of ``SDFHx1`` carry conditions on D and
SI but none on SE, and the kit's unconditional arc beside them is timed by OpenSTA whatever SE is.

Change
------

- Both levels' functional SDC drop setup from the scan inputs (``set_false_path -setup -from [get_ports
  scan_in*]``). Hold stays, as sign-off asks of every clocked input, and so does the 500 ps budget of the
  sign-off configuration.
- ``make check-scan-func`` (``scripts/check_scan_func.tcl``) reads a level's netlist under its functional SDC
  and fails unless every timing endpoint reached from a scan input is the SI pin of an SDFH cell whose SE pin
  the case analysis holds at 0. The partition is read alone and the top flat, with both netlists.
- The partition's view keeps the setup arcs of its scan inputs (``views.tcl`` lifts the exception before
  ``write_timing_model``), because the top times them in ``shift`` through the same view. The slow view written
  from the 5ae8dfc database with the change is identical to the committed one, line for line; written with the
  exception in force it lost the ``setup_rising`` arc of every ``scan_in`` pin.

Results
-------

All on the final databases of the 5ae8dfc build (the top's ECO of ce5c056), with the new SDC and nothing rebuilt.

=======================================  ==========================  ==========================
check                                    before                      after
=======================================  ==========================  ==========================
top func setup at SS (sign-off)          -28.1 ps, 11 endpoints      -6.7 ps, 5 endpoints
top shift hold at FF (sign-off)          -7.7 ps, 6 endpoints        -7.7 ps, 6 endpoints
sdc, exceptions, constrained (both)      pass                        pass
``make check-scan-func``                 (none)                      pass, 8 and 36 endpoints
same check, scan_en case removed         (none)                      fails, SE is X at every SI
=======================================  ==========================  ==========================

The top's worst func setup endpoint is now ``u_port0/line_release`` into ``u_release/line_room`` (-6.7 ps), a
functional path that the ECO's func repair had left behind the scan inputs. The sign-off figures come from
``signoff run --only timing`` on the top and ``--only sdc,exceptions,constrained`` on the partition, run from
the change's checkout; the partition's functional misses are the RFO and release loops and are unchanged.

Not run: a build with the change. Its shift hold repairs in the tree, global route and ECO stages are then no
longer held back at the SI pins by the functional setup that the ECO's func slacks carried
(``ECO_HOLD_CELL_DELAY``), which should also take the top's shift misses at ``scan_in[14]`` and ``scan_in[6]``.
