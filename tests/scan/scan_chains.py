#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths and inversions from a netlist
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_OUT_GATE = re.compile(r"^AND2x")
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops")


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"SCAN FAIL: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]

    instances = []
    aliases = []
    statement = re.compile(
        r"(?:^|;)\s*(?P<cell>\\?[\w$]+)\s+(?P<name>\\\S+|[\w$]+)\s*\((?P<pins>\s*\..*?)\)\s*(?=;)",
        re.S)
    for match in statement.finditer(body):
        if match.group("cell") in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", match.group("pins")):
            if net.strip():
                pins[pin] = net_name(net)
        instances.append((match.group("cell"), net_name(match.group("name")), pins))
    for left, right in re.findall(r"\bassign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", body):
        aliases.append((net_name(left), net_name(right)))
    return instances, aliases


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def trace(instances, aliases):
    # Every net has one driver, so each chain is walked back from its
    # scan_out port, where a walk forward would meet the functional fanout.
    drivers = defaultdict(list)
    for cell, name, pins in instances:
        for pin in ("QN", "Y"):
            if pin in pins:
                drivers[pins[pin]].append((cell, name, pins))
    for left, right in aliases:
        drivers[left].append(("assign", f"assign {left}", {"A": right}))

    # Repair and hold buffers on scan_en sit between the port and the gates.
    def source(net):
        for _ in range(64):
            found = drivers.get(net, [])
            if len(found) != 1 or not (found[0][0] == "assign" or BUFFER.match(found[0][0])):
                return net
            net = found[0][2].get("A", "")
        return net

    scan_flops = {name for cell, name, pins in instances if SCAN_FLOP.match(cell)}
    plain_flops = [name for cell, name, pins in instances if PLAIN_FLOP.match(cell)]
    chains = []
    seen = {}
    errors = []

    for index in range(CHAIN_COUNT):
        net = f"scan_out[{index}]"
        stages = []
        inversions = 0
        for step in range(2 * len(instances) + 2):
            if net.startswith("scan_in["):
                if net != f"scan_in[{index}]":
                    errors.append(f"chain {index}: starts at {net}")
                break
            candidates = drivers[net]
            if len(candidates) > 1:
                names = ", ".join(name for _, name, _ in candidates)
                errors.append(f"chain {index}: net {net} has {len(candidates)} drivers ({names})")
                # The walk goes on along the scan path, for the lengths.
                candidates = [driver for driver in candidates
                              if driver[0] == "assign" or SCAN_FLOP.match(driver[0])
                              or SCAN_OUT_GATE.match(driver[0])]
            if len(candidates) != 1:
                errors.append(f"chain {index}: no single driver on net {net}, after {len(stages)} flops")
                break
            cell, name, pins = candidates[0]
            if SCAN_FLOP.match(cell):
                if name in seen:
                    errors.append(f"chain {index}: {name} is already on chain {seen[name]}")
                    break
                seen[name] = index
                stages.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif cell == "assign" or BUFFER.match(cell):
                net = pins.get("A", "")
            elif INVERTER.match(cell):
                inversions += 1
                net = pins.get("A", "")
            elif SCAN_OUT_GATE.match(cell) and "scan_en" in (source(pins.get("A")), source(pins.get("B"))):
                net = pins["B"] if source(pins.get("A")) == "scan_en" else pins.get("A", "")
            else:
                errors.append(f"chain {index}: net {net} is driven by {name} ({cell}), after {len(stages)} flops")
                break
        chains.append((len(stages), inversions % 2))

    missing = sorted(scan_flops - set(seen))
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    return chains, len(scan_flops), errors


# ------------------------------------------------------------------------------
# Chain report of the flow
# ------------------------------------------------------------------------------

def compare_report(path, chains):
    errors = []
    reported = {}
    with open(path) as stream:
        for line in stream:
            match = REPORT_LINE.match(line)
            if match:
                reported[int(match.group(1))] = int(match.group(3))
    for index, (length, _) in enumerate(chains):
        if reported.get(index) != length:
            errors.append(f"chain {index}: {length} flops in the netlist, "
                          f"{reported.get(index, 'none')} in {path}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table", help="chain table for $readmemh")
    parser.add_argument("--top", default="hyalite_rmw")
    parser.add_argument("--report", help="chain report written by the flow")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist, args.top)
    chains, flop_count, errors = trace(instances, aliases)
    if args.report:
        errors += compare_report(args.report, chains)

    print(f"{'chain':>5}  {'flops':>6}  {'inverts':>7}")
    for index, (length, inverts) in enumerate(chains):
        print(f"{index:>5}  {length:>6}  {inverts:>7}")
    print(f"{sum(length for length, _ in chains)} of {flop_count} scan flops on chains")
    for error in errors:
        print(f"SCAN ERROR {error}")

    # Two words a chain: length, then 1 when the chain inverts. The table is
    # written even after an error, so that the shift can still be simulated.
    with open(args.table, "w") as stream:
        for length, inverts in chains:
            stream.write(f"{length:08x}\n{inverts:08x}\n")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
