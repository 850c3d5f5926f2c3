Partition placement 1: first synthesis and placement at 104 x 154 um
====================================================================

We ran ``make partition-place`` on the full partition RTL (``PROFILE_DEPTH`` 64) with the first-cut outline of
104 x 154 um, the SRAMs in one row at mid-height and 15.5 um pin channels. Timing was read at the slow corner with
the functional SDC, ideal clocks and placement parasitics.

Figures
-------

=============================== =========================================
item                            result
=============================== =========================================
synthesis                       22,823 cells and 4 SRAMs, 57 s
flops, clock gates              4,444 (all swapped to SDFH), 64 ICGx1
Vt mix after synthesis          LVT 6,432, RVT 8,661, SLVT 7,730 (33.9%)
floorplan to detailed placement 8 min 7 s (4 threads)
placed cells                    22,739 without taps (SLVT 29.2%)
utilization after placement     59% (standard cells, taps and SRAMs)
setup WNS / TNS at SS           -31.9 ps / -67.3 ps, 6 endpoints
=============================== =========================================

Tool lines::

    [INFO FLW-0902] Scan flops: 4444 swapped, 139 tie cells
    Design area 9132 um^2 59% utilization.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    wns max -31.91
    tns max -67.25

Diagnosis
---------

- The outline is too small. At 59% after placement, the 12% allowance for the clock tree, hold buffers and repair
  would put the routed partition near 63%, against 54%.
- The four worst endpoints are the BIST fail bits (``u_maint_port/fail[3:0]``). The path starts at the command
  queue's ``read_pointer``, selects the head entry's 128-bit expected word through a buffer tree of fanout 72 and
  63, compares it with the SRAM read data in each ``bucket_ram`` (XOR, then an OR tree of 128 inputs) and ends at
  the sticky fail bit: 820 ps against 788 ps required. The SRAM's own read data arrives at about 240 ps, so the
  queue selection, not the SRAM, sets the path.
- Two address pins of way 0 miss by 1.6 ps and 0.5 ps (request register, H3 hash, address multiplexer, SRAM
  setup).
- 29% SLVT is above the quarter that the specification allows.
- The scan inputs, tied low 32 flops to a tie cell, reach 460 ps of slew on the request register.

Fixes that followed
-------------------

- Outline 111.24 x 164.70 um, from 1.12 times the placed cell area plus the SRAMs at 54%, keeping the block at 5:1
  (partition height = 1.6 x width - 12.8 um with 8 um channels and a 24 um band). Pin channels back to 14 um, the
  rest of the width parts the backs of ways 1 and 2.
- Vt recovery after setup repair at placement.
- 16 flops to a tie cell until the chains are stitched.
- For the RTL: register the BIST expected word (or the per-way mismatch) before the fail bits, so that the compare
  starts from a flop rather than from the queue's head multiplexer.
