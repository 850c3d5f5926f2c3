#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)")
MODULE = re.compile(r"^module\s.*?^endmodule", re.S | re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s*(?:\[\d+\])?|\w+(?:\s*\[\d+\])?)\s*=\s*(\\\S+\s*(?:\[\d+\])?|\w+(?:\s*\[\d+\])?)\s*;", re.M)


def fail(message):
    print(f"bad case: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return re.sub(r"\s+", "", name[1:] if name.startswith("\\") else name)


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances.append({"cell": cell, "name": plain(name), "pins": pins, "span": match.span(3)})
    return instances


# RESET NETS
# The reset port and every net that buffers or inverts it, with its polarity (1 for the active-low level).
def reset_nets(text, instances, port):
    aliases = [(plain(target), plain(source)) for target, source in ASSIGN.findall(text)]
    nets = {port: 1}
    changed = True
    while changed:
        changed = False
        for target, source in aliases:
            if source in nets and target not in nets:
                nets[target] = nets[source]
                changed = True
        for instance in instances:
            source = instance["pins"].get("A")
            target = instance["pins"].get("Y")
            if source not in nets or target is None or target in nets:
                continue
            if instance["cell"].startswith(("BUF", "HB")):
                nets[target] = nets[source]
                changed = True
            elif instance["cell"].startswith("INV"):
                nets[target] = 1 - nets[source]
                changed = True
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--flop", required=True, help="instance name of the flop, or its end after the hierarchy")
    parser.add_argument("--reset", default="rst_n")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    found = []
    for module in MODULE.finditer(text):
        instances = read_instances(module.group(0))
        for instance in instances:
            name = instance["name"]
            if name == args.flop or re.search(r"[/.]" + re.escape(args.flop) + "$", name):
                found.append((module, instances, instance))
    if len(found) != 1:
        fail(f"{len(found)} flops named {args.flop}")
    module, instances, flop = found[0]
    if "D" not in flop["pins"]:
        fail(f"{flop['name']} ({flop['cell']}) has no D pin")

    # RESET GATE
    # The gate that joins the reset into the flop's data is found behind buffers on D, and its reset input is
    # tied to the inactive level, so the flop keeps its power-up value through reset.
    resets = reset_nets(module.group(0), instances, args.reset)
    drivers = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = instance
    net = flop["pins"]["D"]
    gate = None
    for _ in range(8):
        driver = drivers.get(net)
        if driver is None:
            break
        inputs = {pin: value for pin, value in driver["pins"].items() if pin not in OUTPUT_PINS}
        tied = [pin for pin, value in inputs.items() if value in resets]
        if tied:
            gate = (driver, tied[0], inputs[tied[0]])
            break
        if not driver["cell"].startswith(("BUF", "HB")) or "A" not in inputs:
            break
        net = inputs["A"]
    if gate is None:
        fail(f"no reset gate found on the data input of {flop['name']}")
    driver, pin, reset_net = gate
    level = "1'b1" if resets[reset_net] == 1 else "1'b0"
    fanout = sum(1 for instance in instances for value in instance["pins"].values()
                 if value == driver["pins"].get("Y") and instance is not driver)

    # BROKEN COPY
    start, end = driver["span"]
    body = module.group(0)[start:end]
    body = re.sub(r"(\.%s\s*\()[^()]*?(\))" % pin, lambda match: match.group(1) + level + match.group(2), body, count=1)
    module_text = module.group(0)[:start] + body + module.group(0)[end:]
    broken = text[:module.start()] + module_text + text[module.end():]
    pathlib.Path(args.output).write_text(broken)
    print(f"bad case: {flop['name']} loses its reset, pin {pin} of {driver['cell']} {driver['name']} "
          f"tied to {level} (was {reset_net}, gate drives {fanout} pins)")


if __name__ == "__main__":
    main()
