# Cachalot-EIR

Cachalot-EIR is the egress VLAN and VNI translation resolver of a 12.8 Tb/s data-center switch. It serves eight
800 Gb/s egress pipes, one lookup per pipe per cycle at 1.2 GHz. Each pipe has its own lookup partition
(`lookup_partition`), a four-way cuckoo hash table in four 256x128 SRAMs with an 8-entry stash and a 64-entry MTU and
rewrite profile table, and answers every request at a fixed latency of four cycles. The partitions stand in one row
under a band of top logic (`cachalot_eir`) that holds the insertion engine, the maintenance bus, memory BIST and the
register port. The kit is ASAP7, with 32 SRAMs, full scan in 34 chains and staggered shift clocks.

![routed partition](runs/lookup_partition.png)

The design is **not signed off**. The table gives each target against the latest measured figure and the run that
gave it.

| target | specification | measured | run |
|---|---|---|---|
| lookup rate per pipe | at least 1190.48 Mpps | 1191.10 Mpps (`FIGURE pipe_mpps`) | testbench, workload run |
| lookup latency | at most 10 cycles | 4 cycles | testbench, every lookup checked |
| partition cells | about 22,000 (`PROFILE_DEPTH` 40 to 64) | 21,582 synthesized at depth 64, 24,216 routed | partition placement 3, partition sign-off 1 |
| setup at SS, partition | no negative slack | -41.7 ps, 72 endpoints (extracted) | partition sign-off 1 |
| hold at SS and FF, partition | no negative slack | func +23.5 ps SS, +2.7 ps FF; shift -189.7 ps SS on the four `scan_in` paths | partition sign-off 1 |
| setup at SS, top | no negative slack | -18.2 ps after placement, ideal clocks | top placement 8 |
| partition insertion delay | at most 230 ps of the 595 ps | 240 to 300 ps at SS | partition routing 1 |
| functional insertion delay, whole block | at most 595 ps | not measured (no top clock tree) | |
| partition utilization | 54% routed | 52.8% routed | partition sign-off 1 |
| SLVT share | at most 25% of cells | 22.4% (partition, routed), 19.4% (top, placed) | partition sign-off 1, top placement 8 |
| hold buffers | under 10% of cell area | 4.0% (partition) | partition routing 1 |
| static IR drop, partition | 0.6% at simulated power | 1.10% VDD, 0.95% VSS (estimate: typical-only SRAM view) | partition sign-off 1 |
| static IR drop, top | 1.8% at simulated power | not yet run | |
| DRC, LVS, routing, partition | clean | 0 violations, LVS passes | partition sign-off 1 |
| scan chains | 34, within 5% at each level | 4 x 1,183 (partition, 0.08%), 1,895 and 1,896 (top, on a copy) | partition clock tree 1, scan stitch 1 |
| BIST on the final netlist | passes | passes in gate-level simulation of the routed partition under the top's RTL | partition sign-off 1 (gatesim, bist run) |
| line and branch coverage | at least 90% | 100% (partition), passes at the top | sign-off coverage check |
| mutants caught | 85% of 30, 70% of 20 in control | top 90% and 85%, partition 96.7% and 95% | sign-off mutant check |

What is open at the partition level is listed in `signoff/pending`, with its figure. The top has not been routed or
run through a whole sign-off yet. Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/NAME.toml` at both levels signs the design off. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, and `rumur` for
the protocol models (`make model`, outside CI).

## Test command

    make ci

This runs the sign-off checks of the function at both levels (lock, design, bench, and at the top coverage and
mutants), the partition flow through global placement with its floorplan and scan check (and that check failing on a
bad database), and `signoff run --early` on the placed partition and on the synthesized top. The top is synthesized
there against views of the placed partition, and its own floorplan check (`make top-check`) needs a placed top, so it
runs outside CI. CI calls `make ci` from `.ci/run`; a clean run took about 16 minutes on this machine.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `eir_pkg.sv` holds formats, opcodes and the hash |
| `tb/` | top-level testbench, transaction-level reference model, SRAM model |
| `model/` | Murphi models of the maintenance protocol (`make model`) |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | make fragments and Tcl of each level on OpenROAD-flow-scripts |
| `scripts/` | floorplan and scan checks, the scan shift simulation, the layout picture |
| `signoff/` | sign-off configuration of each level and the specification's locked limits |
| `doc/` | specification, interface, design review, protocol model check, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's own checks must reject |

`build/` holds every result and is not committed. Each flow stage reruns when the content of its inputs changes.
