Top sign-off 2: run 13 with the grid stage
==========================================

The grid stage (``flow/cachalot_eir/eco_grid.tcl``) ran on run 13's ``6_final.odb``, and the flow's final report and
GDS were written from its result in a work variant of their own (``FLOW_VARIANT=grid``, the same targets as the ECO
variant's last step). The bump sources were written again from that database (``signoff/cachalot_eir.bumps.toml``,
560 points a net). This is the best routed top of the session, since the ECO stage's repair did not finish routing
(record "Top ECO 1").

The whole sign-off, ``signoff run signoff/cachalot_eir.toml -j 8 --record``, with the configuration entries of record
"Top sign-off 1" and the bench's assertion change::

    FAIL  electrical   0 of 13 items passed, 289 s
            fail slew/func/SS: 719 pins over; worst u_maint_bus/_10317_/Y 0.5054 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst input800/Y 94.59 fF (at most 92.16)
    FAIL  slack        23 of 30 items passed, 289 s
            fail setup/func/SS: -0.135 ns (at least 0), u_maint_bus/hold_valid[2]$_SDFF_PN0_/QN to u_maint_bus/hold_cmd[536]$_DFFE_PP_/D; 315 of 11600 endpoints miss, by 13.04 ns in all
            fail pulse_width/func/SS: -0.003396 ns (at least 0), u_maint_bus/mnt_cmd_data[34]$_DFF_P_/CLK
            fail hold/func/FF: -0.011683 ns (at least 0), u_reg_bridge/op_wdata[18]$_DFFE_PP_/QN to u_control_regs/operation_wdata[18]$_DFFE_PP_/D; 8 of 11592 endpoints miss
            fail output_setup/shift/SS: -0.088996 ns (at least 0), u_partition_6/scan_out[0] to scan_out[24]
            fail hold/shift/SS: -0.68002 ns (at least 0), scan_in[33] to u_reg_bridge/hold_wdata[9]$_DFFE_PP_/SI; 20 of 11598 endpoints miss
            fail hold/shift/FF: -0.53107 ns (at least 0), scan_in[32] to u_reg_bridge/hold_wdata[5]$_DFFE_PP_/SI; 33 of 11598 endpoints miss
    PASS  gatesim      22 of 22 items passed, 504 s
    FAIL  clocks       17 of 22 items passed, 651 s
            fail port_skew/func/SS/clk: 0.044747 ns (at most 0.04165), gen_lookup_sample[7].sample$_SDFF_PN0_/CLK at 0.5807, mean 0.536
            fail slew/func/TT: 367.93 ps (at most 60), u_maint_bus/mnt_cmd_data[34]$_DFF_P_/CLK; 53 of 4700 pins over
    PASS  lvs          7 of 7 items passed, 672 s
    PASS  routing      6 of 6 items passed, 703 s
    PASS  ir           2 of 2 items passed, 767 s
    PASS  rtl          7 of 7 items passed, 1204 s

DRC passed (3 of 3 items, 47 min; the deck ran on 392 of the die's 1,960 windows, and 378,924 markers lay in the 17
rules that stock blocks break too, against 214,979 in sign-off 1, the new straps' share). Mutants, bench, coverage,
equivalence, crossings, power (305.8 mW) and goals passed as well. The run ended ``SIGNOFF FAIL cachalot_eir: 25
passed; failed: slack, clocks, electrical``, because the pending rows for those items were written while it ran. With
them, ``--only slack,clocks,electrical`` ends OPEN on all three.

The shift workload's variant (``-D workload=shift -D variant=-shift --only power,ir``) passed power (99.8 mW) and IR.

===================================== ==================== ==========================
item                                  sign-off 1 (run 13)  sign-off 2 (grid stage)
===================================== ==================== ==========================
IR drop, full-rate workload           4.63% / 5.23%        1.50% / 1.56% (estimate)
IR drop, shift workload               not run              0.49% / 0.48% (estimate)
setup, func, SS                       -135.8 ps            -135.0 ps
hold, func, FF                        -12.3 ps             -11.7 ps
slew violations, SS                   735 pins             719 pins
structure, crossings, rtl, gatesim    fail                 pass
===================================== ==================== ==========================

The drop is VDD / VSS at the simulated power against the top's 1.8%. It rests on each partition's power from its own
run, whose SRAMs have only a typical view, so it is an estimate. Setup and slew moved a little because the dense M8
adds capacitance to the M7 wires under it and the extraction saw it.

The IR maps are ``runs/ir_cachalot_eir.png`` and ``runs/ir_cachalot_eir-shift.png`` (VDD left, VSS right, scale up to
1.8%). The partitions show as one point each, since the top's analysis takes each partition's current at its M6
pins.

Open
----

Timing, slew and the clock leaves are what the ECO stage repairs; they stand in ``signoff/pending`` with their
figures. The own checks were not run again on this database: it has the same cells and signal wires as run 13
(record "Own checks 2"), and the stage stops if a supply shape below M8 changes.
