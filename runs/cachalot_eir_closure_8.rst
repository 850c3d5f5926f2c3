Top closure 8: the ECO's constraint order and the swap stages, runs 25 and 26
==============================================================================

Run 24 left the top at -21.8 ps of setup, -1.9 ps of shift hold at FF and ten pins over the data slew limit (record
"Top closure 7"). Runs 25 and 26 are ``make signoff CORES=15`` from run 24's build folder. Run 25 rebuilt the
ECO from its first stage, since ``eco.tcl`` had changed. Run 26 reran only the swap stages, which have a stamp of
their own since commit 889f44a.

Constraints after the extracted wires
-------------------------------------

The SDCs place every port budget against the register whose clock arrives nearest the mean (``at_mean_arrival``),
and that register is chosen when the SDC is read. Sign-off reads the SPEF first. The ECO sessions read the SDC
first, with no wires loaded, and so chose another register, whose routed arrival differs. On run 24's database after
the swap stages, the request inputs' shift hold at FF read +4.0 ps in an ECO-order session and -0.9 ps in a session in
sign-off's order. Every ECO session now reads the extracted wires before the constraints. The first round's figures
before its repair did not move (-30.07 ps of setup, -9.72 ps of hold, as in run 24).

The first round's estimate
--------------------------

Commit ca19cdc had the first round estimate changed nets from global routes. In run 25 that repair stopped twice on
the same net, with buffering and without:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_insert_engine/fanout6651/Y' and net
    'u_insert_engine/net6650' at grid (476805, 189525): found route to 1 pins, expected 24

The first round now estimates from placement before it reads the extracted wires again. It then ran through, logged no
EST-0027 and estimated +16.80 ps of setup and +8.34 ps of hold. Its routing ended with 0 violations. The extraction
after it read -41.61 ps, so this estimate is no closer to the routed result than run 24's (+15.58 against -45.62 ps).
The second round still estimates from global routes, and in run 25 both of its repairs stopped at once:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_maint_bus/load_slew1383/Y' and net
    'u_maint_bus/net1382' at grid (514425, 173565): found route to 1 pins, expected 2
    [WARNING FLW-0974] second round: 'repair_design -slew_margin' stopped: RSZ-0074
    [WARNING FLW-0974] second round: 'repair_timing -setup' stopped: RSZ-0074

Only its hold repair ran (1 buffer), and the round left -35.29 ps. Its slew repair did not run either. Seven partition
outputs of ``u_partition_5`` (``mnt_rsp_data``) and one bus stage register now reach the band's gates with up to
341.8 ps of slew at SS, where run 24 had none at load pins.

The swap stages
---------------

``eco_vt.tcl`` as run in run 25 routed the block globally, estimated from the global routes, read the SPEF again and
swapped thresholds with ``repair_timing -sequence vt_swap``. It took setup from -39.35 to -7.42 ps and swapped 24
slow drivers to SL, and ``eco_shift_vt.tcl`` took shift hold at FF from -4.75 to +2.44 ps by slowing 142 cells. But
every cell that the first stage swapped lost the detailed wires of its nets: the repaired database had 0 nets
without a wire, the stage's output 93. Sign-off found them open:

::

    fail opens 93 of 32621 signal nets open: u_maint_bus/_04988_ (u_maint_bus/_07770_/Y on M1 at 439.182 179.224
         um does not reach u_maint_bus/_07780_/A), ...

``u_maint_bus/_07770_`` was one of the swapped cells, and its OR2x2 L and SL masters have the same size and pin shapes.
The shift stage, which swaps by ``replace_cell`` in a session without global routes, removed no wire. That session
also read setup 4.1 ps more kindly than a session in sign-off's order on the same database (the global-route estimate
that the SPEF was read over), so the trial figures of record "Top closure 7" were slightly optimistic.

``eco_vt.tcl`` now has no global route and uses ``replace_cell`` only:

- setup: every cell on a path below the margin (8 ps) becomes SL, pass by pass, while worst setup improves;
- capture: the registers at the paths still below the margin become SL flops, whose setup time is about 4 ps shorter,
  and the leaf buffer that clocks each of them is slowed (L, then R) while worst setup or total negative slack
  improves, which moves their capture edge later;
- the two steps alternate twice, since a slowed leaf makes the paths that its registers launch critical;
- slew: data drivers within 20 ps of the 320 ps limit become SL;
- the hold guard takes back every swap, in reverse order, if worst hold falls below zero and below its value before.

On run 25's repaired database (``6_0_eco.odb``), in sessions of our own in sign-off's order with the stage's SPEF:

============================== ===================== =====================
step                           setup, SS             nets without a wire
============================== ===================== =====================
repaired database              -39.35 ps             0
setup step, round 1            -11.40 ps (42 cells)  0
capture step, round 1          +0.28 ps (30 flops,   0
                               five leaves to L)
capture step, round 2          +8.66 ps (six leaves  0
                               to R)
shift stage                    +8.66 ps              0
============================== ===================== =====================

Func hold stayed at +4.77 ps at FF, shift hold at FF went from -4.75 to +2.44 ps, and hold at TT is +10.4 ps (func)
and +8.4 ps (shift). The stage swapped 109 cells and the shift stage slowed
142.

Run 26
------

Run 26 is ``make signoff CORES=15`` at commit 1ab8f5b. Every stamp up to the repaired database was current, so it ran
the swap stages, the final report, the views and sign-off. The stages logged the same figures as the trial above
(FLW-0982: setup -39.35 to +8.66 ps; FLW-0988: shift hold -4.75 to +2.44 ps), and the final database had no net
without a wire. The partition passed again (SIGNOFF PASS). The top:

::

    SIGNOFF FAIL cachalot_eir (not signed off): 24 passed; failed: routing, drc, lvs, slack; open: clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults

Setup and hold now pass at every corner in both modes, and the slack check failed only on the two pending rows under
which nothing fails any more, which are removed. The routing, DRC and LVS checks fail on markers that first appeared
in run 25 and were not in run 24:

::

    fail rules/Min_Area/M2: 19702 in .../routing/violations.txt: _01_ at 879.705 172.305 um, ...
    fail rule/V1.M2.EN.2: 23332 of 'enclosure of V1 by M2 on one side : 5nm' at (564.81, 188.31) ...
    fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 190.125 um

The ECO's own detailed routing ended both rounds with 0 violations. Run 25's final database carried the same classes
as run 26's, and both ran new threshold-voltage stages after that routing. Where the markers come from was not found
before this record was written.

============================== ===================== ===================== =====================
item                           run 24                run 25                run 26
============================== ===================== ===================== =====================
func setup, SS                 -21.79 ps (21 ends)   +12.11 ps (93 nets    +8.66 ps
                                                     without parasitics)
func hold, SS / TT / FF        +35.4 / +21.4 /       +27.8 / +15.5 /       +14.7 / +10.4 /
                               +5.35 ps              +4.77 ps              +4.77 ps
shift hold, SS / TT / FF       +33.3 / +17.8 /       +25.8 / +13.5 /       +12.7 / +8.4 /
                               -1.88 ps              +2.44 ps              +2.44 ps
data slew, SS                  10 pins, 350.9 ps     7 pins, 341.8 ps      6 pins, 341.8 ps
clock slew, TT                 63.1 ps, 7 pins       63.4 ps, 8 pins       63.5 ps, 8 pins
port skew, request samplers    15.6 / 16.1 / 24.6 ps 15.4 / 15.8 / 24.3 ps 14.8 / 16.3 / 24.6 ps
open nets                      0                     93                    0
DRC markers                    0 on 400 windows      26,287                26,445
power, full-rate               306.1 mW              306.1 mW              306.1 mW
IR drop, full-rate             1.43 / 1.51%          1.43 / 1.51%          1.43 / 1.51%
============================== ===================== ===================== =====================

The power and IR figures rest on the SRAM's typical-only view and are estimates.

The project's own checks on run 26's final databases: four-state reset, cell mix, clocks, scan shift, BIST and the
floorplan rules pass.
The clock check reads the band's registers from 485.2 to 585.0 ps at SS (limit 595 ps) and the partition clock pins
within 19.0 ps. Flat timing fails func setup at SS by 0.4 ps (TNS -0.7 ps), where sign-off through the views reads
+8.66 ps, and shift hold at FF by 3.3 ps on one endpoint, where sign-off reads +2.44 ps. Its func hold at FF is
+3.0 ps. The flat and the view-based worst paths were not compared.

Not done
--------

- The second round's repairs stop at RSZ-0074 with the global-route estimate. The placement estimate that the first
  round uses now would let them run, but that changes the repair stage, whose rerun takes about 1.5 hours, and was
  left for the next run.
- The load-pin slews on the partition outputs need buffers in the band, which only a repair round with routing can
  add.
- The clock slew at TT is on one net, ``clknet_4_14_0_clock_tap_leaf_2_net``, whose BUFx12f SL driver at x = 615.5
  um feeds eight registers 30 to 40 um west of it. The balance stage gives far sinks a buffer of their own only on
  nets named ``clknet_leaf_*``, so it passes this one by.
- The capture step moved the clock edge of six leaves of the band. The clock check still passes, and the clock
  slew at TT did not change (63.5 ps on the same net).
- Drawing the layout picture from run 26's DEF, KLayout warned of a short-edged M2 path starting at (128.889,
  190.125) um, beside the wire that the GDS lacks. That wire was not looked at further.
- The routing and DRC markers of runs 25 and 26 are the first thing to find: a routing check of the repaired
  database before the swap stages would tell whether the repair rounds or the swaps leave them.
