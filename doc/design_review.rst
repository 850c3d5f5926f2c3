==========================
Cachalot-EIR design review
==========================

The plan was reviewed against the requirements before design work began, and again after its first fixes. Each review
worked concrete cases through the plan and kept only faults that it could show. The tables below give each failing
case, how bad it is, what the plan now does about it, and the test or run that covers it. Test names are the
testbench runs (workload, moves, profile, clear, bist, core_reset, reg_reset, shift, regs). The two Murphi models are
described in *Protocol model check*.

A case counts as closed only when its covering run has passed. All testbench runs named here pass on the RTL in
the sign-off tool's bench check, and the two Murphi models pass (``make model``). The physical cases (DR-7 to DR-10)
stay open until the clock-tree, routing and hold runs of both levels have been made; the placed partition so far
covers the stage budgets of DR-10 (run record "Partition placement 3") and the outline of DR-9.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Key B goes into slot 1 of a bucket whose slot 0 holds A. The SRAM has no write mask and the bus carried 64
       bits, so the write clears A, which then misses.
     - high
     - Each bucket write carries the whole 128-bit word, and the bus payload and the read beat are 128 bits wide.
     - moves (two keys in one bucket, moves between full buckets), workload
   * - DR-2
     - A register-port reset after an odd number of transfers makes the core see a toggle and run a phantom transfer.
       A core reset alone repeats the last write, such as a lookup enable, on tables that were never cleared.
     - high
     - Four-phase level handshake through two-flop synchronizers. The core copies address and data when it accepts
       a request, and the register side starts only after it has seen the acknowledge low. A core reset raises a
       notice that the register side must return before the core takes a transfer. From the edge at which it takes
       the notice in until it has returned it, the register side ignores its acknowledge, and it repeats only the
       transfer acknowledged in the three cycles before that edge, which the reset may have wiped.
     - reg_reset, core_reset (each reset alone in mid-transfer, an access in the first cycle after it), bridge_reset
       (a core reset swept across single and back-to-back transfers in steps shorter than a ``clk`` period)
   * - DR-3
     - A clear of an enabled pipe, or BIST with an enable set, sends a command every cycle into a partition that
       retires one SRAM command per 128 cycles. The queue overflows, commands are lost and deleted keys keep hitting.
     - high
     - Credits per partition on the upstream bus, at most four commands outstanding, done only on the last credit.
       BIST is refused unless all enables are clear and the engine is idle, and enables and engine commands are
       refused while BIST runs.
     - clear (under full traffic), bist (start refused with an enable set), queue assertion in the partition,
       message model
   * - DR-4
     - With 7 of 8 stash entries used, an insert is accepted, its first victim takes the last entry and the next move
       finds none, so a present key is lost. A full stash also refused updates and inserts that had a free slot.
     - medium
     - Each move writes the next victim's slot and the stash entry at one edge, so a walk needs one entry. Updates in
       place are always allowed, an insert is refused only when it needs a stash entry and none is free, and the
       engine walks stash residents again when idle.
     - moves (stash filled to 8, deletes, inserts, re-walks), pipeline and message models
   * - DR-5
     - BIST cleared the SRAMs but not the stash. A key left in the stash still hit afterwards, and a full stash
       refused all inserts.
     - medium
     - BIST ends with zeros and a stash clear of all pipes. A clear command also clears the stash.
     - bist (stash resident, BIST, the key misses), clear
   * - DR-6
     - The profile entries' clock gates opened only on a write, so the synchronous reset never reached them and
       misses after reset used an unknown profile 0.
     - medium
     - A valid bit per entry is cleared by reset, its gate opens on a write or during reset, and an entry that is
       not valid reads as MTU 16383 with rewrite 0.
     - four-state reset simulation, core_reset (a request in the first cycle after reset), profile
   * - DR-7
     - The pair trunk from the root to partitions 0 and 7 is about 414 um. On M4, or with the flow's clock wire
       estimate, it takes 343 to 434 ps, above the 320 ps share, and the total passes 595 ps.
     - high
     - Pair trunks on M6 with a double-width, double-spacing rule (about 281 ps), and the trunk layer held by the
       floorplan check.
     - clock-tree run (insertion at each corner), floorplan check
   * - DR-8
     - Inner trunks balanced with delay buffers at SS drift apart at FF, since gate delay scales by 1.8 to 2.1 and
       wire delay does not. The 47 ps wire difference on M6 gives 21 to 25 ps of skew at FF.
     - medium
     - Branches balanced by matched wire length and equal buffer stages, with all partition clock pins within 25 ps
       of the others at SS and FF.
     - clock-tree run (pin arrivals at SS and FF), flat timing
   * - DR-9
     - A 103 x 150 um partition at 54% leaves 0.124 um2 per cell for 22,000 cells and nothing for the tree, hold
       buffers and repair, so the routed utilization ends above 54%.
     - medium
     - Utilization is measured on the routed partition, and the outline is sized at the first placement with about
       12% allowance. First cut 104 x 154 um, set from the first placement to 111.24 x 164.70 um, block 972 x 194.4 um.
     - the utilization script on the routed partition
   * - DR-10
     - The SRAM's typical-only view gives 240 ps clock to output at SS and 196 ps at FF with the 10% derate, not
       218 ps. At FF about 45 ps of flop clock to output against the SRAM's 50 ps hold fails all 552 SRAM inputs of a
       partition, and the halos meant for the hold buffers are keep-outs.
     - medium
     - Stage budgets use 240 and 196 ps, and L2 may be split. Hold buffers go in the pin channels, ahead of the
       address multiplexer where possible.
     - placed timing at SS, hold at FF after the clock-tree run, the hold-buffer area script

The same review recomputed the throughput. 127 lookups in 128 cycles at 833 ps give 1191.1 Mpps per pipe, above the
800 Gb/s minimum-frame rate of 1190.48 Mpps. The workload run measures it.


Second review
=============

The second review read the fixed plan and the requirements and ran nothing. Each of its four cases was a fault of the
plan at that time, and each is fixed.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Profile and enable writes reach a partition through its queue, but only the engine counted credits. With four
       engine commands queued at a pipe under full traffic, a profile write is the fifth and it or a bucket write is
       lost. With room in the queue, the profile write's credit is taken by the engine, which reports an insert done
       before the bucket is written, and the next lookup misses.
     - high
     - One issuer in front of the bus counts credits per partition for all sources and records the source of each
       outstanding command. Credits return in order, so each goes back to the source that sent the command.
     - profile and moves (profile writes while engine commands wait in the same queue), reg_reset (profile write
       held by a busy queue), message model with a second source
   * - SR-2
     - A move must write the bucket {N, B} and the victim A into the stash at one edge, 192 data bits, over a
       128-bit payload. Split in two, either A is in neither place for a cycle and a lookup misses it, or a later move
       overwrites the homeless entry before it has a slot.
     - high
     - The command bus and the partition queue carry a 64-bit stash payload beside the bucket word, 217 bits down.
       The band's track count and the partition's pins are counted again at this width (about 460 of 875 tracks,
       419 north pins).
     - moves (lookups of keys while they move), pipeline model, placed partition and floorplan check
   * - SR-3
     - A profile write A, accepted by the core and waiting for queue space, is cut off by a register-port reset. The
       host starts B, the register side sees the acknowledge low and raises the request, the core finishes A and
       acknowledges it as B. B is not executed, or a read returns the wrong data.
     - high
     - A core side that sees the request level low during an operation finishes it without raising the acknowledge,
       returns to idle and accepts the next request fresh.
     - reg_reset (profile write held by a busy queue at full traffic, reset, next transfer in the first cycle after)
   * - SR-4
     - A stash entry that finds no slot is walked again and again while the engine is idle. If BIST may start during
       a walk, a walk write lands between a March write and its read and a good SRAM fails, or an entry is left in a
       table that BIST emptied. If BIST needs the walks to stop, it can be refused every time.
     - medium
     - Idle means no active command. A BIST start blocks new walks, waits for the last credit of the walk in progress
       and then runs. Walks stay blocked until BIST's final clear has retired.
     - bist (BIST with a background walk pending), message model


Cases that held
===============

The first review also worked these cases through the plan, and they held:

- the order of stash and SRAM writes for a lookup in flight,
- the forced miss of a disabled pipe,
- requests of key type 0,
- profile indexes at or above the depth,
- profile writes during traffic,
- the four-cycle latency and the field widths,
- the 5:1 outline with 8 um channels,
- the west-edge pin count,
- the band's horizontal tracks, which still hold at the 217-bit bus of SR-2 (see *Cachalot-EIR specification*,
  section Band tracks).
