#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# targets.py
# Runs the target scripts and checks their reports
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# ------------------------------------------------------------------------------
# Scripts, their inputs and the report each must write
# ------------------------------------------------------------------------------

SCRIPTS = {
    "floorplan_outline": {
        "database": "floorplan",
        "sections": ["outline", "area", "targets"],
        "targets": ["core_aspect_width_to_height", "die_aspect_width_to_height", "starting_utilization"],
    },
    "clock_insertion": {
        "database": "db",
        "sections": ["latency", "program_port", "offset_patterns", "targets"],
        "targets": [
            "clk_core_insertion", "clk_core_skew",
            "clk_fab_insertion", "clk_fab_skew",
            "clk_llr_insertion", "clk_llr_skew",
            "prg_latency_early", "prg_latency_late",
            "offset_patterns_matched",
        ],
    },
    "clock_offsets": {
        "database": "db",
        "sections": ["groups", "paths", "targets"],
        "targets": ["offset_patterns_matched"],
    },
    "hold_share": {
        "database": "db",
        "sections": ["hold_buffers", "area", "targets"],
        "targets": ["hold_buffer_share", "hold_instances_are_buffers"],
    },
    "slvt_share": {
        "database": "db",
        "sections": ["cells", "targets"],
        "targets": ["slvt_cell_share", "masters_without_vt"],
    },
}

HEADER_KEYS = {
    "database", "corner", "parasitics", "latency", "offsets", "unclocked", "offset",
    "rule", "mean", "area", "skew", "buffers", "count", "utilization",
}

TARGET_HEADING = ["result", "target", "measured", "limit", "unit"]

# Columns that must hold a number, or a dash where there is nothing to measure
COUNT_COLUMNS = {
    "sinks", "macro_pins", "scheduled", "registers", "cells", "instances",
    "hold_buffers", "flops_as_scan", "aspect",
}
NUMBER = re.compile(r"-?\d+(\.\d+)?|-|none")


def is_number_column(column):
    return column in COUNT_COLUMNS or column.endswith(("_ps", "_um", "_um2", "_pct"))


# ------------------------------------------------------------------------------
# Report parser
# ------------------------------------------------------------------------------

def parse_report(name, path):
    """Returns (targets, errors) where targets is a list of (result, target)."""
    errors = []
    if not path.is_file():
        return [], [f"no report {path}"]
    lines = path.read_text().splitlines()
    sections = {}
    header = {}
    section = None
    heading = None
    ended = False

    for number, line in enumerate(lines, 1):
        where = f"{path.name}:{number}"
        if not line.strip():
            continue
        if ended:
            errors.append(f"{where}: text after the end line")
            continue
        if number == 1:
            if line.split() != ["report", name]:
                errors.append(f"{where}: first line is not 'report {name}'")
            continue
        match = re.fullmatch(r"-- (\w+) -+", line)
        if match:
            section = match.group(1)
            if section not in SCRIPTS[name]["sections"]:
                errors.append(f"{where}: unknown section {section}")
            if section in sections:
                errors.append(f"{where}: section {section} appears twice")
            sections[section] = []
            heading = None
            continue
        if line.split() == ["end", name]:
            ended = True
            continue
        if section is None:
            match = re.fullmatch(r"(\w+)\s+(\S.*)", line)
            if not match or match.group(1) not in HEADER_KEYS:
                errors.append(f"{where}: unparsed header line: {line}")
            else:
                header.setdefault(match.group(1), []).append(match.group(2))
            continue
        words = line.split()
        if heading is None:
            heading = words
            if section == "targets" and heading != TARGET_HEADING:
                errors.append(f"{where}: targets heading is {heading}")
            continue
        if len(words) != len(heading):
            errors.append(f"{where}: {len(words)} columns under a heading of {len(heading)}: {line}")
            continue
        if section == "targets" and words[0] not in ("PASS", "FAIL"):
            errors.append(f"{where}: result is neither PASS nor FAIL: {line}")
            continue
        wrong = [column for column, word in zip(heading, words)
                 if is_number_column(column) and not NUMBER.fullmatch(word)]
        if wrong:
            errors.append(f"{where}: no number under {', '.join(wrong)}: {line}")
            continue
        sections[section].append(dict(zip(heading, words)))

    if not ended:
        errors.append(f"{path.name}: no 'end {name}' line, the report is cut short")
    for wanted in SCRIPTS[name]["sections"]:
        if wanted not in sections:
            errors.append(f"{path.name}: section {wanted} is missing")
        elif not sections[wanted]:
            errors.append(f"{path.name}: section {wanted} has no rows")

    targets = [(row["result"], row["target"]) for row in sections.get("targets", [])]
    names = [target for _, target in targets]
    for wanted in SCRIPTS[name]["targets"]:
        if wanted not in names:
            errors.append(f"{path.name}: target {wanted} is missing")
    if len(set(names)) != len(names):
        errors.append(f"{path.name}: a target is reported twice")

    # Every offset group must reach the groups table.
    if name == "clock_offsets" and "offsets" in header:
        match = re.search(r"\((\d+) groups?\)", header["offsets"][0])
        listed = {row["group"] for row in sections.get("groups", []) if row.get("group") != "-"}
        if not match:
            errors.append(f"{path.name}: offsets line gives no group count")
        elif int(match.group(1)) != len(listed):
            errors.append(f"{path.name}: {match.group(1)} groups listed, {len(listed)} measured")
    return targets, errors


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run_script(name, args, environment):
    report = args.out / f"{name}.rpt"
    log = ROOT / args.out / f"{name}.log"
    (ROOT / report).unlink(missing_ok=True)

    database = getattr(args, SCRIPTS[name]["database"])
    environment = dict(environment,
                       TARGET_DB=str(database or ""),
                       TARGET_SPEF=str(args.spef or ""),
                       TARGET_OFFSETS=str(args.offsets),
                       TARGET_RST=str(args.rst),
                       TARGET_REPORT=str(report))
    command = ["openroad", "-no_init", "-exit", f"scripts/targets/{name}.tcl"]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return "ERROR", f"stopped after {args.timeout} s, see {log}"

    if status == 2:
        missing = [line for line in log.read_text().splitlines() if "TARGETS MISSING INPUT" in line]
        return "ERROR", missing[-1] if missing else f"missing input, see {log}"
    targets, errors = parse_report(name, ROOT / report)
    failed = [target for result, target in targets if result == "FAIL"]
    if status not in (0, 1):
        errors.insert(0, f"openroad exited with {status}, see {log}")
    elif (status == 1) != bool(failed):
        errors.insert(0, f"exit status {status} does not match {len(failed)} failed targets, see {log}")
    # --judge names the only targets that decide the result; the others are
    # still parsed and reported, and a judged target that is missing is an
    # error.
    unjudged = []
    if args.judge:
        names = [target for _, target in targets]
        errors += [f"{report.name}: judged target {target} is not reported"
                   for target in args.judge if target not in names]
        unjudged = [target for target in failed if target not in args.judge]
        failed = [target for target in failed if target in args.judge]
    if errors:
        return "ERROR", "; ".join(errors)
    note = f" (failed but not judged: {', '.join(unjudged)})" if unjudged else ""
    if failed:
        return "FAIL", f"{len(failed)} of {len(targets)} failed: {', '.join(failed)}{note}"
    return "PASS", f"{len(targets) if not args.judge else len(args.judge)} targets{note}"


def main():
    parser = argparse.ArgumentParser(description="Block targets that sign-off does not judge")
    parser.add_argument("--db", type=Path, help="database for the clock, hold and SLVT targets")
    parser.add_argument("--floorplan", type=Path, default=Path("build/hyalite_rmw/2_floorplan.odb"))
    parser.add_argument("--spef", type=Path, help="parasitics for --db (estimated from placement without)")
    parser.add_argument("--offsets", type=Path, default=Path("scripts/targets/offsets.tcl"))
    parser.add_argument("--out", type=Path, default=Path("build/hyalite_rmw/reports/targets"))
    parser.add_argument("--rst", type=Path, help="offset table (default OUT/clock_offsets.rst)")
    parser.add_argument("--only", help="comma-separated scripts, of " + ", ".join(SCRIPTS))
    parser.add_argument("--judge", help="comma-separated targets that alone decide the result "
                        "(for a planted fault that touches one target)")
    parser.add_argument("--threads", default=os.environ.get("NUM_THREADS", "4"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    args.judge = args.judge.split(",") if args.judge else []
    names = list(SCRIPTS)
    if args.only:
        names = args.only.split(",")
        unknown = [name for name in names if name not in SCRIPTS]
        if unknown:
            parser.error(f"unknown scripts {unknown}")

    # The scripts run in the project root, so paths are given from there.
    for key in ("db", "floorplan", "spef", "offsets", "out", "rst"):
        value = getattr(args, key)
        if value is not None:
            value = (Path.cwd() / value).resolve()
            setattr(args, key, value.relative_to(ROOT) if value.is_relative_to(ROOT) else value)
    if args.rst is None:
        args.rst = args.out / "clock_offsets.rst"
    (ROOT / args.out).mkdir(parents=True, exist_ok=True)

    environment = dict(os.environ, NUM_THREADS=str(args.threads), TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    environment.setdefault("BUILD_DIR", str(ROOT / "build/hyalite_rmw"))

    rows = []
    for name in names:
        result, detail = run_script(name, args, environment)
        rows.append((name, result, detail))
        print(f"{result:<6} {name:<18} {detail}", flush=True)

    summary = ROOT / args.out / "summary.txt"
    with open(summary, "w") as stream:
        for name, result, detail in rows:
            stream.write(f"{result:<6} {name:<18} {detail}\n")
    bad = [row for row in rows if row[1] != "PASS"]
    print(f"targets: {len(rows) - len(bad)} passed, {len(bad)} failed or in error ({summary})")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
