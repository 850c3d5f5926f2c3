===============================
Cachalot-EIR integration notes
===============================

Cachalot-EIR serves eight egress pipes of the switch. It takes one request per pipe and cycle from the next-hop stage
on its north edge and returns one result per request four cycles later to the rewrite pipeline on its south edge.
Software loads its tables through a 32-bit register port on the west edge. The block is 972 x 194.4 um, with the
eight lookup partitions in one row along the south and a band of shared logic across the north. These notes give what
the chip needs from its neighbours and from software. Ports and registers are specified in *Cachalot-EIR interface*.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - clock
     - period
     - notes
   * - ``clk``
     - 833 ps
     - Core clock, pin at the middle of the north edge. Functional insertion delay at most 595 ps at each corner, to
       balance with the neighbours.
   * - ``reg_clk``
     - 5.0 ns
     - Register port, asynchronous to ``clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 4.0 ns
     - Shift clocks of pairs 0 to 3, from one tester timing set rising at 0, 1, 2 and 3 ns. Asynchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - Lookups, maintenance and BIST
   * - ``shift``
     - 1
     - 1
     - Scan shift. Pair j's logic runs on ``scan_clk<j>`` and the register-port logic on ``scan_clk0``.

The clock multiplexers at the root select by ``test_mode`` and are not glitch-free. Change ``test_mode`` only while
the clocks are stopped or both resets are asserted.


Resets
======

- ``rst_n`` resets the core and ``reg_rst_n`` the register port. Either may be asserted at any time and alone.
- Both are synchronized inside, and the registers reset synchronously, so the clock of the domain must run while
  its reset is low. Each must stay low for at least two cycles of its clock.
- The core enters reset three ``clk`` edges after ``rst_n`` is seen low and answers requests from the fourth edge
  after it is seen high (planned). Requests in between get no result.
- The SRAMs are not reset. A core reset empties the stashes, clears the profiles and the lookup enables and stops the
  engine and BIST, so the tables are not consistent afterwards until software clears them.
- A register transfer waiting when the core is reset is executed once after the reset. A register-port reset ends
  the transfer in progress without an acknowledge.

The sequences are given cycle by cycle in *Cachalot-EIR specification*, section Resets.


Port timing
===========

Budgets count from the mean clock arrival at the block's registers, except the scan pins, which count against the
clock at the pin. Each input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with 2 fF. The same
budgets apply in the shift mode.

.. list-table::
   :header-rows: 1
   :widths: 36 18 16 30

   * - ports
     - clock
     - budget (max)
     - meaning
   * - ``req_valid``, ``req_data``
     - ``clk``
     - 375 ps input
     - The next-hop stage may use up to 375 ps of the cycle, which leaves the block 458 ps.
   * - ``res_valid``, ``res_data``
     - ``clk``
     - 333 ps output
     - The block uses up to 500 ps of the cycle, which leaves the rewrite pipeline 333 ps.
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2.5 ns input
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2.5 ns output
     -
   * - ``scan_in``, ``scan_out``
     - the chain's ``scan_clk<j>``
     - 1.6 ns
     - Against the clock at the pin
   * - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous
     - Into a two-flop synchronizer
   * - ``test_mode``, ``scan_en``
     - none
     - static
     - Held in each mode

Minimum delays on the budgeted ports are 0 ps, so the neighbours need no extra hold margin.


Scan and memory test
====================

- Full scan with 34 chains. Chains 4k to 4k+3 run through partition k and chains 32 and 33 through the top, all
  between ``scan_in[i]`` and ``scan_out[i]``. At each level the chains are within 5% of each other in length.
- A partition's chains stay in its pair. The top's chains pass through all four pair regions, with a lockup latch
  wherever they move from one pair's shift clock to another's.
- The tester must keep the four shift clocks 1.0 ns apart, so that a quarter of the flops switch at each edge.
- In test mode the SRAMs are disabled, so shifting leaves their contents alone. The stashes, profiles and enables are
  scan flops and are lost.
- Memory BIST runs March C- on all 32 SRAMs through the register port (``BIST_CTRL``), leaves all buckets and
  stashes empty and reports 32 fail bits in ``BIST_FAIL``.


Power
=====

- One supply, VDD and VSS, with no power gating. The block expects bumps on a 50 um grid over its whole area, VDD and
  VSS alternating, which land on its M8 and M9 straps (76 bump sites). The straps are 1.6 um wide and alternate
  every 2.7 um, so a 16 um pad covers about three straps of its net.
- The block routes signals up to M7 and power on M7 to M9. Its M8 and M9 carry the bump straps, so chip signals do
  not cross it. Inside, the top's M7 straps join each partition's M6 supply straps.
- The static IR drop inside the block, from the bumps to the cells, is held to 2.4% at the simulated power, 1.8% in
  the top's grid and 0.6% in each partition. The chip's share above the bumps is not counted in it.
- The 32 SRAMs take about 96 mW when all pipes look up each cycle and about 10 mW in shift (estimate). The logic's
  power is given by the IR runs of the full-rate and shift workloads.


What the block expects of its neighbours
========================================

- The next-hop stage sends at most one request per pipe and cycle with no backpressure, and leaves at least one idle
  cycle in every 128 on each pipe. Table updates of a pipe use only its idle cycles, so a pipe that never leaves one
  stalls its table updates, and with them the engine's busy flag.
- The rewrite pipeline takes each result when it comes. There is no backpressure on results.
- The register host holds each request until ``reg_ack``, keeps ``reg_req`` low while ``reg_rst_n`` is low, and
  starts one transfer at a time.
- The chip's reset control lets software know when the core has been reset, since the block has no register that
  shows it.


Software bring-up
=================

After both resets:

1. Read ``ID`` (0xCA7E0001).
2. Leave ``LOOKUP_EN`` at 0.
3. Empty the tables. Either run BIST (write 1 to ``BIST_CTRL``, poll ``BIST_STATUS`` until ``done``, check ``pass``
   and ``BIST_FAIL``), or send CLEAR to each pipe (``ENG_CMD`` op 5, poll ``ENG_STATUS.busy``). Both leave all
   buckets and stashes empty. BIST also tests the SRAMs.
4. Write the profiles of each pipe, profile 0 included, since misses use it.
5. Insert the entries (``ENG_KEY_LO``, ``ENG_KEY_HI``, ``ENG_DATA``, then ``ENG_CMD`` op 1, and poll ``busy``). A
   STASH_FULL code means the pipe's table is too full for that key.
6. Set ``LOOKUP_EN``.

Inserts, updates and deletes may go on under traffic. Each table write of a pipe then waits for one of its idle
cycles, so an insert takes from about 0.2 us to about 3.6 us.

After a core reset alone, write ``LOOKUP_EN`` to 0 first and then repeat from step 3. A ``LOOKUP_EN`` write that was
waiting at the time of the reset is executed after it, so a pipe may be enabled for a short time on tables that the
reset left inconsistent, and the results of that pipe are not reliable until step 6 has been repeated.

After a register-port reset alone, the tables are intact. A write whose acknowledge was lost may or may not have been
executed, so software writes it again.

After using the shift mode, assert both resets and give a few capture clocks (``scan_en`` low) while ``test_mode`` is
still high, so that the reset reaches every register on the shift clocks. Leave test mode with the core in reset, then
repeat the whole bring-up. Shift leaves scan data in every functional register, including the issuer's credit counts.


Hand-off views
==============

``make handoff`` collects the views of both levels into one folder, ``build/handoff`` (``HANDOFF_DIR``). It first
writes the abstracts of each level from its final database (``make partition-abstract`` and ``make top-views``), so a
level whose flow inputs changed is built again before anything is copied. ``make handoff-collect`` only collects from
the databases and views already built. In the table NAME is ``cachalot_eir`` or ``lookup_partition``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - content
   * - ``cachalot_eir.gds``
     - Layout of the block with the eight partitions merged
   * - ``lookup_partition.gds``
     - Layout of the partition alone
   * - ``NAME.lef``
     - Abstract of the level
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing models at SS, TT and FF, written from the functional SDC in one session per corner with only that
       corner loaded
   * - ``NAME.v``, ``NAME.pg.v``
     - Final netlist without and with the supply pins
   * - ``NAME_slow.spef``, ``NAME_fast.spef``
     - Parasitics of the level, the same extraction under both names
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - Constraints of both modes as signed off
   * - ``ir_NAME.png``, ``ir_NAME-shift.png``
     - Static IR drop maps of the full-rate and shift workloads, drawn from sign-off's results
   * - ``MANIFEST.txt``
     - Every file with its size and the database or file it came from

Notes on the views:

- The kit's OpenRCX rules hold one process corner, so the flow extracts each level once. That SPEF goes out under
  the slow and the fast corner alike, and there is no extraction per corner.
- Both netlists are written from the final database and leave out the physical-only cells (taps, fillers and
  decaps), as the flow's final netlist does. The netlist without supplies must equal the flow's.
- The timing models list VDD and VSS as ordinary input pins.
- The merge defines the cells that both levels use (standard cells and vias) once from each level, so the block's
  GDS holds their shapes twice. The geometry is the same.

The target fails if a file is missing or empty, if an abstract is older than its level's final database, or if
``make handoff-check`` fails on the folder. That check requires:

- eight instances of ``lookup_partition`` in the block's GDS, with the same cells and shapes as the partition's GDS,
- each LEF and Liberty file to load, with the same signal pins in the LEF and at every corner,
- each netlist to define its module and each SPEF to name its design.

``make handoff-check-bad`` breaks a copy of the folder in four ways, and the check must name each of them.

``make flat-timing CHECKS_FROM_HANDOFF=1`` times the flat block from the folder's netlists, SPEF and SDC instead of
the build results. It reads the kit's cell libraries and no timing model of either level.
