Own checks 2: the routed top of run 13
======================================

``make checks`` ran on the routed partition (record "Partition ECO 1") and, for the first time, on the routed top
(run 13, record "Top routing 2"). Flat timing read the layout netlist and the SPEF of each corner that the whole
sign-off of the top had extracted (record "Top sign-off 1"), and each partition's ``final.spef``.

The first clock check stopped on its inputs: ``lookup_partition_slow.lib is older than final.odb``. A later ``make``
had copied the partition's ECO result to ``build/lookup_partition/final.odb`` again after the views were written.
The copy was byte for byte the database the views came from (``cmp`` with the ECO's ``6_final.odb``, written 26 min
before the views), so the views' dates were brought forward and ``make check-clocks`` ran again.

Results
-------

::

    PASS check-xstate (101 s): 2 verdicts passed, 0 failed
    PASS check-cells (4 s): 5 verdicts passed, 0 failed
    FAIL check-clocks: insertion inside the partition 223.0 to 282.0 ps at SS (at most 230); band registers 479.2 to 619.2 ps at SS (at most 595)
    PASS check-scan (253 s): 2 verdicts passed, 0 failed
    PASS check-bist (437 s): 3 verdicts passed, 0 failed
    FAIL flat-timing (1233 s): 4 verdicts passed, 6 failed, first: FAIL setup: WNS -135.8 ps, TNS -20140.4 ps
    PASS check-floorplan (10 s): 59 verdicts passed, 0 failed

===================================== ======================================= ==================================
item                                  run 13, SS                              run 13, FF
===================================== ======================================= ==================================
partition clock pins                  228.4 to 246.2 ps, spread 17.8 ps       168.7 to 186.9 ps, spread 18.2 ps
latest partition register (view)      524.1 ps                                364.6 ps
latest band register                  619.2 ps (``mnt_cmd_data[34]``)         458.5 ps
shift pair offsets                    1001.6, 966.3, 1008.0 ps                1000.3, 972.0, 1006.6 ps
flat setup, func / shift              -135.8 ps / +51.0 ps                    +62.2 ps / +346.8 ps
flat hold, func / shift               -1.5 ps / -680.7 ps                     -30.9 ps / -531.7 ps
===================================== ======================================= ==================================

The top's cells: 25,808, SLVT 20.2%, hold buffers 1.49% of cell area. Floorplan: outline 972.0 x 194.4 um (5.00:1),
channels between partitions 7.99 to 8.04 um, partition utilization 53.7%.

Worst paths across the boundary, flat, func at SS::

    PATH setup top to partition: slack -103.2 ps from u_maint_bus/mnt_cmd_data[34]$_DFF_P_/CLK to u_partition_0/u_maint_port/command[102]$_DFF_P_/D
    PATH setup top to partition: slack -86.7 ps from u_maint_bus/mnt_cmd_stash_data[40]$_DFF_P_/CLK to u_partition_0/u_maint_port/command[40]$_DFF_P_/D
    PATH setup partition to top: slack 164.1 ps from u_partition_6/u_result_stage/result[19]$_DFF_P_/CLK to res_data[355]
    PATH hold partition to top: slack 50.6 ps from u_partition_3/u_maint_port/mnt_rsp_hit$_SDFF_PN0_/CLK to u_maint_bus/gen_pair[1].hit[1]$_SDFF_PN0_/D

and in shift at FF, where the scan inputs miss hold into every partition::

    PATH hold top to partition: slack -299.4 ps from scan_in[0] to u_partition_0/u_maint_port/command[159]$_DFF_P_/SI
    PATH hold top to partition: slack -139.5 ps from scan_in[8] to u_partition_2/u_maint_port/command[159]$_DFF_P_/SI

The latest band register is the one that the long clock leaves of record "Top sign-off 1" delay, and the worst
top-to-partition setup path starts there. Flat hold at FF in func is 18.6 ps worse than the top's sign-off, which
reads the partition's view (-12.3 ps).
