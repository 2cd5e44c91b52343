#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sdf_table.py
# Delays of an OpenSTA SDF as a table for scan_annotate
# ------------------------------------------------------------------------------
import argparse
import re
import sys

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
DELAY_LINE = re.compile(r"^\s*\((IOPATH|INTERCONNECT)\s+(\S+)\s+(\S+)\s+(.*)$")
VALUE = re.compile(r"\(([^()]*)\)")
PORT_BIT = re.compile(r"^(.*)\[(\d+)\]$")


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """Instance, pin and bit of an SDF pin path, with '-' for the top."""
    divider = -1
    index = 0
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == ".":
            divider = index
        index += 1
    if divider < 0:
        instance, pin = "-", unescape(text)
    else:
        instance, pin = unescape(text[:divider]), unescape(text[divider + 1:])
    match = PORT_BIT.match(pin)
    if match:
        return instance, match.group(1), match.group(2)
    return instance, pin, "-"


# ------------------------------------------------------------------------------
# Delay values
# ------------------------------------------------------------------------------

def delay_pairs(text):
    """(min, max) of each transition of one delay list, None where empty."""
    found = []
    for value in VALUE.findall(text):
        parts = [part.strip() for part in value.split(":")]
        if not any(parts):
            found.append(None)
            continue
        low = next(part for part in parts if part)
        high = next(part for part in reversed(parts) if part)
        found.append((float(low), float(high)))
    if len(found) == 1:
        found.append(found[0])
    return found[:2]


def envelope(delay_lists):
    """Fastest min and slowest max of each transition over several arcs."""
    merged = []
    for transition in range(2):
        values = [delays[transition] for delays in delay_lists if delays[transition] is not None]
        merged.append((min(low for low, _ in values), max(high for _, high in values)) if values else None)
    return merged


def delay_fields(delays, factor):
    fields = []
    for value in delays:
        if value is None:
            fields += ["-", "-"]
        else:
            fields += [f"{value[0] * factor:.6f}", f"{value[1] * factor:.6f}"]
    return " ".join(fields)


# ------------------------------------------------------------------------------
# Conversion
# ------------------------------------------------------------------------------

def convert(source, target):
    factor = 1e-3
    counts = {"cells": 0, "paths": 0, "wires": 0, "conditions": 0, "merged": 0, "output_wires": 0}
    timing_check = False
    condition = False
    plain = set()
    conditional = {}

    def flush(writer):
        # An arc with conditional delays only (XOR2, XNOR2) gets one path
        # that spans all of its conditions.
        for key, delay_lists in conditional.items():
            if key not in plain:
                counts["merged"] += 1
                writer.write(f"path {key[0]} {key[1]} {delay_fields(envelope(delay_lists), factor)}\n")
        plain.clear()
        conditional.clear()

    with open(source) as reader, open(target, "w") as writer:
        writer.write("# delays in ns, each transition as min and max\n")
        for line in reader:
            stripped = line.strip()

            # Icarus runs no timing checks, and a conditional arc cannot be
            # told apart from the plain one in the models, so only plain
            # arcs are kept.
            if timing_check:
                if line.rstrip("\n") == "  )":
                    timing_check = False
                continue
            if stripped.startswith("(TIMINGCHECK"):
                timing_check = True
                continue
            if stripped.startswith("(COND"):
                condition = True
                counts["conditions"] += 1
                continue

            match = re.match(r"^\(TIMESCALE\s+(\d+)\s*(\w+)\)", stripped)
            if match:
                factor = float(match.group(1)) * UNITS[match.group(2).lower()]
                continue

            match = re.match(r"^\(INSTANCE\s*(.*)\)$", stripped)
            if match:
                flush(writer)
                if match.group(1):
                    counts["cells"] += 1
                    writer.write(f"cell {unescape(match.group(1))}\n")
                continue

            match = DELAY_LINE.match(line)
            if not match:
                continue
            kind, start, end, rest = match.groups()
            delays = delay_pairs(rest)
            if kind == "IOPATH":
                key = (start, end)
                if condition:
                    conditional.setdefault(key, []).append(delays)
                    condition = False
                    continue
                plain.add(key)
                counts["paths"] += 1
                writer.write(f"path {start} {end} {delay_fields(delays, factor)}\n")
                continue

            # Icarus delays a wire at the input port of its load, and an
            # output port of the block has none.
            driver = split_pin(start)
            load = split_pin(end)
            if load[0] == "-":
                counts["output_wires"] += 1
                continue
            counts["wires"] += 1
            writer.write(f"wire {' '.join(driver)} {' '.join(load)} {delay_fields(delays, factor)}\n")
        flush(writer)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="SDF written by OpenSTA")
    parser.add_argument("target", help="delay table for $scan_annotate")
    args = parser.parse_args()
    counts = convert(args.source, args.target)
    if counts["cells"] == 0:
        sys.exit(f"SCAN FAIL: no cells in {args.source}")
    print(f"sdf: {counts['cells']} cells, {counts['paths']} paths, {counts['wires']} wires, "
          f"{counts['conditions']} conditional arcs left out, {counts['merged']} merged, "
          f"{counts['output_wires']} wires to output ports left out")


if __name__ == "__main__":
    main()
