Runs
====

One row for each run that decided something. Timing is at the slow corner (SS) with the functional SDC; before the
clock tree the clocks are ideal. Hold is given where the run has a built tree. Overflow and DRC counts are for runs
that reached global or detailed routing. Area is the standard-cell area without taps, macros and fill.

.. list-table::
   :header-rows: 1
   :widths: 22 12 9 9 8 8 8 12 12

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - Partition placement 1
     - detailed placement
     - -31.9
     - -67.3
     - not timed
     - not run
     - not run
     - 22,739
     - 9,132 (all instances)
   * - Partition placement 2
     - detailed placement
     - -3.9
     - -24.1
     - not timed
     - not run
     - not run
     - 22,340
     - 9,116 (all instances)
   * - Partition placement 3
     - detailed placement
     - +44.9
     - 0
     - not timed
     - not run
     - not run
     - 21,423
     - see the record
   * - Partition global placement (CI)
     - global placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - see the record
     - see the record
   * - Partition clock tree 1
     - clock tree
     - see the record
     - see the record
     - see the record
     - not run
     - not run
     - see the record
     - see the record
   * - Partition routing 1
     - GDS
     - -41.7
     - -1,040.6
     - +2.7 (FF)
     - 0
     - 0
     - 24,216
     - see the record
   * - Partition sign-off 1
     - whole sign-off run, FAIL
     - -41.7
     - -1,087
     - -189.7 (shift, SS)
     - 0
     - 0 (13,019 stock markers)
     - 24,216
     - see the record
   * - Partition routing 2 (run 4)
     - GDS, partial sign-off
     - -9.2
     - -153
     - -2.3 (FF)
     - 0
     - 0
     - 24,747
     - 3,728
   * - Partition routing 3 (run 5)
     - GDS, whole sign-off, FAIL
     - +4.0
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 25,919
     - 3,819
   * - Partition routing 3 (run 6)
     - GDS, whole sign-off, FAIL
     - -4.4
     - -27.9
     - -0.08 (shift, FF)
     - 0
     - 0
     - 25,836
     - 3,812
   * - Top placement 1
     - detailed placement
     - -146.8
     - -31,600
     - not timed
     - not run
     - not run
     - 24,089
     - see the record
   * - Top placement 3
     - detailed placement
     - -227.7
     - -5,560
     - not timed
     - not run
     - not run
     - 28,421
     - see the record
   * - Top placement 5
     - detailed placement
     - -189.7
     - -3,556
     - not timed
     - not run
     - not run
     - 26,339
     - see the record
   * - Top placement 8
     - detailed placement
     - -18.2
     - -355
     - not timed
     - not run
     - not run
     - 24,636
     - see the record
   * - Top placement 11
     - detailed placement
     - +1.4
     - see the record
     - not timed
     - not run
     - not run
     - see the record
     - see the record
   * - Top clock tree 1 (run 5)
     - clock tree
     - +7.1
     - see the record
     - +30.9 (SS)
     - not run
     - not run
     - 24,776
     - 4,013
   * - Top routing 1 (run 12)
     - detailed routing, stopped at 49 violations
     - +10.6 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 49
     - 24,739
     - 4,023
   * - Top routing 2 (run 13)
     - GDS
     - -135.8
     - -13,237
     - -12.3
     - 0
     - 0
     - see the record
     - see the record
   * - Top sign-off 1 (run 13)
     - whole sign-off
     - -135.8
     - -13,240
     - -12.3 (func FF), -680.7 (shift SS)
     - 0
     - 0
     - 25,808
     - 4,165.6
   * - Top ECO 1 (repair stage on run 13)
     - detailed routing, 4 violations at iteration 30, not finished
     - -76.1 (after repair, new nets unwired)
     - -6,383
     - +8.0 (after repair)
     - 0
     - 4
     - see the record
     - see the record
   * - Top sign-off 2 (run 13, grid stage)
     - whole sign-off
     - -135.0
     - -13,040
     - -11.7 (func FF), -680.0 (shift SS)
     - 0
     - see the record
     - 25,808
     - 4,165.6
   * - Top closure 1, run 14
     - global routing
     - +20.2
     - 0
     - -5.0 (RSZ-0064)
     - 0
     - not run
     - see the record
     - see the record
   * - Top closure 1, run 15
     - global routing
     - +18.0
     - 0
     - +15.0
     - 0
     - not run
     - see the record
     - see the record
   * - Top closure 1, run 16
     - global routing
     - -22.0
     - -40.6
     - -53.5 (RSZ-0064)
     - 0
     - not run
     - see the record
     - see the record
   * - Top routing 3 (run 15)
     - final report, before the ECO
     - -39.1
     - -727.3
     - -34.6 (func FF)
     - 0
     - 0
     - 27,246
     - 4,272.5
   * - Top routing 3, ECO (run 15)
     - repair done, routing stopped (DRT-1231)
     - +15.7 (before routing)
     - see the record
     - +8.1 (before routing)
     - 0
     - 1,238 at its second iteration
     - see the record
     - see the record
   * - Top sign-off 3 (run 15 before its ECO)
     - whole sign-off
     - -39.1
     - -425.8
     - -34.6 (func FF), -5.4 (shift FF)
     - 0
     - 0 (400 of 2,000 windows)
     - 27,246
     - 4,272.5
   * - Top routing 3, ECO try 5 (run 15)
     - detailed routing, 0 violations (not signed off)
     - -48.8 (flow's report)
     - -53.6
     - -9.3 (func FF)
     - 0
     - 0
     - see the record
     - see the record
   * - Partition ECO 2
     - whole sign-off, SIGNOFF PASS
     - +2.6
     - 0
     - +7.4 (func FF), +5.4 (shift FF)
     - 0
     - 0
     - 25,855
     - 3,813.9
   * - Top closure 2, run 17
     - global routing
     - -88.0 (flow's metric)
     - see the record
     - +6.7
     - 0
     - not run
     - see the record
     - see the record
   * - Top closure 2, runs 17b to 17d
     - clock tree stage, stopped
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - see the record
     - see the record
   * - Top closure 2, run 17e
     - final report, before the ECO
     - -99.1
     - -989.7
     - -13.4 (func FF)
     - 0
     - 0
     - 30,426
     - 4,649.7
   * - Top release 1, partition
     - whole sign-off, SIGNOFF PASS
     - +2.6
     - 0
     - +7.4 (func FF), +5.4 (shift FF)
     - 0
     - 0
     - 25,855
     - 3,813.9
   * - Top release 1, top ECO stage
     - final report after the ECO
     - -11.3
     - -55.3
     - +9.6 (func FF), -6.9 (shift FF)
     - 0
     - 0
     - 31,124
     - 4,705.0
   * - Top release 1, top sign-off
     - whole sign-off, SIGNOFF FAIL (see the record)
     - -11.3
     - -55.3
     - +9.6 (func FF), -6.3 (shift FF)
     - 0
     - 0 (400 of 2,000 windows)
     - 31,124
     - 4,705.0
   * - Top closure 3, run 18
     - global routing
     - -12.5
     - see the record
     - +3.0
     - 0
     - not run
     - see the record
     - see the record
   * - Top closure 3, run 18b
     - global routing
     - -88.4
     - see the record
     - -9.2
     - 0
     - not run
     - see the record
     - see the record
   * - Top closure 3, run 18c
     - global routing
     - -30.4
     - see the record
     - +2.5
     - 0
     - not run
     - see the record
     - see the record
   * - Top closure 3, run 18d
     - global routing
     - -42.7
     - see the record
     - +2.1
     - 0
     - not run
     - see the record
     - see the record
   * - Top closure 4, run 19, global routing
     - global routing
     - -28.9
     - see the record
     - +12.3
     - 0
     - not run
     - not kept
     - not kept
   * - Top closure 4, run 19, ECO stage
     - final report after the ECO
     - -16.6
     - -54.7
     - +3.2 (func FF), -24.1 (shift FF)
     - 0
     - 0
     - not kept
     - not kept
   * - Top closure 5, run 20, ECO stage
     - final report after the ECO
     - -2.7
     - -7.1
     - +5.3 (func FF), -2.1 (shift FF)
     - 0
     - 0
     - 30,015
     - 4,640.7
   * - Top closure 5, run 20, partition
     - whole sign-off, SIGNOFF PASS
     - see "Top release 1, partition"
     - 0
     - see "Top release 1, partition"
     - 0
     - 0
     - 25,855
     - 3,813.9
   * - Top closure 5, run 20, top sign-off
     - whole sign-off, SIGNOFF FAIL (19 open nets, see the record)
     - -2.7
     - -7.1
     - +5.3 (func FF), -4.4 (shift FF)
     - 0
     - 0 (400 of 2,000 windows)
     - 30,015
     - 4,640.7
   * - Top closure 6, run 21, ECO stage
     - second repair round, crashed (signal 11 under buffer removal)
     - -13.0 (extracted, before the second round)
     - see the record
     - +3.3
     - 0
     - 0 (first round)
     - not kept
     - not kept
   * - Top closure 6, run 22, ECO stage
     - routing of the second round, crashed (signal 11)
     - +5.2 (second round's estimate)
     - see the record
     - +7.1
     - 0
     - 0 (first round)
     - not kept
     - not kept
   * - Top closure 6, ECO trial on run 20's database
     - second repair round, stopped (RSZ-0074)
     - -13.6 (extracted, before the second round)
     - see the record
     - +2.4
     - 0
     - 0 (first round)
     - not kept
     - not kept
   * - Top closure 6, run 23, placement (derated views)
     - detailed placement
     - -8.8
     - -135.8
     - not timed
     - not run
     - not run
     - not kept
     - not kept
   * - Top closure 6, run 23, global routing
     - global routing
     - -36.3
     - see the record
     - -2.6
     - 0
     - not run
     - not kept
     - not kept
   * - Top closure 6, run 23, routed, before the ECO
     - final report before the ECO
     - -30.1
     - -867.7
     - +0.4 (func FF), -40.0 (shift FF)
     - 0
     - 0
     - 30,306
     - not kept
   * - Top closure 7, run 24, ECO stage
     - both repair rounds and their routing
     - -45.6 (extracted, before the second round), +5.8 (its estimate)
     - -6,459.3 (extracted, before the second round)
     - +5.7 (second round's estimate)
     - 0
     - 1 router marker in each round (not seen by the sign-off routing check)
     - not kept
     - not kept
   * - Top closure 7, run 24, top sign-off
     - whole sign-off, SIGNOFF FAIL (routing, LVS and parasitics only on stale pending rows)
     - -21.8
     - -295.2
     - +5.3 (func FF), -1.9 (shift FF)
     - 0
     - 0 (400 of 2,000 windows)
     - 30,532
     - 4,682.1
   * - Top closure 7, threshold-voltage stage on run 24's database
     - own timing sessions with the sign-off SPEF (no final report, views or sign-off)
     - +2.3
     - 0
     - +5.4 (func FF), -1.9 (shift FF)
     - not run
     - not run (no wire changed)
     - 30,532
     - 4,682.1
   * - Top closure 8, run 25, ECO with the global-route estimate in the first round
     - first round's setup repair, stopped twice (RSZ-0074 at u_insert_engine/net6650)
     - -30.1 (extracted, before the repair)
     - not kept
     - -9.7 (extracted, before the repair)
     - not run
     - not run
     - not kept
     - not kept
   * - Top closure 8, run 25, ECO stage
     - both repair rounds and their routing; the second round's repairs stopped at RSZ-0074
     - -41.6 (extracted, before the second round), +16.8 (first round's estimate)
     - not kept
     - +4.8 (second round's estimate)
     - 0
     - 0 after each round's routing
     - not kept
     - not kept
   * - Top closure 8, run 25, top sign-off
     - whole sign-off, SIGNOFF FAIL (93 nets whose wires the threshold-voltage stage took off)
     - +12.1 (93 nets without parasitics)
     - 0
     - +4.8 (func FF), +2.4 (shift FF)
     - 0
     - 26,287 DRC markers, 93 open nets
     - see the record
     - see the record
   * - Top closure 8, swap stages without global routes on run 25's repaired database
     - own timing sessions in sign-off's order (no final report, views or sign-off)
     - +8.7
     - 0
     - +4.8 (func FF), +2.4 (shift FF)
     - not run
     - not run (0 nets without a wire)
     - see the record
     - see the record
   * - Top closure 8, run 26, top sign-off
     - swap stages and whole sign-off, SIGNOFF FAIL (routing, DRC and LVS markers first seen in run 25)
     - +8.7
     - 0
     - +4.8 (func FF), +2.4 (shift FF)
     - 0
     - 26,445 (DRC), 0 open nets
     - see the record
     - see the record
   * - Top closure 9, run 27, top sign-off
     - extraction stage, swap stages and whole sign-off, SIGNOFF FAIL only on the stale routing, DRC and LVS rows
     - +8.7
     - 0
     - +4.8 (func FF), +2.4 (shift FF)
     - 0
     - 0 (DRC and router rules), 0 open nets
     - 30,528
     - see the record
   * - Top closure 9, repair and swap stages, trial t27 on run 26's routed database
     - ECO stages to GDS in the flow variant t27 (first start stopped by hand, four stops of the swap stages)
     - +8.4 (threshold-voltage stage)
     - 0
     - +5.8 (func), +2.8 (shift)
     - not run
     - 0 after the cleaning stage (6 after the repair)
     - 30,558
     - see the record
   * - Top closure 9, run 28, top sign-off
     - views and whole sign-off on the trial's results, SIGNOFF FAIL (clock slew on 5 pins, and the stale electrical row)
     - +8.4
     - 0
     - +5.8 (func FF), +2.8 (shift FF)
     - 0
     - 0 (DRC and router rules), 0 open nets
     - 30,558
     - see the record
   * - Top closure 10, run 29, ECO stages
     - balance, repair and swap stages to GDS (one leaf buffer per group of far clock sinks)
     - +8.0 (threshold-voltage stage)
     - 0
     - +3.3 (func), +1.3 (shift)
     - not run
     - 0 after the repair (cleaning stage moved nothing)
     - 30,556
     - see the record
   * - Top closure 10, run 29, top sign-off
     - views and whole sign-off, SIGNOFF PASS at both levels, every own check passing
     - +8.0
     - 0
     - +3.3 (func FF), +1.3 (shift FF)
     - 0
     - 0 (DRC and router rules), 0 open nets
     - 30,556
     - 4,685.9
   * - Top release 2, run 30, partition (empty build folder)
     - whole sign-off, SIGNOFF PASS
     - +2.6
     - 0
     - +7.4 (func FF), +5.4 (shift FF)
     - 0
     - 0
     - 25,855
     - 3,813.9
   * - Top release 2, run 30, top ECO stages (empty build folder)
     - final report before the ECO, then the ECO stages to GDS
     - -30.1 before, +8.0 after (threshold-voltage stage)
     - see the record
     - +3.3 (func FF), +1.3 (shift FF)
     - 0
     - 0 after the repair
     - 30,556
     - 4,685.9
   * - Top release 2, run 30, top sign-off (empty build folder)
     - whole sign-off at both levels, both workloads and the own checks, SIGNOFF PASS, ``signoff: exit 0``
     - +8.0
     - 0
     - +3.3 (func FF), +1.3 (shift FF)
     - 0
     - 0 (DRC and router rules), 0 open nets
     - 30,556
     - 4,685.9
   * - Top register bridge 1, run 31, partition (empty build folder)
     - whole sign-off, SIGNOFF PASS
     - +2.6
     - 0
     - +7.4 (func FF), +5.4 (shift FF)
     - 0
     - 0
     - 25,855
     - 3,813.9
   * - Top register bridge 1, run 31, top with the bridge mend (empty build folder)
     - global routing; detailed routing running when the run was stopped
     - -5.5 (global route)
     - see the record
     - -4.3 (global route)
     - 0
     - not finished
     - 29,367 (after the tree)
     - 4,555.2 (after the tree)
   * - Top register bridge 2, run 32, partition (empty build folder)
     - whole sign-off, SIGNOFF PASS
     - +2.6
     - 0
     - +7.4 (func FF), +5.4 (shift FF)
     - 0
     - 0
     - 25,855
     - 3,813.9
   * - Top register bridge 2, run 32, top (empty build folder)
     - detailed routing, stopped at iteration 53 with six markers
     - -5.5 (global route)
     - see the record
     - -4.3 (global route)
     - 0
     - 6 router markers
     - 29,367 (after the tree)
     - 4,555.2 (after the tree)
   * - Top register bridge 2, run 33, top, routing stopped at iteration 24
     - ECO repair stage, failed with GRT-0703 in its first setup repair
     - -52.7 (before the ECO)
     - -1,141.4
     - -8.1 (func FF), -24.0 (shift FF)
     - 0
     - 7 router markers before the ECO
     - 30,295
     - 4,684.7
   * - Top register bridge 3, run 34, top, ECO stages with four mends, sign-off at e5304c9
     - sign-off: SIGNOFF FAIL (one M1 minimum-area marker; record figures out of date)
     - +8.9
     - 0.0
     - +7.8 (func FF), +0.8 (shift FF)
     - 0
     - 1 router and DRC marker
     - 30,577
     - 4,709.0
   * - Top register bridge 4, run 35, top, stub stage and sign-off at 0cc5d78
     - sign-off: SIGNOFF PASS at both levels
     - +8.9
     - 0.0
     - +7.8 (func FF), +0.8 (shift FF)
     - 0
     - 0
     - 30,577
     - 4,709.0
   * - Top release 3, run 36, partition (empty build folder)
     - whole sign-off, SIGNOFF PASS
     - +2.6
     - 0
     - +7.4 (func FF), +5.4 (shift FF)
     - 0
     - 0
     - 25,855
     - 3,813.9
   * - Top release 3, run 36, top (empty build folder)
     - ECO cleaning stage, stopped by DRT-1231 in detailed routing
     - -34.8 before the ECO
     - -564.7 before the ECO
     - -3.3 (func FF) before the ECO
     - 0
     - 1 marker after the second round
     - 30,166 (before the ECO)
     - 4,668.9 (before the ECO)
   * - Top release 4, run 37, top (run 36's folder, cleaning stage mended)
     - sign-off: SIGNOFF FAIL on port skew at SS (44.7 ps, limit 41.65); own clock checks fail on insertion (599.4 ps) and partition pins (29.8 ps)
     - +9.8
     - 0
     - +6.3 (func FF), +4.0 (shift FF)
     - 0
     - 0 router markers, DRC pass
     - 30,675
     - 4,709.8
   * - Top release 4, run 38, top (run 36's folder, clock trim)
     - sign-off: SIGNOFF PASS at both levels, every own check passes
     - +9.7
     - 0
     - +6.3 (func FF), +3.9 (shift FF)
     - 0
     - 0 router markers, DRC pass
     - 30,674
     - 4,709.7
