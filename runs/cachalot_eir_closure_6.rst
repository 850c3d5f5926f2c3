Top closure 6: two ECO crashes, timing views with derated checks, and a rebuild of the top, runs 21 to 23
=========================================================================================================

Run 20 left the top with 19 open nets, setup at -2.7 ps, shift hold at -4.4 ps, data and clock slew over their
limits, and flat timing 17.9 ps short on the reset into ``u_partition_3`` (record "Top closure 5"). Three ECO
changes followed it untried. This record covers their trial, two crashes of the ECO's second repair round, the cause
of the flat timing miss, and the rebuild of the top that the fix of that cause started.

Runs 21 and 22: the second repair round crashed
-----------------------------------------------

Run 21 is ``make signoff CORES=15`` at commit 6da2018, from run 20's build folder, so only the ECO and what follows it
ran again. The balance session took the synchronizer flop's scan enable from its first flop's net (FLW-0970), the
shift session ended at +3.27 ps with 173 hold buffers, and the first functional round made 297 nets without a wire
again before routing (FLW-0971). Its detailed routing ended clean. The second round started at -12.99 ps of setup on
the extracted wires, and its setup repair crashed OpenROAD (signal 11 in ``Resizer::stitchTrees``, under the buffer
removal move's slew estimate, after RSZ-0075 on the credit-count drivers). ``make signoff`` then went on to the top's
sign-off on the database from before the ECO, and that was stopped.

Run 22 (commit 34aff05) repeats it with the second round's setup repair run without buffer removal. The repair then
reached +5.19 ps of setup and +7.08 ps of hold (9 buffers, 5 resized, 5 pin swaps, 1 clone, 1 hold buffer). Making
the round's 65 nets without a wire again crashed OpenROAD in the routing that followed (signal 11 in several
threads). The second round's nets are all made in that process, which the router knows, so from commit b8eba63 only
the first round makes nets again, and the second counts them.

The view of the partition was optimistic
----------------------------------------

The flat timing miss of run 20 sits on a path that the top's sign-off passes: from ``u_reset_pipe_1`` through 333 ps
of buffers at the top and 300 ps inside ``u_partition_3`` to its stash entries. The partition's slow view gave
``rst_n`` a setup value of 96.55 ps (fall). Timed alone in the partition with the same SDC, the path needs 123.25 ps:
321.67 ps of data delay, 216.28 ps of clock latency and 17.87 ps of library setup, each with the SDC's derates of
5% (late data, early clock). Without derates the same figures give 306.4 - 227.7 + 17.9 = 96.6 ps, the view's value.
OpenSTA's ``write_timing_model`` moves the SDC's derating factors aside while it builds the model, and the top
applies its own derates to the view's delay arcs only, never to its setup and hold values. Every check at a
partition input was therefore read 5% of its internal data and clock paths too kindly.

``flow/common/derated_checks.tcl`` now times each setup and hold value of a written view again: first without derates,
where each value must equal the written one within 0.05 ps (all 1,108 of the partition's did, and all 2,220 of the
top's), then with them, and writes those values into the view. Both levels' abstracts use it (commit 1d63bb1). On run
20's partition the values rose by 15 to 38 ps at SS (18 ps on average), 20 ps at most at FF. The top's own views
(2,220 values on run 20's top) rose by up to 67 ps, on scan inputs.

Timed by an own OpenROAD session on run 20's routed top and its sign-off parasitics, which reproduced sign-off's
-2.65 ps with the old views:

============================== ===================== =====================
item                           views of run 20       derated views
============================== ===================== =====================
func setup, SS                 -2.65 ps (7 ends)     -13.72 ps (8 ends), ``u_partition_3/rst_n``
func hold, FF                  +5.34 ps              +5.34 ps
shift hold, FF                 -4.45 ps (18 ends)    -15.04 ps (38 ends), ``req_data`` into ``u_partition_1``
shift setup, SS                WNS 0.0 ps            WNS 0.0 ps
============================== ===================== =====================

The derated reset path (-13.7 ps) comes within 4.2 ps of flat timing's -17.9 ps; the rest of the difference was
not traced. On the shift hold of the request inputs the two still differ: flat timing read +1.3 ps on
``req_data[69]`` into ``u_partition_1``, with the input's external delay at 431.2 ps, where the derated view reads
-14.9 ps. The likely cause, not checked, is that the SDC's port budgets count from the mean clock arrival of all the
registers that the session times, the partitions' registers included in the flat session only.

A bad case in CI (``make partition-views-check-bad``) raises one setup value of the placed partition's view by 1 ps,
and the check must stop on it; it did (``rst_n setup (rise, clk rise) times 358.532 ps without derates, the view
says 359.532 ps``).

Run 23: the top rebuilt with the derated views
----------------------------------------------

Run 23 is ``make signoff CORES=15``, started at commit b8eba63. The derated partition abstract was in the working
tree when the run wrote the partition's views, so the top's stages, whose stamps hash the views, started again from
synthesis. The later commits up to f4d033d changed only files that the run reads after that point (the top's
abstract, the balance session and the second ECO round), and the run read them as committed. Commit fbb2edf came
after the run had read ``eco.tcl``.

From its log (CORES=15; the partition's stages were current, and its sign-off passed again: SIGNOFF PASS, 29
checks passed, 5 not applicable):

============================== ====================================================================================
stage                          result
============================== ====================================================================================
placement                      setup -8.8 ps at SS (TNS -135.8 ps), as in run 20
tree                           -12.8 / +30.0 ps (func, SS setup and hold), +8.1 ps of shift hold at FF
global routing                 -36.25 / -2.57 ps, no overflow (run 20: -28.9 / +12.3 ps)
detailed routing               0 violations, 56 min 49 s on 12 threads
final report before the ECO    func setup -30.1 ps at SS (TNS -867.7 ps), func hold +0.4 ps at FF, shift hold
                               -40.0 ps at FF; 30,306 cells, 17 slew violations at SS
ECO balance                    the far sinks' leaf buffer (83.0 ps of slew at SS before, 13.1 ps estimated after),
                               partition clock pins 228.7 to 238.7 ps at SS against the latest 234.4 ps
ECO shift session              -40.01 ps of hold before, +3.07 ps after, 184 cells changed
ECO first round                setup -30.07 / hold -9.72 ps before, +15.58 / +8.34 ps after, 308 nets made again,
                               243 changed cells, 3,259 nets routed again
============================== ====================================================================================

Global routing read 7.4 ps less setup slack and 14.9 ps less hold slack than run 20's. The derated views make the
checks at the partition inputs stricter by about that much, but the worst paths of the two runs were not compared. The
first round's detailed routing was still at one violation after 32 iterations when these records were written; the
run's second round, views and sign-off had not run.

ECO trial on run 20's database
------------------------------

The ECO's sessions ran once more on the routed database of the views of run 20, in a scratch folder with the
balance session of commit 2acf528 and the second-round fix of commit b8eba63 (four threads, six for routing):

::

    FLW-0973 clknet_leaf_102_clock_tap_leaf_1_net: 5 sinks up to 75.2 ps of slew at SS on a buffer of their own,
             now 13.0 ps (estimated, the new net has no wire yet)
    FLW-0963 173 cells changed by the shift repair
    first round: setup -26.38 / hold -6.36 ps before, +15.38 / +8.90 ps after
    FLW-0971 298 nets without a wire, 298 of them made again for routing
    FLW-0961 244 changed cells, 1964 cells beside them, 3695 nets routed again; 0 violations after routing
    extracted: setup -13.55 / hold +2.38 ps
    second round: ERROR RSZ-0074 Failed to build tree from global routes for pin 'u_maint_bus/_07790_/Y' and net
                  'u_maint_bus/_05007_': found route to 1 pins, expected 2

The second round's repair reads the global routes of the first round's session, which its detailed routing had since
made stale. Commit f4d033d routes the block globally again before the second round's repair, adds a slew repair
(``repair_design``, 5% margins) on the extracted wires there, and logs a repair that stops with an error and goes on
(FLW-0974); commit fbb2edf does the same for the new global route (FLW-0975). A second trial with the new global route
and slew repair (without the error handling) was stopped in its first round's routing, to leave the cores to run 23,
so the fix was tried only by run 23.
