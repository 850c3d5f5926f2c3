Partition routing 1: global and detailed routing, fill, final report and GDS
============================================================================

The partition runs from the clock tree database through global routing, detailed routing, fill, the final
report and the GDS (``make partition-route`` and ``make partition-final``). Global and detailed routing are
stamped separately, so that detailed routing starts only from a finished global route.

Global routing
--------------

The first global route overflowed and did not converge. The tree's root nets carried the builder's
double-spacing rule, and the router took it off one gated root net after each round of 30 extra iterations::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_profile_table\/g_entry\[59\].g_present.gated_clock

We stopped it after 20 minutes. A second try with the layer adjustment lowered from 0.25 to 0.10 overflowed in
the same way and was stopped too. With the tree built without the rule (see the clock tree record), the stock
adjustment converged after four extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              325350         77047           23.68%             0 /  0 /  0
    M3              434855        179945           41.38%             0 /  0 /  0
    M4              337412         46415           13.76%             0 /  0 /  0
    M5              381915         99783           26.13%             0 /  0 /  0
    M6              297036         36684           12.35%             0 /  0 /  0
    Total          1776568        439874           24.76%             0 /  0 /  0

The repair on global-route parasitics then inserted 8 buffers for slew, resized 67 cells for setup and added 355
hold buffers. The flow's two-corner session ended at +1.7 ps setup (the enable of ``g_entry[24]``'s clock gate, short
of the 5 ps margin) and +8.0 ps hold.

Detailed routing
----------------

Detailed routing ran on eight threads and converged in seven iterations::

    [INFO DRT-0199]   Number of violations = 9325.
    [INFO DRT-0199]   Number of violations = 1324.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

=================================== ==================================================
item                                result
=================================== ==================================================
global route overflow               0 on every layer
detailed route violations           0
wire length                         255,778 um (M2 35,889, M3 105,248, M4 35,910,
                                    M5 57,647, M6 21,082)
vias                                291,523
run time                            6 min 19 s global route with repair (four threads),
                                    15 min 38 s detailed route (eight threads),
                                    22 s fill
=================================== ==================================================

Final report, GDS and views
---------------------------

The final report extracts the routed wires once and reads the SPEF for each corner with ``read_spef -corner``
(``final_report.tcl``)::

    worst slack max -41.74
    worst slack min 2.69
    tns max -1040.57

These equal the sign-off run's setup at SS and hold at FF. ``report_timing.tcl`` then reads the final database and
SPEF with one corner a session, and ``make partition`` writes the LEF, the three Liberty views (each in a session
of its own, from the functional SDC without ``set_driving_cell``, with the clock propagated) and a copy of the GDS
into ``build/lookup_partition/views``.

=================================== ================== ================== ==================
item                                SS                 TT                 FF
=================================== ================== ================== ==================
setup WNS                           -41.7 ps           +104.5 ps          +148.5 ps
setup TNS                           -1,040.6 ps        0                  0
hold WNS (own report)               +16.8 ps           +7.9 ps            -2.6 ps
insertion delay, clk to every sink  239.7 to 299.7 ps  186.2 to 235.8 ps  157.3 to 202.2 ps
the same from the pin's load        233.9 to 293.9 ps  182.2 to 231.8 ps  154.2 to 199.0 ps
spread over the sinks               60.0 ps            49.6 ps            44.8 ps
SRAM clock pins                     276.6 to 280.8 ps  216.7 to 221.7 ps  184.6 to 190.7 ps
clock slew at sinks, worst          70.8 ps            63.2 ps            61.5 ps
=================================== ================== ================== ==================

- 24,216 cells, SLVT 22.4% of them, utilization 52.8% (cells, taps and SRAMs over the core). The outline was sized
  for 54%, so the routed block is 1.2 points under it.
- 1,998 hold buffers, 145.7 um2, 4.0% of the cell area. Twelve of the 552 SRAM inputs have a hold buffer at the pin,
  all in the pin channels. The others meet the SRAM's 50 ps of hold through the logic ahead of the address
  multiplexer.
- The final report takes 3 min 28 s and the GDS 7 s.

Routing added 12 to 22 ps of insertion delay and 10 ps of spread at SS, so the tree is now over its 230 ps at TT
as well (235.8 ps). The worst setup path at SS is the maintenance profile read::

    u_maint_port/profile_read_index[1]$_DFFE_PP_/CLK   272.5  clock network delay (launch)
    u_profile_table/place3394/Y (BUFx3_ASAP7_75t_SL)    20 loads, 159.0 ps
    u_maint_port/read_buffer[0][25]$_SDFFCE_PN0P_/CLK  223.5  clock network delay (capture)
                                                        -41.7  slack (VIOLATED)

Its launch flop is clocked 49 ps after its capture flop, and one buffer drives 20 loads of the 64-to-1 multiplexer.

Open points
-----------

- Setup at SS is 41.7 ps short, and hold at FF has 2.7 ps of the 6 ps wanted for flat timing. A repair round on the
  extracted parasitics, with the capture flops of the profile read moved later on the tree, is next.
- Insertion delay is 300 ps at SS and 236 ps at TT, against 230 ps. The two long stages from the pin to the roots at
  the middle of the partition are the first to shorten.
- ``make partition`` reruns the timing reports of the earlier stages even when their stamps are current.
