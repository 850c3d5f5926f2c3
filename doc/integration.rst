===============================
Cachalot-EIR integration notes
===============================

Cachalot-EIR serves eight egress pipes of the switch. It takes one request per pipe and cycle from the next-hop stage
on its north edge and returns one result per request four cycles later to the rewrite pipeline on its south edge.
Software loads its tables through a 32-bit register port on the west edge. The block is 993.6 x 198.72 um, with the
eight lookup partitions in one row along the south and a band of shared logic across the north (*Cachalot-EIR
specification*, section Floorplan). Ports and registers are specified in *Cachalot-EIR interface*.

Measured figures in these notes come from run 38 (record "Top release 4"), the ``make signoff`` that signed the
block off, unless another run is named. The pin positions come from the release run (record "Top release 1"), and the
scripts that place the pins and draw the floorplan have not changed since.


Outline and pins
================

The outline is 993.6 x 198.72 um (197,448 um2). The partitions stand between y = 5.4 and 170.1 um and the band fills
the rest up to the north edge. Pin positions below are those of the release run.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 38

   * - edge
     - pins
     - layer
     - position
   * - north
     - ``clk``, ``req_valid``, ``req_data`` (473)
     - M5
     - ``clk`` at x = 496.8 um. Pipe k's request pins lie above partition k, with ``req_valid[k]`` at its middle.
   * - south
     - ``res_valid``, ``res_data`` (456)
     - M5
     - Pipe k's result pins lie below partition k.
   * - west
     - ``reg_*``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk3``, ``scan_in``, ``scan_out``
       (160)
     - M4
     - Beside the band, from y = 170.1 to 197.9 um
   * - east
     - none
     -
     -

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - layers
     - top
     - partitions
   * - signals
     - M2 to M7, clocks M5 to M7
     - M2 to M6
   * - supplies
     - M1 and M2 rails with M5 and M6 straps in the band and channels, M7 to M9 over the whole outline
     - M1 and M2 rails, M5 straps and the M6 straps that are the partition's supply pins

M8 and M9 carry only the supply straps that the bumps land on, so the block uses every layer up to M9 and its
abstract obstructs M1 to M9 over the whole outline. Chip signals do not route over the block on any of these layers.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - clock
     - pin
     - period
     - notes
   * - ``clk``
     - north, M5
     - 833 ps
     - Core clock
   * - ``reg_clk``
     - west, M4
     - 5.0 ns
     - Register port, asynchronous to ``clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - west, M4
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

``clk`` and ``reg_clk`` may each be stopped and restarted outside its reset, and work in progress then resumes. The
clock multiplexers at the root select by ``test_mode`` and are not glitch-free. Change ``test_mode`` only while the
clocks are stopped or both resets are asserted.

Insertion delay
---------------

The neighbours balance their clocks against the block's registers, and the port budgets count from the mean arrival
at them (see `Port timing`_). The limit is 595 ps from the pin at each corner (*Cachalot-EIR specification*, section
Insertion budget). The project's clock check and flat timing on run 38's final databases, on the extracted wires,
give these arrivals of the rising edge after the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - arrival
     - SS
     - FF
   * - ``clk`` at the band's 4,637 registers
     - 473.8 to 593.8 ps
     - 309.8 to 402.2 ps
   * - ``clk`` at the partitions' clock pins
     - 252.5 to 265.9 ps
     - 177.1 to 186.3 ps
   * - ``clk`` at each partition's latest register
     - 533.2 to 546.0 ps
     - 356.5 to 365.6 ps
   * - mean of the ``clk`` registers, as sign-off takes it for the port budgets
     - 540.2 ps
     - 366.9 ps
   * - mean of the ``reg_clk`` registers
     - 476.6 ps
     - 340.7 ps

The partitions' registers are timed in the flat netlist of both levels. Partition 4 has the latest clock pin at SS
(265.9 ps) and partition 5 the earliest (252.5 ps). The pins spread over 13.4 ps at SS and 9.2 ps at FF, within
the 25 ps that the partitions' balance allows. The latest band register is ``u_maint_bus/gen_credit[3].tail[1]``,
at 593.8 ps at SS.

Shift clocks
------------

Pair j is partitions 2j and 2j+1 with the top logic in their region, and it shifts on ``scan_clk<j>``. The register
port and both ends of the top's chains shift on ``scan_clk0`` through the register port's own multiplexer. The tester
keeps the four shift clocks 1.0 ns apart, so that about a quarter of the flops switch at each edge, and each pair must
arrive within 0.15 ns of its slot (*Cachalot-EIR specification*, section Clocks and modes). The project's clock check on run 38's final
database gives these arrivals, each pair's the mean of its two partition clock pins, counted from the edge of
``scan_clk0`` at its pin.

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 28 28

   * - pair
     - partitions
     - clock, edge
     - clock pins, SS
     - clock pins, FF
   * - 0
     - 0, 1
     - ``scan_clk0``, 0 ns
     - 434.9 ps
     - 305.6 ps
   * - 1
     - 2, 3
     - ``scan_clk1``, 1 ns
     - 1430.4 ps
     - 1309.1 ps
   * - 2
     - 4, 5
     - ``scan_clk2``, 2 ns
     - 2442.0 ps
     - 2321.6 ps
   * - 3
     - 6, 7
     - ``scan_clk3``, 3 ns
     - 3448.2 ps
     - 3315.7 ps

Pairs 1, 2 and 3 follow the pair before them by 995.5, 1011.6 and 1006.2 ps at SS and 1003.5, 1012.5 and 994.1 ps
at FF, within the 0.15 ns.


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

The block has 34 scan chains between ``scan_in[i]`` and ``scan_out[i]``. Chains 4k to 4k+3 are partition k's chains
0 to 3 and stay in its pair, and chains 32 and 33 run through the top across all four pair regions. The rules they
follow are in *Cachalot-EIR specification*, section Test. The partitions' chain lengths are as the release run's scan
stitching wrote them, and the top's two as run 31's wrote them for the current RTL. The project's scan check shifted
every chain through on run 38's final netlists.

.. list-table::
   :header-rows: 1
   :widths: 24 20 12 18 26

   * - chains
     - shift clock
     - flops
     - lockup latches
     - ``scan_out``
   * - 4k
     - ``scan_clk<j>`` of partition k's pair
     - 1,191
     - none
     - inverted
   * - 4k+1, 4k+2, 4k+3
     - ``scan_clk<j>`` of partition k's pair
     - 1,190
     - none
     - true
   * - 32
     - ``scan_clk0`` at both ends
     - 2,358
     - 8
     - true
   * - 33
     - ``scan_clk0`` at both ends
     - 2,356
     - 8
     - true

The scan flops (SDFHx1) have only an inverting output, so a chain of odd length delivers its ``scan_in`` data
inverted at ``scan_out``. The test patterns must expect this on chains 4k.

- Each top chain leaves the register port's clock for pairs 0, 1, 2 and 3 in turn and comes back the same way, with a
  lockup latch at each of the eight changes of clock (16 in all).
- Each top chain also begins with a latch (``scan_lockup_head_32``, ``scan_lockup_head_33``) on its first flop's
  clock. It is not counted in the lengths above, and the tester applies ``scan_in`` as it would without it.
- In test mode the SRAMs are disabled, so shifting leaves their contents alone. The stashes, profiles and enables are
  scan flops and are lost.
- Memory BIST runs March C- on all 32 SRAMs through the register port (``BIST_CTRL``), leaves all buckets and
  stashes empty and reports 32 fail bits in ``BIST_FAIL``.


Power
=====

The block has one supply, VDD and VSS, with no power gating. The chip's bumps land directly on the block's M9 straps,
VDD and VSS alternating on a 50 um grid over the whole outline (*Cachalot-EIR specification*, section Power). Inside,
the top's M7 straps join each partition's M6 supply straps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - bump centres
     - x = 25 + 50i um (i = 0 to 19) and y = 15 + 50j um (j = 0 to 3) from the block's lower left corner
   * - bumps
     - 80, VDD where i + j is even (40) and VSS elsewhere (40)
   * - pad
     - 16 um, over about three M9 straps of its net
   * - IR sources
     - Up to five points 3.6 um apart on each M9 strap of the bump's net under its pad, 590 points a net in the release run

The IR analysis takes the bumps as ideal sources, so the chip's drop above the bumps is not counted in the block's
limit. The specification's limit is 3% at 1.25 times the power of each workload, and the drops of the two levels
add (*Cachalot-EIR specification*, section Power). The table gives each level's worst static drop from run 38's
sign-off at the simulated power, then their sum at 1.25 times that power and the margin to 3%. The SRAM has
only a typical view, so every figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - level and workload
     - VDD
     - VSS
     - share
     - measured at
   * - top, bumps to the partitions' M6 pins, full-rate
     - 1.42%
     - 1.50%
     - 1.8%
     - ``u_partition_6`` and ``u_partition_4``
   * - partition, M6 pins to the cells, full-rate
     - 0.29%
     - 0.30%
     - 0.6%
     - a leaf clock buffer
   * - block, full-rate, sum x 1.25
     - 2.14%
     - 2.25%
     - 3%
     - margin 0.86 and 0.75 points
   * - top, shift
     - 0.44%
     - 0.47%
     - 1.8%
     - ``u_partition_6`` and ``u_partition_4``
   * - partition, shift
     - 0.10%
     - 0.07%
     - 0.6%
     -
   * - block, shift, sum x 1.25
     - 0.68%
     - 0.68%
     - 3%
     - margin 2.32 and 2.32 points

The same sign-off puts the whole block at 303.9 mW in the full-rate workload and 100.8 mW in shift at TT, each
partition counted with the 36.2 mW (full-rate) and 11.3 mW (shift) of its own run (estimate). The IR maps of both
workloads at both levels are part of the hand-off.


What the block expects of its neighbours
========================================

- The next-hop stage sends at most one request per pipe and cycle with no backpressure, and leaves at least one idle
  cycle in every 128 on each pipe. Table updates of a pipe use only its idle cycles, so a pipe that never leaves one
  stalls its table updates, and with them the engine's busy flag and any profile or enable write to that pipe that
  is queued behind them, the ``LOOKUP_EN`` write that would disable the pipe included. Such a write holds the
  register port when the pipe's four queue places are taken (during a CLEAR, for example), because it is acknowledged
  only once issued. A profile read of any pipe holds the port while the engine's bucket read of that pipe waits,
  since the block has one read outstanding at a time. The register port resumes once the pipe leaves an idle cycle.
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
       corner loaded, with setup and hold values that carry the SDC's derates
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
- ``write_timing_model`` times the level without the SDC's derates. A user's derates then reach the model's delay
  arcs (clock to output) whole, but never its setup and hold values, which are checks. The flow therefore times
  every setup and hold value of each model again with the derates of the level's SDC (5% early and late) and writes
  those values into the model (``flow/common/derated_checks.tcl``). It first times each value without derates, and
  stops unless that equals the value written. On the partition's routed database of run 20 the values rose by 15 to
  38 ps at SS, and by 18 ps on average. Timed with them, run 20's top missed setup at SS by 13.7 ps on the reset
  into ``u_partition_3`` (flat timing: 17.9 ps), where the undereated model showed no miss, and hold in shift at FF
  by 15.0 ps on 38 endpoints instead of 4.4 ps on 18. A user should not derate the models' checks again.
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


Sign-off
========

The block is signed off. ``make signoff`` gave SIGNOFF PASS for ``lookup_partition`` and ``cachalot_eir``, with the
power and IR runs of the shift workload and the project's own checks passing (run 38, record "Top release 4"). That
run went on from the top's ECO cleaning stage in the build folder of run 36, which started empty (record "Top
release 3"). Its thinnest margins are these.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - item
     - figure
     - check
   * - setup, functional, SS
     - +9.7 ps, ``u_maint_bus/gen_credit[1].count[2]`` to ``u_maint_bus/mnt_cmd_data[353]``
     - sign-off
   * - hold, FF
     - +6.3 ps functional, ``u_maint_bus/gen_pair[2].data[32]`` to the scan input of ``gen_pair[2].data[117]``;
       +3.9 ps shift, ``req_data[381]`` to ``u_partition_6/req_data[33]``
     - sign-off
   * - flat timing of the whole block
     - functional setup +8.5 ps at SS and hold +5.0 ps at FF, shift hold +3.0 ps at FF, between registers
     - own flat timing
   * - insertion delay, at most 595 ps
     - band registers up to 593.8 ps at SS
     - own clock check
   * - clock slew at TT, at most 60 ps
     - 42.1 ps
     - sign-off

The integrator should balance against the insertion figures above, which include the late band registers, and
should expect the partition pins' spread of about 13 ps at SS and 9 ps at FF.
