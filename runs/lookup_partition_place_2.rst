Partition placement 2: outline set from the first placement
===========================================================

We set the outline to 111.24 x 164.70 um from the first placement, kept the pin channels at 14 um and gave the
remaining width (12.2 um) to a column between the backs of ways 1 and 2. Setup repair at placement is now followed by
a Vt recovery, and the scan inputs are tied low 16 flops to a tie cell. The RTL had changed in the stash and the
maintenance port since the first run. ``make partition-place`` ran synthesis, floorplan and placement in 11 min 53 s.

Figures
-------

=================================== =========================================
item                                result
=================================== =========================================
placed cells                        22,340 without taps (SLVT 25.3%)
scan flops, tie cells               4,688, 293
utilization after placement         51%, 53.7% with the 12% allowance
setup WNS / TNS at SS               -3.9 ps / -24.1 ps
detailed placement with repairs     5 min (Vt recovery about 3 min of it)
=================================== =========================================

Tool lines::

    [INFO FLW-0913] SRAM row at y 40.368 um, pin channels 14.0 um, middle gap 12.20 um
    [INFO FLW-0902] Scan flops: 4688 swapped, 293 tie cells
    [INFO RSZ-0141] Resized 2403 instances.
    Design area 9116 um^2 51% utilization.
    wns max -3.93
    tns max -24.08

Diagnosis
---------

- The utilization is on target: the check projects 53.7% for the routed partition.
- The BIST fail bits are no longer among the worst paths. The remaining misses, all under 4 ps, end at the L1 stash
  match register and at stash entries written by the maintenance port.
- The Vt recovery swapped 2,403 cells to a slower flavour and brought SLVT from 29% to 25.3%, still just above the
  quarter.
- Legalizing after the repair cost a few picoseconds, so a second setup pass follows it now.
