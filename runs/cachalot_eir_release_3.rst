Top release 3: make signoff from an empty build folder, run 36
===============================================================

Run 36 is ``make signoff CORES=15`` at commit 13329ce on a clean checkout with an empty build folder, on a
machine with 15 cores and 47 GB, from 16:04. It signed off the partition, and then stopped in the top's ECO, whose
cleaning stage failed in detailed routing. So the current design is not signed off by this run.

Result
------

::

    SIGNOFF PASS lookup_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [ERROR DRT-1231] Pin u_insert_engine/words\[187\]$_DFFE_PP_/D does not have access point
    Error: eco_clean.tcl, 187 DRT-1231
    make[1]: *** [flow/top.mk:164: top-eco-clean] Error 2

The ``signoff`` target goes on past a failed stage, so that every miss of a run is seen. With the ECO stopped, the
top's final database was still the one before the ECO, and the top's sign-off and own checks started on it at
20:19. They were stopped at 20:37, since their figures do not belong to any layout that the flow hands off. The
checks that had ended by then gave what the database before the ECO is expected to give (setup -34.8 ps at SS, 12
data pins over the slew limit at SS with 368.8 ps at worst, clock slew 139.8 ps at TT on 12 pins, port skew 54.4 ps
at SS, shift hold -35.6 ps at FF and one M3 spacing marker), and the ECO is what mends these. The reset
simulation, cell and clock checks had passed on it.

Partition
---------

The partition's stages ran from 16:04 to 16:46 and its sign-off beside the top's first stages. The checkout's
parent folder held no copy of the specification's locked limits, so that sign-off reported its lock check as not
applicable (28 passed). With a copy in place, ``make signoff-partition-run SIGNOFF_PARTITION_CORES=4`` ran the
partition's sign-off again from the same build folder at nice 10 (17:29 to 17:57), beside the top's detailed routing:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 918 s
    PASS  drc          3 of 3 items passed, 1184 s
    SIGNOFF PASS lookup_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  power        3 of 3 items passed, 298 s
    PASS  ir           2 of 2 items passed, 374 s

Its figures are those of runs 30 and 35: 22,391 cells after synthesis, 3,813.9 um2 of cells, setup +2.6 ps at SS,
hold +5.4 ps at FF (shift), 36.21 mW full-rate and 11.27 mW in shift (estimates), 1191.1 Mpps per pipe in the bench.
The top's sign-off, which compares the lock too, had the copy in place from its start.

Top stages
----------

=================================== ======== =================================================================
stage                               finished result
=================================== ======== =================================================================
synthesis                           16:47
floorplan and placement             16:55
clock tree                          17:12
global routing                      17:28
detailed routing                    18:30
final report and GDS                18:35    setup -34.8 ps at SS (TNS -564.7 ps), hold -3.3 ps at FF,
                                             30,166 cells, 4,668.9 um2, SLVT 20.4%
balance stage                       18:38    31 cells and 3 nets changed
shift repair                        18:39    431 cells changed
first round, routing                19:27    516 changed cells, 1,996 cells beside them, 3,468 nets routed
                                             again, 1 marker left
second round, routing               20:05    35 cells changed, 1,024 nets routed again, 1 marker left
cleaning stage                      20:19    stopped with DRT-1231 in its second iteration
=================================== ======== =================================================================

The marker that both rounds left is M3 spacing between ``u_maint_bus/_06067_`` and VSS at (433.43, 181.96) um,
beside the VSS via stack of an M5 strap, the region of the earlier runs' markers. The cleaning stage moved
``u_maint_bus/_09543_`` 2.7 um up out of the blockage around it and chose 302 nets to route again. Detailed routing
counted 1,807 violations after iteration 0, and in iteration 1 it stopped on the D pin of
``u_insert_engine/words[187]$_DFFE_PP_``, a flop at (557.17, 179.82) um, 124 um from the moved cells, on a net that
the stage had not touched. That flop lies under the M5 straps at x = 557.3 to 563.1 um, where sign-off placed the
M3 marker of the database before the ECO (VSS and ``net7207`` at (557.58, 182.50) um).

In run 34's build folder the same stages had changed other numbers of cells (26 in the balance stage, 195 in the
shift repair) and left 8 markers after the second round. That folder's stages before the ECO had run in earlier
runs at earlier commits. Why the databases differ was not looked into. Run 35's signed-off layout is therefore not
shown to be what a clean build of the current files gives.

Routing again in the same session
---------------------------------

A scratch copy of the cleaning stage (outside the repository, run on the same ``6_0_eco.odb`` into a scratch output,
20:49 to 21:22) caught DRT-1231, read the pin's name from the router's output, took out the wire of its net
(``u_insert_engine/_01387_``) and ran the incremental global routing and the detailed routing again:

::

    [ERROR DRT-1231] Pin u_insert_engine/words\[187\]$_DFFE_PP_/D does not have access point
    [INFO FLW-0940] pin u_insert_engine/words\[187\]$_DFFE_PP_/D without access point: u_insert_engine/_01387_ routed again
    [INFO DRT-0199]   Number of violations = 19599.

Up to the error the trial repeated run 36 exactly (the same 2 cells moved, 302 nets, 1,807 violations after
iteration 0 and the same pin). The second detailed routing in the session started from 19,599 violations after
iteration 0, so it was routing far more than the one net, and the trial was stopped there. The flow was not changed.
A second scratch copy ran in a session of its own from 21:23, with ``u_insert_engine/_01387_`` taken out together
with the stage's 302 nets before routing. It passed the point of the error, and its violations after iterations 0
to 5 were 1,807, 693, 551, 263, 178 and 157. It was stopped there with the session, so whether it ends clean is not
known. The next step is a cleaning stage that runs again in a session of its own with the nets of the pins that
failed taken out as well.

CI
--

A clean clone of commit a9f3e92 passed ``.ci/run`` in 15 min 41 s, at the lowest priority beside the scratch
routing run.

Not done
--------

- The top's ECO from the cleaning stage on, its views, its sign-off with both workloads and the own checks did not
  run. ``make signoff`` in the same build folder goes on from the cleaning stage, since every earlier stamp is
  current.
- The IR maps and the layout picture were not drawn from this run, and the hand-off was not built from it.
