Partition clock tree 1: SRAMs on the register tree, SLVT tree cells, enable buffers
===================================================================================

The partition now runs from the scan stitch through the clock tree in the flow (``make partition-cts``). The
stitch is hooked after global placement without pins, the placement is repaired as before, and the tree step
reads the functional SDC again once the tree is built, so that the port budgets count from the mean clock arrival.

Scan stitch and placement
-------------------------

The ``STA-0116`` stop in the SLVT share of ``place_repair.tcl`` came from an earlier version of the script, which
handed ``replace_cell`` both library cells that ``get_lib_cells */NAME`` finds with two corners loaded. The current
script names one of them. A rerun of its repair on the stitched database of that trial, and then the whole placement
step with the stitch in the hook, ran through::

    [INFO FLW-0933] balance 0.08%
    [INFO FLW-0921] SLVT: 6918 of 21431 cells, 2204 swapped to LVT
    [INFO RSZ-0098] No setup violations found

=================================== ==================================================
item                                result
=================================== ==================================================
chains 0 to 3                       1183, 1183, 1183, 1182 flops (0.08%)
setup WNS / TNS at SS (ideal clock) +1.6 ps / 0 ps
utilization after placement         51.2% (cells, taps and SRAMs over the core)
run time                            6 min 11 s from synthesis, four threads
=================================== ==================================================

The chain wiring costs the placed slack most of its margin (+44.9 ps before the stitch). The worst path is the
maintenance profile read into ``u_maint_port/read_buffer``.

Tree steps
----------

- ``cts_prepare.tcl`` (before the tree) estimates clock wires on M5, chooses the tree cells and disconnects the four
  SRAM clock pins, so that the tree builder does not give them a macro tree of their own.
- ``cts_repair.tcl`` (after the tree) hangs each SRAM on a copy of the nearest leaf buffer of the ungated register
  tree, placed in its pin channel. It then puts a buffer at the clock pin, buffers the clock gates' enables at their
  drivers, reads ``flow.sdc`` with ``::clock_tree_built`` set, repairs setup and hold at both corners (margins 5 and
  8 ps) and legalizes.
- ``report_timing.tcl`` measures each corner in a session of its own: slack, insertion delay from ``clk`` to every
  register and SRAM clock pin, clock slew at those pins, hold buffers, SLVT share and utilization.

Diagnosis
---------

The first tree used the stock settings (BUFx24 only) and ran far over the budget. Nine stages of about 35 ps and
56 ps at the port (a BUFx4 driving 28 fF of wire to the root) gave 308 to 351 ps at SS. Its clock gates sit on a
shallow macro tree, about 130 ps ahead of the mean register arrival, and after repair the enables still failed::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_profile_table/g_entry[24].g_present.u_clock_gate/u_icg
              (rising clock gating-check end-point clocked by clk)
         1   17.8  196.1   63.0  909.6 ^ u_profile_table/_15839_/Y (OAI21x1_ASAP7_75t_SL)
                       -90.8  912.1   library setup time
                              -27.6   slack (VIOLATED)

Every one of the 64 enable drivers stood more than 10 um from its gate, so the enable's slew set a setup time of
90 ps. One SRAM also landed on a leaf behind a profile entry's clock gate. The leaf search now follows the leaf's
input back to the port through buffers alone.

We compared tree settings on the placed database, without repair, at SS:

============================================================== =====================
tree cells and clustering                                      insertion delay at SS
============================================================== =====================
BUFx24 (stock)                                                 308 to 346 ps
BUFx4, BUFx8, BUFx12f in LVT, clusters of 30                   271 to 305 ps
BUFx4, BUFx8, BUFx12f in SLVT, clusters of 30                  233 to 271 ps
BUFx12f in SLVT, clusters of 40 within 60 um                   238 to 279 ps
the SLVT set with a buffer at the pin before the tree          310 to 346 ps
============================================================== =====================

The tree builder buffers a pin buffer that stands before it again, so the pin buffer is added after the tree.

The tree's root nets carried the builder's double-spacing rule, one for each of the 64 gated branches. Global
routing overflowed with them and took the rule off one net per round of 30 extra iterations, for over 20 minutes::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_profile_table\/g_entry\[59\].g_present.gated_clock

We stopped that run. The tree is now built with ``set_cts_config -apply_ndr none``, and no net of the tree has a
non-default rule. The tree itself is unchanged.

Result
------

The SLVT set with clusters of 30, the pin buffer after the tree and the enable buffers give (placement parasitics,
one corner a session):

=================================== ================== ================== ==================
item                                SS                 TT                 FF
=================================== ================== ================== ==================
insertion delay, clk to every sink  228.1 to 277.4 ps  175.9 to 213.9 ps  147.8 to 180.0 ps
the same from the pin's load        222.1 to 271.5 ps  171.9 to 209.8 ps  144.6 to 176.8 ps
spread over the sinks               49.4 ps            38.0 ps            32.2 ps
SRAM clock pins                     249.7 to 255.2 ps  192.8 to 199.5 ps  162.1 to 169.9 ps
clock slew at sinks, worst          59.1 ps            48.6 ps            44.7 ps
setup WNS                           -8.3 ps            +81.4 ps           +132.4 ps
hold WNS                            +24.0 ps           +13.6 ps           +7.9 ps
=================================== ================== ================== ==================

- 23,847 cells, SLVT 22.6%, utilization 52.7%.
- 1,645 hold buffers, 119.9 um2, 3.3% of the cell area (2,265 and 4.3% with the first tree).
- The repair in the flow's two-corner session ended at +0.6 ps setup and +7.9 ps hold. Alone at SS, the enable of
  ``g_entry[24]`` is still 8.3 ps short, and one stash entry 0.4 ps.
- The stage takes 2 min 41 s on four threads.

Open points
-----------

- Insertion delay at SS is 47 ps over the 230 ps budget. The two stages from the pin to the roots at the middle of
  the partition take 48 to 57 ps (about 80 um of M5), and the gated branches carry one more balancing buffer. TT and
  FF are within the budget.
- Setup at SS is 8.3 ps short on the clock gate enables. The global route repair has another try.
