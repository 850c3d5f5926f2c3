Top release 2: make signoff from an empty build folder, run 30
===============================================================

Run 30 is ``make signoff CORES=15`` at commit cc4eb90 on a clean checkout with an empty build folder, on a
machine with 15 cores and 47 GB, from 23:39 to 04:38, 4 h 59 min. No other run shared the machine. It rebuilt both
levels from the RTL to GDS, ECO stages included, ran ``signoff run`` at both levels with the full-rate workload and
the power and IR checks with the shift workload, ran the own checks and drew the IR maps. Nothing was reused from an
earlier run.

Result
------

::

    SIGNOFF PASS lookup_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cachalot_eir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS check-xstate, check-cells, check-clocks, check-scan, check-bist, flat-timing, check-floorplan
    signoff: exit 0

The shift workload's power and IR runs passed at both levels (``lookup_partition-shift``: 11.3 mW;
``cachalot_eir-shift``: 100.6 mW, IR drop 0.44% VDD and 0.47% VSS).

Stages
------

====================================== ======== ==========================================================
stage                                  finished result
====================================== ======== ==========================================================
partition, synthesis to routing        00:04    22,391 cells after synthesis, 0 routing violations
partition, ECO and views               00:18    25,855 cells, views written
partition sign-off, both workloads     00:44    SIGNOFF PASS, 29 passed, 5 not applicable
top, synthesis to placement            00:26    scan chains 32 and 33 of 2,353 and 2,352 bits, 16 lockups
top clock tree                         00:43    pair registers 529.0 to 541.4 ps at SS
top global routing                     00:58
top detailed routing                   01:57    12 threads
top final report and GDS               02:03    -30.07 ps setup at SS, +0.36 ps hold
top ECO stages                         03:37    +8.00 ps setup at SS, +1.32 ps shift hold at FF
top views                              03:48
top sign-off, full-rate workload       04:23    SIGNOFF PASS, 30 passed, 4 not applicable
top power and IR, shift workload       04:32    100.6 mW, IR 0.44% VDD and 0.47% VSS (estimate)
own checks                             04:38    7 of 7 pass
====================================== ======== ==========================================================

Times are the modification times of each stage's last output in the build folder, and the end is that of the run's
log.

ECO stages
----------

===================================== ===================================================
step                                  run 30
===================================== ===================================================
balance stage                         24 cells and 4 nets changed
shift repair                          186 cells changed
first round, routing                  247 changed cells, 3,527 nets routed again
second round, repair and routing      40 cells changed, 1,273 nets routed again
threshold-voltage stage               setup -30.53 to +8.00 ps, 90 cells, hold +3.32 ps
shift-mode swap stage                 shift hold -3.90 to +1.32 ps, 147 cells
===================================== ===================================================

Figures
-------

Every figure that run 29 (record "Top closure 10") and run 30 both report is the same:

============================== =========================================================
item                           run 30
============================== =========================================================
func setup, SS                 +8.0 ps (``gen_credit[0].count[0]`` to ``mnt_cmd_data[292]``)
func hold, SS / TT / FF        +12.0 / +6.5 / +3.3 ps
shift hold, SS / TT / FF       +10.0 / +4.5 / +1.3 ps
data slew, SS                  0 pins over, worst 302.5 ps
clock slew, TT                 40.5 ps, 0 of 4,723 pins over
port skew, request samplers    15.1 / 16.5 / 24.9 ps
routing and DRC                0 router markers, 0 shorts, 0 of 32,649 nets open, 0 DRC
                               markers on 400 of 2,000 windows
cells                          30,556; 4,685.9 um2; SLVT 20.4%, hold buffers 4.47%
partition cells                25,855; SLVT 21.9%, hold buffers 5.58%, 53.70% utilization
power, full-rate / shift       306.1 / 100.6 mW (estimate)
IR drop, full-rate             1.43% VDD, 1.51% VSS (estimate)
insertion, own clock check     band 484.9 to 582.4 ps at SS; partition pins 18.7 ps apart
                               at SS, 9.3 ps at FF
shift offsets, own clock check 1000.9, 989.4 and 1026.5 ps at SS
flat timing                    func setup +0.3 ps at SS, func hold +3.3 ps at FF, shift
                               hold +1.3 ps at FF
============================== =========================================================

The top's final database before the ECO gave the figures of run 23 (-30.1 ps setup, +0.4 ps hold), and the ECO
stages gave those of run 29 step by step, so the flow repeats from an empty build folder at its fixed thread counts.
The layout picture drawn from run 30's final DEF is byte for byte the committed one, and so are the four IR maps
that the run drew again.

Hand-off
--------

``make handoff CORES=15`` at commit 8aadab2 (04:43 to 05:06, beside a CI run on a clean clone) wrote the views of
both levels again from run 30's databases and checked the folder (``handoff-check: exit 0``, 26 views and the
manifest). Flat timing from the hand-off folder was not run again on run 30's databases.

Not done
--------

- The weaknesses listed in record "Top closure 10" stay: flat func setup at SS is +0.3 ps, because the views time
  a partition's input pins at an ideal slew; hold is +3.3 ps (func) and +1.3 ps (shift) at FF on one band scan
  path; the flat check prints a bare 0.0 ps for the all-path shift setup, which is the head latches' time borrowing.
- The top's shift IR drop (0.44% and 0.47%) against the release run's 0.77% and 0.71% was not looked into.
- Mutant 20 of the top's draw still has no proof.
