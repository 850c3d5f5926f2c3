Own checks 3: run 15 before its ECO
===================================

The project's own checks ran on run 15's final database before its ECO (``build/cachalot_eir_s8b_base``, the
database of record "Top sign-off 3") and on the partition of record "Partition ECO 1", with
``make checks CHECKS_TOP_DIR=build/cachalot_eir_s8b_base`` and ``make flat-timing`` on the same folders. The scan
check first stopped because the chain report had been copied into the folder after the netlist. The report is run
15's own (written in its placement stage), so its date was set back to the placed database's and the check run again.

::

    PASS check-xstate (203 s): 2 verdicts passed, 0 failed
    PASS check-cells (7 s): 5 verdicts passed, 0 failed
    FAIL check-clocks (741 s): 20 verdicts passed, 2 failed, first: FAIL partition_pins: 8 partition clock pins
         from 200.2 to 264.5 ps, spread 64.3 ps (at most 25 ps)
    PASS check-scan: every chain shifted through, icarus (partition, 209 s) and verilator (top, 148 s)
    PASS check-bist (553 s): 3 verdicts passed, 0 failed
    FAIL check-floorplan (9 s): 57 verdicts passed, 2 failed, first: FAIL channel_01: channel between partitions
         0 and 1 is 12.02 um (at most 12)
    FAIL flat-timing: func setup -138.9 ps at SS, func hold -34.6 ps at FF, shift setup -45.8 ps at SS, shift
         hold -11.3 ps at FF

.. list-table::
   :header-rows: 1
   :widths: 38 31 31

   * - check
     - SS
     - FF
   * - partition clock to latest sink (at most 290 ps)
     - 223.0 to 282.0 ps
     - 141.7 to 179.2 ps
   * - band registers from ``clk`` (at most 595 ps)
     - 455.1 to 587.5 ps
     - 313.6 to 437.6 ps
   * - latest partition register, pin plus view
     - 542.4 ps
     - 381.7 ps
   * - partition clock pins (within 25 ps)
     - 200.2 to 264.5 ps, 64.3 ps
     - 144.0 to 203.9 ps, 59.8 ps
   * - pair offsets in shift (1000 +/- 150 ps)
     - 1069.1, 921.3, 996.6 ps
     - 1057.7, 932.1, 996.3 ps
   * - SLVT share (at most 25%)
     - 20.9% of 27,246 cells
     - partition 21.9%
   * - hold buffers (under 10% of cell area)
     - 3.86% (2,004 cells, 164.9 um2)
     - partition 5.58%

The insertion limit now holds on the whole block at both corners (run 13: 619.2 ps at SS). The partition clock pins
are the new miss: the trunks were balanced at the tree stage and came apart in routing. The BIST ran on the whole
netlist with eight routed partition netlists, with and without an injected SRAM fault, and the four-state reset
run found no unknown control output.

The two channels at 12.02 um come from place_macro's snap to the track grid after the floorplan script set 11.988
um. The script now keeps one track in hand, and tried on run 15's floorplan it gives 11.928 to 11.976 um.

The flat timing's worst setup path runs from the west bus stage register ``u_maint_bus/mnt_cmd_data[83]`` into
``u_partition_0``'s maintenance port. Its clock pin sees 246 ps of slew at the end of a 164 um leaf, its output 379
ps, and an INVx3 then drives 62 fF to both partitions' pins with 354 ps of slew. Sign-off, which times the partition
by its view, reads the same path at -39.1 ps.
