Top closure 10: one leaf buffer per group of far clock sinks, run 29
=====================================================================

Run 28 left one miss at the top (record "Top closure 9"): clock slew at TT, 64.8 ps against 60 ps, on five register
clock pins of ``eco_leaf_split_0_net10506``. Run 29 is ``make signoff CORES=15`` at commit 4279956, from run 28's
build folder. The stamps of the partition and of the top's stages up to the final database were current, so the
top's ECO stages ran again from the routed database (``6_final.odb``), followed by the views, both sign-offs and the
own checks. It took 2 h 47 min (18:58 to 21:45).

Cause
-----

The ECO's balance stage gives the clock sinks of a tree net whose slew at SS is over 55 ps a buffer of their own.
It put one BUFx4f SL at the centre of all such sinks of a net. On ``clknet_leaf_102_clock_tap_leaf_1_net`` the 17
far sinks lay in two groups, twelve at x = 529.9 to 536.2 um and five at x = 584.3 to 587.7 um, all at y = 172 to
174 um. The buffer was placed at x = 548.1 um, 40 um from the eastern five, and their slew at TT was 64.8 ps on
the routed database. The stage's own figure for the new net (25.3 ps at SS) left the wire out, since the new net
has no wire until the repair routes it.

Fix
---

Commit 4279956 groups the far sinks of a net before it buffers them. Sinks are taken in order of x, and a group
holds every sink within 20 um in x and in y of its first. Each group gets its own BUFx4f SL at its centre. The two
groups that held in run 28 spanned about 10 um. The stage no longer prints a slew figure for the new net, and it
prints each group's size instead. Run alone on run 28's input database (a scratch variant, deleted after reading
its log), the stage gave:

::

    clknet_leaf_102_clock_tap_leaf_1_net: 12 sinks up to 56.3 ps of slew at SS on a buffer of their own at (534.0, 173.1), group 6.3 by 1.1 um
    clknet_leaf_102_clock_tap_leaf_1_net: 5 sinks up to 76.8 ps of slew at SS on a buffer of their own at (586.8, 172.7), group 3.4 by 0.5 um
    clknet_4_14_0_clock_tap_leaf_2_net: 8 sinks up to 65.3 ps of slew at SS on a buffer of their own at (579.6, 173.7), group 9.6 by 3.2 um

After legalization the eastern buffer stands at (586.9, 177.3) um, within 5 um of its five sinks.

ECO stages in run 29
--------------------

===================================== ===================================================
step                                  run 29
===================================== ===================================================
balance stage                         3 leaf buffers (above), 24 cells and 4 nets changed
first round, repair                   86 setup endpoints (16 buffers), 1 hold buffer
first round, routing                  3,527 nets, 0 markers at iteration 22
second round, repair                  36 slew pins (16 buffers), 55 setup endpoints, 5
                                      hold buffers
second round, routing                 1,273 nets, 0 markers at iteration 17
cleaning stage                        no marker left, nothing moved
threshold-voltage stage               setup -30.53 to +8.00 ps, 90 cells, hold +3.32 ps
shift-mode swap stage                 shift hold -3.90 to +1.32 ps, 147 cells
===================================== ===================================================

Result
------

::

    SIGNOFF PASS lookup_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cachalot_eir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    clocks: slew/func/TT pass 40.538 ps (at most 60), u_insert_engine/left_valid$_DFFE_PP_/CLK; 0 of 4723 pins over
    signoff: exit 0

The clock slew row was taken out of ``signoff/pending`` before the top's sign-off started, since a pending row with
nothing failing under it fails the check. The list is now empty and the file is removed. The shift workload's power
and IR runs of both levels (``-D workload=shift``) passed as well.

============================== ===================== =====================
item                           run 28                run 29
============================== ===================== =====================
func setup, SS                 +8.44 ps              +8.00 ps
func hold, SS / TT / FF        +27.8 / +15.8 /       +12.0 / +6.5 /
                               +5.77 ps              +3.32 ps
shift hold, SS / TT / FF       +25.8 / +13.8 /       +10.0 / +4.5 /
                               +2.78 ps              +1.32 ps
data slew, SS                  0 pins, worst 304.0   0 pins, worst 302.5 ps
                               ps
clock slew, TT                 64.8 ps, 5 pins       40.5 ps, 0 pins
port skew, request samplers    15.1 / 15.0 / 23.5 ps 15.1 / 16.5 / 24.9 ps
router rule markers            0                     0
DRC markers                    0                     0
cells                          30,558                30,556
power, full-rate / shift       306.1 mW              306.1 / 100.6 mW
IR drop, full-rate             1.43 / 1.51%          1.43 / 1.51%
IR drop, shift                 not read              0.44 / 0.47%
============================== ===================== =====================

The power and IR figures rest on the SRAM's typical-only view and are estimates. The release run read the top's
shift IR drop at 0.77% and 0.71% with 100.4 mW. What changed it since then was not looked into.

Hold is thinner than in run 28. The worst hold path in every corner and mode is now
``u_maint_bus/mnt_cmd_data[294]`` to the scan input of ``mnt_cmd_data[304]``, a scan path in the band, at +3.3 ps
(func) and +1.3 ps (shift) at FF. The shift-mode swap stage stops slowing cells at 4 ps of shift hold, and five
endpoints stayed below that.

Own checks
----------

All pass on run 29's databases (``make checks`` inside ``make signoff``).

- Four-state reset, scan shift, BIST and the floorplan rules (60 rules) pass.
- Cell mix: SLVT 20.4% (6,234 of 30,556 cells) at the top and 21.9% in the partition, hold buffers 4.47% and 5.58%
  of cell area.
- Clocks: band registers 484.9 to 582.4 ps at SS (limit 595 ps), latest partition register 540.6 ps at SS,
  partition clock pins 245.0 to 263.7 ps at SS (18.7 ps apart) and 171.8 to 181.1 ps at FF (9.3 ps apart). The
  shift pairs follow each other by 1000.9, 989.4 and 1026.5 ps at SS and 1005.6, 989.0 and 1014.6 ps at FF.
- Flat timing between registers and SRAMs: func setup +0.3 ps at SS, func hold +3.3 ps at FF, shift setup
  +128.7 ps at SS, shift hold +1.3 ps at FF.

Flat func setup is thinner than sign-off's +8.0 ps. Its worst path is ``u_maint_bus/mnt_cmd_data[377]`` to
``u_partition_2/u_maint_port/command[189]``, into a partition input, where the views time the pin at an ideal slew
(record "Top closure 9"). The threshold-voltage stage keeps 30 ps more margin on such paths as seen through the
views, and the flat netlist reads 0.3 ps.

The flat check's all-path notes read 0.0 ps of shift setup in both corners. A timing session on run 28's flat
netlist in the shift mode at SS showed where it comes from: ``scan_in[32]`` and ``scan_in[33]`` end at the head
latches ``scan_lockup_head_32`` and ``scan_lockup_head_33``, which borrow 1,326.7 ps, and a path that borrows time
at a latch has zero slack. The all-path shift hold at FF reads -3.9 ps, against a partition's register as the
port budget's reference (record "Top closure 9"). Sign-off, which counts the budget from a top register, reads
+1.3 ps.

Hand-off
--------

``make handoff`` at commit 3423d4e wrote the views of both levels again from run 29's databases and checked the
folder (``handoff-check: exit 0``, 26 views and the manifest). ``make flat-timing CHECKS_FROM_HANDOFF=1`` then timed
the block flat from the folder's netlists, SPEF and SDC, with the same figures as the own check above in all four
sessions.

Stamps
------

Two stage inputs were missing from the flow's stamps, so a change to them would not have rerun the stage:
``flow/common/split_leaves.tcl`` in the partition's ECO stage and ``flow/cachalot_eir/extract.tcl`` in the top's
repair stage, whose second round runs it. Both are added. The three stamps that follow were then written for
run 29's results without running the stages again, since both files were unchanged since those results were
built.

Not done
--------

- Run 29 is not a run from an empty build folder. It reused the stages whose stamps were current: the partition's
  stages up to its ECO as run 20 built them, and the top's up to its final database as run 23 built them.
- The views' setup values at an ideal pin slew stay as they are. Flat func setup at SS is +0.3 ps.
- Mutant 20 of the top's draw still has no proof.
