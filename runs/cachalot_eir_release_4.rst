Top release 4: the cleaning stage mended, and a clock trim on the routed wires, runs 37 and 38
===============================================================================================

Runs 37 and 38 are ``make signoff CORES=15`` in the build folder of run 36 (record "Top release 3"), which began
empty at commit 13329ce. Each was started on a pull of the new flow into that checkout, and each went on from the
first stage whose stamp was no longer current. Every stage before the top's ECO cleaning stage comes from run 36.

Run 37: the cleaning stage in a session of its own
--------------------------------------------------

At commit 603109a the cleaning stage takes the pins in ``flow/cachalot_eir/eco_clean.pins`` and routes their nets
again from the start, together with the nets that it chooses itself. The file names the one pin on which run 36's
detailed routing stopped. If the router stops with DRT-1231 on another pin, ``make`` adds that pin and runs the
stage again in a new session, up to three times. Run 37 started at 22:03. Every stamp up to the repair stage was
current, so the partition's stages, the top's stages to routing and both repair rounds are run 36's. The cleaning
stage ran from 22:14 to 22:41:

::

    [INFO FLW-0940] u_insert_engine/words\[187\]$_DFFE_PP_/D: net u_insert_engine/_01387_ routed again from the start
    [INFO FLW-0946] 2 cells moved, 303 nets routed again
    [INFO FLW-0949] detailed routing: 0 violations

Its violations after iterations 0 to 21 were 1,807, 693, 551, 263, 178, 157, 120, 102, 99, 77, 25, 17, 9, 5, then
1 for seven iterations, and 0. The first attempt passed, so the loop was not needed. The swap stages then took setup
from -18.09 to +9.75 ps (425 cells to SL) and shift hold from -0.05 to +4.03 ps (54 cells slowed), and the stub
stage took one V1 via out. The final report at 22:49 read:

======================= ========== ==========
final report, top       SS         FF
======================= ========== ==========
func setup              +9.8 ps    +172.3 ps
func hold               +27.2 ps   +6.3 ps
shift hold              +25.2 ps   +4.0 ps
======================= ========== ==========

The partition's sign-off in this run gave SIGNOFF PASS with its lock check passing (29 passed, 5 not applicable).
The top's sign-off from 22:58 passed every check but one:

::

    FAIL  clocks       21 of 22 items passed, 309 s
            fail port_skew/func/SS/clk: 0.044709 ns (at most 0.04165), gen_lookup_sample[3].sample$_SDFF_PN0_/CLK at 0.5849, mean 0.5402; 1 of 8 port registers over
    SIGNOFF FAIL cachalot_eir (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

DRC, LVS and routing passed, so the mended cleaning stage gives a clean layout. Two own checks failed, both on the
clock:

::

    FAIL insertion: 4637 register and SRAM clock pins from clk, 473.8 to 599.4 ps, latest u_maint_bus/gen_pair[2].data[42]$_DFF_P_/CLK (at most 595 ps; 95 sinks of other clocks)
    FAIL partition_pins: 8 partition clock pins from 251.3 to 281.0 ps, spread 29.8 ps (at most 25 ps)

Flat timing failed on the same insertion delay and passed setup and hold (func hold +5.1 ps and shift hold +3.1 ps
at FF). The reset, cell, scan, BIST and floorplan checks passed.

Cause
-----

A scratch timing session on run 37's final database (outside the repository) read the three clock paths:

- Partition pins at SS were 264.7, 265.1, 253.1, 256.4, 282.6, 260.6, 266.3 and 265.4 ps. The balance stage had set
  the drop buffers' inputs within 10 ps of each other, but it timed its new delay buffers before they had wires.
  Partition 4's buffer (``eco_partition_delay_4_0``) drives 6.7 fF at 39.9 ps of slew and took 40.5 ps where the
  stage had counted 11.5 ps. Each of the other new buffers cost 7 to 8 ps more than counted.
- The sampler of pipe 3 hangs on a chain of nine delay buffers that the tree stage matched on estimated wires. Their
  routed wires carry 1.3 to 3.1 fF, against 0.7 to 1.0 fF in pipe 2's chain, so each stage takes 19 to 24 ps in
  place of about 16.5. The repair stage only delays early samplers.
- The latest band register sits behind a leaf buffer of the balance stage (``eco_leaf_split_3``, 70.6 ps at SS) on
  pair 2's tree. The one cell on that path that is not SL is the pair's clock multiplexer (``AO22x2``, R, 34.0 ps).

In run 34's build folder the same stages had met these limits: run 35 read 7.0 ps of port skew at SS, the partition
pins 6.0 ps apart and the latest register at 592.1 ps. Only a clean build showed how much they depend on the
routing.

Fix: a clock trim on the routed wires
-------------------------------------

Commit 01cb4da adds a stage (``flow/cachalot_eir/eco_trim.tcl``) after the cleaning stage's extraction and before
the swap stages, which now time the trim's own extraction. At SS it does three things in order:

- If the latest register lies within 10 ps of the 595 ps limit, the cells on its clock path that are not SL become
  SL.
- A partition pin more than 12 ps before the latest one gets a slower drop buffer (L, then R). The swap is kept only
  if the pin stays at or before the latest one.
- A sampler more than 31.65 ps (the port skew limit less 10 ps) after the core clock's mean loses the fewest delay
  buffers next to it in its chain that bring it inside that. The merged net is routed again in the same session.

A swap that brings worst hold below 3 ps, and below its value before the stage, is undone.

A first start of run 38 at 23:42, with the stage not yet committed, stopped on a ``replace_cell`` call that was
given the lib cells of both corners (STA-0116). A scratch run of the corrected stage on run 37's cleaned database
(23:55 to 00:12) then routed clean. It took two buffers out of pipe 3's chain, to come nearest the mean, and one out
of pipe 4's. A scratch timing session on run 37's database showed that pipe 3's sampler drives a scan input with
23.6 ps of hold at FF, and two buffers move its clock about 27 ps earlier there. So commit 13972b2 takes out only the
fewest buffers that bring a sampler inside the limit less the margin, and run 38 was started again on it at 00:27.

Run 38
------

Run 38 is ``make signoff CORES=15`` at commit 13972b2 in the same build folder. Every stamp up to the cleaning stage
was current. The trim stage ended at 00:54, after 15 min 49 s of detailed routing:

::

    [INFO FLW-0994] clock trim: u_clock_mux_2/u_select swapped to AO22x2_ASAP7_75t_SL on the clock path of u_maint_bus/gen_pair\[2\].data\[42\]$_DFF_P_/CLK
    [INFO FLW-0995] clock trim: latest register u_maint_bus/gen_pair\[2\].data\[42\]$_DFF_P_/CLK at 595.9 ps, 581.0 ps after 1 swaps (limit 595 ps)
    [INFO FLW-0996] clock trim: u_partition_2/clk 253.1 to 258.8 ps against the latest 267.7 ps, drop buffer BUFx4f_ASAP7_75t_L
    [INFO FLW-0996] clock trim: u_partition_5/clk 245.7 to 254.1 ps against the latest 267.7 ps, drop buffer BUFx4f_ASAP7_75t_R
    [INFO FLW-0997] clock trim: gen_lookup_sample\[3\].sample$_SDFF_PN0_/CLK at 584.9 ps against the mean 539.7 ps, 1 of 9 delay buffers taken out, 565.8 ps estimated
    [INFO FLW-0998] clock trim: setup -18.09 to -18.09 ps, hold 6.33 to 6.33 ps before the sampler chains change
    [INFO FLW-0949] detailed routing: 0 violations

The faster multiplexer moves all of pair 2, so partition 4 became the latest pin at 267.7 ps and the spread fell from
29.8 to 13.6 ps. Detailed routing of the merged net counted 152 violations after iterations 0 to 2 and none after
iteration 3. The setup figure above is from before the threshold-voltage stage, which then took setup from -18.09
to +9.72 ps (402 cells to SL). The shift stage took shift hold from -0.07 to +4.01 ps (56 cells slowed).

The final report at 01:05 read setup +9.7 ps at SS, hold +6.3 ps at FF (func) and +3.9 ps at FF (shift). The views
were written one corner a session. The partition's sign-off passed again with its lock check (29 passed, 5 not
applicable), and the top's sign-off from 01:13 passed every check:

::

    PASS  clocks       22 of 22 items passed, 358 s
    PASS  drc          3 of 3 items passed, 1662 s
    SIGNOFF PASS cachalot_eir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL cachalot_eir-shift (not signed off): 2 passed; ...     (power and IR of the shift workload only)
    SUMMARY on the final results, logs in build/checks/logs
      PASS check-xstate (88 s): 2 verdicts passed, 0 failed
      PASS check-cells (3 s): 5 verdicts passed, 0 failed
      PASS check-clocks (674 s): 22 verdicts passed, 0 failed
      PASS check-scan (211 s): 2 verdicts passed, 0 failed
      PASS check-bist (327 s): 3 verdicts passed, 0 failed
      PASS flat-timing (1123 s): 10 verdicts passed, 0 failed
      PASS check-floorplan (5 s): 60 verdicts passed, 0 failed
    signoff: exit 0

The ``SIGNOFF PARTIAL`` line of each level is the shift workload's power and IR run, which runs only those two
checks by design. The run ended at 01:53.

======================================== =================== ===================
item                                     run 37              run 38
======================================== =================== ===================
port skew at the samplers, SS            44.7 ps (FAIL)      23.9 ps
latest band register, SS                 599.4 ps (FAIL)     593.8 ps
partition clock pins, SS                 29.8 ps (FAIL)      13.4 ps
partition clock pins, FF                 13.2 ps             9.2 ps
setup, func, SS (sign-off)               +9.8 ps             +9.7 ps
hold, func, FF (sign-off)                +6.3 ps             +6.3 ps
hold, shift, FF (sign-off)               +4.0 ps             +3.9 ps
flat timing, func hold and shift hold FF +5.1 and +3.1 ps    +5.0 and +3.0 ps
shift offsets, SS                        992.4, 1041.7,      995.5, 1011.6,
                                         979.2 ps            1006.2 ps
cells, top                               30,675              30,674
SLVT share, top                          21.5%               21.4%
DRC, LVS, routing                        pass                pass
======================================== =================== ===================

``make handoff-collect`` then filled ``build/handoff`` from run 38's databases and views and ``make handoff-check``
passed on it. Its manifest names commit 13972b2 with local changes, which are the four IR maps that ``make ir-maps``
had just written into the checkout's ``runs/``. The layout picture was drawn with the ``top-picture`` target's
command from run 38's final DEF.

Not done and weak points
------------------------

- Stages before the top's cleaning stage were not run again at commit 13972b2. Their stamps were current, so their
  inputs are unchanged since run 36, but no single ``make signoff`` from an empty build folder has run at 13972b2.
- The latest band register is 1.2 ps inside the insertion limit at SS. The trim stage speeds only the clock path of
  the register that was latest before it and does not measure again, so another register became the latest.
- The trim stage does not time the merged sampler net before it is routed. The hold of the sampler's own paths rests
  on the threshold-voltage stage's report (hold 6.33 ps unchanged) and on sign-off.
- The balance stage still times its new buffers without wires. The trim stage mends the result, not that cause.
- The detailed routing of one merged net counted 152 violations after its first iterations, and why so many nets
  were disturbed was not looked into.
