# Cachalot-EIR

Cachalot-EIR is the egress VLAN and VNI translation resolver of a 12.8 Tb/s data-center switch. It serves eight
800 Gb/s egress pipes, one lookup per pipe per cycle at 1.2 GHz. Each pipe has its own lookup partition
(`lookup_partition`), a four-way cuckoo hash table in four 256x128 SRAMs with an 8-entry stash and a 64-entry MTU and
rewrite profile table, and answers every request at a fixed latency of four cycles. The partitions stand in one row
under a band of top logic (`cachalot_eir`) that holds the insertion engine, the maintenance bus, memory BIST and the
register port. The kit is ASAP7, with 32 SRAMs, full scan in 34 chains and staggered shift clocks.

![routed block: eight partitions under the band of top logic](runs/cachalot_eir.png)

The design is **not signed off**. The partition passes its sign-off (SIGNOFF PASS, again in run 28). The top's
last whole sign-off is run 28's (record "Top closure 9"), SIGNOFF FAIL with 28 checks passing. One target is
missed: 5 clock pins break the clock slew limit at TT, with up to 64.8 ps against 60 ps. They are all on one leaf
buffer that the ECO's balance stage adds. The electrical check failed only because its pending row had nothing left
under it, and that row is removed. The figures:

- Setup and hold pass at every corner in both modes: +8.4 ps of setup at SS, +5.8 ps of func hold and +2.8 ps of
  shift hold at FF.
- Data slew passes at every corner.
- Routing, DRC and LVS are clean.
- Every own check passes, flat timing included.

Runs 27 and 28 found and fixed the causes of run 26's misses:

- Router and DRC markers: OpenROAD's extraction encodes every wire again and drops the router's patch shapes, and
  the threshold-voltage stage wrote its database after an extraction in the same session. Extraction now runs in
  a session of its own that never writes the database.
- Load-pin slews: the repair's second round now estimates from placement and repairs slew on the extracted wires.
- Last routing markers: a cleaning stage moves the cells at the repair's last markers and routes their nets again.
- Flat timing: the threshold-voltage stage keeps 30 ps more setup margin on paths into partition pins. The
  partition's views time each pin at an ideal slew, which read one such path 29 ps too kindly.

Runs 25 and 26 closed setup and hold with two stages after the ECO's routing that swap threshold voltages only, so
no wire changes (record "Top closure 8"). The first makes every cell on a failing setup path SL, then makes the
registers at the last misses SL and slows their clock leaves, and swaps slow data drivers to SL. The second slows
cells on short shift paths where functional setup has room. Every ECO session now reads the extracted wires before
the constraints, whose port budgets refer to a register chosen by its clock arrival.

Run 24 is the first top signed off with partition views whose setup and hold values carry the SDC's derates (record
"Top closure 6"). OpenSTA's `write_timing_model` sets the derates aside while it builds a view, and the level above
derates a view's delay arcs only, so the earlier views read every check at a partition input 15 to 38 ps too kindly
at SS. `flow/common/derated_checks.tcl` times those values again with the derates, and a bad case in CI shows it
stopping on a wrong value. Run 20's figures rest on the old views, and on its layout the derated views read -13.7 ps
of setup and -15.0 ps of shift hold. With the new views the reset path into `u_partition_3`, which flat timing
found 17.9 ps short in run 20, passes with 17.5 ps.

Run 23 rebuilt the top from synthesis with those views, and run 24 ran its ECO and sign-off from the same build
folder. The ECO's first round made 308 nets without a wire again and routed them, and its second round repaired
slew and timing once more on the extracted wires (record "Top closure 7").

The table gives each target against the figure of run 28, one `make signoff CORES=15` at commit a523916 on the
ECO results of a trial of the same stages (record "Top closure 9"), or of the release run at commit 04c419d (record "Top release 1") where
it names that run. The partition's stages were current in runs 23 to 28, so its figures are the release run's, and
its sign-off passed again in run 28. Figures that rest on the SRAM's typical-only view are estimates.

| target | specification | measured | run |
|---|---|---|---|
| lookup rate per pipe | at least 1190.48 Mpps | 1191.10 Mpps (`FIGURE pipe_mpps`) | release run, sign-off bench at both levels |
| lookup latency | at most 10 cycles | 4 cycles | testbench, every lookup checked |
| partition cells | about 22,000 (`PROFILE_DEPTH` 40 to 64) | 22,391 synthesized at depth 64, 25,855 placed and routed | release run |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks pass, 5 not applicable | release run |
| setup, partition | no negative slack | +2.6 ps func at SS, +953 ps shift at SS | release run |
| hold, partition | no negative slack | +7.4 ps func and +5.4 ps shift at FF | release run |
| partition clock | slew at most 60 ps, port skew at most 41.65 ps | 40.9 ps at TT, 30.0 ps at SS | release run |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 checks pass, failed: electrical (only on its stale pending row, now removed); open: clocks (clock slew) | run 28 |
| setup at SS, top | no negative slack | +8.4 ps func (`gen_credit[0].count[0]` to `mnt_cmd_data[297]`), shift met | run 28 |
| hold at SS, TT and FF, top | no negative slack | func +27.8, +15.8 and +5.8 ps; shift +25.8, +13.8 and +2.8 ps | run 28 |
| clock slew at TT, top | at most 60 ps | 64.8 ps on 5 of 4,723 clock pins, all on one leaf buffer of the ECO (`u_maint_bus/hold_cmd[608]`) | run 28 |
| port skew at the request samplers | at most 41.65 ps | 15.1 ps at SS, 15.0 ps at TT, 23.5 ps at FF | run 28 |
| data slew, top | at most 320 ps | met at every corner (worst 304.0 ps at SS) | run 28 |
| functional insertion delay, whole block | at most 595 ps at each corner | band registers 484.9 to 585.3 ps at SS; latest partition register 541.1 ps at SS | run 28, own clock check |
| partition insertion delay | at most 290 ps | 223.0 to 281.1 ps at SS, 141.7 to 179.4 ps at FF | release run, own clock check |
| partition clock pins | within 25 ps at SS and FF | 19.1 ps at SS (245.1 to 264.2 ps), 8.4 ps at FF | run 28, own clock check |
| shift clock offsets of the pairs | 1.0 ns +/- 0.15 ns | 1000.9, 989.0 and 1027.4 ps at SS; 1005.6, 988.8 and 1015.3 ps at FF | run 24, own clock check |
| flat timing of the hierarchy | no negative slack between registers | func setup +8.4 ps at SS, func hold +5.8 ps at FF; shift hold +2.8 ps at FF, shift setup met; port paths as a note (shift hold -2.9 ps at FF against a partition's reference register) | run 28, own flat timing |
| top cells and area | | 30,558 cells, 4,685.6 um2 of cells, 77.8% of the core with the partitions | run 28 |
| SLVT share | at most 25% of cells | 21.9% (partition), 20.5% (top) | run 28, own cell check |
| hold buffers | under 10% of cell area | 5.58% (partition), 4.47% (top) | run 28, own cell check |
| static IR drop, top | 1.8% at simulated power | full-rate 1.43% VDD and 1.51% VSS (estimate) | run 28 |
| static IR drop, whole block | 3% at 1.25 times each workload's power | full-rate 2.15% VDD and 2.26% VSS, shift 1.09% and 0.97% (estimate, see *Cachalot-EIR integration notes*, section Power) | release run, both levels |
| power | | 306.1 mW full-rate at TT (estimate) | run 28 |
| DRC, LVS, routing, top | clean | 0 DRC markers beyond a stock block's, 0 router markers, 0 open nets, 0 wires missing from the GDS | run 28 |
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

What is open is listed in `signoff/pending`, with its figure of run 28 and the attempts recorded against it.
At the top, only the clock slew is open: 64.8 ps at TT on 5 pins of `eco_leaf_split_0_net10506`. The ECO's
balance stage gives far clock sinks a BUFx4f of their own at their centre. With its threshold lowered to 55 ps at
SS, it put 17 sinks spread over 58 um on one such buffer. A stronger buffer, or clusters of at most 30 um, needs
the 1.5-hour repair stage to run again.

The cause of the release run's misses was found in run 19 (record "Top closure 4"): the bus stage registers of pairs
0 and 3 drive their partitions through an inverter, and the fencing script, which did not look past it, left them in
the band's centre.

Four mutants survive in the top's draw. Holding BIST's `running` in its last state (mutant 2) is equivalent at the
ports, which a k-induction proof of `bist_controller` alone showed. Mutant 20 sets data bit 43 of a command that
moves from entry 3 to entry 2 of partition 0's maintenance queue (the netlist that the mutant check writes forces
the bit on that move only). An instrumented scratch build of the bench found that only the insertion engine's clear
writes reach entry 3 there, with all-zero data: the engine writes a bucket only after its own read has returned, at
most one read is outstanding on the bus, and BIST never fills the queue. The forced bit is then bit 13 of the key of
a slot whose type stays empty, which no lookup, insertion or BIST read shows at the ports. Three stress variants of
the bench (profile commands mixed into full-rate insertions, profile traffic during the BIST march, other core
periods) reached no deeper entry with other data. This rests on the bench's reach and on reading the RTL, and no
proof of it was run. Mutant 97 moves BIST's `done` a cycle earlier, which the interface allows. Mutant 108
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
partition flow through global placement with its floorplan and scan check (and that check failing on a bad
database), the timing views of the placed partition with their derated setup and hold values (and the check behind
them stopping on a view with one value raised by 1 ps), and `signoff run --early` on the placed partition and on the
synthesized top. The top is synthesized there against views of the placed partition, and its own floorplan check
(`make top-check`) needs a placed top, so it runs outside CI. CI calls `make ci` from `.ci/run`; a clean clone of
commit af3779b ran it in 15 min 36 s on this machine, with an empty HOME, while no other run used the cores.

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
