Top closure 9: extraction in a session of its own, run 27
=========================================================

Runs 25 and 26 ended with 31,079 router rule markers, 26,445 DRC markers and one database wire missing from the GDS
(record "Top closure 8"). Run 27 is ``make signoff CORES=11`` at commit e23e9d1, from run 26's build folder. Only
the swap stages ran again, from run 25's repaired database, before the views and sign-off.

Cause of the markers
--------------------

The routed databases were written out as DEF in sessions of their own and compared (commands in a scratch folder,
not kept):

========================================= =========== ============= =================
database                                  RECT shapes path points   signal nets routed
========================================= =========== ============= =================
run 24, final                             58,025      913,439       32,625
run 25, repaired (``6_0_eco.odb``)        57,919      913,022       32,621
run 26, after the first swap stage        1,092       197,057       32,621
run 26, final                             1,092       197,057       32,621
========================================= =========== ============= =================

The RECT shapes are the router's patches, which meet the minimum-area and via-enclosure rules. The threshold-voltage
stage (``eco_vt.tcl``) ran ``extract_parasitics`` in its own session and then wrote the database. OpenROAD's
extraction encodes every net's wire again (``odb::orderWires``) before it measures it. The new encoding kept the
path segments and vias but not the patches. Sign-off's markers were the missing patches: Min_Area and corner spacing
in the routing check, and V1.M2.EN.2 and the M2 and M3 spacing rules in the DRC. The same fault is a known open
OpenROAD issue ("extract_parasitics corrupts the routing it measures").

The fix (commit e23e9d1) is a new stage, ``extract.tcl``. It reads the repaired database, writes the SPEF and never
writes the database. ``eco_vt.tcl`` and ``eco_shift_vt.tcl`` read that SPEF. The swaps are ``replace_cell`` calls,
which change no wire, so the SPEF still holds for the swapped database.

Result
------

::

    SIGNOFF PASS lookup_partition
    SIGNOFF FAIL cachalot_eir (not signed off): 25 passed; failed: routing, drc, lvs; open: clocks, electrical
    routing: rules pass, 0 violations; opens 0 of 32621; shorts 0
    drc: deck ran 258 rules, 0 markers beyond a stock block's; gds/wires 0 missing
    lvs: all items pass

Routing, DRC and LVS failed only on their pending rows, under which nothing fails now. Those rows are removed. The
swap stages gave the same figures as in run 26 (setup -39.35 to +8.66 ps, 109 cells swapped, hold 4.77 ps), since
their inputs were the same.

============================== ===================== =====================
item                           run 26                run 27
============================== ===================== =====================
func setup, SS                 +8.66 ps              +8.66 ps
func hold, SS / TT / FF        +14.7 / +10.4 /       +14.7 / +10.4 /
                               +4.77 ps              +4.77 ps
shift hold, SS / TT / FF       +12.7 / +8.4 /        +12.7 / +8.4 /
                               +2.44 ps              +2.44 ps
data slew, SS                  6 pins, 341.8 ps      6 pins, 341.8 ps
clock slew, TT                 63.5 ps, 8 pins       63.5 ps, 8 pins
port skew, request samplers    14.8 / 16.3 / 24.6 ps 14.8 / 16.3 / 24.6 ps
router rule markers            31,079                0
DRC markers                    26,445                0
GDS wires missing              1                     0
power, full-rate               306.1 mW              306.1 mW
IR drop, full-rate             1.43 / 1.51%          1.43 / 1.51%
============================== ===================== =====================

The power and IR figures rest on the SRAM's typical-only view and are estimates.

Own checks
----------

Four-state reset, cell mix (SLVT 20.5%, hold buffers 4.47% of cell area), clocks (band registers 485.2 to 585.0 ps
at SS, partition clock pins within 19.0 ps), scan shift, BIST and the floorplan rules pass on run 27's databases.

Flat timing now judges the paths between registers and SRAMs (commit 8fd4328), and prints the worst slack over all
paths as a note. The SDC counts each port budget from the register whose clock arrives nearest the mean of all
registers. In the flat netlist, that register is one of the partitions'. Run 26's shift hold miss at FF (-3.3 ps) was
``req_valid[3]`` to ``gen_lookup_sample[3].sample``, against ``u_partition_3/u_maint_port/profile_write_data[7]``'s
clock. Sign-off, where each partition is a view, counts from a top register and reads that port +2.4 ps or more.
Between registers, shift hold at FF is +2.4 ps. The bad case (half a period more setup uncertainty) still fails, at
-226.5 ps.

Flat func setup fails by 0.4 ps at SS (TNS -0.7 ps):

::

    u_maint_bus/mnt_cmd_data[373] -> u_partition_2/u_maint_port/command[185]
      flat:   wire2460/Y 1068.14, u_partition_2/hold6681/Y 1156.05 (87.91), ...  slack -0.41 ps
      views:  u_partition_2/mnt_cmd_data[117] at 1098.77 with 98.45 ps of slew,
              library setup time -60.79 ps                                      slack +28.56 ps

The partition's views give each input pin one setup value, timed with an ideal slew at the pin (the views are
written from the functional SDC without its set_driving_cell line, ``flow/lookup_partition/abstract.tcl``).
At the top this pin sees 98 ps of slew at SS, and the first
hold buffer behind it is slower at that slew. In a view-based session on run 26's database, nine partition input
pins have less than 40 ps of setup slack, with up to 101 ps of slew.

Not done
--------

- The six load-pin slews and the clock slew on ``clknet_4_14_0_clock_tap_leaf_2_net`` are unchanged. A trial of
  the changed repair stage runs next (second round estimated from placement, extraction in a session of its own,
  clock leaf split on every tree net).
- Slew-indexed setup tables in the partition's views would correct the view-based timing at the pins. Such views
  would change the top's synthesis inputs and rebuild the whole top, so they were not written.
