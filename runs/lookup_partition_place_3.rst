Partition placement 3: scan enable, SLVT share and slew
=======================================================

Three runs on the same RTL (``PROFILE_DEPTH`` 64) and the 111.24 x 164.70 um outline settled how the flow treats
the scan enable and the Vt mix. The last one is the reference placement of the partition.

Scan enable at 833 ps
---------------------

The flow's SDC leaves ``scan_en`` free so that it gets a buffer tree. With a plain 400 ps input budget, the repair
after placement stopped on 2,131 endpoints, all SE pins::

    540* | ... |  -35.183 | ... |   2131 | u_maint_port/command\[7\]$_DFF_P_/SE

``scan_en`` changes only between shift and capture, both on the 4 ns scan clock, so the flow's SDC now gives its paths
four functional cycles for setup and keeps hold at the launch edge. The sign-off SDCs still hold it by case analysis.

Vt recovery left slew violations
--------------------------------

``repair_timing -recover_power`` after the setup repair resized 3,193 cells and met timing, but left SLVT at 27.1% and
5,050 slew violations, the worst on the scan enable tree (BUFx2 drivers with 65 loads)::

    u_maint_port/read_buffer[2][123]$_SDFFCE_PN0P_/SE  320.00  664.14 -344.14 (VIOLATED)

We dropped the power recovery. The SLVT cells with the most slack (at least 50 ps) now go to LVT until SLVT is 22% of
the cells, and ``repair_design`` runs again before the last setup pass::

    [INFO FLW-0921] SLVT: 6919 of 21423 cells, 2206 swapped to LVT
    [INFO RSZ-0098] No setup violations found

Reference placement
-------------------

=================================== ==================================================
item                                result
=================================== ==================================================
synthesis                           21,582 cells, 4,731 flops, 64 ICGx1, SLVT 37.6%
placed cells (without taps)         21,423, SLVT 22.0%, 296 tie cells on the scan inputs
utilization after placement         51%, 53.4% with the 12% allowance
setup WNS / TNS at SS               +44.9 ps / 0 ps (ideal clocks)
slew and capacitance violations     0 and 0
run time                            41 s synthesis, 1 min 4 s floorplan, 4 min 10 s
                                    placement, 6 min 28 s with the abstract (four threads)
=================================== ==================================================

The worst paths at SS are:

- L3 profile read, +44.9 ps. ``u_slot_select/l2_winner[4]`` (the registered winner of the slot and stash match)
  selects the 6-bit profile index (OA222, OR4), which decodes through an inverter of fanout 96 and a buffer of
  fanout 33 into the 64-to-1 multiplexer of the profile table and ends at ``l3_mtu[0]``.
- Maintenance profile read, +53.5 ps. ``u_maint_port/profile_read_index`` through the same 64-to-1 multiplexer into
  ``u_maint_port/read_buffer``.
- Reset, +59.6 ps. ``rst_n`` (400 ps budget) to the synchronous reset of ``u_maint_port/mnt_rsp_data``.

The SRAM address paths (request register, H3 hash, port choice) have more than 60 ps.
