Top register bridge 2: the bridge's core-reset mend, runs 32 and 33 (not finished)
==================================================================================

The RTL of commit 312bdf2 (record "Top register bridge 1") is laid out again. Run 32 started from an empty build
folder and was stopped in the top's detailed routing, which no longer converged. Run 33 continues from run 32's build
folder with detailed routing stopped at iteration 24, and ended with an error of the global router in the ECO's
repair stage. Neither run reached the top's sign-off, so the current RTL is not signed off at the top.

Run 32
------

``make signoff CORES=15`` at commit 239d744, on a checkout whose build folder was empty, from 00:09. The machine has
15 cores and 47 GB. A clean clone of the same commit ran ``.ci/run`` at the lowest priority beside it, from 00:10 to
00:26 (15 min 41 s, ``ci: function checks exit 0, flow exit 0``).

======================================= ======== ==========================================================
stage                                   finished result
======================================= ======== ==========================================================
partition, synthesis to routing         00:36
partition, final database and ECO       00:48
partition views                         00:53
partition sign-off, full-rate workload  01:15    SIGNOFF PASS, 29 passed, 5 not applicable
partition power and IR, shift workload  01:21    passed, 11.3 mW, IR drop 0.10% (estimate)
top synthesis and floorplan             00:54
top placement                           01:01    chains 2,358 and 2,356, balance 0.08%, 16 lockups
top clock tree                          01:19
top global routing                      01:37    0 overflow, 14.50% usage, 748,268 um
top detailed routing                    stopped  six markers from iteration 32 to 52, iteration 53 still running
                                                 at 04:01 after about 40 minutes
======================================= ======== ==========================================================

The partition's figures equal run 30's (record "Top release 2"): setup +2.6 ps at SS, hold +7.4 ps func and +5.4 ps
shift at FF, 25,855 cells, 53.70% utilization, 36.2 mW, IR drop 0.30% (estimate), 100% of lines and branches and
96.7% and 95% of mutants caught. The top's placement, clock tree and global routing gave run 31's figures (record
"Top register bridge 1"): setup -5.1 ps after placement, -26.8 ps after the tree, hold +11.4 ps func and +7.5 ps
shift at FF, 29,367 cells.

Detailed routing
----------------

The top's router took violations from 19,347 after iteration 0 to 356 after iteration 8, 44 after iteration 13 and 7
after iteration 21. From there it held seven, then six from iteration 32 on. Its report of iteration 30 places them
on M2 and M3 beside the power via stacks of the M5 straps at x = 563.0 um (spacing to VSS, end-of-line rules of
``u_insert_engine/words[246]`` and nets of ``u_maint_bus``) and at x = 433.6 um (spacing to VDD). Of the 631 markers
after iteration 5, 428 lay in the band between x = 550 and 600 um and 165 between x = 400 and 450 um. The
stubborn-tile iterations took 1 to 6 minutes each up to iteration 46, and iteration 53 was still running after about
40 minutes, with 11 iterations left of the router's default 64.

The same region held the ECO's last markers in an earlier trial (``eco_clean.tcl``), where the repair stage's
routing stops at iteration 24 and the cleaning stage moves the cells at the markers and routes their nets again.
Commit fc08ec4 stops the top's detailed routing at iteration 24 as well (``TOP_ROUTE_END_ITERATION`` in
``flow/top.mk``, part of the stage's stamp), so that the markers that are left go to those stages instead of to
the stubborn-tile iterations. The partition's routing is unchanged.

Run 33
------

``make top-views top-bumps CORES=15`` at commit fc08ec4 from run 32's build folder, from 04:02. The stamps of the
partition and of the top's stages up to global routing were current, so it started at the top's detailed routing.

======================================= ======== ==========================================================
stage                                   finished result
======================================= ======== ==========================================================
top detailed routing                    05:08    iterations 0 to 23 as in run 32, 7 markers left, 65 minutes
top final report and GDS                05:17    -52.7 ps setup at SS, -8.1 ps func and -24.0 ps shift hold
                                                 at FF
top ECO, balance stage                  05:17    26 cells and 3 nets changed
top ECO, shift repair                   05:19    195 cells changed
top ECO, repair stage                   05:20    failed in ``repair_timing -setup``: GRT-0703
======================================= ======== ==========================================================

The router's violation counts repeated run 32's at every iteration up to 23, so the stop at iteration 24 changed
nothing before it. The seven markers that it left are the ones above: four on M2 at ``u_insert_engine/words[246]``
(x = 561.6 um) and three M3 spacings to VSS at x = 563.0 and 433.4 um.

The top's own timing reports on the routed database before the ECO give, at SS unless a corner is named:

::

    final:  cells 30295 (SLVT 20.3%), cell area 4684.7 um2, 15 slew violations at SS
            setup WNS -52.7 ps, TNS -1141.4 ps
            hold WNS 31.8 ps (SS), -8.1 ps (FF, TNS -31.7 ps), shift hold -24.0 ps (FF, TNS -53.7 ps)
            partition clock pins within 21.7 ps at SS

In run 30 the routed database before the ECO read -30.1 ps of setup and +0.4 ps of hold. The worst setup paths
start at ``u_insert_engine/match_valid`` and end at the engine's ``src_cmd`` and ``homeless`` registers, through
14 buffers. The ECO's repair stage is the step that mends such paths.

The repair stage stopped with an error of the global router in its first setup repair (``eco.tcl``, the
``repair_timing -setup`` call, at 05:20). It had found 169 endpoints with setup misses, worst -52.688 ps and total
-1,196.1 ps, and printed only its starting row before the error::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The same stage ran through on run 30's routed database. The error names no net, and which net and which earlier
change (the balance stage's 26 cells or the shift repair's 195) left a pin without a global route segment was not
examined.

Not done
--------

- Run 33 ended in the ECO's repair stage with GRT-0703, whose cause is open. The top with the current RTL has no
  ECO result, sign-off, flat timing, scan shift, BIST or four-state reset check yet. The build folder holds the
  stages that finished, each with its stamp, so ``make signoff`` starts again at the ECO's repair stage when the
  folder survives, and meets the same error unless the stage changes. From an empty folder the whole rebuild has not
  been timed with the current RTL.
- Whether the repair stage's routing reports markers that were left by the flow's detailed routing in regions that
  it does not route again was not checked. A probe that ran the router alone on run 33's routed database routed
  every net again from its guides, so it could not answer this, and it was stopped. The sign-off's routing check
  judges the final database in any case.
- Why the band at x = 563 um is harder to route than in run 30 was not examined beyond the marker positions.
