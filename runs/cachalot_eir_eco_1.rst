Top ECO 1: clock leaves, slew and setup repaired on the routed top, and the grid above M7
========================================================================================

Run 13 of the top (record "Top routing 2") missed setup by 135.8 ps, had 735 pins over the slew limit and 53 clock
pins over 60 ps of slew at TT, and dropped 4.6% of VDD (record "Top sign-off 1"). We repair these on its routed
database with two stages of ``make top-eco`` (``flow/cachalot_eir/eco.tcl`` and ``eco_grid.tcl``) instead of running
the flow again from placement.

Repair stage
------------

The stage reads ``6_final.odb`` with the flow's SPEF at both corners and the functional SDC. A clock net whose sinks
spread more than 60 um across is cut by position into parts of at most 50 um, each driven by a copy of the net's
buffer at the part's centre (30 copies). Then ``repair_design`` (20% slew margin), ``repair_timing -setup`` (15 ps)
and ``repair_timing -hold`` (8 ps) run with the flow's list of cells not to use. Only new and resized cells are
legalized; the others are locked meanwhile. Tool lines::

    worst slack max -135.83
    worst slack min -12.29
    [INFO FLW-0962] 30 clock buffer copies on long leaves
    [INFO RSZ-0034] Found 889 slew violations.
    [INFO RSZ-0038] Inserted 615 buffers in 729 nets.
    [INFO RSZ-0094] Found 495 endpoints with setup violations.
    [INFO RSZ-0051] Resized 187 instances: 52 up, 0 up match, 0 down, 135 VT
    [INFO RSZ-0049] Cloned 107 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 201 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 334 hold buffers.
    worst slack max -76.07
    worst slack min 8.04

The repairs see new nets without wires (EST-0027: no estimated parasitics), and ``repair_design`` could not buffer
about a thousand nets of the engine and the maintenance bus (RSZ-0075, makeBufferedNet failed), so the figures after
repair are not the routed ones.

Routing after the repair
------------------------

The first two tries removed the wires of the 2,791 changed nets only and let the router connect them. Both stopped
in the router's third pass, about 40 min in, on a pin that the repair had not touched::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 60% with 8704 violations.
    [ERROR DRT-1231] Pin u_maint_bus/mnt_cmd_data\[870\]$_DFF_P_/SE does not have access point

The second try had ``pin_access`` run for every pin before the router, and stopped in the same place. Since the
router's passes over the changed nets took as long as a whole route, the stage now routes the changed nets globally
and then removes every signal wire, so that the router connects the whole design on those global routes.

The third try ran the router over the whole design on twelve threads, at the lowest priority once the sign-off of
record "Top sign-off 2" started beside it. It passed the point where the first two stopped, but converged far more
slowly than run 13's own routing:

=========== ====================== ======================
iteration   run 13 (violations)    ECO, third try
=========== ====================== ======================
0           20,260                 43,624
1           5,203                  14,041
2           4,112                  10,492
3           455                    4,747
4           148                    3,520
5           79                     2,848
9           18                     1,438
13          0 (run 13 ended)       29
24 to 30    --                     4
=========== ====================== ======================

The 950 new buffers and the legalization around them sit in the band's crowded centre, where run 13 already had
its last violations. The run was still at 4 violations in its 30th iteration, 2 h 20 min after it started, when
these results were written, so the stage has no routed result, timing or sign-off yet. A repair that inserts fewer
cells there, or that places the issuer's holding registers nearer their loads before routing, comes first in the
next run.

A round in the shift mode, which was to mend the scan inputs' hold with the delay cells allowed, was written and
dropped: it needed a routing pass of its own, about an hour. The miss stays in the pending list.

Grid stage
----------

See record "Top sign-off 1" for the cause and the figures on run 13's database.
