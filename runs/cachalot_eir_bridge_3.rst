Top register bridge 3: the ECO stages on the bridge's layout, run 34
=====================================================================

Run 34 takes the top with the RTL of commit 312bdf2 (record "Top register bridge 1") from run 33's routed database
through the ECO stages, the views and sign-off. It needed four changes to the ECO stages on the way, each found on
this database, and ran in four parts (34a to 34d), each from the stamps that the part before had left. Times are
those of the build folder's outputs and the logs, on a machine with 15 cores and 47 GB.

Repair stage (34a)
------------------

Run 33's repair stage had stopped in its first ``repair_timing -setup`` with GRT-0703 (record "Top register bridge
2"; that record's time of the stop is the log's, 05:20). The same stage, run again in a scratch variant with the
resizer's debug output, named the move: the first buffer that the repair chose to remove was ``hold10920``, a hold
buffer that the shift repair had inserted, between ``net7667`` and ``net10919``. Incremental global routing then
found no segment of the routes that it had loaded from the database's guides ending at that buffer's pin position,
and stopped. A second scratch run of the stage without buffer removal ran through: setup -52.69 to +15.18 ps on the
placement estimate, 46 cells resized, 12 buffers, 13 pin swaps and 33 hold buffers.

Commit 0264ee4 makes the first round skip buffer removal, as the second round already did. Buffer removal there
can also undo the shift stage's hold buffers, which sit on functional paths too. ``make top-views top-bumps
CORES=15`` at 0264ee4 then ran from 06:24, with every stamp current up to the final database:

===================================== ======== ==================================================================
step                                  finished result
===================================== ======== ==================================================================
balance stage                         06:28    26 cells and 3 nets changed
shift repair                          06:29    shift hold -35.97 to +3.04 ps; 195 cells changed
first round, repair                            setup -52.69 to +15.18 ps and hold -9.26 to +8.29 ps on the
                                               estimate, as in the scratch run
first round, routing                           305 changed cells, 1,815 cells beside them, 3,314 nets routed
                                               again (311 made again), 2 markers left at iteration 24
second round, extracted                        setup -11.50 ps, hold +4.15 ps
second round, repair                           16 slew buffers on 32 nets, 15 setup endpoints (1 buffer, 6
                                               swaps, 5 pin swaps), no hold miss; estimate +5.20 ps
second round, routing                 08:02    24 changed cells, 730 nets, 8 markers left at iteration 24
===================================== ======== ==================================================================

The eight markers lie on M3 and M2 beside the VDD and VSS via stacks of the M5 straps at x = 557.3 to 563.1 um and
433.5 um, y = 180.6 to 182.3 um, on nets of ``u_maint_bus`` and ``u_insert_engine``: the region of the earlier
runs' markers.

Cleaning stage (34a and 34b)
----------------------------

The cleaning stage moved 9 cells out of 1 um around the markers (up to 5.9 um) and chose 1,413 nets to route again.
Its incremental global routing of the moved cells' nets then ran on one core for over 40 minutes. A stack taken by
``gdb`` showed it in FastRoute's maze routing under ``endIncremental``, and its log showed GRT-0273 (the non-default
rule taken off ``clock_tap_partition_2_net``, a partition's clock trunk). It was stopped at 08:53. A scratch run of
the stage with 5 congestion iterations and congestion allowed rerouted 28 nets in seconds and reported 8 tracks of
overflow on GCell edges of M2, M3, M5 and M6.

Commit 020cbce makes that the stage's call (``global_route -end_incremental -allow_congestion
-congestion_iterations 5``). Run 34b (``make top-views top-bumps CORES=15`` at 020cbce, from 08:57) ran it: detailed
routing reached 0 violations at iteration 21 (09:50), from 6,381 after iteration 0, and the extraction followed
(09:51).

Swap stages (34b to 34d)
------------------------

The threshold-voltage stage took setup from -57.67 to +8.94 ps at SS with 215 cells, hold +1.84 to +1.82 ps. The
shift-mode swap stage then slowed 123 cells for shift hold (-3.40 to -0.18 ps at FF). The final report of that
database read -57.6 ps of setup at SS on one path, ``req_valid[6]`` to ``u_partition_6``: the shift stage had
slowed all six buffers of that request path back to R, each because its own functional setup slack (52.62 ps) was
above the stage's floor of 50 ps, and together they cost 110 ps. Run 34b was stopped in the views.

Commit bd3914a slows one cell of each shift hold path in a pass, the one with the most functional setup, and
charges the path's other cells for it; the setup list holds each cell's worst pin, a flop's data input included. The
cleaning stage and its extraction got a stamp of their own, so that the swap stages run again without them. Run 34c
at bd3914a (10:09) gave shift hold -0.26 ps: 60 cells slowed, two endpoints left, ``gen_lookup_sample[6].sample``
(the request path's branch to the sampler, whose shared buffers the charge had blocked) and
``u_insert_engine/words[123]`` on its scan input (behind ``pick_entry[53]`` and one hold buffer already at R). The
flop had 95.4 ps of setup but was never found in the list: the list was read as a Tcl list, which drops the
escapes of bracketed names. Run 34c was stopped in the views.

Commit e5304c9 reads the list by name and slack, and a swap of a cell with slack s caps each other cell of the hold
path at s less one swap's cost (20 ps), so that a functional path through several slowed cells keeps at least the
floor less one swap. A scratch run of that stage on run 34c's database gave shift hold +0.76 ps with 65 cells
slowed, ``pick_entry[53]`` and four other flops among them, and functional setup +8.94 ps in a functional session.
Run 34d (``make top-views top-bumps CORES=15`` at e5304c9, from 10:23) repeated those figures in the stage itself
(10:29).

Views, sign-off and own checks (34d)
------------------------------------

The final database's own timing reports (``build/cachalot_eir/reports``) give setup +4.4 ps at SS, shift hold
+0.8 ps at FF, 30,577 cells (SLVT 20.8%), 4,709.0 um2 of cells and no slew or capacitance violation. They read
functional hold at FF as -1.1 ps on the port path ``req_valid[2]`` to ``gen_lookup_sample[2].sample``, where
sign-off reads every hold check met; the two sessions differ in the port budgets' reference register (``eco.tcl``
says why), and this path was not examined further.

The views were written at 10:49 and ``signoff/cachalot_eir.bumps.toml`` equalled the final grid. Then ``make
signoff-top-run SIGNOFF_TOP_RUN_CORES=11`` and ``make checks`` ran side by side from 10:50, and the layout picture
was drawn from the final DEF (``runs/cachalot_eir.png``).

::

    FAIL  routing      5 of 6 items passed, 1024 s
            fail rules/Min_Area/M1: 1 in .../signoff/cachalot_eir/routing/violations.txt:
                 clknet_leaf_18_clock_tap_leaf_0_net at 87.273 177.435 um

::

    FAIL  drc          3 of 4 items passed, 2190 s
            fail rule/M1.A.1: 1 of 'Min. area of M1 : 504nm2' at (87.27, 177.44) in cachalot_eir; stock blocks have none
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 330, recorded as 326 (within 0.02)
            fail synth_cells: 22037, recorded as 22495 (within 450)
    SIGNOFF FAIL cachalot_eir (not signed off): 27 passed; failed: routing, drc, record; not applicable: frozen,
    antenna, rebuilt, faults

The record check compared the run with ``runs/signoff.csv``, which held the figures of the RTL before commit 312bdf2;
the file now holds run 34's figures. The shift workload's power and IR run (``--only power,ir``) passed: 100.7 mW.
The full-rate run gave 303.8 mW. The worst static drops read from sign-off's voltage files are 1.42% VDD and 1.50%
VSS at full rate and 0.44% and 0.47% in shift (estimates: the SRAM has only a typical view). ``make ir-maps`` drew
the four maps again, the partition's from run 32's sign-off folder.

Sign-off's timing reports give, as the worst of each report:

===================== ========== ========== ==========
mode and check        SS         TT         FF
===================== ========== ========== ==========
func setup            +8.9 ps    +109.6 ps  +150.0 ps
func hold             +25.6 ps   +15.9 ps   +7.8 ps
shift hold            +23.6 ps   +13.9 ps   +0.8 ps
===================== ========== ========== ==========

Own checks (``make checks``, 10:50 to 11:40), all passed:

::

    PASS check-xstate (102 s): 2 verdicts passed, 0 failed
    PASS check-cells (4 s): 5 verdicts passed, 0 failed
    PASS check-clocks (721 s): 22 verdicts passed, 0 failed
    PASS check-scan (294 s): 2 verdicts passed, 0 failed
    PASS check-bist (395 s): 3 verdicts passed, 0 failed
    PASS flat-timing (1466 s): 10 verdicts passed, 0 failed
    PASS check-floorplan (7 s): 60 verdicts passed, 0 failed

Flat timing gives functional setup +8.9 ps at SS and hold +6.3 ps at FF, shift hold +4.3 ps at FF between
registers, and the latest clock pin at 592.1 ps at SS (``u_maint_bus/gen_pair[2].data[7]``), 2.9 ps inside the
595 ps limit. The top has 2,893 hold buffers, 4.92% of its cell area, and 20.8% SLVT cells.

The one marker is an M1 minimum-area shape of the clock leaf net that clocks the lockup latches
``scan_lockup_32_7`` and ``scan_lockup_33_7`` and a load inverter, at x = 87.3 um, far from the straps at x = 433
and 563 um where the ECO's markers were. The router's reports of both repair rounds and of the cleaning stage listed
no marker there, and the flow's detailed routing before the ECO left none there either (record "Top register bridge
2"). Which stage drew the shape was not examined.

Not done
--------

- The top with the current RTL is not signed off: one routing marker. The mend is a scripted stage on the final
  database that routes that net again (its wires destroyed, the rest kept) and checks the router's report, then the
  views and sign-off again. Not started.
- The flow's final report and sign-off disagree on functional hold at FF on ``req_valid[2]`` (-1.1 against met).
  Not examined.
- The cost of one swap in the shift-mode swap stage (20 ps) rests on one observed path (six swaps, 110 ps at SS).
  The argument that a functional path keeps the floor less one swap holds only while no swap costs more.
- Run 34 ran in four parts from one build folder, and the stamp of the cleaning stage was written by a dry run of
  ``make`` (``make -n`` runs the recipe lines that call ``make``) for the results that part 34b had made at commit
  020cbce, whose cleaning and extraction scripts are those of e5304c9. The ECO stages have not run from an empty
  build folder with the current flow.
- Carried over: flat setup and band scan hold margins of record "Top release 2", the shift IR change, and mutant 20
  without proof.
