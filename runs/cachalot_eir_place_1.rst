Top placement 1 to 8: from -2.2 ns to -18 ps
============================================

The top was placed with ``make top-place`` on the 972 x 194.4 um outline, with the eight partitions as macros from
their placed views and the band logic in fences. Timing was read at the slow corner with ideal clocks, the functional
SDC and placement parasitics (``build/cachalot_eir/reports/placed_timing_func_slow.rpt``). Each run below changed
what the one before it showed.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - run
     - WNS (ps)
     - TNS (ns)
     - worst paths and what followed
   * - 1
     - -146.8
     - -31.6
     - ``u_reg_bridge/op_addr`` through the address decode in ``control_regs``, the issuer's round robin and
       ``src_ready`` into the 512-bit ``words`` register of the engine. The RTL then registered every source's
       command in a one-entry holding register in the issuer, so ``src_ready`` is a flop (-68 ps to +376 ps at
       synthesis).
   * - 2
     - -2,233
     - -2,385
     - Without fences the engine spread over the band, and wire buffers of 50 to 60 fF made paths of 3 ns. The band
       logic then went into exclusive fences (centre, west and east stage, register port, request samples).
   * - 3
     - -227.7
     - -5.56
     - ``control_regs/operation_addr`` to ``op_rdata``: the 24 counters of 32 bits spread along the centre fence,
       and their multiplexer had 450 ps of wire. The RTL now reads a counter from a registered one-hot select and
       registers the multiplexer, so a register operation starts two cycles later. The bus stages also lost their
       load enable, which was decoded at the root and crossed 240 um (-121 ps).
   * - 4
     - failed
     -
     - ``[ERROR DPL-0016] cannot place instance wire23935``. The east stage fence, 10.3 x 23.2 um, held 1,163
       cells once the wire buffers below it had joined it. Fences are now at least 30 um wide.
   * - 5
     - -189.7
     - -3.56
     - ``u_reset_pipe_3`` to the ``rst_n`` pins of partitions 6 and 7 (-190 and -132 ps), the west stage to
       partition 0's ``mnt_cmd_stash_data`` (-114 ps), the counter reset fan-out (-108 ps) and the engine's
       ``walking`` select into the beat compare (-87 ps). The pair reset stages now join their stage fences (pairs 0
       and 3) or the centre (pairs 1 and 2), the counters take their reset from a local register, and the beat
       compare uses a registered copy of the probe key.
   * - 6
     - diverged
     -
     - Moving the stage fences from the pair boundaries to the middle of pairs 0 and 3 made global placement diverge::

           [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step
           length (Inf or NaN).

       The stage fences went back to the pair boundaries.
   * - 7
     - stopped
     -
     - The timing-driven global placement buffered long nets, and its buffers join no fence: 256 of the engine's
       cells stood over the partitions, some with 118 fF of wire, and the repair after it sat at -1.13 ns for
       800 iterations. We stopped it and turned the timing-driven mode off (``GPL_TIMING_DRIVEN = 0``), so that repair
       starts once every cell is in its fence.
   * - 8
     - -18.2
     - -0.36
     - The band's own paths are within 20 ps: the local counter reset into ``hit_count`` (-18.2 ps), the counter
       multiplexer (-10.6 ps) and the engine's ``result_data`` (-9.8 ps). The scan outputs of partitions 6 and 7 had
       read -530.5 and -131.8 ps to the west edge under a two-cycle multicycle of the functional mode. Nothing samples
       them in that mode, so the multicycle is now four core periods, about the shift period, and the database was
       timed again with that SDC (the placement's own repair had used the old one).

The shift mode met setup in runs 3, 5 and 8, and hold with ideal clocks stayed at +30 ps or more in every run.
Runs 1 to 5 used the partition's views from its placed database with ideal clocks; run 8 used the views of the routed
partition, with its clock pin at the middle of the north edge and its tree in the arcs.

Run 8 in the report::

    cells 24636 (SLVT 19.4%), scan flops 4684
    wns max -18.24
    tns max -355.24
    worst slack min 52.03

What was not checked: global routing of the band has not been run, so its congestion is unknown; near the root the
bus needs about 500 horizontal tracks of the about 700 in the band. The partitions' views in runs 1 to 5 came from
the placed partition with ideal clocks, so the insertion of the partition's tree was not in their arcs. The top has
no clock tree and no scan chains in its flow yet.
