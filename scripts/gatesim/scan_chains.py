#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced back from each scan output multiplexer to its adc_i pad."""
import argparse
import re
import sys

# every drive strength of the scan flop (the ECO can size one up)
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp_[0-9]+$")
LOCKUP_LATCH = "sg13g2_dllrq_1"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c"}

instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)")


def fail(message):
    print(f"scan-chains: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{path} is not a flat netlist with one module")
    cells = {}
    drivers = {}
    for statement in text.split(";"):
        match = instance_pattern.match(statement)
        if not match:
            continue
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in pin_pattern.findall(body) if net}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if not cells:
        fail(f"no cell instances found in {path}")
    return cells, drivers


# Walk from the multiplexer's scan input back to the head pad. Flops count
# shift cycles, lockup latches and buffers do not.
def trace(chain, cells, drivers):
    mux = f"u_core/u_scan_mux_{chain}/u_mux"
    if mux not in cells or "A1" not in cells[mux][1]:
        fail(f"chain {chain}: no scan multiplexer {mux} with an A1 connection")
    net = cells[mux][1]["A1"]
    members = []
    inversions = 0
    while True:
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver after {len(members)} elements")
        name, pin = drivers[net]
        cell, pins = cells[name]
        if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            inversions += pin == "Q_N"
            members.append(("flop", name))
            net = pins.get("SCD")
        elif cell == LOCKUP_LATCH:
            members.append(("lockup", name))
            net = pins.get("D")
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins.get("A")
        elif re.match(r"sg13g2_inv_", cell):
            inversions += 1
            net = pins.get("A")
        elif cell == "sg13g2_IOPadIn":
            if name != f"u_pad_adc_i_{chain}":
                fail(f"chain {chain}: starts at pad {name}, not u_pad_adc_i_{chain}")
            break
        else:
            fail(f"chain {chain}: unexpected driver {cell} {name}/{pin} on net {net}")
        if net is None:
            fail(f"chain {chain}: {cell} {name} has its scan input unconnected")
        if len(members) > len(cells):
            fail(f"chain {chain}: loop in the scan path")
    members.reverse()
    return members, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="chain report, one summary line a chain, then the members")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
    if not flops:
        fail(f"no scan flop in {args.netlist}")

    seen = {}
    report = []
    details = []
    for chain in range(args.chains):
        members, inverted = trace(chain, cells, drivers)
        chain_flops = [name for kind, name in members if kind == "flop"]
        lockups = len(members) - len(chain_flops)
        for name in chain_flops:
            if name in seen:
                fail(f"flop {name} is on chains {seen[name]} and {chain}")
            seen[name] = chain
        report.append(f"chain {chain} flops {len(chain_flops)} lockups {lockups} inverted {inverted}")
        details.append((chain, members))

    missing = sorted(flops - set(seen))
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

    with open(args.out, "w") as handle:
        for line in report:
            handle.write(line + "\n")
        for chain, members in details:
            handle.write(f"members {chain}\n")
            for kind, name in members:
                handle.write(f"  {kind} {name}\n")
    for line in report:
        print(f"scan-chains: {line}")
    print(f"scan-chains: {len(seen)} of {len(flops)} scan flops on {args.chains} chains")


if __name__ == "__main__":
    main()
