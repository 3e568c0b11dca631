#!/usr/bin/env python3
"""Power at idle, quarter and full load, and the specification's ratios."""

import argparse
import json
import os
import re
import sys

# the specification's limits, as shares of full load
IDLE_CELLS_LIMIT = 0.15
QUARTER_LIMIT = 0.40

# the testbench runs: full load is its workload run
RUNS = [("full", "workload"), ("quarter", "quarter"), ("idle", "idle")]

# least share of pins whose activity the power analysis read
ANNOTATED_MIN = 0.99
# most share of the pins' time spent unknown in the window
UNKNOWN_MAX = 0.01


class CheckError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def bench_run(directory, run, window):
    """The whole run passes, and the window lies within its sample stream."""
    path = os.path.join(directory, f"{run}.log")
    lines = [line for line in read_lines(path) if line.strip()]
    if any(line.startswith("BENCH FAIL") for line in lines) or not lines or lines[-1] != "BENCH PASS":
        raise CheckError(f"{path}: the testbench run did not end with BENCH PASS")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?[0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for name in ("load_start_ns", "load_end_ns"):
        if name not in figures:
            raise CheckError(f"{path}: no FIGURE {name}")
    start, end = window
    if start < figures["load_start_ns"] or end > figures["load_end_ns"]:
        raise CheckError(f"{path}: window {start:.1f} to {end:.1f} ns is not within the samples, "
                         f"{figures['load_start_ns']:.1f} to {figures['load_end_ns']:.1f} ns")


def window_run(directory, run):
    """The windowed run met no error before the window's end."""
    path = os.path.join(directory, f"{run}_window.log")
    for line in read_lines(path):
        if "BENCH FAIL" in line or re.search(r"\berror\b", line, re.IGNORECASE):
            raise CheckError(f"{path}: {line}")


def net_activity(directory, run):
    """Length of the window in ps, and the epoch strobe's toggles in it."""
    path = os.path.join(directory, f"{run}_nets.saif")
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    scale = duration = toggles = None
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)\s*", line)
            if match:
                scale = int(match.group(1)) * units[match.group(2)]
            match = re.fullmatch(r"\(DURATION (\d+)\)\s*", line)
            if match:
                duration = int(match.group(1))
            match = re.fullmatch(r"\(epoch_strobe \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)\s*", line)
            if match and toggles is None:
                toggles = int(match.group(1))
    if scale is None or duration is None or toggles is None:
        raise CheckError(f"{path}: no time scale, duration or epoch_strobe activity")
    return duration * scale, toggles


def pin_activity(directory, run):
    path = os.path.join(directory, f"{run}_pins.log")
    lines = read_lines(path)
    pattern = (r"saif_pins: (\d+) of (\d+) cell pins have activity, "
               r"unknown for ([0-9.]+)% of their time, over (\d+) time units")
    match = re.fullmatch(pattern, lines[-1]) if lines else None
    if not match or len(lines) != 1:
        raise CheckError(f"{path}: unparsed lines {lines[:3]}")
    found, total, unknown = int(match.group(1)), int(match.group(2)), float(match.group(3)) / 100.0
    if found != total:
        raise CheckError(f"{path}: {total - found} cell pins have no activity")
    if unknown > UNKNOWN_MAX:
        raise CheckError(f"{path}: pins are unknown for {100 * unknown:.2f}% of the window, "
                         f"over {100 * UNKNOWN_MAX:.0f}%")
    return unknown


def analysis(directory, run):
    """Standard-cell and total power in W, and the pins with activity read."""
    prefix = os.path.join(directory, f"{run}_power")
    for line in read_lines(prefix + ".parasitics"):
        if re.fullmatch(r"Found \d+ drivers without a load\.", line.strip()):
            continue
        match = re.fullmatch(r"Found (\d+) (partially )?unannotated drivers\.", line.strip())
        if not match:
            raise CheckError(f"{prefix}.parasitics: unparsed line {line!r}")
        if int(match.group(1)):
            raise CheckError(f"{prefix}.parasitics: {line.strip()}")

    sources = {}
    for line in read_lines(prefix + ".activity"):
        match = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        if not match:
            raise CheckError(f"{prefix}.activity: unparsed line {line!r}")
        sources[match.group(1)] = int(match.group(2))
    pins = sum(sources.values())
    read = sources.get("saif", 0)
    if not pins or read < ANNOTATED_MIN * pins:
        raise CheckError(f"{prefix}.activity: activity read for {read} of {pins} pins, "
                         f"under {100 * ANNOTATED_MIN:.0f}%")

    try:
        with open(prefix + ".json") as handle:
            groups = json.load(handle)
        with open(prefix + ".srams.json") as handle:
            srams = json.load(handle)
        total = float(groups["Total"]["total"])
        sram = sum(float(instance["total"]) for instance in srams)
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{prefix}: unreadable power report ({error})")
    if not srams or total <= 0.0:
        raise CheckError(f"{prefix}: no SRAM instances or no power")
    return {"cells": total - sram, "sram": sram, "total": total,
            "srams": len(srams), "read": read, "pins": pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()
    window = (args.from_ns, args.from_ns + args.cycles * args.period_ns)

    results = {}
    try:
        strobes = set()
        for label, run in RUNS:
            bench_run(args.directory, run, window)
            window_run(args.directory, run)
            duration, toggles = net_activity(args.directory, run)
            if abs(duration - (window[1] - window[0]) * 1000.0) > args.period_ns * 1000.0:
                raise CheckError(f"{run}: activity over {duration:.0f} ps, not over the window")
            strobes.add(toggles)
            results[label] = analysis(args.directory, run)
            results[label]["unknown"] = pin_activity(args.directory, run)
        if len(strobes) != 1 or not min(strobes):
            raise CheckError(f"the windows do not hold the same epoch strobes: {sorted(strobes)} toggles")
    except CheckError as error:
        print(f"FAIL  {error}")
        print("power: FAIL (the check could not run)")
        return 1

    print(f"Power at the typical corner over {args.cycles} cycles of {args.period_ns} ns, "
          f"from {window[0]:.1f} to {window[1]:.1f} ns")
    print(f"{'run':10} {'cells mW':>10} {'SRAM mW':>10} {'total mW':>10}   pins with activity")
    for label, _ in RUNS:
        result = results[label]
        print(f"{label:10} {1e3 * result['cells']:10.3f} {1e3 * result['sram']:10.3f} "
              f"{1e3 * result['total']:10.3f}   {result['read']} of {result['pins']}, "
              f"{100 * result['unknown']:.3f}% unknown")

    full = results["full"]
    ratios = {}
    for label in ("idle", "quarter"):
        ratios[label] = {kind: results[label][kind] / full[kind] for kind in ("cells", "total")}
    print(f"{'ratio':14} {'cells':>8} {'total':>8}")
    for label in ("idle", "quarter"):
        print(f"{label + '/full':14} {100 * ratios[label]['cells']:7.1f}% {100 * ratios[label]['total']:7.1f}%")

    verdicts = [
        ("idle standard-cell power", ratios["idle"]["cells"], IDLE_CELLS_LIMIT),
        ("quarter-load standard-cell power", ratios["quarter"]["cells"], QUARTER_LIMIT),
        ("quarter-load total power", ratios["quarter"]["total"], QUARTER_LIMIT),
    ]
    failed = False
    for name, ratio, limit in verdicts:
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {name}: {100 * ratio:.1f}% of full load (limit {100 * limit:.0f}%)")
    print(f"power: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
