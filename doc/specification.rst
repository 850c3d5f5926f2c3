==========================
Cachalot-EIR specification
==========================

Cachalot-EIR resolves the egress VLAN or VNI translation for eight of the sixteen 800 Gb/s egress pipes of the
switch. Each pipe has a lookup partition (``lookup_partition``, instances ``u_partition_0`` to
``u_partition_7``), which holds a four-way cuckoo hash table in four ``fakeram_256x128`` SRAMs, an 8-entry stash and a
profile table in flops. The partitions sit in one row under a band of top logic (``cachalot_eir``) that holds the
insertion engine, the maintenance bus, the memory BIST controller and the register port. The design is built in the
ASAP7 kit with a core clock of 833 ps (1.2 GHz), and has 32 SRAMs in all.

Each pipe sends one request per cycle. The partition hashes the key four ways, reads one bucket of two entries from
each SRAM, compares the eight slots and the stash, reads the profile of the winning entry and returns a 56-bit result
four cycles later. The tables are written through the maintenance bus by the insertion engine, the control registers
and the BIST controller, and SRAM commands wait for the idle slot that the parser leaves once in 128 cycles.

Formats, ports, registers, opcodes and the outcome of each collision are given in *Cachalot-EIR interface*. This
document gives the design and the sizes and margins it rests on. Figures marked *estimate* come from the kit's
Liberty tables, the SRAM's typical-only view or the plan's floorplan and will be replaced by measured figures from
the runs. Figures marked *planned* are targets that the first synthesis or placement sets.


Block structure
===============

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - level
     - function
   * - ``lookup_hash``
     - partition
     - Four H3 hashes of the 34-bit key, one fixed matrix per way, shared with the engine through ``eir_pkg``
   * - ``bucket_ram``
     - partition
     - SRAM wrapper with the lookup and maintenance address multiplexer and the BIST read comparator of its way
   * - ``stash``
     - partition
     - Eight 64-bit entries with a key compare for each, one write port and a clear
   * - ``slot_select``
     - partition
     - Eight slot compares, merge with the registered stash match, priority select
   * - ``profile_table``
     - partition
     - ``PROFILE_DEPTH`` entries of 28 bits in flops, a valid bit and a clock gate per entry
   * - ``result_stage``
     - partition
     - MTU compare and result register
   * - ``maint_port``
     - partition
     - Edge registers, in-order command queue, idle-slot scheduling, read beats, credits, lookup enable, BIST fail bits
   * - ``insert_engine``
     - top, centre
     - Insert, update, delete, find and clear commands, cuckoo moves and background stash walks
   * - ``maint_bus``
     - top, centre and pair boundaries
     - Command issuer with per-partition credits, downstream command pipeline, upstream beat and credit pipeline
   * - ``bist_controller``
     - top, centre
     - March C- on all 32 SRAMs by broadcast commands
   * - ``reg_bridge``
     - top, west end
     - Register port in the ``reg_clk`` domain and its four-phase crossing to the core
   * - ``control_regs``
     - top, centre
     - Register map, refusals, counters, profile and enable commands
   * - wrappers
     - both
     - ``clock_mux``, ``clock_gate``, ``sync_2ff`` and ``bucket_ram``, the only places where kit cells and the SRAM are
       instantiated

``PROFILE_DEPTH`` is 64 in the block. The accepted range was 40 to 64, and 64 brought the partition nearest 22,000
cells at the first synthesis.


Lookup pipeline
===============

A partition answers each request at a fixed latency of four cycles. A request sampled at edge n gives its result at
the partition's south pins after edge n+4. The top adds no register on either side, so the latency is the same at the
block's pins.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work in the cycle after the edge that loads the stage
   * - L0
     - Request register at the partition's north edge (``req_valid``, ``req_data``).
   * - L1
     - Four hashes of the L0 key, the SRAM address multiplexer (lookup or maintenance), SRAM ``ce_in`` and ``we_in``.
       The key is compared with the eight stash entries as they are in this cycle, and the stash match (hit, tag,
       profile index) is registered with the key, length, handle and the lookup enable.
   * - L2
     - SRAM read data of all four ways (eight slots) compared with the key. Slots win over the stash, the lower way
       wins among slots and slot 0 wins over slot 1. The one-hot winner (eight slots and the stash) is registered with
       the nine candidate tag and profile index fields, the length and the handle.
   * - L3
     - The winner's tag and profile index are selected by an AND-OR of the nine candidates, and the profile table is
       read. An index at or above ``PROFILE_DEPTH``, or an entry whose valid bit is clear, reads as the
       default profile (MTU 16383, rewrite 0). A miss reads profile 0.
   * - L4
     - MTU compare (``mtu_drop`` is set when the length exceeds the MTU) and result assembly into the result
       register at the south edge.

A cycle whose L0 register holds no valid request is an idle slot. The parser leaves one idle slot in 128 cycles,
and the maintenance port uses it for SRAM commands. A request is answered with a forced miss when the pipe's lookup
enable is clear or its key type is 0. With the enable clear the SRAMs are not read for lookups, so all cycles are
idle slots, and each request still gets its miss at the fixed latency.

The four-cycle latency leaves six cycles under the limit of ten. L2 had the least margin in the budgets (see
`Stage budgets`_), so the final select moved into L3 at the cost of about 250 flops for the registered candidates. The
latency stays at four cycles.


Maintenance port
================

The partition executes maintenance commands strictly in order from a queue of four (``QUEUE_DEPTH``). All
``mnt_*`` signals are registered at the partition edge on both sides. SRAM commands (bucket write, bucket read and BIST
read) execute only in an idle slot, and other commands execute as soon as they reach the head of the queue, one
per cycle. A command retires in the cycle in which it executes or, for a read, in the cycle of its last beat, and each
retired command returns one credit. Its stash, SRAM and enable writes take place at the edge that ends that cycle. A
profile write is applied one edge later, so that the write decode in front of the profile table's clock gates has a
cycle of its own, and a profile read queued behind it captures later still and sees the new entry.

A bucket write carries the whole 128-bit word, because the SRAM has no write mask. A command may also carry a stash
write, which takes effect at the same clock edge as the SRAM write. This is what makes a cuckoo move atomic. A lookup
always sees the stash and the SRAMs as of one edge. A write executed in idle cycle t updates both at edge t+1. A request
whose L1 cycle is t+1 or later sees both new, and an earlier request sees both old. No request has its L1 stage in cycle
t, because t is idle.

The queue cannot overflow, because the top has at most four commands outstanding to one partition. The
partition checks this with an assertion.


Maintenance bus and issuer
==========================

One issuer in ``maint_bus`` owns the partitions' credits. Three sources hand it commands (``insert_engine``,
``control_regs`` for profile and enable commands, ``bist_controller``), and it serves them round robin. For each
partition it keeps a credit counter (four at reset) and a four-deep FIFO that records the source of each outstanding
command. Each source hands its command to a one-entry holding register, and the round robin arbitrates over these,
so the source's ready is a register and no path runs from one source's decode into another unit. A command is issued
only when all partitions it addresses have a credit, so a broadcast needs all eight. Credits return in order, so each returned credit pops the FIFO and is passed to the source that sent the command.

An empty holding register takes its source's command every cycle, whether the source offers one or not, because the
contents count only once the valid bit is set. The load enable is therefore known a cycle ahead. It is registered in
one copy for each 32-bit slice of the command, seven a source, so that no enable net spans the band. The copies carry
a keep attribute, or synthesis would merge them. In run 13 each source had a single combinational enable, buffered
along 180 um of the band in a chain of nets with 40 to 68 loads each, and the path from ``hold_valid[2]`` to
``hold_cmd[536]`` missed setup by 135.0 ps at SS (record "Top sign-off 2").

At most one read is outstanding in the whole block, which lets the upstream beats be OR-combined. A read is not issued
while another is outstanding, and the outstanding read ends with the beat marked last. Reads are not broadcast.

The bus is rooted at the centre of the band, between partitions 3 and 4. Downstream, a root register feeds a west and
an east branch with a register stage at each pair boundary, so partitions 2 to 5 receive a command one cycle after the
root register and partitions 0, 1, 6 and 7 two cycles after it. Each partition's ``mnt_cmd_valid`` is the bus valid
qualified by the broadcast bit or a match of the partition select. Upstream, the beats of a pair's two partitions are
ORed and registered in the pair region, then ORed at the root and registered. Credit, hit and drop bits stay separate
per partition and pass the same register stages.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - bus
     - bits
     - content
   * - downstream (command)
     - 217
     - valid, partition select 3, broadcast, opcode 4, way mask 4, bucket 8, data 128, stash write, stash index 3,
       stash data 64
   * - upstream, shared
     - 132
     - beat valid, tag 3, data 128
   * - upstream, per partition
     - 3 x 8
     - credit, hit, drop
   * - partition inputs (``mnt_cmd_*``)
     - 213
     - the downstream bus less the select and broadcast bits, with the decoded valid
   * - partition outputs (``mnt_rsp_*``)
     - 135
     - valid, tag 3, data 128, credit, hit, drop

A cut through one half of the band carries the downstream bus, the shared upstream bits and the per-partition bits of
four partitions, which is 217 + 132 + 12 = 361 wires. The cuckoo move needs the 64-bit stash payload beside the 128-bit
bucket word, and this accounts for the width.


Insertion engine
================

The engine takes one command at a time from the control registers (insert, update, delete, find or clear) for any
pipe. It reads the key's four candidate buckets with one bucket read (four beats) and the stash with one stash read
(four beats), and then decides:

- An insert of a key that is present, in a slot or in the stash, overwrites its data in place. This is always allowed
  and ends with code UPDATED.
- An insert of a new key with a free slot writes it to the lowest way with a free slot, slot 0 first (INSERTED).
- An insert of a new key without a free slot needs a free stash entry s. The engine picks a victim slot in one
  candidate bucket (round robin over ways, slot from an LFSR bit), and one bucket write puts the new key into the
  victim's slot and the victim into s at the same edge. The homeless entry in s then walks. It reads its candidates,
  and with a free slot one bucket write puts it there and clears s at the same edge. Otherwise it evicts a victim from a
  candidate bucket other than the one it just left, again slot and stash entry at one edge. An insert makes at most
  16 moves, counting the first eviction, and does not need a second stash entry. An entry that finds no slot stays in
  s, where lookups still find it (INSERTED, with the moves counted and the stash flag set).
- An insert that needs a stash entry when none is free is refused with STASH_FULL, and nothing is written.
- Update writes only a present key (else NOT_FOUND). Delete writes the slot to zero with the other slot of the word
  unchanged, or clears the stash entry (else NOT_FOUND). Find returns the tag and profile index (FOUND or NOT_FOUND).
- Clear writes zero to all 256 buckets with way mask 1111 and then clears the stash (CLEARED).

A command is reported done, and busy falls, only when the last credit of its last bus command has returned. Because
each move writes the slot and the stash entry at one edge, a key is not held twice and not missing at any edge.

When no command is active and walks are not blocked, the engine walks stash residents again, round robin over pipes
and entries, with the same walk of up to 16 moves. This lets deletes free the stash. It learns the stash occupancy by
stash reads. A walk that finds nothing to move stops, and the engine then rests 256 cycles before the next scan, which
bounds the background traffic.

A BIST start blocks new background walks. The walk in progress finishes and its last credit returns, and only then does
BIST begin. Walks stay blocked until the final stash clear of BIST has retired.

The engine is not on a throughput path. Its hashes, slot compares and victim choice may each take a cycle.


Memory BIST
===========

BIST is started from the control registers and is refused unless all lookup enables are clear and the engine has no
active command. It runs March C- over addresses 0 to 255 on all 32 SRAMs at once, by broadcast commands with way mask
1111:

- a broadcast BIST clear of the fail bits,
- up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), where w is a bucket write of an all-zero or
  all-one word and r is a BIST read with the expected word,
- a broadcast stash clear,
- one BIST status read from each partition in turn, gathering 32 fail bits (bit 4k+w is partition k, way w).

Each partition compares its read data and keeps a sticky fail bit per way. The last march element leaves zeros,
so the tables are empty after BIST. The profile tables and lookup enables are not touched.


Register port
=============

``reg_bridge`` is the register port in the ``reg_clk`` domain (200 MHz). The host holds a request until a one-cycle
acknowledge. The bridge crosses to the core by a four-phase level handshake, with the request level and the
acknowledge level each passing a two-flop synchronizer (``sync_2ff``).

- The register side starts a transfer when ``reg_req`` is high, it is idle and its synchronized acknowledge level is
  low. It captures write, address and data into holding registers and raises the request level.
- The core side, when idle and seeing the request level high, copies the holding registers (stable while the request
  level is high), runs the operation and raises the acknowledge level with the read data.
- The register side, seeing the acknowledge level high, pulses ``reg_ack`` with ``reg_rdata`` and drops the request
  level. The core side then drops the acknowledge level.
- If the core side sees the request level low while an operation is still running, it finishes the operation without
  raising the acknowledge level and returns to idle. The next request is then accepted fresh.
- Every core reset raises a reset notice in the core side. The register side takes it in through a third
  ``sync_2ff`` and returns it as a level through a fourth. The core side takes no request while the notice stands or
  while it still sees the return.
- From the edge at which the register side takes the notice in until it has returned it, the register side ignores
  its synchronized acknowledge level, because an acknowledge raised before the reset can still be inside the
  synchronizer while the reset has wiped the operation it reports. A handed-over transfer keeps its request level and
  runs again after the reset.
- A transfer whose ``reg_ack`` came in one of the three ``reg_clk`` cycles before the notice was taken in is run
  again after the reset, before the next transfer and without a second ``reg_ack``. The register side starts no
  transfer in the two cycles after ``reg_ack`` or at the edge that takes the notice in, so the holding registers
  still hold it.

The holding registers are launched in ``reg_clk`` and read in ``clk`` two or more core cycles after the request level
that qualifies them, so their paths are bounded by one core period with a maximum-delay constraint and have no hold
check.


Resets
======

Both reset pins may change at any time relative to their clocks, and each is synchronized in its domain by a
``sync_2ff`` whose flops are reset synchronously by the pin (planned). All logic resets synchronously from the
synchronizer output, since ASAP7 scan flops have no asynchronous reset, and the clocks must run while a reset is
low. Each reset pin must stay low for at least two cycles of its clock. Data registers that a reset valid bit
qualifies are not reset, and neither are the SRAMs.

The core reset reaches the registers through a pipelined tree with the same depth everywhere (planned): the
synchronizer near the ``rst_n`` pin, a root stage at the centre of the band and one stage in each pair region. The pair
stage resets the top logic of its region and drives the ``rst_n`` pins of its two partitions. All core logic, top and
partitions, therefore enters and leaves reset at the same edge, so the issuer cannot send a command into a partition
that is still in reset and no partition returns a credit to an issuer in reset.

Core reset alone
----------------

Let a be the first ``clk`` edge at which ``rst_n`` is low and b the first edge at which it is high again. The planned
tree gives these cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - what happens
   * - a
     - The synchronizer output falls. The core works on normally.
   * - a+1
     - The root stage falls.
   * - a+2
     - The pair stages and the partitions' ``rst_n`` fall.
   * - a+3
     - Every core register takes its reset value. L0 to L4 valid bits and ``res_valid`` clear, queues empty, stash
       entries empty, profile valid bits clear (their clock gates open during reset), lookup enables clear, BIST fail
       bits clear, the engine idle with status code 0, the issuer with four credits per partition and empty source
       FIFOs, the bus stages empty, the BIST controller idle, the error bits and counters zero, and the bridge's core
       side idle with its acknowledge level low and its reset notice raised.
   * - a+3 to b+3
     - Reset holds. No result appears, requests are ignored and no command moves. The acknowledge level stays low.
       The register side takes the notice in at the third ``reg_clk`` edge after a+3 (the fourth if its synchronizer
       resolves late) and from then ignores its acknowledge synchronizer until it has returned the notice. An
       acknowledge that was already inside that synchronizer at a+3 can still give ``reg_ack`` at the first or second
       edge. A transfer that the register side had handed over keeps its request level high.
   * - b
     - The synchronizer's first flop rises.
   * - b+1, b+2, b+3
     - The synchronizer output, the root stage and the pair stages (with the partitions' ``rst_n``) rise in turn.
   * - b+4
     - First normal edge. A request sampled here gives its result after edge b+8. The core side takes no transfer
       until the register side has returned the notice and withdrawn the return. A waiting transfer is then executed
       once, typically three to four ``reg_clk`` cycles after b+3, and at most eight ``reg_clk`` cycles after a+3 or
       five after b+3, whichever is later.

Requests in flight at edge a+3 are dropped with no result. A command that the engine or BIST had in progress is
abandoned. Each move is atomic, but a key held in a stash is lost and the SRAMs keep their contents, so after a core
reset software clears the tables or runs BIST before setting lookup enables.

The register side runs again the transfer whose ``reg_ack`` came in one of the three ``reg_clk`` cycles before it
took the notice in. These are every transfer acknowledged after edge a+3, whose execution the reset may have wiped,
and possibly one acknowledged less than one ``reg_clk`` cycle before a+3. The repeat runs after the reset, before any
later transfer, and gives no second ``reg_ack``. A write acknowledged after a+3 is therefore in effect once the reset
has ended, and a write acknowledged more than one ``reg_clk`` cycle before a+3 is wiped like any other register.

The testbench relies only on these bounds, which hold whenever the reset reaches the logic within four edges and
leaves it within four edges. Results of requests sampled at or before edge a-3 appear. No result appears after edges
a+4 to b+3. Each request sampled at or after edge b+4 is answered, and once a request after b is answered all later
ones are too.

Register-port reset alone
-------------------------

Let c be the first ``reg_clk`` edge at which ``reg_rst_n`` is low and d the first edge at which it is high again. The
register side takes its reset from the synchronizer directly.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edge
     - what happens
   * - c
     - The synchronizer output falls.
   * - c+1
     - Register-side registers take their reset values. The request level and ``reg_ack`` are low, the side is idle
       and its acknowledge synchronizer reads low. A transfer in progress ends without an acknowledge.
   * - about 3 ``clk`` cycles later
     - The core side sees the request level low. An operation in progress finishes without raising the acknowledge
       level. An acknowledge level that was already high falls.
   * - d, d+1
     - The synchronizer rises.
   * - d+2
     - First normal edge. A ``reg_req`` sampled here starts a transfer, since the acknowledge synchronizer reads low
       and the core has dropped its acknowledge level during the reset.

A reset of two ``reg_clk`` cycles keeps the request level low for at least 15 ns, well beyond the core's three-cycle
synchronizer, so the core always sees it. The host drops ``reg_req`` while ``reg_rst_n`` is low. A write whose
acknowledge is cut off by the reset may or may not have been executed.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 20 12

   * - clock (SDC name)
     - port
     - period
     - uncertainty setup / hold
     - mode
   * - ``clk``
     - ``clk``
     - 833 ps
     - 25 / 8 ps
     - func
   * - ``reg_clk``
     - ``reg_clk``
     - 5.0 ns
     - 150 / 10 ps
     - func
   * - ``scan_clk0`` to ``scan_clk3``
     - same names
     - 4.0 ns, rising at 0, 1, 2, 3 ns
     - 120 / 10 ps
     - shift
   * - ``scan_clk`` (partition level)
     - ``clk``
     - 4.0 ns
     - 120 / 10 ps
     - shift

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift`` (both 1). ``reg_clk`` and the scan clocks are
asynchronous to ``clk``. The four shift clocks come from one tester timing set with fixed offsets, so they are timed
together at their offsets.

Pair j is partitions 2j and 2j+1. ``clk`` enters at the middle of the north edge, where four ``clock_mux`` instances
(``u_clock_mux_0`` to ``u_clock_mux_3``) select ``scan_clk<j>`` in test mode and ``clk`` otherwise, and each drives one
trunk along the band for its pair. The scan clocks run from the west pins to the root on matched routes, so each pair
uses its trunk in shift and the pairs' arrivals stay within 0.15 ns of the tester's 1.0 ns offsets. Each pair,
the far pairs included, thus has its multiplexer in its functional clock path. ``u_clock_mux_reg`` selects
``scan_clk0`` or ``reg_clk`` for the register-port domain.

Top registers in pair j's region take pair j's clock. The engine, the issuer root, the BIST controller and
``control_regs`` use pair 1's clock, the west bus stage pair 0's and the east bus stage pair 3's. Top registers hang
off their trunk through a delay matched to a partition's internal insertion, so paths between the top and a partition
see partition-like skew.

The trunks run on M6 with a double-spacing rule (the kit allows no double width on M6). Each pair's branch is
balanced by matched wire length and an equal number of buffer stages rather than by delay padding, because gate delay
scales by 1.8 to 2.1 between SS and FF and wire delay does not. A trunk ends at a tap between its two partitions, and
a drop buffer right above each partition's clock pin ends the tap's branches, so that the whole path from the root to
the drop buffers is routed on the clock layers. Each partition's clock pin is then within 25 ps of the others at both
corners.

A leaf of a top clock tree spans at most 60 um of band. Each request sampler (one flop per pipe, counted in the port
skew) has a branch of its own from its pair's leaf tap, with delay buffers that bring it to the mean arrival of its
pair's registers.

Insertion budget
----------------

The functional insertion delay from ``clk`` to every register of the block is limited to 595 ps at each corner, so
that the block balances with its neighbours. The top's own clock check judges it on the whole block, on every band
register and, for the partitions, on the latest partition clock pin plus the internal insertion from the partition's
view. The same check holds the eight partition clock pins within the 25 ps above.

The shares below were set from the routed top of run 13 and are checked here against the routed trunks of the
release run (record "Top release 1"), at SS. The partition's own clock check holds it to its share at both corners.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - share
     - budget
     - basis
   * - ``clk`` pin to a partition's clock pin
     - 280 ps
     - Four BUFx16f on the M6 trunk, a tap buffer and a drop buffer above the pin. Release run: 228.3 to 262.2 ps
       (156.8 to 186.8 ps at FF). Pair 1's tap net runs 101 um on M5 and makes partitions 2 and 3 the latest.
   * - inside a partition
     - 290 ps
     - 223.0 to 281.1 ps from the partition's clock pin to its sinks at SS and 141.7 to 179.4 ps at FF
       (the partition's clock check in the release run). The latest sinks sit behind the profile table's 64 clock gates, one level deeper than the
       rest of the tree.
   * - reserve
     - 25 ps
     - growth of the tree and repair
   * - total
     - 595 ps
     - 280 + 290 + 25

In the release run the project's clock check puts the latest partition register at 521.8 ps after ``clk`` at SS
(``u_partition_2``'s pin at 244.8 ps and 277.0 ps inside from the view), which leaves 73 ps. The band's registers
reach 625.9 ps at SS and 462.4 ps at FF. The latest are pair 0's registers near the clock root
(``u_maint_bus/mnt_cmd_data[87]`` and its neighbours), which sit on far parts of a cut leaf 350 to 400 um from pair
0's leaf tap. The part's copy of the leaf buffer hangs on the leaf's upper net, whose wire then runs to the part, so
the part is clocked about 90 ps after the band's mean (568.9 ps at SS in the flow's report). The band therefore
misses the limit at SS, while the trunks and the partition share meet theirs.

The trunks stay on M6. On M4, or with the flow's default clock wire model, the trunk to partitions 0 and 7 takes
343 to 434 ps (estimate). The clock layers start at M5, which puts the horizontal trunks on M6, and the floorplan
script checks that setting. With clock layers from M4, run 15 routed every trunk on M4, where the west trunks' crowded
neighbours and a detour of pair 1's tap net on M2 and M3 set the partition clock pins 64.3 ps apart. On M6 they came
out of the release run 32.3 ps apart at SS, which is still over the 25 ps that the partitions' balance allows.

Floorplan
=========

The block is a 5:1 rectangle of 993.6 x 198.72 um. The eight partitions of 111.24 x 164.70 um sit in one row along
the south edge with plain channels of at most 12 um between them (12 um less one track, rounded down to whole sites), above a strip of 5.4 um for the result-port buffers, and the
top band takes the 28.62 um above them across the north edge. Channels are at most 12 um wide, and the outline is at
most 200,000 um2.

The floorplan script takes the height as the larger of two figures, the south strip, partition and band
(5.4 + 164.70 + 28 = 198.10 um), and a fifth of the row with half a channel at each end
((8 x 111.24 + 8 x 12) / 5 = 197.18 um). It rounds the height up to a multiple of 1.08 um (four rows of 0.27 um)
and sets the width to five times the height. The row of partitions and seven channels is centred, and the band is
what remains above the partitions. Each channel is rounded down to whole sites, since a channel snapped from the die's
origin would exceed 12 um by part of a site between partitions 3 and 4. The macro placer then puts each partition on
the 48 nm track grid of M4 and M5, which widened two channels of run 15 to 12.024 um, so the script keeps one track in
hand and the channels come out at 11.928 to 11.976 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - run 13
     - runs 14 to 16
   * - channel between partitions
     - 8 um
     - 11.976 to 12.024 um (12 um in whole sites, then snapped to tracks)
   * - band, requested and placed
     - 24 and 24.3 um
     - 28 and 28.62 um
   * - row of partitions and channels
     - 945.92 um
     - 973.84 um
   * - space at each end of the row
     - 13.04 um
     - 9.88 um
   * - die
     - 972 x 194.4 um
     - 993.6 x 198.72 um
   * - area
     - 188,957 um2
     - 197,448 um2

The band grew because its centre was too full. In run 13 the centre of the 24 um band was placed at 81%
utilization, and the repair on the routed database could not buffer about a thousand nets of the engine and the
maintenance bus there (record "Top ECO 1"). We widened the channels to their limit of 12 um and gave the rest of
the room under the outline limit to the band, which is now 18% taller.

The first cut was 890 x 178 um, with partitions of 104 x 154 um, 8 um channels and a 24 um band. The first placement
of the partition (run records "Partition placement 1" and "Partition placement 3") reached 59% at that size, so the
partition became 111.24 x 164.70 um, sized from 1.12 times its placed cell area plus the SRAMs at 54%.

Inside a partition the four SRAMs (16.72 x 84 um each) form one row at mid-height in two facing pairs, way 0 (MY) and
way 1 (R0) around a pin channel of about 14 um, then way 2 (MY) and way 3 (R0) likewise. The SRAM pins are on the left
edge in R0, so MY turns way 0 and way 2 to face their channel. Orientations are R0 and MY only. The row is
2 x (16.72 + 14 + 16.72) + 2 = 96.9 um wide, including 2 um of halo between the pairs, which leaves about 3.5 um at
each side, and 84 um tall, which leaves about 35 um north and south of it. Address pins sit at the top of the pin
edge and read data at the bottom, so the request, hash and maintenance logic is placed north of the SRAMs and the
compare, stash, profile table and result registers south of them. Halos of 1 um are keep-outs, so the hold buffers of
the SRAM inputs go in the pin channels.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - edge
     - top pins
     - partition pins
   * - north
     - ``req_*`` above each partition (472), ``clk`` at the middle
     - ``req_*``, ``mnt_*``, ``clk``, ``rst_n``, test and scan pins (419)
   * - south
     - ``res_*`` below each partition (456)
     - ``res_*`` (57)
   * - west
     - ``reg_*``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk3``, ``scan_in``, ``scan_out``
       (160)
     - none

The 419 north pins of a partition take 0.25 um each of a 104 um edge, about five M5 tracks. The 160 west pins take
1.1 um each of the 178 um edge.

Partitions route signals and supplies on M1 to M6. The top routes signals on M1 to M7 and power on M7 to M9.

Utilization allowance
---------------------

Utilization is standard cells, taps and macros over the core area, measured on the routed partition, and the limit is
54%. We size the outline for it with an allowance of about 12% for the clock tree, hold buffers and repair.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - area
     - basis
   * - standard cells before repair
     - 2,728 um2
     - 22,000 cells at 0.124 um2 (estimate)
   * - with 12% allowance
     - 3,055 um2
     - 2,728 x 1.12
   * - four SRAMs
     - 5,618 um2
     - 4 x 16.72 x 84
   * - total placed
     - 8,673 um2
     -
   * - core area at 54%
     - 16,062 um2
     - 8,673 / 0.54
   * - first cut 104 x 154 um
     - 16,016 um2
     - 54.2% if the whole allowance is used

Without the allowance, a 103 x 150 um outline at 54% leaves 0.124 um2 per cell and nothing for the tree, hold buffers
and repair. The first synthesis gave 21,582 cells in about 2,900 um2, 0.134 um2 a cell, and the placed outline of
111.24 x 164.70 um reaches 51% after placement, 53.4% with the allowance (run record "Partition placement 3").

The band holds about 16,000 cells (estimate) in 890 x 24 um, which is about 10% cell density. Its height is set by
horizontal routing, not by cells (see `Band tracks`_).


Timing budgets
==============

All figures in this section are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and are estimates until placed
timing replaces them. We use these values from the kit's views:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - item
     - value
     - basis
   * - scan flop clock to output (SDFHx1, 3 fF)
     - 100 ps
     - about 97 ps at SS, with derate
   * - scan flop setup
     - 40 ps
     -
   * - SRAM clock to output at SS
     - 240 ps
     - 218 ps typical with the 10% derate of a typical-only view
   * - SRAM clock to output at FF
     - 196 ps
     - 218 ps typical less 10%
   * - SRAM input setup and hold
     - 50 ps
     -
   * - one gate level with local wire
     - 35 ps
     - NAND2 about 25 ps, XOR2 about 40 ps, AO22 about 50 ps at SS
   * - clock skew and OCV on the uncommon clock path
     - 10 ps
     -
   * - repeated wire on M4
     - 1 ps/um
     - BUFx4 about every 120 um
   * - repeated wire on M6
     - 0.7 ps/um
     -

Stage budgets
-------------

A flop-to-flop stage has 833 - 25 - 100 - 40 - 10 = 658 ps for logic and wire, about 18 gate levels.

.. list-table::
   :header-rows: 1
   :widths: 18 56 13 13

   * - path
     - estimated delay
     - total
     - slack
   * - pin to L0
     - input delay 420, buffer and wire 60, setup 40, uncertainty 25, clock 10
     - 555 ps
     - 278 ps
   * - L0 to SRAM address (L1)
     - clock to output 100, six XOR levels 240, address multiplexer 45, wire to the pin channel 60, SRAM setup 50,
       uncertainty and clock 35
     - 530 ps
     - 303 ps
   * - L0 to stash match (L1)
     - 100, key fan-out 70, XNOR 40, 34-bit AND 105, 8-way select 105, setup 40, 35
     - 495 ps
     - 338 ps
   * - SRAM to L2
     - SRAM 240, wire from the pin channel 40, XNOR 40, 34-bit AND 105, merge and priority 70, 9-way select of 30 bits
       105, setup 40, 35
     - 675 ps
     - 158 ps
   * - L2 to L3
     - 100, index decode and fan-out 70, 64-to-1 multiplexer 175, default select 45, setup 40, 35
     - 465 ps
     - 368 ps
   * - L3 to L4
     - 100, 14-bit compare 175, result multiplexer 45, setup 40, 35
     - 395 ps
     - 438 ps
   * - L4 to pin
     - 100, buffer and wire 40, output delay 360, 35
     - 535 ps
     - 298 ps

L2 is the critical stage in this estimate, with about 19% of the period left. The registered key reaches the eight
comparators through its fan-out buffers while the SRAM is still reading, so only the SRAM data is on the path. An
early synthesis check left too little of that margin, so the 9-way select moved into L3, which then holds the select,
the index decode and the profile read. In the reference placement of the partition (run record "Partition placement
3") the worst path at SS is that L3 profile read, at +44.9 ps with ideal clocks.

At FF the flops launch in about 40 ps, against the SRAM's 50 ps hold plus 8 ps of uncertainty. The write data inputs
come straight from the queue with no logic, so they need one or two BUFx2 (about 17 ps each at FF). For 512 data pins
and two buffers each this is 512 x 2 x 0.073 = 75 um2, about 3% of the cell area and well under the 10% limit. The
address pins pass the hash logic and need none.

Port budgets of the partition
-----------------------------

The top's budgets at its pins are 375 ps input on requests, 333 ps output on results, 2.5 ns on the register port and
1.6 ns on the scan pins against the pin. The partition's budgets follow from these and from the wire between a top pin
or bus register and the partition pin. Budgets count from the mean clock arrival at the registers, except those of
the scan pins, which count from the clock at the partition's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - partition port
     - budget
     - derivation
   * - ``req_valid``, ``req_data`` (input)
     - 420 ps
     - top 375 ps plus the band wire from the north pin to the partition pin (up to about 30 um and one buffer, 45 ps)
   * - ``res_valid``, ``res_data`` (output)
     - 360 ps
     - top 333 ps plus a buffer and the few um from the partition's south edge to the block edge (27 ps)
   * - ``mnt_cmd_*`` (input)
     - 400 ps
     - about half the period each side. The bus register launches in 100 ps and drives up to 170 um of repeated wire
       (170 ps), so the command arrives by about 270 ps. The partition keeps 833 - 400 - 25 = 408 ps for its edge
       register.
   * - ``mnt_rsp_*`` (output)
     - 400 ps
     - the mirror of the command side, with the pair-region OR gate and register beyond the wire
   * - ``rst_n`` (input)
     - 400 ps
     - driven by the pair-region reset stage like a bus register. The partition's reset fan-out has the remaining
       408 ps.
   * - ``scan_in`` (input, shift)
     - 2.5 ns
     - top 1.6 ns plus up to about 850 um of repeated wire from the west pins to partition 7 (0.85 ns)
   * - ``scan_out`` (output, shift)
     - 2.5 ns
     - the same wire in the other direction
   * - ``scan_in``, ``scan_out`` (functional)
     - 100 ps
     - no data in this mode; the top's own budget of 0.1 ns on its scan pins, which reach the partition pins directly
   * - ``test_mode``, ``scan_en``
     - static
     - held by case analysis in each mode

Minimum input delays are 0 ps. The register port does not reach the partitions. On the top, ``reg_*`` paths run from
the west pins to the bridge at the west end, within 5.0 - 2.5 - 0.15 = 2.35 ns.

Note that the shift clock reaches a partition's flops about 0.85 ns after the west pins (matched route to the root,
trunk and partition tree, estimate), while the scan data from the west pins can arrive at FF in well under that. The
scan inputs of the far partitions therefore need hold delay at FF in the top.

Drivers and loads
-----------------

In the constraints of both levels each input is driven by a ``BUFx4_ASAP7_75t_R``. It is the repeater size we plan
for the band's long wires and a fair stand-in for the next-hop stage's output buffer, strong enough that the input
slew is realistic and weak enough not to hide a long wire. Each output carries 2 fF, which is one flop input of about
0.5 fF and about 8 um of wire at 0.17 fF/um. A partition output drives a short band wire into a bus register or OR
gate, and a top output drives the neighbour's input register. The real load of each partition pin is timed again at
the top in flat timing.

Bus and register-port paths in the band
---------------------------------------

The longest downstream hop runs from the root register at the centre to the far pins of partitions 2 and 5, or from a
pair-boundary register to partitions 0 and 7, about 170 um each. The upstream hops are the same length. The
register-port wires from the bridge at the west end to ``control_regs`` at the centre are about 400 um long. Launch
and wire take about 100 + 400 = 500 ps, and with setup, uncertainty and skew the path needs about 575 ps, so it fits
in one period with no stage (estimate).


Sizes
=====

Register inventory
------------------

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - partition registers
     - flops (estimate)
   * - profile table (64 x 28 with valid bits)
     - 1,856
   * - stash (8 x 64)
     - 512
   * - command edge register and four-entry queue
     - 1,067
   * - read beat buffer (up to 4 x 128)
     - 512
   * - response edge register
     - 135
   * - L0 to L4 registers
     - 349
   * - enable, fail bits, control
     - 15
   * - total
     - about 4,450

The four partition scan chains thus hold about 1,100 flops each. The counts come from the register list, not from
synthesis, and the first synthesis replaces them.

Band tracks
-----------

The band's horizontal layers are M4 (48 nm pitch) and M6 (64 nm pitch), which give 24 / 0.048 = 500 and
24 / 0.064 = 375 tracks in 24 um, 875 in all. The busiest cut, west of the centre, carries:

- the downstream bus, 217,
- the shared upstream bits, 132, and four partitions' credit, hit and drop bits, 12,
- the register-port wires between the bridge and the centre, about 82,
- the request valid bits for the lookup counters, 4, the reset tree, 2, and the top scan chains, 2,
- two clock trunks with double width and spacing, about 6 tracks.

This is about 460 wires, or 53% of the M4 and M6 tracks, which leaves M2 and the rest for local routing and vias to the
power straps. The plan's review found the tracks sufficient for the first plan's 150-bit bus, and the count above shows
that they still suffice at 217 bits.

Cell counts
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - planned
     - measured
   * - ``lookup_partition``
     - 22,000 cells, 4 SRAMs
     - at the first synthesis
   * - ``cachalot_eir`` logic outside the partitions
     - 16,000 cells
     - at the first synthesis
   * - whole block
     - about 192,000 placed cells, 32 SRAMs
     - at the first placement


Throughput
==========

The parser leaves one idle slot in 128 cycles, so each pipe makes 127 lookups in 128 cycles. At 833 ps that is
127 / 128 x 1.2005 GHz = 1191.1 Mpps per pipe. The 800 Gb/s minimum-frame rate is 800e9 / (84 x 8) = 1190.48 Mpps
(64-byte frame, preamble and inter-frame gap), so the margin is 0.6 Mpps. The testbench's workload run prints
``FIGURE pipe_mpps`` with the lowest pipe's result rate over a steady window of whole 128-cycle frames, and it must
reach 1190.48.

Maintenance rates follow from the idle slots. Under full traffic a partition executes one SRAM command per 128
cycles. With the pipe disabled, all cycles are idle and the rate is set by the four credits over the bus round trip of
about eleven to twelve cycles, with the holding register (estimate). The times in the table, the BIST time included,
are typical figures, not bounds.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - operation
     - full traffic
     - pipe disabled (estimate, typical)
   * - insert into a free slot (read, write)
     - 2 x 128 cycles, 0.21 us
     - about 20 cycles
   * - insert with 16 moves
     - 34 x 128 cycles, 3.6 us
     - about 350 cycles
   * - clear of one pipe (256 writes)
     - 32,768 cycles, 27.3 us
     - about 700 cycles
   * - BIST (2,560 march commands, all pipes disabled)
     - not allowed
     - about 6,500 cycles, 5.4 us

The engine's highest move rate, one move per two idle slots of the pipe it works on, is the one the power workload
uses.


Test
====

We use full scan with clock gating. Scan replacement and stitching are scripts on the database, because
``scan_replace`` does not work on ASAP7. There are 34 chains, chains 4k to 4k+3 in partition k and chains 32 and 33 in
the top, and at each level the chains are within 5% of each other in length. A partition's chains stay in its pair. The
top's chains run through all four pair regions, with a lockup latch (DLLx1) wherever a chain passes from one pair's
shift clock to another's. The clock gates' test enable is ``scan_en``. In test mode ``bucket_ram`` holds the SRAMs'
``ce_in`` low, so shift does not touch the tables. The RTL ties ``scan_out`` low, and the chains exist only on the
netlist.

The top chains begin at register-port flops, which the shift clock reaches 0.45 to 0.7 ns after the ``scan_clk0`` pin,
while ``scan_in`` may change from 0 ns after the pin's edge (see `Port budgets of the partition`_). Chains 32 and 33
therefore start with a latch (DHLx1, ``scan_lockup_head_32`` and ``scan_lockup_head_33``) on the first flop's clock,
transparent while that clock is high. It passes a new bit only after the flop has sampled, and the flop takes the bit at
the next edge, as it would without the latch, so the chain lengths in flops do not change. Without the latches, hold
from ``scan_in`` missed by up to 680 ps at SS in run 13 (record "Top sign-off 2"). The shift simulation of the netlist
applies each ``scan_in`` bit 1 ns after its chains' clock rises at the pin, inside the scan pins' window.

Memory BIST (see `Memory BIST`_) runs through the register port and must pass in simulation of the final netlist.


Power
=====

Partitions have M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply pins, and M6 straps that are the
partition's supply pins. The top adds M7 straps over the whole block, and bumps on a 50 um grid, VDD and VSS
alternating. M8 and M9 carry no signal, so they are covered by VDD and VSS straps of 1.6 um that alternate every
2.7 um, and a bump's 16 um pad lands on about three straps of its net. The bumps are the power sources of the top's IR
analysis. M8's maximum width of 2.0 um rules out a few wide straps. With one strap of each net every 50 um, the M8
straps beside a bump carried up to 12 mA and the top's drop was 4.6% (record "Top sign-off 1").

Static IR drop is limited to 3% per rail at 1.25 times the power of each workload. Drop scales with current, so at the
simulated power the limit is 3 / 1.25 = 2.4%. The drops of the two levels add, so we share it out as 1.8% for the top
(bumps to the partitions' M6 pins) and 0.6% for each partition (M6 pins to the cells). At the nominal 0.7 V this is
16.8 mV in all, 12.6 mV for the top and 4.2 mV for a partition.

The two workloads are the full-rate workload (all pipes looking up each cycle, random keys, the engine at its highest
move rate) and shift with half the scan flops toggling. Each SRAM is taken at 3.0 mW when it reads every cycle and
0.3 mW in shift (estimate), which is 12 mW per partition and 96 mW for the block in the full-rate workload. The logic's
power comes from the activity of the testbench's workload and shift runs.

Power is saved where it costs no timing. A disabled pipe does not read its SRAMs, an SRAM's ``ce_in`` is raised only
for a lookup or a maintenance command, and each profile entry has a clock gate, opened on a write to the entry
or during reset.


Protocol model
==============

The cuckoo moves with the stash are an ordering protocol between the engine and each partition. It is checked by two
Murphi models before the engine and the maintenance port are written, one of the messages between engine and partition
and one of the partition pipeline cycle by cycle. Their sizes, what they leave out, what they found and the decisions
they forced are recorded in *Protocol model check*, and each counterexample is a testbench case.


Status
======

Figures marked *estimate* or *planned* are still the planning values. Measured figures name the run that gave them.
The insertion shares are checked against the release run (record "Top release 1"), whose results at both levels are
given in the README's table of targets.
