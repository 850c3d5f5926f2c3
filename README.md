# Cachalot-EIR

Cachalot-EIR is the egress VLAN and VNI translation resolver of a 12.8 Tb/s data-center switch. It serves eight
800 Gb/s egress pipes, one lookup per pipe per cycle at 1.2 GHz. Each pipe has its own lookup partition
(`lookup_partition`), a four-way cuckoo hash table in four 256x128 SRAMs with an 8-entry stash and a 64-entry MTU and
rewrite profile table, and answers every request at a fixed latency of four cycles. The partitions stand in one row
under a band of top logic (`cachalot_eir`) that holds the insertion engine, the maintenance bus, memory BIST and the
register port. The kit is ASAP7, with 32 SRAMs, full scan in 34 chains and staggered shift clocks.

![routed block: eight partitions under the band of top logic](runs/cachalot_eir.png)

The design is **not signed off**. The partition passes its sign-off (SIGNOFF PASS). The top's sign-off in the
release run ended SIGNOFF FAIL with 25 checks passing. Setup at SS misses by 11.3 ps and hold in shift at FF by
6.3 ps, and clock port skew, clock slew and data slew are open. Its three failing checks (crossings, slack and record)
failed on the project's own lists rather than on the layout: three pending rows of run 15 had nothing left to fail
under them, one crossing entry named a register on which no chain ends now, and `runs/signoff.csv` held run 15's
figures. With those mended after the run, a partial sign-off of the same database passes crossings and leaves slack,
clocks and electrical open, with every failing item listed in `signoff/pending`. The project's own clock check and
flat timing also fail (insertion delay, partition clock pins, flat setup and shift hold).

The table gives each target against the figure of the release run, one `make signoff` from an empty build folder at
commit 04c419d (record "Top release 1"), unless another run is named. Figures that rest on the SRAM's
typical-only view are estimates.

| target | specification | measured | run |
|---|---|---|---|
| lookup rate per pipe | at least 1190.48 Mpps | 1191.10 Mpps (`FIGURE pipe_mpps`) | release run, sign-off bench at both levels |
| lookup latency | at most 10 cycles | 4 cycles | testbench, every lookup checked |
| partition cells | about 22,000 (`PROFILE_DEPTH` 40 to 64) | 22,391 synthesized at depth 64, 25,855 placed and routed | release run |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks pass, 5 not applicable | release run |
| setup, partition | no negative slack | +2.6 ps func at SS, +953 ps shift at SS | release run |
| hold, partition | no negative slack | +7.4 ps func and +5.4 ps shift at FF | release run |
| partition clock | slew at most 60 ps, port skew at most 41.65 ps | 40.9 ps at TT, 30.0 ps at SS | release run |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks pass, failed: crossings, slack, record; open: clocks, electrical | release run |
| setup at SS, top | no negative slack | -11.3 ps func (14 endpoints, TNS -55.3 ps, pair 0's bus stage to `u_partition_0`), shift met | release run |
| hold at SS, TT and FF, top | no negative slack | func +34.6, +21.4 and +9.6 ps; shift +25.5 and +13.3 ps at SS and TT, -6.3 ps at FF (2 endpoints, `scan_in[7]`) | release run |
| clock slew at TT, top | at most 60 ps | 137.9 ps on 4 of 4,723 clock pins (`scan_lockup_32_3`) | release run |
| port skew at the request samplers | at most 41.65 ps | 75.7 ps at SS, 64.6 ps at TT, 59.8 ps at FF (`gen_lookup_sample[6]` early) | release run |
| data slew, top | at most 320 ps | 25 pins over at SS, 6 at TT, 2 at FF (worst 399.6 ps, a far leaf part's input) | release run |
| functional insertion delay, whole block | at most 595 ps at each corner | band registers 459.4 to 625.9 ps at SS (over) and 301.1 to 462.4 ps at FF; latest partition register 521.8 ps at SS and 353.3 ps at FF | release run, own clock check |
| partition insertion delay | at most 290 ps | 223.0 to 281.1 ps at SS, 141.7 to 179.4 ps at FF | release run, own clock check |
| partition clock pins | within 25 ps at SS and FF | 32.3 ps at SS (212.5 to 244.8 ps), 28.6 ps at FF | release run, own clock check |
| shift clock offsets of the pairs | 1.0 ns +/- 0.15 ns | 1028.9, 961.7 and 990.6 ps at SS; 1024.4, 968.1 and 991.1 ps at FF | release run, own clock check |
| flat timing of the hierarchy | no negative slack | func setup -136.4 ps at SS (`u_maint_bus/mnt_cmd_data[291]` into `u_partition_2`), func hold +0.9 ps at FF; shift hold -9.9 ps at FF, shift setup met | release run, own flat timing |
| top cells and area | | 31,124 cells, 4,705.0 um2 of cells, 77.8% of the core with the partitions | release run |
| SLVT share | at most 25% of cells | 21.9% (partition), 19.4% (top) | release run, own cell check |
| hold buffers | under 10% of cell area | 5.58% (partition), 4.18% (top) | release run, own cell check |
| static IR drop, top | 1.8% at simulated power | full-rate 1.43% VDD and 1.50% VSS, shift 0.77% and 0.71% (estimate) | release run |
| static IR drop, whole block | 3% at 1.25 times each workload's power | full-rate 2.15% VDD and 2.26% VSS, shift 1.09% and 0.97% (estimate, see *Cachalot-EIR integration notes*, section Power) | release run, both levels |
| power | | 306.0 mW full-rate, 100.4 mW shift, at TT (estimate) | release run |
| DRC, LVS, routing, top | clean | 0 violations on 400 of 2,000 windows, LVS and routing pass | release run |
| scan chains | 34, within 5% at each level | 1,191 and 3 x 1,190 (partition, 0.08%), 2,353 and 2,352 (top, 0.04%) with 8 lockup latches and a head latch each; every chain shifts through in the own scan check | release run |
| BIST on the final netlist | passes | passes on the top's netlist with eight routed partition netlists, with and without an injected SRAM fault | release run, own BIST check |
| four-state reset | no unknown control output | none at either level | release run, own reset check |
| floorplan rules | channels at most 12 um and the other rules | 60 rules pass at the top, channels 11.93 um | release run, own floorplan check |
| partition utilization | 54% routed | 53.7% routed | release run |
| outline | partition at most 18,330 um2, block at most 200,000 um2 | 111.24 x 164.70 um (18,321 um2), 993.6 x 198.72 um (197,448 um2) | release run |
| static IR drop, partition | 0.6% at simulated power | full-rate 0.29% VDD and 0.30% VSS, shift 0.10% and 0.07% (estimate) | release run |
| DRC, LVS, routing, partition | clean | 0 violations on 41 of 204 windows, LVS and routing pass | release run |
| line and branch coverage | at least 90% | 100% and 100% (partition), 99.2% and 98.4% (top) | release run, sign-off coverage check |
| mutants caught | 85% of 30, 70% of 20 in control | partition 96.7% and 95%, top 93.3% and 90% | release run, sign-off mutant check |

What is open is listed in `signoff/pending`, each with its figure and the attempts recorded against it. At the top:

- Setup at SS (-11.3 ps) and the whole block's insertion delay (625.9 ps at SS against 595 ps) come from one place.
  Pair 0's maintenance bus stage sits near the clock root, about 400 um from the partitions it feeds, on a far part
  of a cut clock leaf that is clocked about 90 ps late. The input of that part's leaf buffer also has the worst data
  slew (399.6 ps). Moving the far parts onto branches of their own gained 16 ps at global routing and was not routed
  (record "Top closure 3"). The stage needs a place midway between the issuer and pair 0.
- Flat timing misses setup by 136.4 ps at SS on the bus paths into `u_partition_2`, where the partition's timing
  view reads the long, slow input nets more kindly than the flat netlist does, and shift hold by 9.9 ps at FF on
  scan inputs. Sign-off reads those paths at -11.3 ps and -6.3 ps.
- Hold in shift at FF (-6.3 ps on 2 scan inputs): the ECO's functional repair and rerouting undid 9 ps of the shift
  repair that ran before it.
- The request samplers' port skew (75.7 ps at SS): their delay branches were matched on estimated wires and came
  apart in routing.
- Clock slew at TT on 4 clock pins (137.9 ps at a lockup latch), data slew on 25 pins, and no buffer on the `clk`
  port.
- The partition clock pins are 32.3 ps apart at SS (25 ps allowed), since pair 1's tap net runs partly on M5.

Four mutants survive in the top's draw. Holding BIST's `running` in its last state (mutant 2) is equivalent at the
ports, which a k-induction proof of `bist_controller` alone showed. Mutant 20 sticks one payload bit of the
commands that move forward in a partition's maintenance queue, which the bench does not observe at the ports. It
was not proven harmless. Mutant 97 moves BIST's `done` a cycle earlier, which the interface allows. Mutant 108
inverts `stash_free_valid` in the logic of the insertion engine's `homeless` register, and the value it spoils is
never read: every walk starts with a read of its own stash entry, which loads `homeless` again before any bucket is
read. That rests on reading the engine's states, since a formal run on mutant 108 did not finish.
Run records are in `runs/`, with the table of runs in `runs/runs.rst`, and the IR maps of both
workloads are `runs/ir_*.png`.

## Release 1.0

Release 1.0 is commit 9388de0 on main. Its flow, constraints and RTL are those of commit 04c419d, at which
`make signoff` ran once from an empty build folder, from 00:58 to 05:27 on 15 cores (4 h 29 min, with four cores
lent to other runs for most of it). Later commits up to the release change documents, run records, the pending list,
the recorded figures and one crossing entry of the top's sign-off configuration, and nothing that the flow reads.

- Signed off: the partition (`signoff run signoff/lookup_partition.toml`, SIGNOFF PASS with the full-rate
  workload, and its power and IR drop with the shift workload).
- Not signed off: the top. Its misses are listed above and in `signoff/pending`.
- Hand-off: `make handoff` writes the views of both levels into `build/handoff` (see *Cachalot-EIR integration
  notes*, section Hand-off views). On the release run's databases it built and checked all 26 views and the
  manifest, and `make flat-timing CHECKS_FROM_HANDOFF=1` timed the block flat from them with the results of the
  table (record "Top release 1").
- Rebuild: `make signoff` from a clean checkout (about 4.5 hours on 15 cores), then `make handoff`.

The RTL was frozen at commit f8a0993. One change followed, with a report as its reason: commit 663ddc9 gives the
issuer's holding registers registered load enables, one copy per 32-bit slice, because run 13 missed setup by 135 ps
on the single enable that spanned the band (record "Top closure 1"). The bench, coverage and mutants passed after it.
A clone of main carries no tags, so both commits are named by hash.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/NAME.toml` at both levels signs the design off. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, and `rumur` for
the protocol models (`make model`, outside CI).

## Test command

    make ci

This runs the sign-off checks of the function at both levels (lock, design, bench, coverage and mutants), the
partition flow through global placement with its floorplan and scan check (and that check failing on a
bad database), and `signoff run --early` on the placed partition and on the synthesized top. The top is synthesized
there against views of the placed partition, and its own floorplan check (`make top-check`) needs a placed top, so it
runs outside CI. CI calls `make ci` from `.ci/run`; a clean clone of commit 04c419d ran it in 16 min 54 s on six cores of this
machine while the release run used the others.

`make signoff` rebuilds both levels from a clean checkout to GDS (each with its ECO stages), runs
`signoff run` on each level with the full-rate workload and its power and IR drop with the shift workload, then the
project's own checks (`make checks`: four-state reset simulation, cell mix, clock insertion and offsets, scan shift
of every chain, memory BIST on the whole final netlist, flat timing and the floorplan rules) and draws the IR maps.
It takes hours and runs outside CI. `make handoff` collects the hand-off views of both levels in `build/handoff`
(GDS with the partitions merged, LEF, Liberty for each corner, netlists with and without supplies, SPEF, the SDC of
both modes and the IR maps) and checks the folder; `make flat-timing CHECKS_FROM_HANDOFF=1` times the block flat from
it. `signoff` does not trace scan chains, simulate the whole netlist's BIST or time the levels flat, so those checks
are the project's own.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `eir_pkg.sv` holds formats, opcodes and the hash |
| `tb/` | top-level testbench, transaction-level reference model, SRAM model |
| `model/` | Murphi models of the maintenance protocol (`make model`) |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | make fragments and Tcl of each level on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks (floorplan, cells, clocks, reset unknowns, scan shift, whole-netlist BIST, flat timing), the IR sources at the bumps, the IR maps and the layout picture |
| `signoff/` | sign-off configuration of each level and the specification's locked limits |
| `doc/` | specification, interface, design review, protocol model check, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's own checks must reject |

`build/` holds every result and is not committed. Each flow stage reruns when the content of its inputs changes.
