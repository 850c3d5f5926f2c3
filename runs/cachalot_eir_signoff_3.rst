Top sign-off 3: run 15 before its ECO
=====================================

A whole ``signoff run`` (``--record``, ten cores) judged run 15's final database from the flow's final report
(``build/orfs_s8b``, copied to ``build/cachalot_eir_s8b_base``), since the ECO of record "Top routing 3" did not
finish routing. It used a copy of ``signoff/cachalot_eir.toml`` whose ``[files]`` name that folder, the partition's
views of record "Partition ECO 1", and bump sources written from this database's grid (80 bumps, 590 points a net).

Verdicts
--------

::

    PASS  lock placement size design structure parasitics grid corners macros bench coverage equiv power gatesim
          exceptions sdc routing lvs ir rtl mutants drc goals
    OPEN  electrical   6 of 13 items passed
    OPEN  slack        24 of 30 items passed
    OPEN  clocks       17 of 22 items passed
    FAIL  crossings    5 of 6 items passed
    FAIL  constrained  18 of 19 items passed
    FAIL  levels       0 of 1 items passed
    SIGNOFF FAIL cachalot_eir (not signed off): 23 passed; failed: crossings, constrained, levels; open: slack,
    clocks, electrical

Two failures came from the chain head latches and were mended in the configuration and the SDC, then judged again
in a partial run (``--only crossings,constrained,sdc,exceptions``) on the same database:

* crossings: in the functional mode ``scan_in[32]`` and ``scan_in[33]`` were timed against ``clk`` while their head
  latches sit on the register port's clock, and chain 33 now ends on ``u_sync_port_reset.q``. The scan inputs of the
  top's chains now count from ``reg_clk`` in the functional SDC, and the existing crossing entry to ``scan_out``
  names the port reset synchronizer too. The partial run passes crossings (6 of 6), constrained (19 of 19), sdc (25 of 25) and exceptions (3 of 3).
* constrained: the same two inputs had setup timed and hold cut (``port_hold``), which the SDC change mends.

Open items, all in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - figure
     - path or cause
   * - setup, func SS
     - -39.1 ps, 48 endpoints
     - west bus stage to ``u_partition_0`` ``mnt_cmd_data``
   * - hold, func FF and TT
     - -34.6 ps (139 endpoints), -18.3 ps (10)
     - register port's core side (pair 0's leaf) to the control registers (pair 1's leaf)
   * - output hold, func FF
     - -0.1 ps, 2 result ports
     - ``u_partition_6`` to ``res_data[381]``
   * - output setup, shift SS
     - -11.0 ps
     - ``u_partition_5`` to ``scan_out[23]``
   * - hold, shift FF
     - -5.4 ps, 63 endpoints
     - ``req_data`` to ``u_partition_0``
   * - data slew, SS / TT / FF
     - 741 / 13 / 2 pins over 320 ps
     - upstream pair registers and the root's OR-combine
   * - clock pins over 60 ps, TT
     - 55 pins, worst 304.3 ps
     - leaves stretched by outlying sinks
   * - port skew of the request samplers
     - 52.8 ps at SS (at most 41.65)
     - ``gen_lookup_sample[4]`` early
   * - port buffers
     - ``clk``
     - the clock pin drives the four root multiplexers directly

The scan input hold misses of run 13 (-680.0 ps at SS) and the pulse-width miss are gone.

Figures
-------

* levels failed because the partition's sign-off report predates the change to ``rtl/maint_bus.sv``, which the
  partition's configuration counts among its inputs. The partition's whole sign-off then ran again on the same
  partition database (SIGNOFF OPEN, 28 checks pass, clocks open on the pending clock slew at TT), and a partial run
  of the top's levels check is then open, as listed.
* DRC ran on 400 of the die's 2,000 windows with 0 violations, 383,304 markers in the 16 rules that stock blocks
  break too, in 2,774 s.
* Power 305.6 mW full-rate and 100.0 mW with the shift workload (estimates, typical-only SRAM view), the
  partitions 292.0 mW of the first.
* IR drop 1.43% on VDD and 1.50% on VSS full-rate, 1.08% and 0.89% in shift (estimates), against the top's share of
  1.8%. The maps are ``runs/ir_cachalot_eir.png`` and ``runs/ir_cachalot_eir-shift.png``.
* Die 993.6 x 198.72 um (197,448 um2), utilization 77.6%, cell area 4,272.5 um2, 675,769 um of signal wire, M2 to
  M7.
* The bench's workload run gave ``bench_pipe_mpps`` 1191.1.

