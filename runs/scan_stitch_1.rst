Scan stitching 1: chains by location, lockup latches and the shift check
=========================================================================

The flops are already SDFHx1 after the floorplan, with SI tied low. We now stitch them into chains by location on the
database after global placement, with one script for both levels (``flow/common/scan_stitch.tcl``), and we check
every chain by shifting a pseudo-random pattern through the written netlist in Icarus
(``scripts/scan_shift_sim.sh``).

Chains
------

- In the partition, the flops are cut into four columns of equal count, west to east, for chains 0 to 3. A chain runs
  south through the western half of its column and back north through the eastern half, in passes 1.5 um high that
  alternate in direction, so both of its ends lie at the north edge next to the scan pins.
- In the top, every flop is traced back through its clock net to its root multiplexer. Chains 32 and 33 start at the
  west edge in the register port's domain (``u_clock_mux_reg``), run east through pairs 0, 1, 2 and 3 and come back
  west through pairs 2, 1 and 0 into the register port's domain again. Each domain is cut north to south into four
  bands, one outward and one return band for each chain, and each band is swept in passes 1.5 um wide.
- Chain lengths within a level differ by at most one flop.
- A synchronizer's first stage is stitched straight into its own second stage. Its output then reaches no other flop
  and no port, and no chain begins or ends on it. The top has four synchronizers (``u_sync_core_reset``,
  ``u_sync_port_reset``, ``u_reg_bridge/u_sync_req`` and ``u_reg_bridge/u_sync_ack``). The partition has none.
- The RTL's tie-offs of ``scan_out`` and the tie cells of the swap are removed once the chains are in place.

SDFHx1 has only QN, so every flop inverts. A chain of odd length therefore delivers ``scan_in`` inverted at
``scan_out``, and the report gives the polarity of each chain.

Lockup latches
--------------

Where a chain passes from one shift clock to another, a DLLx1 is inserted with D from the last flop's QN, CLK from
that flop's clock and Q to the next flop's SI. It is placed on the launching flop. In the kit model the latch is
transparent while CLK is low, so it closes at the launching edge and holds the old value for the following 2 ns.

- Outward (pair j to j+1, whose clock rises 1 ns later), the next flop takes the value held by the latch, as it would
  from a flop on its own clock.
- On the way back (pair j+1 to j, whose next edge comes 3 ns after the launch), the latch is open again from 2 ns and
  passes the new value, with 1 ns left before the capturing edge.
- Between the register port's domain and pair 0, both on ``scan_clk0`` but on separate trees, the latch covers skew
  of either sign.

None of the latches adds a shift cycle, so the length of a chain in shift cycles is its number of flops. Each top
chain has eight latches, 16 in all. The partition has one shift clock and no latch.

Flow hook
---------

The script reads the design loaded by the flow and chooses its settings from the block name. It writes its report to
``$(REPORTS_DIR)/scan_stitch.rpt``, or to ``SCAN_REPORT`` if that is set. Both levels call it after global placement
without pins, which is free at both levels::

    export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

At that point the chains are known before the pins are placed, so ``place_pins`` puts each scan pin next to its
chain's end. The next global placement places the latches and pulls chain neighbours together, port buffering
buffers the scan ports, ``repair_design`` can buffer long links, and detailed placement legalizes the latches. The
script calls ``global_connect`` for the latches' supplies. On a copy of a placed database,
``scripts/scan/stitch_database.tcl`` (``SCAN_ODB``, ``SCAN_OUTPUT``, ``SCAN_NETLIST``, ``SCAN_REPORT``) stitches,
legalizes and writes the database and the netlist.

Shift check
-----------

``scripts/scan_shift_sim.sh NETLIST REPORT [PARTITION_REPORT [PARTITION_NETLIST]]`` reads the chain lengths and
polarities from the stitching report, not from the netlist. It holds ``test_mode`` and ``scan_en`` high and runs the
four shift clocks at 4 ns with offsets of 0, 1, 2 and 3 ns (a partition alone gets ``clk``). Half a nanosecond
before a chain's clock rises, its ``scan_out`` is compared and its next ``scan_in`` bit is applied. Every bit must
come out exactly one chain length later with the chain's polarity. The run lasts twice the longest chain. A missing
tool or file, a compile error, an unknown value, a mismatch, a chain with no checked bit or a timeout
(``SCAN_SIM_TIMEOUT``, 1800 s) fails it.

- The kit's cell models are used in the R, L and SL flavours. Their sequential models take data from the delayed
  signals of their timing checks, which Icarus leaves undriven, so the bench assigns them from the pins. Flops and
  latches get 20 ps of clock-to-output delay, so a flop behind a zero-delay clock buffer cannot take the new value.
  The SRAM model's timing block does not parse in Icarus and is dropped.
- For the top, each partition is by default a stand-in with one shift register per chain, of the length and
  polarity in the partition's report, on the partition's clock pin. This checks the top's own chains, the partition
  chains' wiring through the top and their pair clocks. Given the partition netlist, the check simulates the real
  partitions instead.
- ``tests/cases/scan_chain_cut.sh ODB REPORT CHAIN [PARTITION_REPORT]`` cuts the SI of the middle flop of one chain in
  a copy and requires the check to fail on that chain and on no other.

Results
-------

The partition ran through the flow's placement steps in a work area of its own, from the current floorplan, with the
stitch in the hook. Its setup repair after detailed placement was left out, because ``place_repair.tcl`` stops there
with STA-0116 in its SLVT share, in the flow's own run as well. The top was stitched on a copy of its placed
database with ``stitch_database.tcl``. Each shift check ran on one thread.

==================================== =====================================================================
item                                 result
==================================== =====================================================================
partition chains 0 to 3              1183, 1183, 1183, 1182 flops (0.08%), no lockup latch
partition polarity                   chains 0 to 2 inverted, chain 3 true
partition chain wire at placement    1520 to 1684 um a chain (flop to flop, Manhattan)
partition scan pins                  placed by ``place_pins`` next to their chain ends, port buffers added
partition shift check                pass, 2366 cycles, every bit of every chain, 2 min 14 s
top chains 32 and 33                 1895 and 1896 flops (0.05%), eight lockup latches each, 16 in all
top polarity                         chain 32 inverted, chain 33 true
top chain wire at placement          8833 and 10098 um (flop to flop, Manhattan)
top shift check, partition stand-in  pass on all 34 chains, 3792 cycles, about 3 min
lockups as DHLx1 instead of DLLx1    fail on chains 32 and 33 only (938 and 947 wrong bits)
cut SI, partition chain 1            fail on chain 1 only (1183 unknown bits), the bad case passes
==================================== =====================================================================

Tool lines::

    [INFO FLW-0933] design lookup_partition
    [INFO FLW-0933] balance 0.08%
    [INFO FLW-0933] lockups 0
    [INFO FLW-0933] design cachalot_eir
    [INFO FLW-0933] balance 0.05%
    [INFO FLW-0933] lockups 16
    chain 1: 1183 flops, SI of u_stash/entry\[0\]\[89\]$_SDFFCE_PP0P_ (flop 592) cut
    SCAN SHIFT FAIL: 0 mismatches, 1183 unknown bits
    bad case: the check failed on the cut chain 1

The run with transparent-high latches shows that the check sees the lockup polarity. Without a latch that holds,
the flop after an outward crossing takes the new value and one bit of the pattern is lost.

Open points
-----------

- The final netlists do not exist yet. The check must run again on the routed netlists of both levels.
- The top's check with the eight partition netlists compiles and runs, but at about 57 ms a shift cycle for each
  partition it needs about half an hour on one thread. That run was stopped after 12 min and is still to be made.
- DLLx1 must be allowed in the sign-off configuration of the top (``scan_lockup_*``).
- Pair 0's registers reach from the west end to the centre of the band (the maintenance bus's pair 0 registers sit
  at 300 to 400 um), so the pair 0 bands of the top chains are long.
