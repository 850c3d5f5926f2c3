Top register bridge 1: the bridge's core-reset mend, run 31 (not finished)
==========================================================================

Two faults of the top's RTL were mended at commit 312bdf2, and the block was rebuilt for them from an empty build
folder. The run was stopped before sign-off, so the current RTL is not signed off.

Cause and fix
-------------

The bridge's core side (acknowledge level, state and request synchronizer) is reset by the core reset, while the
register side is not. The core reset therefore lowered the acknowledge level under a raised request level. An
acknowledge that was already inside the register side's synchronizer still reached ``reg_ack``, so a write that the
reset had wiped was acknowledged and never run again. Where the synchronized acknowledge fell early, the register
side saw its start condition in the ``reg_ack`` cycle while the host still held ``reg_req``, and took the same
transfer again. Its second acknowledge then completed the host's next transfer with the first one's data.

The core side now raises a reset notice at every core reset and takes no transfer until the register side has
returned it. The register side ignores its acknowledge synchronizer from the edge that takes the notice in until it
has returned it, starts no transfer in the two cycles after ``reg_ack``, and runs again, with no second ``reg_ack``,
a transfer acknowledged in the three cycles before the notice arrived. The specification's Register port and Core
reset alone sections and the interface's reset table give the rule and its bound. Nine flops were added, so the
top's chains grew to 2,358 and 2,356 flops.

The second fault was in ``control_regs``: an ``ENG_CMD`` write with op 0, 6 or 7 set ``ERROR[1]`` while the engine
was busy or BIST ran. Only ops 1 to 5 are refused now.

Tests
-----

The bench has a new run, ``+test=bridge_reset`` (commit 685733a). It moves a core reset in 310 ps steps across single
transfers and back-to-back pairs, with the next transfer raised in the cycle after ``reg_ack``, and holds
``rst_n`` low for 2, 5, 9 or 16 ``clk`` cycles (535 trials). Writes are read back, reads go to registers of known
value, and a pin monitor counts every ``reg_ack``. The clear and BIST runs write ``ENG_CMD`` with ops 0, 6 and 7
while the engine is busy and while BIST runs. The core-reset step that checks that an acknowledged write is not run
again now waits a ``reg_clk`` edge, so that its reset falls outside the repeat window.

======================================= ============================== ====================
bench on                                RTL before 312bdf2             RTL at 312bdf2
======================================= ============================== ====================
bridge_reset, writes wiped after ack    46                             0
bridge_reset, pair ends on first write  8                              0
bridge_reset, wrong read data           17                             0
ENG_CMD ops 0, 6, 7 (clear, bist runs)  ``ERROR`` reads 0x2 in both    0
whole bench                             3 of 12 runs fail              12 of 12 pass
======================================= ============================== ====================

The old-RTL counts come from one run with the error limit raised to 100,000. With the bench's default limit of 20
the run stops early. The pin monitor counted no extra or missing ``reg_ack`` on the old RTL. The second acknowledge
of case B completes the next transfer, so it shows as a pair ending on the first write's value or as a wrong read.
A standalone Icarus model of the bridge, with a core that wipes three registers at reset, gave the same picture in
3,000 trials. It found 77 lost writes and 64 acknowledge-count mismatches on the old bridge and none on the new one,
and it is not in the repository.

With ``signoff run --only design,bench,coverage,mutants`` at the bench's commit, the top gave 99.2% of lines and
98.2% of branches, with 93.3% and 90% of mutants caught. The survivors are the four of earlier runs. In the new
draw they are numbered 3, 20, 97 and 108, where mutant 3 was mutant 2 before. The twelve runs took about 35 s of
Verilator time together on a loaded machine, against 25 s before.

Run 31
------

``make partition CORES=15`` started at 18:42 at commit b64d59d with an empty build folder, whose partition inputs
are those of commit cc4eb90. ``make top-views top-bumps CORES=15`` followed at commit 312bdf2. The partition's
sign-off (``make signoff-partition-run``, four threads) ran at commit 685733a beside the top's build. A clean clone
of 685733a ran ``.ci/run`` at the lowest priority during the top's clock tree and global routing stages.

======================================= ======== ==========================================================
stage                                   finished result
======================================= ======== ==========================================================
partition, synthesis to views           20:12    same stages and settings as run 30
partition sign-off, full-rate workload  21:35    SIGNOFF PASS, 29 passed, 5 not applicable
partition power and IR, shift workload  21:35    passed
CI on a clean clone of 685733a          21:19    ``ci: function checks exit 0, flow exit 0``, 31 min 36 s
top synthesis and floorplan             20:15
top placement                           20:29    chains 2,358 and 2,356, balance 0.08%, 16 lockups
top clock tree                          21:06    33 min for the tree step alone, against 17 for the stage in run 30
top global routing                      21:38    0 overflow, 14.50% usage, 748,268 um
top detailed routing                    running  44 markers after the 12th iteration at 23:17
======================================= ======== ==========================================================

The partition's figures equal run 30's: setup +2.6 ps at SS, hold +7.4 ps func and +5.4 ps shift at FF, 25,855
cells, 53.70% utilization, 36.2 mW, IR drop 0.29% VDD and 0.30% VSS (estimate). Its bench ran the new testbench,
but the partition's bench list does not have the ``bridge_reset`` run, which tests the top's logic.

The top's own timing reports give these figures, at SS unless a corner is named:

::

    placed:      cells 26468 (SLVT 18.6%), scan flops 4714    setup WNS -5.1 ps, TNS -25.0 ps
    clock tree:  cells 29367 (SLVT 18.5%), cell area 4555.2   setup WNS -26.8 ps, TNS -1182.0 ps
                 hold WNS 25.8 ps (SS), 11.4 ps (FF), shift hold 7.5 ps (FF)
    global route after repair:  worst slack max -5.51   worst slack min -4.27

Every stage was slower than in run 30. The clock tree step used about two cores on average while the partition's
sign-off and the CI clone shared the machine. Detailed routing had run 100 minutes by 23:17, against 59 minutes for
the whole stage in run 30, with no other run on the machine after 21:35. Whether the new flops or the other
placement caused the slower routing was not examined.

Not done
--------

- Run 31 was stopped during the top's detailed routing, before the ECO stages, the top's sign-off and the own checks.
  The build folder holds the stages up to global routing, each with its stamp, so ``make signoff`` resumes from
  detailed routing when the folder survives.
- The top with the new RTL has no sign-off, flat timing, scan shift, BIST or four-state reset check yet.
