#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
CLOCK_TO_OUTPUT = "0.02"
CHAIN_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(true|inverted)\s+(\d+)\s+(\S+)\s")


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    design = None
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("design "):
            design = line.split()[1]
        match = CHAIN_LINE.match(line)
        if match:
            chain, length, polarity, _, clock = match.groups()
            chains.append({"port": int(chain), "length": int(length), "inverted": int(polarity == "inverted"),
                           "clock": clock})
    if design is None or not chains:
        fail(f"{path} names no design or no chain")
    return design, chains


def shift_phase(clock):
    match = re.fullmatch(r"u_clock_mux_(\d)", clock)
    if match:
        return int(match.group(1))
    if clock in ("u_clock_mux_reg", "clk"):
        return 0
    fail(f"no shift clock is known for {clock}")


def read_ports(text, module):
    header = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not header:
        fail(f"module {module} not found")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*(?:[,;)]|$)", header.group(1), re.M):
        ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
    if not ports:
        fail(f"no ports of {module} could be read")
    return ports


def tie_delayed(match):
    names = match.group(2).split(", ")
    return match.group(1) + ", ".join(f"{name} = {name[len('delayed_'):]}" for name in names) + ";"


# CELL MODELS
# The kit's sequential models take their data from the delayed signals of their timing checks, which Icarus
# leaves undriven, so each is assigned from its pin. Outputs of flops and latches get a clock-to-output
# delay, so that a flop behind more buffers of a zero-delay clock tree still takes the old value.
def write_cell_models(cell_dir, work):
    written = []
    for name in CELL_FILES:
        source = pathlib.Path(cell_dir) / name
        if not source.exists():
            fail(f"missing cell model {source}")
        text = source.read_text()
        if "SEQ" in name:
            text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
            text = re.sub(r"^(\s*wire\s+)(delayed_[A-Z]+(?:, delayed_[A-Z]+)*);", tie_delayed, text, flags=re.M)
            text = re.sub(r"\bbuf\s*\((QN?), (int_fwire_IQN?)\);", rf"buf #{CLOCK_TO_OUTPUT} (\1, \2);", text)
        for flavour in FLAVOURS:
            target = work / f"{flavour}_{name}"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
    return written


# The SRAM model's edge-sensitive path does not parse in Icarus. Its timing block goes.
def write_sram_model(source, work):
    target = work / pathlib.Path(source).name
    target.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", pathlib.Path(source).read_text(), flags=re.S))
    return target


# PARTITION STAND-IN
# Each chain of a partition is a shift register of the stitched length and polarity on the partition's clock.
def write_partition_stub(rtl, chains, path):
    ports = read_ports(pathlib.Path(rtl).read_text(), "lookup_partition")
    lines = [f"module lookup_partition ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    for name, (direction, width) in ports.items():
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = {width}'b0;")
    for chain in chains:
        c = chain["port"]
        length = chain["length"]
        lines.append(f"  reg [{length - 1}:0] chain_{c};")
        lines.append(f"  always @(posedge clk) chain_{c} <= #{CLOCK_TO_OUTPUT} "
                     f"{{chain_{c}[{max(length - 2, 0)}:0], scan_in[{c}]}};" if length > 1 else
                     f"  always @(posedge clk) chain_{c} <= #{CLOCK_TO_OUTPUT} scan_in[{c}];")
        lines.append(f"  assign scan_out[{c}] = chain_{c}[{length - 1}] ^ 1'b{chain['inverted']};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# TESTBENCH
# Shift clock j rises 1 ns after clock j-1 in a 4 ns shift cycle. Half a nanosecond before its chains' clock
# rises, each chain's scan_out is compared. The next scan_in bit is applied 1 ns after the rise, inside the scan
# inputs' window of 0 to 1.6 ns after the pin's edge, so the next rise takes it.
def write_bench(design, ports, chains, cycles, path):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;",
             f"  localparam CYCLES = {cycles};",
             "  reg [3:0] shift_clock = 4'b0;",
             f"  reg [{width - 1}:0] scan_in = {width}'b0;",
             f"  wire [{width - 1}:0] scan_out;",
             f"  reg sent [0:{len(chains) * cycles - 1}];",
             f"  integer checked [0:{len(chains) - 1}];",
             f"  integer mismatches [0:{len(chains) - 1}];",
             "  integer unknowns = 0;",
             "  integer errors = 0;",
             "  integer seed = 20011;",
             "  integer slot;",
             ""]

    connections = []
    for name, (direction, port_width) in ports.items():
        if direction != "input":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if re.fullmatch(r"scan_clk\d", name):
            connections.append(f".{name}(shift_clock[{name[-1]}])")
        elif name == "clk" and "scan_clk0" not in ports:
            connections.append(".clk(shift_clock[0])")
        elif name in ("test_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{name}({port_width}'b0)")
    lines.append(f"  {design} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("""
  task automatic check_bit(input integer slot, input integer port, input integer length, input integer inverted,
                           input integer cycle);
    reg observed;
    reg expected;
    begin
      observed = scan_out[port];
      if (cycle > length) begin
        expected = sent[slot * CYCLES + cycle - length - 1] ^ inverted[0];
        checked[slot] = checked[slot] + 1;
        if (observed === 1'bx || observed === 1'bz) begin
          if (unknowns < 10)
            $display("UNKNOWN chain %0d cycle %0d: scan_out is %b", port, cycle, observed);
          unknowns = unknowns + 1;
          mismatches[slot] = mismatches[slot] + 1;
        end else if (observed !== expected) begin
          if (errors < 10)
            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", port, cycle, observed, expected);
          errors = errors + 1;
          mismatches[slot] = mismatches[slot] + 1;
        end
      end
    end
  endtask

  task automatic apply_bit(input integer slot, input integer port, input integer cycle);
    reg next_bit;
    begin
      next_bit = $random(seed);
      sent[slot * CYCLES + cycle] = next_bit;
      scan_in[port] = next_bit;
    end
  endtask

  initial begin
    for (slot = 0; slot < CHAIN_COUNT; slot = slot + 1) begin
      checked[slot] = 0;
      mismatches[slot] = 0;
    end
  end
""".replace("CHAIN_COUNT", str(len(chains))))

    for phase in range(4):
        members = [(slot, chain) for slot, chain in enumerate(chains) if chain["phase"] == phase]
        if not members:
            continue
        lines.append(f"  initial begin : shift_{phase}")
        lines.append("    integer cycle;")
        lines.append(f"    #{phase + 0.5};")
        lines.append("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
        for slot, chain in members:
            lines.append(f"      check_bit({slot}, {chain['port']}, {chain['length']}, {chain['inverted']}, cycle);")
        lines.append(f"      #0.5 shift_clock[{phase}] = 1'b1;")
        lines.append("      #1;")
        for slot, chain in members:
            lines.append(f"      apply_bit({slot}, {chain['port']}, cycle);")
        lines.append(f"      #1 shift_clock[{phase}] = 1'b0;")
        lines.append("      #1.5;")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append("  initial begin")
    lines.append(f"    #{cycles * 4 + 4};")
    for slot, chain in enumerate(chains):
        lines.append(f'    $display("chain %0d length %0d scan_out %s: %0d bits checked, %0d wrong", '
                     f'{chain["port"]}, {chain["length"]}, "{"inverted" if chain["inverted"] else "true"}", '
                     f'checked[{slot}], mismatches[{slot}]);')
        lines.append(f"    if (checked[{slot}] == 0) errors = errors + 1;")
    lines.append('    if (errors == 0 && unknowns == 0) $display("SCAN SHIFT PASS");')
    lines.append('    else $display("SCAN SHIFT FAIL: %0d mismatches, %0d unknown bits", errors, unknowns);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-report")
    parser.add_argument("--partition-rtl")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sram")
    parser.add_argument("--cycles", type=int, default=0)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design, chains = read_report(args.report)
    for chain in chains:
        chain["phase"] = shift_phase(chain["clock"])
    ports = read_ports(pathlib.Path(args.netlist).read_text(), design)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{design} has no scan ports")

    # PARTITION CHAINS AT THE TOP
    sources = [str(path) for path in write_cell_models(args.cells, work)]
    if args.sram:
        sources.append(str(write_sram_model(args.sram, work)))
    if args.partition_report:
        _, partition_chains = read_report(args.partition_report)
        per_partition = len(partition_chains)
        for k in range(8):
            for chain in partition_chains:
                chains.append({"port": per_partition * k + chain["port"], "length": chain["length"],
                               "inverted": chain["inverted"], "clock": f"u_clock_mux_{k // 2}", "phase": k // 2})
        if args.partition_rtl:
            write_partition_stub(args.partition_rtl, partition_chains, work / "lookup_partition_stub.v")
            sources.append(str(work / "lookup_partition_stub.v"))
    chains.sort(key=lambda chain: chain["port"])
    if sorted(chain["port"] for chain in chains) != list(range(ports["scan_in"][1])):
        fail(f"the reports give chains {[chain['port'] for chain in chains]}, the netlist has "
             f"{ports['scan_in'][1]} scan inputs")

    cycles = args.cycles or 2 * max(chain["length"] for chain in chains)
    write_bench(design, ports, chains, cycles, work / "scan_shift_tb.v")
    (work / "sources.f").write_text("\n".join(sources + [str(work / "scan_shift_tb.v")]) + "\n")
    print(f"scan shift: {design}, {len(chains)} chains, {cycles} shift cycles")


if __name__ == "__main__":
    main()
