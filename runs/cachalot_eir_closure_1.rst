Top closure 1: causes of run 13's misses, and runs 14 to 16 to global routing
==============================================================================

Run 13 met setup at global routing (+10.4 ps on estimated wires) and missed it by 135.8 ps once extracted. Before
changing the flow we read the worst path in three ways on run 13's databases: with placement wires on the global
routing database, with the global routes themselves (``read_guides`` and ``estimate_parasitics -global_routing``),
and with the extracted SPEF of the routed database.

Why estimate and extraction differed
------------------------------------

The path runs from ``u_maint_bus/hold_valid[2]`` through the AND gate of the load enable and a chain of nine
buffers to ``hold_cmd[536]``. The chain was built by the slew repair, so each buffer drives the next one far away
and 40 to 68 flops on the way. The same stages read as follows (delay of the stage in ps, SS)::

    stage                        global routes   extracted
    wire1776/Y                        24.0          63.9
    load_slew1774/Y                   23.3         104.0
    load_slew1772/Y                   26.1         165.0
    load_slew1768/Y                   24.1         145.2
    data path, clk to D              454           886

The estimate from the global routes gave the 68-load net ``wire5183`` 52 fF, the extraction 73 fF, and its far
loads saw the whole distributed resistance of the M2 and M3 wire. The capture flop was clocked 83 ps earlier than
the launch flop, at the two ends of one 190 um clock leaf. Of the 315 failing endpoints, 184 were on this enable
(141 ``hold_cmd``, 43 ``mnt_cmd_data``), 60 on the engine's reset fanout and 25 on ``operation_addr`` to
``engine_data``: every family was a net of many loads spread along the band.

What changed
------------

* RTL: an empty holding register loads every cycle, so its load enable is a register output, kept in seven copies a
  source (record of the commit, the specification's maintenance bus section).
* A fanout limit of 24 before the placement repair, which turns the long nets into trees.
* Channels of 12 um and a band of 28 um: 993.6 x 198.72 um, 197,448 um2.
* Clock clusters of at most 30 um, setup margin 30 ps and hold margin 15 ps.
* The top chains start with a DHLx1, and a shift-mode repair follows the clock tree stage.

The centre cut
--------------

Tracks used by global routes crossing the vertical line through the die's centre inside the band, from the guides of
each run, against the tracks the band's height gives (M2 0.036 um, M4 0.048 um, M6 0.064 um pitch)::

    run    M2          M4          M6          all
    13     474 / 645   347 / 484   204 / 363   1025 / 1492 (69%)
    14     423 / 765   341 / 574   214 / 430    978 / 1769 (55%)

Global routing converged with no overflow in every run. Its total usage fell from 16.97% to 14.4%.

Runs 14 to 16
-------------

Run 14 (``build/orfs_s8``) placed the band at 77.4% (run 13: 81%). Synthesis kept the 21 enable copies. The placement
repair found 1,301 slew and 168 capacitance violations (3,127 buffers), and after detailed placement 187 slew and 88
fanout violations (407 buffers). The first try of run 14 stopped in detailed placement (DPL-0033) because the fence of
request sampler 5 overlapped the wider centre fence; a sampler fence that would overlap the centre now joins it. The
outline's arithmetic showed a second flaw: channels snapped to sites from the die's origin gave 12.042 um between
partitions 3 and 4, so the channel is now rounded down to whole sites (11.988 um).

Run 15 (``build/orfs_s8b``) has both fixes and the shift-mode repair. Run 16 (``build/orfs_s8c``) repeats run 15
from its clock tree database with the shift repair restricted to the scan ports by exceptions of that session.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage (SS unless noted)
     - run 14
     - run 15
     - run 16
   * - placed setup (ideal clocks)
     - -1.6 ps
     - -4.8 ps
     - as run 15
   * - tree stage setup / hold
     - +25.7 / +12.6 ps
     - +27.2 / +37.0 ps
     - as run 15
   * - band registers after the tree
     - 522.8 to 599.6 ps
     - 525.8 to 617.6 ps
     - as run 15
   * - shift repair
     - not run
     - 548 endpoints, 679 cells
     - 21 endpoints, 118 cells
   * - global routing, setup before repair
     - -91.4 ps
     - -166.1 ps
     - -193.0 ps
   * - global routing, setup after repair
     - +20.2 ps
     - +18.0 ps
     - -22.0 ps
   * - global routing, hold after repair
     - -5.0 ps (RSZ-0064)
     - +15.0 ps
     - -53.5 ps (RSZ-0064)
   * - overflow
     - 0
     - 0
     - 0

In all three the worst setup path at global routing runs from the west bus stage to ``u_partition_0``'s
``mnt_cmd_data`` pins, about 240 um of wire. The stage register's clock pin reads 120.8 ps of slew on placement
wires, and an INVx3 drives the last 44 fF to both partitions' pins. The issuer's load enables no longer appear.

The restricted shift repair of run 16 left global routing worse in setup and hold, with the same placement, so run
15 goes to detailed routing and the shift stage stays unrestricted. Its buffers also sit on request and
register-port paths that were within the hold margin in the shift mode (148 ``req_data`` and 32 ``reg_rdata``
endpoints among those under 8 ps at FF), and the functional repair at global routing made up their setup.

Still open after global routing
-------------------------------

* The latest band register after the tree is a core-side register of the register port (``hold_rdata[9]``) at
  617.6 ps at SS, 22.6 ps over the 595 ps, on the port's own branch from the root to the west end.
* The west stage's clock leaf and the path to partition 0 are the new critical family.
