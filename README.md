# Cachalot-EIR

Cachalot-EIR is the egress VLAN and VNI translation resolver of a 12.8 Tb/s data-center switch. It serves eight
800 Gb/s egress pipes, one lookup per pipe per cycle at 1.2 GHz. Each pipe has its own lookup partition
(`lookup_partition`), a four-way cuckoo hash table in four 256x128 SRAMs with an 8-entry stash and a 64-entry MTU and
rewrite profile table, and answers every request at a fixed latency of four cycles. The partitions stand in one row
under a band of top logic (`cachalot_eir`) that holds the insertion engine, the maintenance bus, memory BIST and the
register port. The kit is ASAP7, with 32 SRAMs, full scan in 34 chains and staggered shift clocks.

![routed block: eight partitions under the band of top logic](runs/cachalot_eir.png)

The current design is **signed off**. `make signoff CORES=15` gave **SIGNOFF PASS** at both levels, the shift
workload's power and IR runs passing at both, and every own check passing (run 38 at commit 13972b2, record "Top
release 4"). That run went on in the build folder of a `make signoff` that started empty at commit 13329ce (run 36,
record "Top release 3") and stopped in the top's ECO. Every stage before the top's ECO cleaning stage is run 36's,
and their stamps show that their inputs are the same at commit 13972b2. The table gives run 38's figures, and the
hand-off folder is built from its databases.

The top's closure, in short (records "Top closure 4" to "Top closure 10" and "Top release 4"):

- The bus stage registers of pairs 0 and 3 are fenced beside their partitions, which removed the release run's setup
  miss at its cause.
- The partition's timing views carry the SDC's derates in their setup and hold values
  (`flow/common/derated_checks.tcl`). OpenSTA's `write_timing_model` sets the derates aside, so the earlier views
  read every check at a partition input 15 to 38 ps too kindly at SS.
- The ECO on the routed database balances the clocks first, then repairs in two rounds, the second on extracted
  wires, and ends with stages that swap threshold voltages only, so no wire changes, and a stage that takes out of
  the wires any V1 via left at a pin that an earlier stage moved away.
- Extraction runs in a session of its own that never writes the database, because OpenROAD's extraction encodes
  every wire again and drops the router's patch shapes.
- Far clock sinks of a tree net get one leaf buffer per group of at most 20 um. One buffer at the centre of two
  groups 50 um apart left five clock pins at 64.8 ps of slew at TT in run 28.
- The cleaning stage routes again, from the start, the nets of pins that the router found without an access point
  (DRT-1231), in a session of its own. Routing again in the session that stopped began from 19,599 violations.
- A clock trim on the cleaned database's extracted wires mends what the balance stage could not see, because it times
  its new buffers before they have wires: a faster clock multiplexer for the latest pair, slower drop buffers for
  early partition pins, and a shorter delay chain for a late sampler.

The table gives each target against the figure of run 38, or of the release run at commit 04c419d (record "Top
release 1") where it names that run. The partition's sign-off in runs 35 to 38 gave the same figures as in the
release run. Figures that rest on the SRAM's typical-only view are estimates.

| target | specification | measured | run |
|---|---|---|---|
| lookup rate per pipe | at least 1190.48 Mpps | 1191.10 Mpps (`FIGURE pipe_mpps`) | release run, sign-off bench at both levels |
| lookup latency | at most 10 cycles | 4 cycles | testbench, every lookup checked |
| partition cells | about 22,000 (`PROFILE_DEPTH` 40 to 64) | 22,391 synthesized at depth 64, 25,855 placed and routed | release run |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks pass, 5 not applicable | release run, runs 35 to 38 |
| setup, partition | no negative slack | +2.6 ps func at SS, +953 ps shift at SS | release run |
| hold, partition | no negative slack | +7.4 ps func and +5.4 ps shift at FF | release run |
| partition clock | slew at most 60 ps, port skew at most 41.65 ps | 40.9 ps at TT, 30.0 ps at SS | release run |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks pass, 4 not applicable | run 38 |
| setup at SS, top | no negative slack | +9.7 ps func (`u_maint_bus/gen_credit[1].count[2]` to `mnt_cmd_data[353]`), shift met | run 38 |
| hold at SS, TT and FF, top | no negative slack | func +27.2, +16.3 and +6.3 ps; shift +25.2, +14.3 and +3.9 ps | run 38 |
| clock slew at TT, top | at most 60 ps | 42.1 ps (`u_maint_bus/gen_pair[2].drop[1]`), 0 of 4,732 clock pins over | run 38 |
| port skew at the request samplers | at most 41.65 ps | 23.9 ps at SS, 21.2 ps at TT, 25.3 ps at FF | run 38 |
| data slew, top | at most 320 ps | met at every corner (worst 303.0 ps at SS) | run 38 |
| functional insertion delay, whole block | at most 595 ps at each corner | band registers 473.8 to 593.8 ps at SS; latest partition register 546.0 ps at SS | run 38, own clock check and flat timing |
| partition insertion delay | at most 290 ps | 223.0 to 281.1 ps at SS, 141.7 to 179.4 ps at FF | release run, own clock check |
| partition clock pins | within 25 ps at SS and FF | 13.4 ps at SS (252.5 to 265.9 ps), 9.2 ps at FF | run 38, own clock check |
| shift clock offsets of the pairs | 1.0 ns +/- 0.15 ns | 995.5, 1011.6 and 1006.2 ps at SS; 1003.5, 1012.5 and 994.1 ps at FF | run 38, own clock check |
| flat timing of the hierarchy | no negative slack between registers | func setup +8.5 ps at SS, func hold +5.0 ps at FF; shift hold +3.0 ps at FF, shift setup met; port paths as a note (shift hold +2.2 ps at FF) | run 38, own flat timing |
| top cells and area | | 30,674 cells, 4,709.7 um2 of cells, 77.8% of the core with the partitions | run 38 |
| SLVT share | at most 25% of cells | 21.9% (partition), 21.4% (top) | run 38, own cell check |
| hold buffers | under 10% of cell area | 5.58% (partition), 5.19% (top) | run 38, own cell check |
| static IR drop, top | 1.8% at simulated power | full-rate 1.42% VDD and 1.50% VSS, shift 0.44% and 0.47% (estimate) | run 38 |
| static IR drop, whole block | 3% at 1.25 times each workload's power | full-rate 2.14% VDD and 2.25% VSS, shift 0.68% and 0.68% (estimate, see *Cachalot-EIR integration notes*, section Power) | run 38, both levels |
| power | | 303.9 mW full-rate and 100.8 mW shift at TT (estimate) | run 38 |
| DRC, LVS, routing, top | clean | 0 DRC markers beyond a stock block's, 0 router markers, 0 open nets, 0 wires missing from the GDS | run 38 |
| scan chains | 34, within 5% at each level | 1,191 and 3 x 1,190 (partition, 0.08%), 2,358 and 2,356 (top, 0.08%) with 8 lockup latches and a head latch each; every chain of the final netlists shifts through in the own scan check | release run; run 31's placement; run 38 |
| BIST on the final netlist | passes | passes on the top's netlist with eight routed partition netlists, with and without an injected SRAM fault | release run, own BIST check |
| four-state reset | no unknown control output | none at either level | release run, own reset check |
| floorplan rules | channels at most 12 um and the other rules | 60 rules pass at the top, channels 11.93 um | release run, own floorplan check |
| partition utilization | 54% routed | 53.7% routed | release run |
| outline | partition at most 18,330 um2, block at most 200,000 um2 | 111.24 x 164.70 um (18,321 um2), 993.6 x 198.72 um (197,448 um2) | release run |
| static IR drop, partition | 0.6% at simulated power | full-rate 0.29% VDD and 0.30% VSS, shift 0.10% and 0.07% (estimate) | release run and run 35 |
| DRC, LVS, routing, partition | clean | 0 violations on 41 of 204 windows, LVS and routing pass | release run |
| line and branch coverage | at least 90% | 100% and 100% (partition), 99.2% and 98.2% (top) | run 38, sign-off coverage check |
| mutants caught | 85% of 30, 70% of 20 in control | partition 96.7% and 95%, top 93.3% and 90% | run 38, sign-off mutant check |

The project keeps its open items in `signoff/pending`, one row each, and the file is removed while the list is
empty. It is empty now, so there is no such file.

Margins are thin in three places. The latest band register, `u_maint_bus/gen_credit[3].tail[1]`, is clocked 593.8
ps after the pin at SS, 1.2 ps inside the 595 ps insertion limit. The clock trim speeds only the clock path of the
register that was latest before it, and does not look again. Shift hold at FF is +3.9 ps in sign-off, on the port
path from `req_data[381]` to `u_partition_6/req_data[33]`, and +2.2 ps on port paths in flat timing. Functional
setup at SS is +9.7 ps, on `u_maint_bus/gen_credit[1].count[2]` to `mnt_cmd_data[353]`.

Four mutants survive in the top's draw. Holding BIST's `running` in its last state (mutant 3 in the draw of the current RTL, 2 in run 29's) is equivalent at the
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

Release 1.0 is commit 9388de0 on main, with the flow, constraints and RTL of commit 04c419d. It signed off the
partition only, and the top's misses of that run are in record "Top release 1". The current RTL differs from the
release in two changes made after the RTL freeze at commit f8a0993, each for a failing case: registered load enables for the issuer's holding registers (commit 663ddc9, record "Top closure 1")
and the register bridge across a core reset with the `ENG_CMD` refusal (commit 312bdf2, record "Top register bridge
1"). A clone of main carries no tags, so commits are named by hash.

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
(`make top-check`) needs a placed top, so it runs outside CI. CI calls `make ci` from `.ci/run`; a clean clone of commit 8cf91a9 ran it in 13 min 11 s on this machine, with an
empty HOME, on an otherwise idle machine.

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
