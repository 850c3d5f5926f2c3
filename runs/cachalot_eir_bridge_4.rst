Top register bridge 4: the stub stage and sign-off, run 35
==========================================================

Run 35 takes run 34's top (record "Top register bridge 3") through a new ECO stage that clears its one sign-off
marker, then through the views, sign-off at both levels and the own checks. Times are those of the logs and the
build folder's outputs, on a machine with 15 cores and 47 GB, with run 34's build folder.

The marker and its cause
------------------------

Sign-off of run 34 failed its routing and DRC checks on one M1 minimum-area shape of
``clknet_leaf_18_clock_tap_leaf_0_net`` at (87.273, 177.435) um. The net's wire, decoded from run 34's database
after the shift-mode swap stage (``6_0_eco_shift_vt.odb``), has an M2 run at y = 177.435 um from x = 78.345 to
88.605 um and, as a path of its own, an M1 point at x = 87.273 um with a VIA12 up to that run. No pin of the net lies
there. In the database before the ECO (``base/6_final.odb``) the clock pin of ``u_sync_core_reset/q$_SDFF_PN0_``,
the reset synchronizer's second flop, spans x = 87.228 to 87.273 um and y = 177.424 to 177.626 um on that net. The
balance stage moves that flop 33.3 um onto the first flop's clock leaf (its log, FLW-0967) and keeps the leaf that
it left, which still clocks ``scan_lockup_32_7``, ``scan_lockup_33_7`` and ``clkload3``. It does not list the leaf
among the nets to route again, so the leaf's wire kept its way down to the old pin. A scan of every signal net's
wire in that database for V1 vias on none of the net's pins found this one via and no other (7 s).

Routing the net again
---------------------

The first form of the new stage destroyed the net's wire and routed it again (incremental global routing with
congestion allowed, as in the cleaning stage, then detailed routing). In a scratch variant on
``6_0_eco_shift_vt.odb`` (12:34 to 12:51) the detailed router counted 141 violations after its first iteration and
0 after its fourth, but a comparison of every net's decoded wire with the input showed 65 nets changed: the clock
root, all trunks, the four partition taps of pairs 0 and 1 and the nets of their delay buffers
(``clock_delay_*``), one partition delay buffer's net and a few data nets of ``u_maint_bus``. That would move the
balanced clocks, so the stage was not used in that form.

The stub stage
--------------

Commit 0cc5d78 adds ``flow/cachalot_eir/eco_stub.tcl`` between the shift-mode swap stage and the grid stage. It
decodes each signal net's wire into its path list, takes out each V1 via that lies on none of the net's pins (with
the M1 point of its own path where the path is only that), writes the wire again from the list and reads it back.
It stops if the result differs from the old wire in anything but those vias, or if such a via is not alone at the
end of its path. The router's patch rectangles are written again from the wire's own data words.

In the scratch variant the stage took out ``PATH M1, POINT (87273, 177435), TECH_VIA VIA12`` in 9 s, and the
comparison of every net's decoded wire with the input showed that net alone changed, by those three operations.
Two further scratch runs tested the encoding on that database: every one of the 32,676 wires written again with
nothing taken out read back identically (843,679 paths, 1,194,434 points, 424,476 vias, 59,551 rectangles, 8,897
extended points and 646 rules; the design has no junctions or block vias), and with the rectangles' offsets written
in reverse order the readback check named 23,359 nets.

Run 35
------

``make top-views top-bumps CORES=15`` at the working tree of commit 0cc5d78 ran from 12:57. Every stamp up to the
cleaning stage was current. The threshold-voltage and shift-mode swap stages ran again with run 34d's figures
(setup -57.67 to +8.94 ps with 215 cells; shift hold -3.40 to +0.76 ps with 65 cells slowed), and their output
equalled run 34's in every net's decoded wire and in the setup list. The stub stage took out the one via (13:02),
and the grid stage, the final report and the GDS followed (13:08). The views were written by 13:17, and
``signoff/cachalot_eir.bumps.toml`` equalled the final grid.

The project's timing reports of the routed top (``report_timing.tcl``, in ``build/cachalot_eir/reports``) now read
the wires before the constraints, as sign-off does (commit 0cc5d78); the flow's stock final report already read
+7.84 ps. On run 34's final database that took functional hold at FF from -1.1 ps on ``req_valid[2]`` to
``gen_lookup_sample[2].sample`` to +7.8 ps, sign-off's figure: the port budgets count from the register whose clock
arrives nearest the mean, and without wires that is another register. Run 35's reports
(``build/cachalot_eir/reports/final_timing_*``) give functional setup +8.9 ps at SS and hold +7.8 ps at FF, shift
hold +0.8 ps at FF, 30,577 cells (SLVT 20.8%), 4,709.0 um2 of cells and no slew or capacitance violation.

Sign-off
--------

``make signoff-top-run SIGNOFF_TOP_RUN_CORES=11`` and ``make checks`` ran side by side from 13:20 (the commit of
0cc5d78 followed two minutes later and changed nothing that either reads), and ``make signoff-partition-run
SIGNOFF_PARTITION_CORES=8`` at 0cc5d78 from 13:59.

::

    PASS  routing      6 of 6 items passed, 505 s
    PASS  drc          3 of 3 items passed, 1784 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cachalot_eir: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lookup_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The power and IR runs with the shift workload passed at both levels (top 100.7 mW, partition 11.27 mW). The
full-rate runs gave 303.8 mW for the top, each partition counted with the 36.21 mW of its own run. The worst static
drops from sign-off's voltage files (``make ir-maps``) are 1.42% VDD and 1.50% VSS at the top and 0.29% and 0.30% in
the partition at full rate, 0.44% and 0.47% and 0.10% and 0.07% in shift (estimates: the SRAM has only a typical
view). The maps are the same as run 34's.

Sign-off's timing reports of the top give, as the worst of each report:

===================== ========== ========== ==========
mode and check        SS         TT         FF
===================== ========== ========== ==========
func setup            +8.9 ps    +109.6 ps  +150.0 ps
func hold             +25.6 ps   +15.9 ps   +7.8 ps
shift hold            +23.6 ps   +13.9 ps   +0.8 ps
===================== ========== ========== ==========

The worst functional setup path is ``u_insert_engine/free_valid`` to ``u_insert_engine/src_cmd[13]``, the worst
functional hold at FF ``u_maint_bus/rsp_data[58]`` to the scan input of ``rsp_data[99]``, and the worst shift hold
at FF ``scan_in[7]`` to ``u_partition_1/scan_in[3]``. Clock slew at TT is 51.8 ps at most
(``u_maint_bus/rsp_data[37]``), and the request samplers' port skew 7.0, 17.7 and 26.3 ps at SS, TT and FF.

Own checks
----------

``make checks`` (13:20 to 14:09) gave:

::

    PASS check-xstate (92 s): 2 verdicts passed, 0 failed
    PASS check-cells (3 s): 5 verdicts passed, 0 failed
    PASS check-clocks (692 s): 22 verdicts passed, 0 failed
    FAIL check-scan (121 s): 1 verdicts passed, 1 failed, first: FAIL scan shift:
         build/cachalot_eir/scan_stitch.rpt is newer than build/cachalot_eir/final.v
    PASS check-bist (340 s): 3 verdicts passed, 0 failed
    PASS flat-timing (1145 s): 10 verdicts passed, 0 failed
    PASS check-floorplan (5 s): 60 verdicts passed, 0 failed

The scan check's failure is its guard against a chain report from another run than the netlist: at 13:20 a ``make
top-picture``, which runs the chain of stages' copy steps, had been started and stopped after it had copied
``scan_stitch.rpt``, ``placed.odb`` and ``floorplan.odb`` again (the same content) and before it copied the final
files. ``make top-eco`` at 14:09, with every stamp current, copied each stage's files in the flow's order again, and
``make check-scan`` then passed (14:14 to 14:18): every chain of both levels shifted through on the final netlists,
the top's in Verilator. The layout picture was drawn by the picture's own ``klayout`` command instead, and it
equals run 34's.

Flat timing gives functional setup +8.9 ps at SS and hold +6.3 ps at FF, shift hold +4.3 ps at FF between
registers, and the latest clock pin at 592.1 ps at SS (``u_maint_bus/gen_pair[2].data[7]``), 2.9 ps inside the
595 ps limit. The clock check puts the band registers at 483.8 to 592.1 ps at SS and 316.9 to 403.3 ps at FF, the
partition clock pins at 247.1 to 253.0 ps at SS (spread 6.0 ps) and 170.0 to 180.1 ps at FF (10.1 ps), and the
shift pairs 1 to 3 at 1008.8, 1002.1 and 1005.3 ps after the pair before them at SS and 1012.1, 1000.5 and 999.6 ps
at FF.

Hand-off and CI
---------------

``make handoff && make handoff-check`` at commit effec0c (14:18 to 14:45) wrote the views of both levels again and
collected and checked the folder (``handoff-check: exit 0``). After the partition's views had been written again,
every stamp of the top's stages was still current. ``make flat-timing CHECKS_FROM_HANDOFF=1`` (14:45 to 15:07) timed
the block flat from the folder with the figures above: functional setup +8.9 ps at SS and hold +6.3 ps at FF, shift
hold +4.3 ps at FF, latest clock pin 592.1 ps. A clean clone of effec0c passed ``.ci/run`` in 14 min 52 s, at the
lowest priority beside the hand-off run.

Not done
--------

- The balance stage itself still leaves the wire of the leaf it takes a flop from; the stub stage mends the result.
  Changing the balance stage would run the whole ECO again.
- The stub stage finds only V1 vias on no pin. A wire that keeps an M2 or higher stub to a pin that left is not
  found; none gave a marker here.
- The ECO stages have not run from an empty build folder with the current flow, and the cleaning stage's stamp is
  the one that a dry run of ``make`` wrote in run 34 (record "Top register bridge 3").
- The cost of one swap in the shift-mode swap stage (20 ps) rests on one observed path.
- Carried over: thin insertion margin (592.1 of 595 ps), the shift IR change, and mutant 20 without proof.
