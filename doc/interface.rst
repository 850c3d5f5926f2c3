======================
Cachalot-EIR interface
======================

The block is seen through eight request and result ports, one register port and the test pins. Inside, each lookup
partition has a maintenance port that the top's issuer drives. We give here the ports, formats, registers and
maintenance commands, and the outcome wherever two requests can meet on one address or resource. The design behind them
is in *Cachalot-EIR specification*, which also holds the cycle-by-cycle reset sequences and the timing budgets.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - Core clock, 833 ps. Enters at the middle of the north edge.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronized inside. ``clk`` must run while it is low, and it must stay low for at least
       two ``clk`` cycles.
   * - ``req_valid``
     - in
     - 8
     - Request valid of pipe k at bit k.
   * - ``req_data``
     - in
     - 464
     - Request of pipe k at [58k+57:58k]. Meaningful only with its valid bit.
   * - ``res_valid``
     - out
     - 8
     - Result valid of pipe k at bit k.
   * - ``res_data``
     - out
     - 448
     - Result of pipe k at [56k+55:56k]. Meaningful only with its valid bit.
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 5.0 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, synchronized inside. ``reg_clk`` must run while it is low, and it must stay low
       for at least two ``reg_clk`` cycles.
   * - ``reg_req``
     - in
     - 1
     - Transfer request, held until ``reg_ack``.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read. Held with ``reg_req``.
   * - ``reg_addr``
     - in
     - 16
     - Byte address of a 32-bit register. Bits [1:0] are ignored. Held with ``reg_req``.
   * - ``reg_wdata``
     - in
     - 32
     - Write data. Held with ``reg_req``.
   * - ``reg_ack``
     - out
     - 1
     - One ``reg_clk`` cycle per completed transfer.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid with ``reg_ack`` of a read.
   * - ``test_mode``
     - in
     - 1
     - 1 selects the scan clocks and holds the SRAMs disabled. Static in each mode.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock-gate test enable. Static in each mode.
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - Shift clock of pair j (partitions 2j and 2j+1 and the top logic in their region), 4.0 ns.
   * - ``scan_in``
     - in
     - 34
     - Chains 4k to 4k+3 enter partition k, chains 32 and 33 the top.
   * - ``scan_out``
     - out
     - 34
     - Same numbering as ``scan_in``. Driven low until the chains are stitched on the netlist.

The port timing is given in *Cachalot-EIR integration notes*, section Port timing. The block has no other signal
ports. Its supplies are VDD and VSS (see the integration notes).


Formats
=======

All formats are MSB first.

.. list-table:: Request (58 bits)
   :header-rows: 1
   :widths: 24 14 62

   * - field
     - bits
     - meaning
   * - ``key_type``
     - [57:56]
     - 0 means no key. A request of key type 0 never hits.
   * - ``local_port``
     - [55:48]
     - Egress local port
   * - ``virtual_network``
     - [47:24]
     - 24-bit virtual network
   * - ``length``
     - [23:10]
     - Frame length in bytes, compared with the MTU
   * - ``handle``
     - [9:0]
     - Returned unchanged in the result

The key is request[57:24], 34 bits (key type, local port, virtual network).

.. list-table:: Entry (64 bits) and bucket word (128 bits)
   :header-rows: 1
   :widths: 24 14 62

   * - field
     - bits
     - meaning
   * - ``key``
     - [63:30]
     - Full 34-bit key. An entry with key type 0 (bits [63:62] zero) is an empty slot, so an all-zero word is an empty
       bucket.
   * - ``tag``
     - [29:6]
     - Translated VLAN or VNI
   * - ``profile_index``
     - [5:0]
     - Index into the profile table
   * - bucket word
     - [127:0]
     - Slot 1 at [127:64], slot 0 at [63:0]

.. list-table:: Profile (28 bits)
   :header-rows: 1
   :widths: 24 14 62

   * - field
     - bits
     - meaning
   * - ``mtu``
     - [27:14]
     - Largest length that is not dropped
   * - ``rewrite``
     - [13:0]
     - Rewrite operation passed to the rewrite pipeline

The default profile, used for an entry that is not valid or an index at or above ``PROFILE_DEPTH``, is MTU 16383 and
rewrite 0. ``PROFILE_DEPTH`` is 64 in the block.

.. list-table:: Result (56 bits)
   :header-rows: 1
   :widths: 24 14 62

   * - field
     - bits
     - meaning
   * - ``hit``
     - [55]
     - The key was found
   * - ``mtu_drop``
     - [54]
     - ``length`` is greater than the profile's MTU
   * - ``tag``
     - [53:30]
     - The entry's tag, 0 on a miss
   * - ``rewrite``
     - [29:16]
     - The profile's rewrite operation
   * - ``profile_index``
     - [15:10]
     - The entry's profile index, 0 on a miss
   * - ``handle``
     - [9:0]
     - The request's handle

Hash
----

The bucket index of way w (0 to 3) for key K is the XOR of row(w, j) over the bits j of K that are set (j from 0 to
33). Row(w, j) is the low 8 bits of v after these steps, all modulo 2^32::

   v = 0x9E3779B9 * (64*w + j + 1)
   v = v ^ (v >> 16)
   v = v * 0x85EBCA6B
   v = v ^ (v >> 13)
   v = v * 0xC2B2AE35
   v = v ^ (v >> 16)

The partitions and the engine use the same function from ``eir_pkg`` (``h3_row``, ``h3_hash``).


Lookup results
==============

A request sampled at edge n on ``req_valid[k]`` gives its result on ``res_valid[k]`` after edge n+4, in request
order, one result per request. The pipe needs no idle cycle for this, and the results keep the requests' spacing.

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 16 30

   * - case
     - hit
     - tag
     - profile_index
     - rewrite and MTU from
   * - key in a slot or the stash, enable set, key type not 0
     - 1
     - entry's tag
     - entry's index
     - the entry's profile if its index is below ``PROFILE_DEPTH`` and it is valid, else the default profile
   * - key absent
     - 0
     - 0
     - 0
     - profile 0 if valid, else the default profile
   * - pipe's lookup enable clear
     - 0
     - 0
     - 0
     - as a miss
   * - key type 0
     - 0
     - 0
     - 0
     - as a miss

``mtu_drop`` is ``length`` greater than the MTU of the profile used, for hits and misses alike, and ``handle`` is the
request's. A key is held at most once, in a slot or in the stash. Should the same key be in several places, slots win
over the stash, the lower way wins, slot 0 wins over slot 1, and the lower stash entry wins over a higher one.


Partition ports
===============

``lookup_partition`` has one parameter, ``PROFILE_DEPTH``. All ``mnt_*`` ports are registered at the partition edge.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - Pair clock of the partition's pair
   * - ``rst_n``
     - in
     - 1
     - Synchronous active-low reset, already synchronized by the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains. ``scan_out`` is low in the RTL.
   * - ``req_valid``, ``req_data``
     - in
     - 1, 58
     - Request
   * - ``res_valid``, ``res_data``
     - out
     - 1, 56
     - Result, four cycles after the request
   * - ``mnt_cmd_valid``
     - in
     - 1
     - A command for this partition. The top has already decoded the select and broadcast.
   * - ``mnt_cmd_op``
     - in
     - 4
     - Opcode (``eir_pkg::mnt_op_t``)
   * - ``mnt_cmd_way``
     - in
     - 4
     - Way mask, bit w for way w
   * - ``mnt_cmd_bucket``
     - in
     - 8
     - Bucket index, or the profile index in [5:0] for profile commands
   * - ``mnt_cmd_data``
     - in
     - 128
     - Bucket word, compare pattern, read indices, profile or enable
   * - ``mnt_cmd_stash_write``
     - in
     - 1
     - Also write a stash entry when the command executes
   * - ``mnt_cmd_stash_index``
     - in
     - 3
     - Stash entry
   * - ``mnt_cmd_stash_data``
     - in
     - 64
     - Stash entry value. All zero is empty.
   * - ``mnt_rsp_valid``
     - out
     - 1
     - Read beat valid
   * - ``mnt_rsp_tag``
     - out
     - 3
     - {last, beat index[1:0]}
   * - ``mnt_rsp_data``
     - out
     - 128
     - Read beat
   * - ``mnt_rsp_credit``
     - out
     - 1
     - One pulse per retired command
   * - ``mnt_rsp_hit``
     - out
     - 1
     - One pulse per result with ``hit`` set
   * - ``mnt_rsp_drop``
     - out
     - 1
     - One pulse per result with ``mtu_drop`` set

``mnt_rsp_hit`` and ``mnt_rsp_drop`` pulse at a fixed offset of zero or one cycle from the result's ``res_valid``.
``mnt_cmd_*`` fields other than the valid are meaningful only with ``mnt_cmd_valid``, and ``mnt_rsp_tag`` and
``mnt_rsp_data`` only with ``mnt_rsp_valid``. Beat data bits that a command does not define are 0.


Maintenance commands
====================

The partition executes commands strictly in the order they arrive, from a queue of four. SRAM commands wait for an
idle slot, a cycle whose L0 register holds no valid request. Other commands execute at the head of the queue, one
per cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 20 8 37 30

   * - op
     - name
     - idle slot
     - effect
     - beats
   * - 0
     - ``OP_NOP``
     - no
     - none
     - none
   * - 1
     - ``OP_BUCKET_WRITE``
     - yes
     - ``mnt_cmd_data`` is written to each way in the mask at ``mnt_cmd_bucket``. The whole word is written, since
       the SRAM has no mask.
     - none
   * - 2
     - ``OP_BUCKET_READ``
     - yes
     - Way w reads bucket ``mnt_cmd_data[8w+7:8w]``. All selected ways read in the same idle slot.
     - one per way in the mask, in ascending way order, index = way, last on the final beat
   * - 3
     - ``OP_STASH_ONLY``
     - no
     - Only the stash write that the command carries
     - none
   * - 4
     - ``OP_STASH_READ``
     - no
     - none
     - four, beat i = {entry 2i+1, entry 2i}, index i, last on beat 3
   * - 5
     - ``OP_STASH_CLEAR``
     - no
     - All eight entries empty, except one that the command's own stash write fills
     - none
   * - 6
     - ``OP_PROFILE_WRITE``
     - no
     - Entry ``mnt_cmd_bucket[5:0]`` takes ``mnt_cmd_data[27:0]`` and its valid bit is set. The entry changes one edge
       after the command retires. Ignored for an index at or above ``PROFILE_DEPTH``.
     - none
   * - 7
     - ``OP_PROFILE_READ``
     - no
     - none
     - one, {valid at bit 28, profile at [27:0]}, 0 for an index at or above ``PROFILE_DEPTH``
   * - 8
     - ``OP_ENABLE_WRITE``
     - no
     - Lookup enable = ``mnt_cmd_data[0]``
     - none
   * - 9
     - ``OP_BIST_READ``
     - yes
     - Each way in the mask reads ``mnt_cmd_bucket`` and compares the word with ``mnt_cmd_data``. A mismatch sets
       that way's sticky fail bit.
     - none
   * - 10
     - ``OP_BIST_STATUS``
     - no
     - none
     - one, fail bits at [3:0]
   * - 11
     - ``OP_BIST_CLEAR``
     - no
     - Fail bits cleared
     - none
   * - 12 to 15
     - unused
     - no
     - as ``OP_NOP``
     - none

Rules of the maintenance port:

- Any command may carry a stash write (``mnt_cmd_stash_write``). It takes effect at the edge at which the command
  executes, which for ``OP_BUCKET_WRITE`` is the edge of the SRAM write. The engine uses it with ``OP_BUCKET_WRITE``
  and ``OP_STASH_ONLY``. For a read command that carries one, whether the beats show the entry before or after the
  write is not defined.
- A command retires at the edge that raises its ``mnt_rsp_credit`` pulse, and a command with beats retires with its
  last beat, so a read's credit is in the same cycle as that beat. Each command gives one credit, in command order.
  Stash, SRAM, enable and fail-bit writes are in effect from the cycle of the credit. A profile write is the
  exception (see ``OP_PROFILE_WRITE``), and a command queued behind it still sees the new entry.
- The beats of one command leave in ascending order, not necessarily in consecutive cycles.
- At most four commands are outstanding to a partition, counted from ``mnt_cmd_valid`` to the credit. A command may be
  presented in the cycle of the credit that frees its place. An assertion in the partition checks this.
- Lookups see the stash and the SRAMs as of one edge. A write executed in idle cycle t updates both at edge t+1, and a
  request whose L1 cycle is t+1 or later sees both new, while earlier requests see both old.
- Reads (ops 2, 4, 7, 10) are not broadcast, since their beats are OR-combined on the way up. A read does not have
  an empty way mask, since the block-wide read would then not end. An SRAM write or BIST read with an empty mask
  touches no SRAM, and still waits for an idle slot and returns its credit.

Issuer source port
------------------

Inside the top each command source (``insert_engine`` as source 0, ``control_regs`` as 1, ``bist_controller`` as 2)
meets the issuer through the same port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - signal
     - dir
     - width
     - description
   * - ``src_valid``
     - out
     - 1
     - Command offered. It is taken in a cycle with ``src_ready``, and ``src_cmd`` holds stable until then.
   * - ``src_ready``
     - in
     - 1
     - Registered. High while the source's one-entry holding register in the issuer is empty, so a source offers at
       most one command every two cycles, and a taken command may wait there for credits.
   * - ``src_cmd``
     - out
     - 216
     - ``eir_pkg::mnt_cmd_t``: partition 3, broadcast, op 4, way 4, bucket 8, data 128, stash write, stash index 3,
       stash data 64
   * - ``src_credit``
     - in
     - 8
     - Bit k pulses for each returned credit of partition k that belongs to this source
   * - ``rsp_valid``, ``rsp_tag``, ``rsp_data``
     - in
     - 1, 3, 128
     - The block's read beats. Tag and data go to all sources, and ``rsp_valid`` only to the source whose read is
       outstanding, because a taken command may still wait in the holding register.

The issuer serves the sources' holding registers round robin. It issues a command only when all addressed partitions have a credit, and a
read only when no other read is outstanding.


Register port
=============

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four until ``reg_ack``,
which lasts one ``reg_clk`` cycle. Read data is valid with ``reg_ack``. The host may raise ``reg_req`` for the next
transfer in the cycle after ``reg_ack``, and the bridge takes it once the previous handshake has closed. Transfers
execute one at a time and in order, each of them once (a core reset is the exception, see `Where requests meet`_).

At the clock periods of the top ports, ``reg_ack`` of a transfer to a plain register comes five ``reg_clk`` cycles
after ``reg_req`` rises, and back-to-back transfers take seven cycles each. The phase between ``reg_clk`` and ``clk``
does not change these counts. A profile or enable write is acknowledged once its commands are issued, and
a profile read when its beat returns. Under full traffic these can wait for queued SRAM commands, up to about 1,000
``clk`` cycles (estimate).

Register map
------------

Unmapped addresses read 0, and writes to them are ignored and acknowledged. Writes to read-only registers are ignored,
and write-only registers read 0. Bits that a register does not define read 0.

.. list-table::
   :header-rows: 1
   :widths: 18 16 7 10 49

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0xCA7E0001
     - [31:0] 0xCA7E0001
   * - 0x0004
     - ``LOOKUP_EN``
     - RW
     - 0
     - [7:0] lookup enable of pipe k at bit k
   * - 0x0008
     - ``ERROR``
     - RW1C
     - 0
     - [0] enable write refused, [1] engine command refused, [2] BIST start refused
   * - 0x0010
     - ``ENG_KEY_LO``
     - RW
     - 0
     - [31:0] key[31:0], which is {local_port, virtual_network}
   * - 0x0014
     - ``ENG_KEY_HI``
     - RW
     - 0
     - [1:0] key type, key[33:32]
   * - 0x0018
     - ``ENG_DATA``
     - RW
     - 0
     - [29:6] tag, [5:0] profile index (the entry's [29:0])
   * - 0x001C
     - ``ENG_CMD``
     - WO
     -
     - [2:0] op, [10:8] pipe. A write starts the command.
   * - 0x0020
     - ``ENG_STATUS``
     - RO
     - 0
     - [0] busy, [7:4] code, [12:8] moves, [13] left in stash
   * - 0x0024
     - ``ENG_RESULT``
     - RO
     - 0
     - [29:0] data found by FIND
   * - 0x0030
     - ``BIST_CTRL``
     - WO
     -
     - [0] start
   * - 0x0034
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] running, [1] done, [2] pass
   * - 0x0038
     - ``BIST_FAIL``
     - RO
     - 0
     - bit 4k+w set when way w of partition k failed
   * - 0x0100 + 16k
     - ``CNT_LOOKUP[k]``
     - RO
     - 0
     - Requests of pipe k
   * - 0x0104 + 16k
     - ``CNT_HIT[k]``
     - RO
     - 0
     - Results of pipe k with ``hit``
   * - 0x0108 + 16k
     - ``CNT_DROP[k]``
     - RO
     - 0
     - Results of pipe k with ``mtu_drop``
   * - 0x1000 + 0x100k + 4i
     - ``PROFILE[k][i]``
     - RW
     - valid 0
     - [27:14] MTU, [13:0] rewrite. A read gives [31] valid.

Lookup enables
--------------

A write to ``LOOKUP_EN`` while BIST runs is refused. It is not applied and sets ``ERROR[0]``. Otherwise the register
takes the new value and the top sends ``OP_ENABLE_WRITE`` to each partition whose bit changes. The write is
acknowledged once these commands are issued, and the partitions apply them in their queues' order. A read returns the
register, which is the value last written, not the partitions' present state.

Engine commands
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - op
     - command
     - effect and codes
   * - 1
     - INSERT
     - Writes the key with the data in ``ENG_DATA``. A present key is overwritten in place (UPDATED). A new key takes
       a free slot, or a walk through the stash (INSERTED). With no free slot and no free stash entry nothing is
       written (STASH_FULL).
   * - 2
     - UPDATE
     - Overwrites a present key's data (UPDATED), else NOT_FOUND
   * - 3
     - DELETE
     - Empties the key's slot or stash entry (DELETED), else NOT_FOUND
   * - 4
     - FIND
     - Returns the key's data in ``ENG_RESULT`` (FOUND), else NOT_FOUND
   * - 5
     - CLEAR
     - Empties all buckets and the stash of the pipe (CLEARED). The key is not used.

An ``ENG_CMD`` write with op 1 to 5 starts the command on pipe [10:8] when the engine is not busy and BIST is not
running. Otherwise it is refused, sets ``ERROR[1]`` and leaves ``ENG_STATUS`` unchanged. A write with op 0, 6 or 7
does nothing. A command other than CLEAR whose key type is 0 writes nothing and ends with NOT_FOUND, since a key of
type 0 marks an empty slot.

``busy`` reads 1 from the acknowledge of the starting write until the last credit of the command's last bus command
has returned. The other ``ENG_STATUS`` fields and ``ENG_RESULT`` are defined only while ``busy`` is 0. Software leaves
``ENG_KEY_LO``, ``ENG_KEY_HI`` and ``ENG_DATA`` unchanged while ``busy`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - meaning
   * - 0
     - none
     - No command since reset
   * - 1
     - INSERTED
     - A new key was written
   * - 2
     - UPDATED
     - A present key's data was overwritten
   * - 3
     - DELETED
     - The key was removed
   * - 4
     - FOUND
     - FIND found the key, ``ENG_RESULT`` holds {tag, profile index}
   * - 5
     - NOT_FOUND
     - UPDATE, DELETE or FIND of an absent key, or a command other than CLEAR with key type 0
   * - 6
     - STASH_FULL
     - INSERT refused, nothing written
   * - 7
     - CLEARED
     - CLEAR done

``moves`` counts the bucket writes of the last INSERT that also wrote a stash entry, at most 16, the walk's limit,
which counts the first eviction. ``left in stash`` is set when the last INSERT ended with an entry in the stash. Both
are 0 after an INSERT that evicts no entry, whatever its code. Only INSERT changes these two fields. ``ENG_RESULT`` is
defined after a FIND that returned FOUND.

Memory BIST
-----------

A write of 1 to ``BIST_CTRL[0]`` starts BIST when all ``LOOKUP_EN`` bits are 0, the engine is not busy and BIST is not
running. Otherwise it is refused and sets ``ERROR[2]``. A write of 0 does nothing. An accepted start sets ``running``,
clears ``done`` and the fail bits, blocks background walks and waits for a walk in progress to finish. ``running``
stays 1 until the final stash clear and the status reads have retired. ``done`` is then set and stays set until the
next start. ``pass`` is ``done`` with no fail bit set. ``BIST_FAIL`` is defined when ``done`` is 1. After BIST all
buckets and stashes are empty, and profiles and enables are as they were.

Profiles
--------

``PROFILE[k][i]`` is entry i (0 to 63) of pipe k. A write sends ``OP_PROFILE_WRITE`` to partition k and is
acknowledged once issued. A write to i at or above ``PROFILE_DEPTH`` is issued and ignored by the partition. A read
sends ``OP_PROFILE_READ`` and returns [31] valid and [27:0] the profile when the beat arrives. It returns 0 for i at or
above ``PROFILE_DEPTH``, and [27:0] of an entry that is not valid is not defined. Reset clears the valid bits.

Counters
--------

``CNT_LOOKUP[k]`` counts the cycles with ``req_valid[k]`` at the block's input, including requests of a disabled
pipe and of key type 0. ``CNT_HIT[k]`` and ``CNT_DROP[k]`` count results with ``hit`` and with ``mtu_drop``, misses
included for the drop count. They are 32 bits wide, wrap and clear at core reset. They trail the pins by at most five
``clk`` cycles. A request is counted two cycles after the edge that samples it, and a result five cycles after the
edge that raises its ``res_valid``, so the three counters of a pipe are not sampled in the same cycle.

Refusals
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - request
     - refused when
     - effect
   * - ``LOOKUP_EN`` write
     - BIST running
     - not applied, ``ERROR[0]``
   * - ``ENG_CMD`` write, op 1 to 5
     - engine busy or BIST running
     - no command, ``ENG_STATUS`` unchanged, ``ERROR[1]``
   * - ``BIST_CTRL`` start
     - a ``LOOKUP_EN`` bit set, engine busy or BIST running
     - no start, ``BIST_STATUS`` unchanged, ``ERROR[2]``

A refused write is still acknowledged.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - Lookup of a key while the engine moves it
     - Hit with the key's data. Each move writes the slot and the stash entry at one edge and lookups see both as of
       one edge, so the key is found in its old place or its new one, not missed and not found twice.
   * - Lookup of a key being inserted or deleted
     - Requests whose L1 cycle follows the write's edge see the change, earlier ones do not. Which request is the first
       to see it is free, since the write waits for an idle slot.
   * - Update of a key in a slot
     - The whole bucket word is written with the other slot unchanged. The engine runs one command at a time and walks
       only between commands, so the copy it writes back is current. Lookups of either slot see old or new data and
       do not miss.
   * - Update of a key in the stash
     - One ``OP_STASH_ONLY`` writes the entry. Lookups before its edge return the old data and later ones the new,
       with no miss.
   * - Profile write during lookups
     - The 28-bit entry changes at one edge. A result uses the old or the new profile whole, not a mix. Results whose
       L3 cycle follows the edge use the new one. The edge follows the commands queued before the write. It can come
       before the write's acknowledge, and under traffic that leaves one idle slot in 128 cycles it comes at most
       about 400 ``clk`` cycles after it (three SRAM commands ahead, one idle slot each). The order against traffic
       in that window is free.
   * - Profile write, then an insert that uses it
     - If the insert is started after the profile write's acknowledge, its first hit uses the new profile, because the
       partition executes commands in issue order.
   * - Profile write, then a read of the same entry
     - The read returns the written value.
   * - ``LOOKUP_EN`` write during traffic
     - Requests whose L1 cycle follows the ``OP_ENABLE_WRITE`` edge use the new enable. As for a profile write, the
       edge can come before the acknowledge and comes at most about 400 ``clk`` cycles after it under traffic that
       leaves one idle slot in 128 cycles. The order against traffic in that window is free.
   * - Two register transfers back to back
     - Both execute once, in order. The second starts when the bridge has seen the first's acknowledge level fall.
   * - Commands of two sources to one partition
     - The partition executes them in the issuer's order. Between the engine, the control registers and BIST that
       order is free. A profile or enable write is issued before its acknowledge, so it precedes each engine command
       that software starts after that acknowledge.
   * - Engine command started during a background walk
     - The command runs after the walk's move in progress, and the engine may finish or pause the walk first. The
       command sees the tables after the last issued move, so its outcome is the same either way.
   * - Engine command while another runs
     - Refused (``ERROR[1]``).
   * - CLEAR while traffic runs
     - Lookups go on at full rate. Buckets are zeroed one per idle slot (about 27 us at full traffic) and the stash
       last. A key misses once its bucket is written, in an order that software must not rely on. After ``busy``
       falls all keys of the pipe miss.
   * - BIST while traffic runs
     - BIST starts only with all enables clear, so traffic goes on with forced misses at the fixed latency and the
       SRAMs are not read for lookups. Profile writes and reads during BIST are carried out.
   * - Engine command or enable write while BIST runs
     - Refused (``ERROR[1]`` or ``ERROR[0]``). The refused write is still acknowledged.
   * - BIST start during a background walk
     - Accepted. ``running`` is 1 at once, new walks are blocked, the walk finishes and its last credit returns, and
       BIST then runs. Walks stay blocked until BIST's final stash clear has retired.
   * - BIST start with an enable set or a command active
     - Refused (``ERROR[2]``).
   * - Request of key type 0
     - Forced miss. The request is valid, so its cycle is not an idle slot.
   * - Engine command with key type 0
     - Nothing written, NOT_FOUND (CLEAR excepted).
   * - Entry with profile index at or above ``PROFILE_DEPTH``
     - A hit returns the entry's index with the default profile.
   * - Profile write or read at index at or above ``PROFILE_DEPTH``
     - The write is acknowledged and ignored. The read returns 0.
   * - Insert with the stash full and no free slot
     - STASH_FULL, nothing written, present keys still found. An update or an insert into a free slot is still
       accepted.
   * - Profile or enable write while the engine has four commands queued at the partition (SR-1)
     - The write waits in the issuer for a credit of that partition. The round robin may give the first returned
       credit to the engine and the next one to the write, so under traffic that leaves one idle slot in 128 cycles
       the wait is at most about 270 ``clk`` cycles (two idle slots and the bus latency). The write is then issued
       and acknowledged. Each credit goes back to the source that sent the command, so the engine does not report
       done early.
   * - Cuckoo move needing a bucket and a stash write (SR-2)
     - One command carries both, and both take effect at one edge.
   * - Register-port reset while the core runs a handed-over operation (SR-3)
     - The operation completes without an acknowledge. The next transfer is accepted fresh and executed once, and a
       read returns its data.
   * - BIST start while a stash resident is walked (SR-4)
     - As BIST start during a background walk above. No walk write falls between BIST's commands, and BIST is not
       refused because of a walk.

Several cases meet a reset. These are the port-level rules, and the cycle-by-cycle sequences are in *Cachalot-EIR
specification*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - port
     - while the logic behind it is in reset
     - after the reset
   * - requests and results
     - Requests are ignored and get no result. ``res_valid`` is 0. Requests already in flight when the reset reaches
       the partition get no result.
     - Each request sampled at or after the fourth edge following the first ``clk`` edge at which ``rst_n`` is high
       is answered. The tables are as the reset left them (enables clear, stash empty, profiles default, SRAMs
       unchanged).
   * - register port, ``reg_rst_n``
     - ``reg_req`` is ignored and ``reg_ack`` is 0. A transfer in progress ends without an acknowledge, and a write
       cut off this way may or may not have been executed. The host keeps ``reg_req`` low.
     - A transfer raised in the first ``reg_clk`` cycle after the reset is executed once.
   * - register port, ``rst_n``
     - An acknowledge that was on its way when the reset reached the core can still come at the first or second
       ``reg_clk`` edge after it, and a read acknowledged this way returns the value from before the reset. No other
       acknowledge is given. A transfer that is waiting or is started stays pending in the register side.
     - The pending transfer is executed once and acknowledged. If it had run before the reset, it runs again. A
       transfer acknowledged after the reset reached the core is run again before the next transfer and without a
       second acknowledge, so a write acknowledged after the reset reached the core is in effect after it. One
       acknowledged less than one ``reg_clk`` cycle before may be run again.
   * - maintenance port of a partition
     - The top and the partitions enter and leave reset at one edge, so no command is sent into a partition in reset
       and no credit or beat comes back to an issuer in reset. ``mnt_rsp_*`` pulses are 0.
     - Four credits per partition, empty queues.
   * - scan pins
     - Not affected by either reset.
     - Not affected.
