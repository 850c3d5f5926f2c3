Top sign-off 1: the first whole sign-off of the routed top, and the grid above M7
================================================================================

The first whole sign-off of the top ran on the routed database of run 13 (record "Top routing 2"), with the
committed configuration of that time: ``signoff run signoff/cachalot_eir.toml -j 8 --record``, 52 min of which the
DRC deck took most. The functional workload's figures went into ``runs/signoff.csv``. It ended::

    FAIL  structure    6 of 7 items passed, 41 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
    FAIL  crossings    1 of 2 items passed, 105 s
            fail unlisted/func: 87 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_sync_port_reset.q (reg_clk), ...
    FAIL  electrical   0 of 13 items passed, 286 s
            fail slew/func/SS: 735 pins over; worst u_maint_bus/_10317_/Y 0.514 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst input800/Y 95.5 fF (at most 92.16)
    FAIL  slack        22 of 30 items passed, 287 s
            fail setup/func/SS: -0.13583 ns (at least 0), u_maint_bus/hold_valid[2]$_SDFF_PN0_/QN to u_maint_bus/hold_cmd[536]$_DFFE_PP_/D; 316 of 11600 endpoints miss, by 13.24 ns in all
            fail pulse_width/func/SS: -0.00367 ns (at least 0), u_maint_bus/mnt_cmd_data[34]$_DFF_P_/CLK
            fail hold/func/FF: -0.012294 ns (at least 0), u_reg_bridge/op_wdata[18]$_DFFE_PP_/QN to u_control_regs/operation_wdata[18]$_DFFE_PP_/D; 8 of 11592 endpoints miss
            fail output_setup/shift/SS: -0.088726 ns (at least 0), u_partition_6/scan_out[0] to scan_out[24]
            fail hold/shift/SS: -0.68067 ns (at least 0), scan_in[33] to u_reg_bridge/hold_wdata[9]$_DFFE_PP_/SI; 20 of 11598 endpoints miss
            fail hold/shift/FF: -0.53171 ns (at least 0), scan_in[32] to u_reg_bridge/hold_wdata[5]$_DFFE_PP_/SI; 33 of 11598 endpoints miss
    FAIL  gatesim      21 of 22 items passed, 455 s
            fail final/test=shift: fails from seed1, seed2, seed3, ones: %Error: maint_port.sv:346: Assertion failed in cachalot_eir_tb.dut.u_u_partition_5.u_maint_port
    FAIL  ir           0 of 2 items passed, 680 s
            fail drop/VDD: 4.6289 % (at most 1.8), 32.4 mV at u_partition_2 (307.14, 85.677)
            fail drop/VSS: 5.2253 % (at most 1.8), 36.6 mV at u_partition_4 (545.652, 87.993)
    FAIL  clocks       17 of 22 items passed, 684 s
            fail port_skew/func/SS/clk: 0.044502 ns (at most 0.04165), gen_lookup_sample[7].sample$_SDFF_PN0_/CLK at 0.5802, mean 0.5357
            fail slew/func/TT: 368.29 ps (at most 60), u_maint_bus/mnt_cmd_data[34]$_DFF_P_/CLK; 53 of 4700 pins over
    FAIL  rtl          5 of 6 items passed, 998 s
            fail registers: 1 of 5287 registers' next states differ from the RTL: u_insert_engine.state[0]
    PASS  mutants      2 of 2 items passed, 1836 s
    PASS  drc          3 of 3 items passed, 3109 s
    SIGNOFF FAIL cachalot_eir (not signed off): 20 passed; failed: gatesim, rtl, structure, crossings, ir, slack, clocks, electrical; open: levels

Lock, placement, size, design, grid, equiv, parasitics, macros, corners, bench, coverage, power (305.8 mW), routing,
LVS, constrained, exceptions, SDC, mutants, DRC and goals passed.

Configuration and bench
-----------------------

Four of the failures were the configuration's and the bench's, not the layout's:

- structure: the register port addresses 32-bit registers by byte, and ``reg_addr[1:0]`` is read by nothing
  (specification, "Register port"). Listed under ``[[allow]]``.
- crossings: the top had no ``[[crossing]]`` entry. The register bridge's request and acknowledge levels are listed
  as synchronisers, its held address, data and read data as qualified by them, and both reset pins as resets. The
  scan outputs, timed against ``clk`` in the functional mode, show a crossing from the register-port flop that ends
  chain 33; it is listed as ``other`` for the functional mode with that reason. A run of ``--only
  crossings,structure`` then passed (6 of 6 and 7 of 7 items).
- rtl: every value that the engine's ``after_write`` takes is odd, so synthesis ties its bit 0 to 1, and the
  register has no partner. Listed under ``[[retimed]]``; ``--only rtl`` then passed, with 276 of 17,622 points on
  random runs.
- gatesim: in the gate-level shift run the top's scan chains shift random data into the maintenance bus registers,
  which feed the partitions' RTL models. Their queue assertion holds in the functional mode only. The bench now
  turns assertions off from test mode until both resets; ``--only bench,gatesim`` then passed (22 of 22).

IR drop
-------

The solver's currents showed where the drop lies. Every partition drew its 52 mA through about 350 vias between
its M6 pins and the M7 straps, so the macro's current is spread and not a point load. The largest currents ran in
the M8 straps next to the bumps, up to 11.9 mA in a strap of 1.6 um (0.25 ohm/um at 0.401 ohm a square). With one
strap of each net every 50 um, the M7 straps also carried current for up to 25 um. M8 has a maximum width of 2.0 um
in the kit's LEF, so wider straps are no cure. We put straps of 1.6 um at a 2.7 um pitch on M8 and M9 instead
(``flow/cachalot_eir/upper_grid.tcl``), since nothing else uses those layers, and M8 then feeds M7 every 5.4 um.

The grid file serves the floorplan and a grid stage on the routed database (``flow/cachalot_eir/eco_grid.tcl``).
The stage builds the grid again with pdngen. pdngen lengthened 90 M7 straps by 2.6 um at the north edge to reach the
top M8 strap, where a signal can run, so the stage puts every M7 strap back as it was, removes the 90 vias that
then land on no M7, and stops if any supply shape below M8 differs. The bump sources now take points on every strap
of the bump's net under its pad, not on one strap. On run 13's database, ``--only ir``:

=========================================== ================ ================
grid                                        VDD drop         VSS drop
=========================================== ================ ================
one strap a net every 50 um (run 13)        4.63%            5.23%
dense M8 and M9, points on one strap a pad  1.69%            1.75%
dense M8 and M9, points on every strap      1.50%            1.56%
=========================================== ================ ================

The limit is the top's 1.8% of the 2.4% at simulated power. These figures rest on the SRAM's typical-only view
inside each partition's power, so they are estimates.

Timing, slew and clocks
-----------------------

The worst setup path runs from the engine's holding register ``hold_valid[2]`` through the load enable of
``hold_cmd[2]``, a 212-bit register spread over 180 um of the band. Its buffer tree was built on estimated wires. Once
routed, its nets of 40 to 68 loads ran in M2 and M3 with about 270 vias each and total resistances of 5 to 7 kohm,
so two of its stages took 57 and 103 ps of wire delay with slews of 173 and 311 ps. The same nets give most of the
735 slew violations. Six clock leaves that the tree builder had spread along the band (up to 190 um wide) give the
53 clock pins over 60 ps at TT, the pulse width miss and the latest band register at 619 ps (``check_clocks.tcl``,
SS). Shift hold on the scan inputs is the known miss of the pending list: the pins are timed at the clock pin and
the registers take the shift clock 450 to 700 ps later.

These go to an ECO stage on the routed database (``make top-eco``): split the long clock leaves, then
``repair_design`` and ``repair_timing`` on the extracted wires in the functional mode, a second round in the shift
mode with the delay cells allowed, and the grid stage.

Own checks on run 13
--------------------

``make checks`` on the routed top (run 13) and partition (ECO 1): see record "Own checks 2".
