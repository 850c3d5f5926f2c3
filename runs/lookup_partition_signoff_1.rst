Partition sign-off 1: the first whole run on the routed partition
=================================================================

We ran the whole sign-off on the routed partition in both modes, with the final database and GDS from
``make partition``::

    signoff run signoff/lookup_partition.toml -j 8 --out build/signoff/lookup_partition

The configuration now states the power of the full-rate workload. Each SRAM is taken at 3.0 mW
(``macro_mw.fakeram_256x128``), and the supply is fed at the partition's pins, its M6 straps, which the top's M7
straps cross. The run took 16 min 57 s, and no check needed more patience.

Verdict
-------

::

    SIGNOFF FAIL lookup_partition (not signed off): 23 passed; failed: gatesim, ir, slack, clocks, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every failing item now stands in ``signoff/pending``, so the next run with the same results ends OPEN.

========================= =========================================================================================
check                     result
========================= =========================================================================================
slack                     setup/func/SS -41.7 ps (72 endpoints, -1.087 ns in all), and hold/shift -189.7 ps at SS,
                          -158.8 ps at TT and -148.9 ps at FF (four endpoints each), while 32 items pass
clocks                    slew/func/TT and slew/shift/TT 63.2 ps (at most 60), one pin of 4,731
ir                        drop/VDD 1.10% (7.73 mV), drop/VSS 0.95% (6.64 mV), at most 0.6%
gatesim                   final/test=shift fails from every start, and the other 21 runs pass
record                    no row for the partition in ``runs/signoff.csv``
========================= =========================================================================================

Passing checks: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, drc, lvs, corners, parasitics, electrical, sdc, constrained and exceptions.

Figures
-------

=================================== ==================================================
figure                              value
=================================== ==================================================
setup slack, func                   -41.7 ps SS, +94.1 ps TT, +137.8 ps FF
setup slack, shift                  +880.7 ps SS, +1,000.0 ps TT, +1,063.9 ps FF
hold slack, func                    +23.5 ps SS, +11.0 ps TT, +2.7 ps FF
hold slack, shift                   -189.7 ps SS, -158.8 ps TT, -148.9 ps FF
clock latency (mean), SS            254.3 ps
clock skew / port skew              54.9 ps / 27.1 ps
clock slew at registers, TT         63.2 ps
utilization                         52.8%, 24,216 placed cells, 4,731 registers
wire length, vias                   255,779 um, 291,523
router violations, DRC violations   0, 0 (13,019 markers of the stock blocks' rules)
power (full-rate workload)          36.90 mW, of which 26.77 mW in the SRAMs and 2.54 mW in the clock
IR drop                             1.10% on VDD, 0.95% on VSS
pipe rate (bench)                   1191.1 Mpps
coverage, mutants                   100% lines and branches, 96.7% (control 95%)
=================================== ==================================================

The scan shift check on the final netlist passes::

    $ scripts/scan_shift_sim.sh build/lookup_partition/final.v build/lookup_partition/scan_stitch.rpt
    chain 0 length 1183 scan_out inverted: 1183 bits checked, 0 wrong
    chain 1 length 1183 scan_out inverted: 1183 bits checked, 0 wrong
    chain 2 length 1183 scan_out inverted: 1183 bits checked, 0 wrong
    chain 3 length 1182 scan_out true: 1184 bits checked, 0 wrong
    PASS scan shift: final.v, every chain shifted through

It took 4 min 22 s on one thread.

Diagnosis
---------

- Setup at SS. The worst paths are the maintenance profile read into ``u_maint_port/read_buffer``. Their launch
  flops are clocked 49 ps after the capture flops, and one buffer drives 20 inputs of the profile multiplexer. The
  flow's last repair saw +1.7 ps on global-route parasitics. The extracted wires took 43 ps more.
- Hold in shift. The shift SDC times ``scan_in`` against the clock pin, as the top drives it, while the flow times it
  in its functional SDC at the mean register arrival. The flow therefore added no delay between the four scan pins
  and their first flops, which are clocked about 250 ps after the pin at SS. Hold repair needs ``scan_in`` at the
  clock pin in the flow's SDC (an added ``-min`` delay, since an input delay with a reference pin cannot be replaced).
  With ``set_input_delay -clock clk -min 0 -add_delay`` on ``scan_in`` after ``flow.sdc``, the flow's timer finds
  the same four paths on the final database at FF (-146.9 ps against sign-off's -148.9 ps), so the repair after the
  tree will see them.
- Clock slew. One leaf buffer drives ``u_maint_port/profile_write_data[10]`` at 63.2 ps at TT after routing.
  Upsizing that leaf is enough.
- IR drop. The worst point is a clock buffer at (51.1, 115.8 um), between the M5 straps, which stand 5.4 um apart.
  The grid needs denser or wider straps, or more of them joined down to M2, to reach 0.6%.
- Gate simulation. In ``test=shift`` the core is out of reset while the chains shift. The final netlist of partition
  0 shifts random values through its ``mnt_rsp_valid`` register, and the top's one-beat check
  (``rtl/maint_bus.sv`` line 352) fires at 15,000 ns. No RTL or synthesised partition shifts, so only this run sees
  it. The check belongs to the top's RTL, and it should not apply in test mode.
- Record. ``runs/signoff.csv`` has no row for the partition yet. The figures are recorded with ``--record`` once the
  other checks pass.

Pending rows
------------

The rows stand in ``signoff/pending`` with their full reasons.

============================================= ================================================================
key                                           reason (short)
============================================= ================================================================
``lookup_partition:slack:setup/func/SS``      -41.7 ps, profile read launched 49 ps late
``lookup_partition:slack:hold/shift/*``       -189.7 ps at SS on the four scan inputs, not delayed by the flow
``lookup_partition:clocks:slew/*/TT``         63.2 ps at one register clock pin
``lookup_partition:ir:drop/VDD``              1.10% against 0.6%
``lookup_partition:ir:drop/VSS``              0.95% against 0.6%
``lookup_partition:gatesim:final/test=shift`` the top's one-beat check fires while partition 0 shifts
``lookup_partition:record``                   no row in runs/signoff.csv yet
============================================= ================================================================

After the run
-------------

The gate-level shift run failed on the routed partition because the top's protocol assertions saw scan data in the
partitions' response and credit registers, first while shifting and then in the cycles after test mode ended. The
assertions now hold only with ``test_mode`` low, and the shift run leaves test mode with both resets applied through
a few capture clocks. ``signoff run signoff/lookup_partition.toml --only bench,gatesim`` then passed all 22 gate-level
items, and the pending row was removed. The other figures above are from the whole run and were not repeated.
