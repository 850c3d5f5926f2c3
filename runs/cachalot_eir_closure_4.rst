Top closure 4: bus stages beside their partitions, run 19
==========================================================

The release run missed setup by 11.3 ps at SS on pair 0's maintenance bus stage (record "Top release 1"), and
record "Top closure 3" traced it to stage registers about 400 um from the partitions that they feed. Run 19 looked
for the reason those registers sat in the band's centre.

Cause
-----

``regions.tcl`` fences each stage register with the pair whose partitions it drives, and it found those partitions
by the register's output net alone. ASAP7's scan flop has only QN, so every stage register of pair 0 and pair 3
drives its partitions through an inverter. The script saw one inverter on that net, no partition, and left the
register in the centre fence. That single cause gave the release run its setup miss, its far clock leaf parts (the
registers hung on a leaf that spans the band) and its worst data slew (the input of that leaf's far part).

Fixes in the flow (commit b9157e0)
----------------------------------

* ``regions.tcl`` follows a cell's output through up to two inverters when it looks for the partitions it drives.
  A load-enable gate moves with its stage only when every load of its net is in that stage.
* ``cts_prepare.tcl`` puts a BUFx16f root buffer on ``clk``. Sign-off's port buffer check had flagged the bare port.
* ``split_leaves.tcl`` cuts any tree net that drives registers only, whatever its name. Pair 2's level-4 leaves,
  one 101 um wide, gave ``scan_lockup_32_3`` its 137.9 ps of clock slew in the release run.
* The samplers' delay target is the core clock's mean arrival at SS (``mean_clock_arrival clk slow``), which is
  the reference of sign-off's port skew.
* The ECO moves the core reset synchronizer's second flop beside its first and balances the samplers and the
  partition clock pins with delay buffers on the extracted wires.
* The ECO's shift repair gives the partition scan inputs 12 ps more hold margin.

Results
-------

Run 19 is the committed flow of b9157e0, built with ``make top-views``. All figures are the flow's own reports. The
build folder of run 19 did not survive a change of machine, so the lines below were copied from the logs before
that, and no sign-off was run on it.

The worst path at global routing was the only one short of the repair's 30 ps margin::

    rst_n -> u_sync_core_reset/q    -28.9 ps at SS, global-route parasitics

Placement had put the synchronizer's second flop 204.5 um from its first, beside the reset pipes that it feeds.
The ECO log then gave::

    reset synchronizer: second flop moved 204.5 um, 2 wire buffers removed
    partition clock pins 225.7 to 233.8 ps at SS
    samplers 521.7 to 538.7 ps against the core mean of 530.8 ps at SS
    132 changed cells, 2,762 nets routed again, 0 violations

============================== ===================== ==========================
item                           release run (17e)     run 19
============================== ===================== ==========================
placed setup (ideal clocks)    see record            -8.8 ps
tree stage, setup / hold       +27.3 / +11.9 ps      -12.8 / +30.0 ps
global routing, setup / hold   -28.5 / -6.0 ps       -28.9 / +12.3 ps
global routing, worst paths    14 bus endpoints      1 endpoint (reset)
overflow, usage                0, 14.72%             0, 14.41%
wire length                    see record            735,148 um
detailed routing violations    0                     0
after the ECO, func setup SS   -11.3 ps (TNS -55.3)  -16.6 ps (TNS -54.7)
after the ECO, func hold FF    +9.6 ps               +3.2 ps
after the ECO, shift hold FF   -6.9 ps               -24.1 ps
partition clock pins, SS       32.3 ps apart         8.1 ps apart
============================== ===================== ==========================

The bus stages no longer limit the band. The worst setup path after the ECO runs from
``u_maint_bus/gen_credit[2].count[1]`` to the enable of the root register of ``mnt_cmd_data[309]``. The ECO's own
repair had timed it at +15.4 ps on the old parasitics with global-route estimates for the changed nets, and the
routing of those nets took 32 ps off it.

Shift hold got worse, to -24.1 ps at FF and -23.4 ps at SS on ``req_valid[0]`` to ``gen_lookup_sample[0]``. The
sampler delay buffers were inserted in the functional ECO session, after the shift session had already repaired
hold, so no shift repair saw the later sampler clocks. About -8 ps also remained on ``u_reg_bridge`` paths from the
hold registers to the operation registers in shift at FF.

What followed
-------------

* The clock balance and the synchronizer move run in an ECO session of their own ahead of the shift repair
  (``eco_balance.tcl``), so that the shift repair times the new sampler clocks.
* The functional ECO session extracts its routed result, repairs setup and hold once more on those wires, and
  routes only that round's changes again.

Not checked: sign-off, flat timing and the own clock check were not run on run 19.
