# Cachalot-EIR

Cachalot-EIR is the egress VLAN and VNI translation resolver of a 12.8 Tb/s data-center switch. It serves eight
800 Gb/s egress pipes, one lookup per pipe per cycle at 1.2 GHz. Each pipe has its own lookup partition
(`lookup_partition`), a four-way cuckoo hash table in four 256x128 SRAMs with an 8-entry stash and a 64-entry MTU and
rewrite profile table, and answers every request at a fixed latency of four cycles. The partitions stand in one row
under a band of top logic (`cachalot_eir`) that holds the insertion engine, the maintenance bus, memory BIST and the
register port. The kit is ASAP7, with 32 SRAMs, full scan in 34 chains and staggered shift clocks.

![routed block: eight partitions under the band of top logic](runs/cachalot_eir.png)

The design is **not signed off**. The table gives each target against the latest measured figure, the run that
gave it and the commit of that run's flow. Figures that rest on the SRAM's typical-only view are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| lookup rate per pipe | at least 1190.48 Mpps | 1191.10 Mpps (`FIGURE pipe_mpps`) | testbench, workload run (8383acd) |
| lookup latency | at most 10 cycles | 4 cycles | testbench, every lookup checked |
| partition cells | about 22,000 (`PROFILE_DEPTH` 40 to 64) | 22,391 synthesized at depth 64, 25,853 placed and routed | partition ECO 1 (1ff44a5) |
| setup at SS, partition | no negative slack | +2.4 ps func, +953 ps shift (estimate) | partition ECO 1 (1ff44a5) |
| hold at SS and FF, partition | no negative slack | +7.8 ps func and +5.8 ps shift at FF | partition ECO 1 (1ff44a5) |
| partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, clock slew 64.8 ps at TT on one pin (at most 60) | partition ECO 1 (1ff44a5) |
| partition insertion delay | at most 230 ps of the 595 ps | 223 to 282 ps from the clock pin at SS | own checks 2, partition ECO 1 (1ff44a5) |
| functional insertion delay, whole block | at most 595 ps | partitions' latest register 524.1 ps at SS (pins 228 to 246 ps, 278 ps inside); band registers 479 to 619 ps at SS, over the limit at the end of one 190 um clock leaf | own checks 2, routed top run 13 (9fb6f50) |
| partition clock pins | within 25 ps at SS and FF | 17.8 ps at SS, 18.2 ps at FF (routed) | own checks 2, run 13 (9fb6f50) |
| shift clock offsets of the pairs | 1.0 ns +/- 0.15 ns | 1001.6, 966.3 and 1008.0 ps at SS (routed) | own checks 2, run 13 (9fb6f50) |
| setup at SS, top | no negative slack | -135.0 ps func (315 endpoints), shift scan_out[24] -89.0 ps | top sign-off 2, run 13 with the grid stage (21c77c7) |
| hold at SS and FF, top | no negative slack | func -11.7 ps at FF (8 endpoints); shift -531.1 ps at FF and -680.0 ps at SS on the scan inputs | top sign-off 2 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks and electrical fail (see `signoff/pending`); function, equivalence, crossings, gate-level runs, power, IR, routing and LVS pass | top sign-off 2 |
| partition utilization | 54% routed | 53.7% routed | partition routing 3 (1ff44a5) |
| SLVT share | at most 25% of cells | 21.9% (partition, routed) | partition routing 3 (1ff44a5) |
| hold buffers | under 10% of cell area | 5.5% (partition, routed) | partition routing 3 (1ff44a5) |
| static IR drop, partition | 0.6% at simulated power | 0.30% full-rate, 0.10% shift (estimate) | partition ECO 1 (1ff44a5) |
| static IR drop, top | 1.8% at simulated power | 1.50% VDD and 1.56% VSS full-rate, 0.49% and 0.48% shift (estimate) | top sign-off 2, after the grid stage |
| DRC, LVS, routing, partition | clean | 0 violations, LVS passes | partition ECO 1 (1ff44a5) |
| scan chains | 34, within 5% at each level | 1,191 and 3 x 1,190 (partition, 0.08%), 2,343 and 2,341 (top, 0.09%) | partition routing 3, top placement 11 |
| BIST on the final netlist | passes | passes in Verilator on the routed top's netlist with eight routed partition netlists (with and without an injected SRAM fault) | own checks 2, run 13 |
| line and branch coverage | at least 90% | 100% and 100% (partition), passes at the top | sign-off coverage check, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | top 90% and 85%, partition 96.7% and 95% | sign-off mutant check, in CI |

What is open is listed in `signoff/pending`, with its figure. The routed top (run 13 with its grid rebuilt above M7)
misses setup by 135.0 ps on the maintenance bus, hold in shift on the scan inputs, and the slew limits on about 700
data pins and 53 clock pins. The ECO stage that splits the long clock leaves and repairs slew and timing
(`make top-eco`) ran once and did not finish detailed routing (record "Top ECO 1"). Run records are in `runs/`, with
the table of runs in `runs/runs.rst`, and the IR maps of both workloads are `runs/ir_*.png`.

## RTL freeze

The RTL is frozen at the tag `rtl-freeze`. A later change to `rtl/` needs a reason from a report, a review or a
failing test. The outlines that the frozen RTL was routed in are the partition's 111.24 x 164.70 um (18,321 um2, 53.7%
utilization routed, record "Partition routing 3") and the block's 972.00 x 194.40 um (188,957 um2, 81% utilization
with the partitions after global routing, record "Top routing 1"), and they can join the specification's limits.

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
runs outside CI. CI calls `make ci` from `.ci/run`; a clean clone of commit 83c4aca ran it in 18 min 39 s on this
machine while the top's routing shared its cores.

`make signoff` rebuilds both levels from a clean checkout to GDS (each with its ECO stages), runs
`signoff run` on each level with the full-rate workload and its power and IR drop with the shift workload, then the
project's own checks (`make checks`: four-state reset simulation, cell mix, clock insertion and offsets, scan shift
of every chain, memory BIST on the whole final netlist, flat timing and the floorplan rules) and draws the IR maps.
It takes hours and runs outside CI. The hand-off views of each level (GDS, LEF, Liberty for each corner, netlist,
SPEF and the SDC of both modes) come from `make partition-abstract` and `make top-views` in `build/NAME/views`; the
top's were last written from run 13 with the grid stage (record "Top sign-off 2"). `signoff` does not trace scan
chains, simulate the whole netlist's BIST or time the levels flat, so those checks are the project's own.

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
