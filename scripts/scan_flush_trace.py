#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write their lengths for the flush bench."""

import argparse
import re
import sys

CHAINS = 8
LINE_CHAINS = {0}

# Cells that a chain or a clock may pass through: (input pin, inverts)
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|clkbuf|dlygate\w*|dlymux\w*)_\d+$"), "A", False),
    (re.compile(r"sg13g2_(inv|clkinv)_\d+$"), "A", True),
]
CLOCK_GATE = re.compile(r"sg13g2_\w*gcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")
CLOCK_ROOTS = {"u_core_clock_mux": "core", "u_line_clock_mux": "line"}


def fail(message):
    print(f"scan trace: {message}")
    print("SCAN TRACE FAIL")
    sys.exit(1)


def read_cell_outputs(paths):
    """Output pins of every cell model, by module name."""
    outputs = {}
    for path in paths:
        module = None
        with open(path) as models:
            for line in models:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    continue
                match = re.match(r"\s*output\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
                if match and module:
                    for name in match.group(1).split(","):
                        if name.strip():
                            outputs[module].add(name.strip())
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Instances as (master, name, {pin: net}) and the top's continuous assignments."""
    with open(path) as netlist:
        text = netlist.read()
    top = re.search(r"\bmodule\s+(\w+)", text)
    if not top:
        fail(f"{path}: no module")
    body = text[top.end():text.index("endmodule", top.end())]

    instances = []
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", match.group(3)):
            pins[pin] = net_name(net) if net else ""
        instances.append((match.group(1), net_name(match.group(2)), pins))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    outputs = read_cell_outputs(args.models)
    instances, assigns = read_netlist(args.netlist)

    # Driver of every net
    drivers = {}
    flops = {}
    for master, name, pins in instances:
        if master not in outputs:
            fail(f"no model for cell {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (master, name, pins, pin)
        if SCAN_FLOP.match(master):
            flops[name] = pins

    def source(net):
        """Walk back through buffers and inverters to the driving cell, or to a port."""
        inverted = False
        for _ in range(64):
            while net in assigns:
                net = assigns[net]
            if net not in drivers:
                return None, net, inverted
            master, name, pins, pin = drivers[net]
            for pattern, input_pin, inverts in PASS_CELLS:
                if pattern.match(master):
                    net = pins.get(input_pin, "")
                    inverted ^= inverts
                    break
            else:
                return (master, name, pins, pin), net, inverted
        fail(f"no driver found within 64 cells of net {net}")

    def clock_root(pins):
        net = pins.get("CLK", "")
        for _ in range(16):
            driver, net, _ = source(net)
            if driver is None:
                return f"port {net}"
            master, name, driver_pins, _ = driver
            for root, domain in CLOCK_ROOTS.items():
                if name.startswith(root + ".") or name == root:
                    return domain
            if not CLOCK_GATE.match(master):
                return f"cell {name}"
            net = driver_pins.get("CLK", "")
        return "unknown"

    # Chains, traced backwards from each scan_out
    lengths = []
    inversions = []
    on_chain = {}
    for chain in range(CHAINS):
        expected_domain = "line" if chain in LINE_CHAINS else "core"
        driver, net, inverted = source(f"scan_out[{chain}]")
        parity = inverted
        length = 0
        while True:
            if driver is None:
                if net == f"scan_in[{chain}]":
                    break
                fail(f"chain {chain}: reaches undriven net or other port {net} after {length} flops from scan_out")
            master, name, pins, pin = driver
            if not SCAN_FLOP.match(master) or pin != "Q":
                fail(f"chain {chain}: reaches {master} {name} pin {pin} after {length} flops from scan_out")
            if name in on_chain:
                fail(f"chain {chain}: flop {name} already on chain {on_chain[name]}")
            on_chain[name] = chain
            length += 1
            domain = clock_root(pins)
            if domain != expected_domain:
                fail(f"chain {chain}: flop {name} is clocked from {domain}, not the {expected_domain} clock mux")
            driver, net, inverted = source(pins.get("SCD", ""))
            parity ^= inverted
        lengths.append(length)
        inversions.append(int(parity))
        print(f"  chain {chain}  {expected_domain:4s} {length:5d} flops{'  inverting' if parity else ''}")

    # Spare flops stay off the chains while their clocks are tied. A used
    # spare has a real clock and must be on a chain, whose domain the trace
    # above has already checked.
    def tied(net):
        driver, _, _ = source(net)
        return driver is not None and TIE_CELL.match(driver[0]) is not None

    total = sum(lengths)
    print(f"  {total} flops on chains, {len(flops)} scan flops in the netlist")
    used = sorted(name for name in flops if name.startswith("spare_") and not tied(flops[name].get("CLK", "")))
    chained = [f"{name} (chain {on_chain[name]})" for name in used if name in on_chain]
    if chained:
        print(f"  {len(chained)} used spare flops on chains: {', '.join(chained)}")
    missing = sorted(set(flops) - set(on_chain))
    spares = [name for name in missing if name.startswith("spare_") and name not in used]
    if spares:
        unused = "unused spare" if used else "spare"
        print(f"  {len(spares)} {unused} flops on no chain, with their clocks tied: {' '.join(spares)}")
    off_chain = [name for name in missing if name in used]
    if off_chain:
        fail(f"{len(off_chain)} used spare flops on no chain, first {off_chain[0]}, clocked from {clock_root(flops[off_chain[0]])}")
    missing = [name for name in missing if name not in spares]
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if total != len(flops) - len(spares):
        fail(f"chain lengths add up to {total}, not {len(flops) - len(spares)}")

    with open(args.header, "w") as header:
        header.write("// Generated by scripts/scan_flush_trace.py from the netlist under test\n")
        header.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{', '.join(map(str, inversions))}}};\n")
        header.write(f"localparam int SCAN_FLOPS = {total};\n")
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
