=====================
Protocol model check
=====================

We check the maintenance protocol with two Murphi models before the insertion engine and the maintenance port are
written. ``model/maint_messages.m`` holds the messages between the sources, the issuer and one partition.
``model/partition_pipeline.m`` holds one partition cycle by cycle, with its tables, the lookup stages up to the SRAM
compare and the engine's moves as the command source. Both are built with Rumur, and ``make model`` generates, compiles
(``cc -O2 -mcx16``) and runs them on four threads. The target fails when a verifier reports an error or runs for more
than five minutes. Logs are written to ``build/model``.

Message model
=============

The model contains three sources (insert engine, control registers, BIST controller), the issuer with its credit
counter, owner FIFO and single read flag, the downstream bus as an ordered channel, the partition's in-order queue and
the upstream channel of beats and credits. An SRAM command waits for an idle slot, which the model represents as an
arbitrary delay before the head executes. A read holds the head of the queue until its last beat has left, and its
credit travels with that beat.

The engine runs foreground commands (bucket read and stash read, then no write, one write, or a move followed by a
walk), clears, and background walks that start with a stash read. Its decisions are free choices, because the model
carries no table data. The control registers toggle the lookup enable, write and read profiles, and start engine
commands and BIST under the refusal rules of the specification. BIST blocks walks, waits for the engine to be quiet,
sends the fail-bit clear, two write and read pairs and the stash clear, and then reads its status.

The checks are:

- the credit counter, the commands in flight and the credits on their way back always add up to the queue depth, so
  the queue never overflows and no credit is lost or invented
- every credit reaches the source that issued the retired command, and a source never receives a credit it does not
  expect
- a beat arrives only while a read is outstanding, exactly one source uses it, and its index and last flag are in order
- no walk command is issued from the first BIST command until the final stash clear has retired, and no BIST command
  is issued while a walk or an engine command is out
- from every reachable state the engine command, BIST and the outstanding read can each complete (Rumur liveness), and
  no state is stuck

Pipeline model
==============

The table has 2 ways, 2 buckets per way and 1 slot per bucket, a stash of 1 entry, 3 keys and 2 tag values. All three
keys have the same two candidates (bucket 0 of way 0 and bucket 1 of way 1), which is the smallest table in which
walks run, an entry stays in the stash and the stash fills. Each clock edge is one rule, whose choices are the request
sampled into L0 (none or one of the keys, with an idle slot after at most two requests), the engine's next command, the
victim way and a lookup enable write from the control registers.

A request's L1 cycle reads both candidate buckets and compares the stash as it is in that cycle, and its L2 cycle
compares the SRAM data, slots winning over the stash and the lower way winning. The queue holds 2 commands, executes
its head only, and executes an SRAM command only in an idle slot (L0 not valid or enable clear). A bucket write and its
stash write change the tables at one edge. The engine runs insert (update in place, free slot, or eviction and walk of
up to 2 moves), delete, clear and the background walk over its own reads, and it keeps a command's decisions to the
data it read for that command.

The model keeps a ghost set of present keys, changed at the edge where the command that means the change executes
(the first write of an insert, the write of a delete, the writes of a clear). The checks are:

- every present key is stored exactly once with its current tag, and no other key is stored
- every lookup returns the tag that was present at its L1 edge, or a miss when the key was absent or the enable clear
- no command executes ahead of an earlier bucket write
- from every reachable state the engine returns to idle with an empty queue

Results
=======

+--------------------+---------------------------------------------+-----------+-------------+------+
| model              | size                                        | states    | rules fired | time |
+====================+=============================================+===========+=============+======+
| maint_messages     | queue depth 2, 3 sources, 4 beats per read, | 355,522   | 1,038,127   | 3 s  |
|                    | 2 moves, 2 upstream messages in flight      |           |             |      |
+--------------------+---------------------------------------------+-----------+-------------+------+
| partition_pipeline | 2 ways x 2 buckets x 1 slot, 1 stash entry, | 1,365,626 | 7,343,358   | 96 s |
|                    | 3 keys, 2 tags, queue depth 2, 2 moves      |           |             |      |
+--------------------+---------------------------------------------+-----------+-------------+------+

Both models report no error. The message model does not finish within four minutes at queue depth 3, and at depth 4
it had reached 70 million states after 164 s, so it runs at depth 2.

What the models leave out
=========================

- The message model has one partition, so a broadcast is one command, and its pipeline register stages are ordered
  channels of bounded depth. It carries no data, the March test is shortened, and a walk makes at most 2 moves.
- The pipeline model stops at L2, because the profile read and the result stage never touch the bucket or stash
  tables. With one slot per bucket it does not check that a bucket write keeps the other slot of the word.
- A stash full refusal needs a fourth colliding key, so the pipeline model reaches a full stash but not STASH_FULL, which
  the message model covers as a free choice.
- The pipeline model's issuer and engine take no cycles, a read returns its data in one piece with its credit, and the
  walk has no rest timer. BIST is represented by the engine's clear, which leaves the tables in the same state.
- Neither model has a reset.

Counterexamples and decisions
=============================

Walk from an old stash read
---------------------------

The specification says that the engine learns the stash occupancy by stash reads, but not when. A variant of the
pipeline model in which the background walk takes its resident from the last stash read of an earlier command fails
the first check:

#. Keys 3 and 1 fill both candidates. Insert of key 2 evicts key 3 into the stash, and the walk moves key 3 to way 1
   and key 1 (tag 2) into the stash.
#. Insert of key 1 with tag 1 reads the stash, finds key 1 with tag 2 and rewrites it in place (UPDATED). That stash
   read is the last one the engine holds.
#. A background walk moves key 1 as it was in the old read, with tag 2, into way 0 and evicts key 2 into the stash.
   Lookups of key 1 now return tag 2.

The same path brings back a deleted stash resident, and a resident that BIST's final stash clear removed. We decided
that every walk starts with its own stash read, issued after the last credit of the previous command, and that the
engine keeps only the round-robin position (pipe and entry index) between walks, never the contents of an entry. The
model in the repository does this and passes.

Engine command during a background walk
---------------------------------------

Busy is low during a background walk, so the control registers accept an engine command while a walk runs. We decided
that the command waits until the walk has ended and its last credit has returned, and that busy is high from the
accepted start. A command therefore never works on reads that a walk has made stale. Both models implement this.

Read at the head of the queue
-----------------------------

A read holds the head of the partition queue until its last beat has left. The next command then executes, so credits
stay in order for the issuer's owner FIFO, and the four beats of a stash read show the stash as of one edge.

Reads the issuer must not send
------------------------------

A bucket read with way mask 0000 returns no beat, so the outstanding read would never end, and a broadcast read would
OR the beats of eight partitions. The issuer asserts that a read names one partition and, for a bucket read, a nonzero
way mask. The engine and BIST never send either.

Modeling errors
---------------

The first run of the message model flagged BIST's status read, issued after the final stash clear had retired, while a
walk had started again. Walks are allowed at that point, so the check was narrowed to the BIST window.

Checks that find seeded faults
------------------------------

We ran the pipeline model with faults seeded to confirm that its checks see them:

+------------------------------------------------+--------------------------------------------------------------+
| seeded fault                                   | failure                                                      |
+================================================+==============================================================+
| stash compared in L2 instead of L1             | a stash resident looked up in the cycle before the stash     |
|                                                | clear edge misses, although it was present at its L1 edge    |
+------------------------------------------------+--------------------------------------------------------------+
| stash-only command may pass a waiting bucket   | the order assertion, after 4,015 states                      |
| write                                          |                                                              |
+------------------------------------------------+--------------------------------------------------------------+
| walk from an old stash read                    | the stale tag above                                          |
+------------------------------------------------+--------------------------------------------------------------+

Testbench cases
===============

+--------------------------------------+----------------------------------------------------------------------------+
| case                                 | testbench run                                                              |
+======================================+============================================================================+
| walk after an update in the stash    | Fill the candidates of a key set until one entry stays in the stash,       |
|                                      | update that entry with a new tag, let the background walk run past its     |
|                                      | rest period, and look the key up: the new tag is returned.                 |
+--------------------------------------+----------------------------------------------------------------------------+
| walk after a delete and after BIST   | As above, but delete the resident (or run BIST with enables clear), wait   |
|                                      | for the next walk and check that the key misses and a stash read is empty. |
+--------------------------------------+----------------------------------------------------------------------------+
| command during a walk                | Start an insert while a background walk moves entries. Busy rises at once, |
|                                      | the insert completes after the walk, and every present key hits            |
|                                      | throughout.                                                                |
+--------------------------------------+----------------------------------------------------------------------------+
| lookups across a move and a clear    | Look up the moving keys in every cycle around each move and stash clear    |
|                                      | edge, with idle slots as rare as the parser allows, and compare with the   |
|                                      | transaction model.                                                         |
+--------------------------------------+----------------------------------------------------------------------------+
| profile read during an engine read   | Read a profile register while the engine reads the stash. Both reads       |
|                                      | complete and each gets its own beats and credits.                          |
+--------------------------------------+----------------------------------------------------------------------------+
