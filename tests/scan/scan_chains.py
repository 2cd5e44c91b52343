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
CLOCK_GATE = re.compile(r"^ICG")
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
    orders = []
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
        orders.append(stages[::-1])

    missing = sorted(scan_flops - set(seen))
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    return chains, orders, len(scan_flops), errors


# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------

def clock_buffers(instances, aliases):
    """Buffers and inverters between each scan flop and its clock mux."""
    drivers = {}
    for cell, name, pins in instances:
        for pin in ("QN", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)
    for left, right in aliases:
        drivers[left] = ("assign", {"A": right})

    counts = {}
    for cell, name, pins in instances:
        if not SCAN_FLOP.match(cell):
            continue
        net = pins.get("CLK", "")
        count = 0
        for _ in range(256):
            if net not in drivers:
                break
            driver, driver_pins = drivers[net]
            if CLOCK_GATE.match(driver):
                net = driver_pins.get("CLK", "")
            elif BUFFER.match(driver) or INVERTER.match(driver):
                count += 1
                net = driver_pins.get("A", "")
            elif driver == "assign":
                net = driver_pins["A"]
            else:
                break
        counts[name] = count
    return counts


# ------------------------------------------------------------------------------
# Link monitor
# ------------------------------------------------------------------------------

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_hold(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and fields[0].endswith("/SI"):
                slacks[fields[0][:-3]] = fields[1]
    return slacks


def write_links(path, orders, slacks):
    # Each stage with a flop ahead of it, with the text of its message
    stages = []
    for index, order in enumerate(orders):
        for position in range(1, len(order)):
            launch, capture = order[position - 1], order[position]
            text = f"chain {index} stage {position}: {capture} did not capture what {launch} held"
            if slacks is not None:
                slack = slacks.get(capture)
                if slack is None or slack.upper() == "INF":
                    text += ", no hold check at its SI"
                else:
                    text += f", hold slack at its SI {float(slack):.1f} ps"
            stages.append((capture, text))
    count = max(len(stages), 1)

    lines = [
        "`timescale 1ns/1fs",
        "module hyalite_scan_links;",
        "",
        f"  localparam int STAGES = {count};",
        "  localparam int LIMIT  = 20;",
        "",
        f"  wire [{count - 1}:0] si;",
        f"  wire [{count - 1}:0] qn;",
        f"  logic [{count - 1}:0] sampled;",
        f"  logic [{count - 1}:0] failed = '0;",
        "  string message [STAGES];",
        "  int    links = 0;",
        "",
    ]
    for position, (capture, _) in enumerate(stages):
        flop = "hyalite_scan_tb.dut." + verilog_name(capture)
        lines.append(f"  assign si[{position}] = {flop}.SI;")
        lines.append(f"  assign qn[{position}] = {flop}.QN;")

    # Clock to QN of one flop, to set against its line in the delay table
    if stages:
        probe = next(order[-1] for order in orders if len(order) > 1)
        flop = "hyalite_scan_tb.dut." + verilog_name(probe)
        lines += [
            "",
            f"  wire     probe_clk = {flop}.CLK;",
            f"  wire     probe_qn  = {flop}.QN;",
            "  realtime probe_edge = 0.0;",
            "  bit      probe_shown;",
            "",
            "  always @(posedge probe_clk)",
            "    probe_edge = $realtime;",
            "",
            "  always @(probe_qn)",
            "    if (!probe_shown && probe_edge > 0.0 && !$isunknown(probe_qn)) begin",
            "      probe_shown = 1'b1;",
            f'      $display("SCAN clock to QN of {probe}: %.1f ps", ($realtime - probe_edge) * 1000.0);',
            "    end",
        ]
    lines += ["", "  initial begin"]
    for position, (_, text) in enumerate(stages):
        lines.append(f'    message[{position}] = "{text}";')
    lines += [
        "  end",
        "",
        "  // SI is taken at the falling edge, half a period from any capture.",
        "  // QN must be its inverse one period later.",
        "  initial begin",
        "    @(negedge hyalite_scan_tb.clk_scan);",
        "    sampled = si;",
        "    forever begin",
        "      @(negedge hyalite_scan_tb.clk_scan);",
        "      if (|((qn ~^ sampled) & ~failed) === 1'b1)",
        "        for (int stage = 0; stage < STAGES; stage++)",
        "          if (((qn[stage] ~^ sampled[stage]) & ~failed[stage]) === 1'b1) begin",
        "            failed[stage] = 1'b1;",
        "            links++;",
        "            if (links <= LIMIT)",
        '              $display("SCAN LINK %s", message[stage]);',
        "            else",
        '              $display("LINK %s", message[stage]);',
        "          end",
        "      sampled = si;",
        "    end",
        "  end",
        "",
        "  final",
        '    $display("SCAN links: %0d of %0d failed, the first %0d shown", links, STAGES, LIMIT);',
        "",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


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
    parser.add_argument("--links", help="link monitor to write for the simulation")
    parser.add_argument("--hold", help="hold slack of every SI pin, for the link messages")
    parser.add_argument("--zero-delay", action="store_true",
                        help="stop when the clock paths hold buffers")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist, args.top)

    # Zero-delay models order the clock edges by the number of cells on each
    # clock path, so a built tree lets a flop capture the value its
    # predecessor launched on the same edge.
    buffers = clock_buffers(instances, aliases)
    deepest = max(buffers.values(), default=0)
    print(f"clock paths below the muxes: {min(buffers.values(), default=0)} to {deepest} buffers")
    if args.zero_delay and deepest > 0:
        buffered = sum(1 for count in buffers.values() if count)
        print(f"SCAN FAIL: the netlist has a clock tree ({buffered} scan flops with up to {deepest} "
              f"buffers below their clock mux), and a zero-delay shift is not valid on a tree. "
              f"Give the SPEF for a timed run.")
        sys.exit(1)

    chains, orders, flop_count, errors = trace(instances, aliases)
    if args.report:
        errors += compare_report(args.report, chains)
    if args.links:
        write_links(args.links, orders, read_hold(args.hold) if args.hold else None)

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
