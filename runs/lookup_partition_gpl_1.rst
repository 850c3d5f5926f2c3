Partition global placement for CI: unconnected supplies
=======================================================

``make partition-gpl`` runs synthesis, floorplan and global placement of the partition and then reads the placed
database in one session for each SDC (functional, shift and the flow's own). It fails on a warning or error while
the SDC is read (a name that matches nothing), on any finding of ``check_setup`` in the functional and flow modes,
on a macro that is not R0 or MY, not fixed, off the manufacturing grid, outside the core or overlapping another, and
on a supply pin without a net or a power grid that ``check_power_grid`` rejects.

First run
---------

The check failed on 3,144 supply pins::

    FAIL supply pin u_profile_table/place3163/VDD unconnected
    FAIL supply pin u_profile_table/place3163/VSS unconnected

The timing-driven global placement buffers high-fanout and long nets (1,204 buffers in 266 nets here), and the stock
flow connects supplies again only in its final report. Every buffer added after the power grid therefore had floating
VDD and VSS pins in the placed database.

Fix and second run
------------------

``global_connect`` now runs after global placement and again at the end of detailed placement, applying the
connection rules that the power grid stored. The second run passed all three sessions::

    partition placement check: passed

Synthesis took 36 s, the floorplan steps 1 min 27 s and global placement (with the skip-IO pass and pin placement)
2 min 56 s, about 6 min 20 s in all with four threads. Reading an SDC with ``get_ports no_such_port`` added and the
output delays of ``mnt_rsp_*`` removed made the check fail as intended::

    FAIL bad_func.sdc: [WARNING STA-0366] port 'no_such_port' not found.
    FAIL check_setup: Warning: There are 135 unconstrained endpoints.
