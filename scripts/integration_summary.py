#!/usr/bin/env python3
"""Summary of the figures of the integration notes, from the files of make integration-figures.

Every figure that the notes quote must be found and read, or the summary fails.
"""

import argparse
import json
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
TILES = [f"u_tile{t}" for t in range(4)]
INTERFACES = ("apb_in", "apb_out", "stream_in", "stream_out", "strobe", "element_out", "test_in", "scan_out", "resets")
PORT_SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
FEEDS = ("pins", "ends", "west")
CHAINS = 13

# least share of pins whose activity comes from the testbench run
ANNOTATED_MIN = 0.99
# most difference between the power split for the IR analysis and the power check's total
POWER_MATCH = 0.02

NUMBER = r"-?[0-9.]+"


class SummaryError(Exception):
    pass


def lines_of(directory, name):
    path = os.path.join(directory, name)
    if not os.path.isfile(path):
        raise SummaryError(f"missing file {path}")
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


def block(directory, name, *heads):
    """The lines of the one session in a group file whose first lines are heads.
    Each session ends its part with a line 'finished'."""
    parts = [[]]
    for line in lines_of(directory, name):
        if line == "finished":
            parts.append([])
        else:
            parts[-1].append(line)
    found = [part for part in parts[:-1] if tuple(part[:len(heads)]) == heads]
    if len(found) != 1:
        raise SummaryError(f"{name}: {len(found)} finished sessions begin with {' / '.join(heads)}, 1 expected")
    return found[0]


def find(lines, pattern, source):
    """Groups of the one line that matches pattern in full."""
    found = [match for match in (re.fullmatch(pattern, line) for line in lines) if match]
    if len(found) != 1:
        raise SummaryError(f"{source}: {len(found)} lines match {pattern!r}, 1 expected")
    return found[0].groups()


def stamp(path):
    """The 'Winnipeg-WFS LEVEL, commit C, run R' line in a view's header."""
    with open(path) as handle:
        for _ in range(3):
            match = re.search(r"Winnipeg-WFS \w+, commit \S+, run [^,\s]+", handle.readline())
            if match:
                return match.group(0)
    raise SummaryError(f"{path}: no commit and run in the header")


def pins(directory):
    lines = lines_of(directory, "pins.txt")
    out = ["Pins (abstract)"]
    width, height = find(lines, rf"die ({NUMBER}) ({NUMBER})", "pins.txt")
    out.append(f"  die {width} x {height} um")
    for side in ("west", "east"):
        count, layers, shapes, low, high, gap = find(
            lines, rf"edge {side} pins (\d+) layers (\S+) shapes (\S+) from ({NUMBER}) to ({NUMBER}) least_gap (\S+)",
            "pins.txt")
        out.append(f"  {side}: {count} pins on {layers}, {shapes} um, {low} to {high} um, least gap {gap} um")
    for line in lines:
        match = re.fullmatch(r"bus (\w+) (\w+) pins (\d+) from (\S+) to (\S+) least_gap \S+", line)
        if match:
            side, bus, count, low, high = match.groups()
            place = low if low == high else f"{low} to {high}"
            out.append(f"    {bus:14} {count:>3}  {place}")
    for element in range(4):
        bits, low, high, order = find(lines, rf"element {element} (\S+) from ({NUMBER}) to ({NUMBER}) bit_order (\w+)",
                                      "pins.txt")
        if order != "south_to_north":
            raise SummaryError(f"pins.txt: element {element} bits are not in order from south to north")
        out.append(f"  element {element}: {bits} {low} to {high}")
    for rail in ("VDD", "VSS"):
        layer, count, width, first, pitch, last, x_low, x_high = find(
            lines, rf"supply {rail} \w+ layer (\S+) straps (\d+) width ({NUMBER}) first_centre ({NUMBER}) "
            rf"pitch ({NUMBER}) last_centre ({NUMBER}) x ({NUMBER}) to ({NUMBER})", "pins.txt")
        out.append(f"  {rail}: {count} straps on {layer}, {width} um wide, centres {first} + {pitch} k "
                   f"to {last}, x {x_low} to {x_high}")
    return out


def clocks(directory):
    out = ["Clock insertion (ns, no derate; min, mean, max)"]
    out.append(f"  {'corner':6} {'top registers':>22} {'tile min, means, max':>30} {'SRAMs':>14} "
               f"{'spread':>7} {'pclk registers':>22} {'sink tr.':>8}")
    counts = None
    for corner in CORNERS:
        name = f"clocks.txt, {corner} corner"
        lines = block(directory, "clocks.txt", f"corner {corner}")
        group = {}
        for key in ["top", "registers", "srams"] + TILES:
            count, low, mean, high, spread = find(
                lines, rf"clk {key} count (\d+) min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}) spread ({NUMBER})", name)
            group[key] = (int(count), float(low), float(mean), float(high), float(spread))
        pclk = find(lines, rf"pclk top count (\d+) min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}) spread {NUMBER}", name)
        (transition,) = find(lines, rf"clk max_sink_transition ({NUMBER})", name)
        tile_min = min(group[t][1] for t in TILES)
        tile_means = sorted(group[t][2] for t in TILES)
        tile_max = max(group[t][3] for t in TILES)
        top = group["top"]
        out.append(f"  {corner:6} {top[1]:6.3f} {top[2]:6.3f} {top[3]:6.3f}      "
                   f"{tile_min:6.3f} {tile_means[0]:.3f} to {tile_means[-1]:.3f} {tile_max:6.3f}   "
                   f"{group['srams'][1]:.3f} to {group['srams'][3]:.3f} {group['registers'][4]:7.3f}   "
                   f"{float(pclk[1]):6.3f} {float(pclk[2]):6.3f} {float(pclk[3]):6.3f} {float(transition):8.3f}")
        counts = (top[0], int(pclk[0]), {t: group[t][0] for t in TILES}, group["srams"][0])
    tiles = sorted(set(counts[2].values()))
    out.append(f"  registers: top {counts[0]} on clk, {counts[1]} on pclk; each tile {', '.join(map(str, tiles))}; "
               f"SRAM clock pins {counts[3]}")

    lines = block(directory, "clocks.txt", "corner slow")
    for port in ("clk", "pclk"):
        total, pin_load, wire = find(lines, rf"{port} port_load_pf ({NUMBER}) pins ({NUMBER}) wire ({NUMBER})",
                                     "clocks.txt")
        drives = [line.split() for line in lines if line.startswith(f"{port} drives ")]
        if not drives:
            raise SummaryError(f"clocks.txt: the {port} port drives nothing at the slow corner")
        cells = ", ".join(f"{d[3]} (transition {d[5]} ns)" for d in drives)
        out.append(f"  {port} pin load at the slow corner {1e3 * float(total):.1f} fF "
                   f"({1e3 * float(wire):.1f} fF wire), drives {cells}")
    roots = block(directory, "clocks.txt", "clock roots")
    for port in ("clk", "pclk"):
        (pin_y,) = find(roots, rf"{port} pin x {NUMBER} y ({NUMBER})", "clocks.txt, clock roots")
        drives = [re.fullmatch(rf"{port} drives (\S+) (\S+) x {NUMBER} y {NUMBER} east_of_pin ({NUMBER})", line)
                  for line in roots if line.startswith(f"{port} drives ")]
        if not drives or None in drives:
            raise SummaryError(f"clocks.txt: no readable cell on the {port} net")
        places = ", ".join(f"{m.group(1)} ({m.group(2)}) {m.group(3)} um east of the pin" for m in drives)
        out.append(f"  {port} pin at y {pin_y} um, first cell {places}")
    return out


def ports(directory):
    slacks = {}
    for mode, corner in PORT_SESSIONS:
        name = f"ports.txt, {mode} mode, {corner} corner"
        lines = block(directory, "ports.txt", f"mode {mode}", f"corner {corner}")
        for interface in INTERFACES:
            checks = ("setup",) if interface == "resets" else ("setup", "hold")
            for check in checks:
                slack, start, end = find(lines, rf"{interface} {check} slack ({NUMBER}) from (\S+) to (\S+)", name)
                slacks[(mode, corner, interface, check)] = (float(slack), start, end)
    out = ["Port slacks (ns, flat, 5% OCV)"]
    out.append(f"  {'interface':12} {'func setup slow':>15} {'func hold fast':>15} "
               f"{'shift setup slow':>17} {'shift hold fast':>16}")
    for interface in INTERFACES:
        row = [slacks.get((mode, corner, interface, check)) for mode, corner, check in
               (("func", "slow", "setup"), ("func", "fast", "hold"), ("shift", "slow", "setup"), ("shift", "fast", "hold"))]
        cells = [f"{cell[0]:+.3f}" if cell else "no check" for cell in row]
        out.append(f"  {interface:12} {cells[0]:>15} {cells[1]:>15} {cells[2]:>17} {cells[3]:>16}")
    worst = min((value for key, value in slacks.items() if key[0] == "func" and key[1] == "fast" and key[3] == "hold"),
                key=lambda value: value[0])
    out.append(f"  least func hold slack at the fast corner {worst[0]:+.3f} ns, {worst[1]} to {worst[2]}")
    return out


def scan(directory):
    lines = lines_of(directory, "scan.txt")
    lengths = {}
    for line in lines:
        match = re.fullmatch(r"\+length_(\d+)=(\d+)", line)
        if not match:
            raise SummaryError(f"scan.txt: unparsed line {line!r}")
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise SummaryError(f"scan.txt: chains {sorted(lengths)}, {CHAINS} expected")
    out = ["Scan chain lengths (flops)"]
    out.append("  " + ", ".join(f"{chain}: {lengths[chain]}" for chain in range(CHAINS)))
    out.append(f"  longest {max(lengths.values())}")
    return out


def supply(directory, power_check):
    lines = block(directory, "ir.txt", "power at full load")
    sources = {}
    for line in lines:
        match = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        if match:
            sources[match.group(1)] = int(match.group(2))
    pins_total = sum(sources.values())
    read = sources.get("saif", 0)
    if not pins_total or read < ANNOTATED_MIN * pins_total:
        raise SummaryError(f"ir.txt: activity read for {read} of {pins_total} pins, "
                           f"under {100 * ANNOTATED_MIN:.0f}%")
    tiles = {tile: float(find(lines, rf"tile {tile} power_w ({NUMBER})", "ir.txt")[0]) for tile in TILES}
    (own,) = find(lines, rf"top_cells power_w ({NUMBER})", "ir.txt")
    _, srams = find(lines, rf"srams count (\d+) power_w ({NUMBER})", "ir.txt")
    (total,) = find(lines, rf"total power_w ({NUMBER})", "ir.txt")
    total = float(total)

    try:
        with open(power_check) as handle:
            checked = float(json.load(handle)["Total"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SummaryError(f"{power_check}: no total power ({error})")
    if abs(total - checked) > POWER_MATCH * checked:
        raise SummaryError(f"the power split sums to {1e3 * total:.1f} mW, the power check gave {1e3 * checked:.1f} mW")

    out = ["Supply: static IR drop at the typical corner, full-load activity"]
    out.append(f"  activity read for {read} of {pins_total} pins")
    out.append("  tiles " + ", ".join(f"{tile} {1e3 * watts:.1f} mW" for tile, watts in tiles.items()) +
               f"; top's own cells {1e3 * float(own):.1f} mW, SRAMs {1e3 * float(srams):.1f} mW; "
               f"total {1e3 * total:.1f} mW (power check {1e3 * checked:.1f} mW)")
    drops = lines_of(directory, "ir.txt")
    for feed in FEEDS:
        figures = {}
        for rail in ("VDD", "VSS"):
            drop_mv, pct, worst = find(drops, rf"feed {feed} {rail} drop_mv ({NUMBER}) drop_pct ({NUMBER}) "
                                       rf"pins \d+ worst (\S+) x {NUMBER} y {NUMBER}", "ir.txt")
            figures[rail] = (float(pct), worst)
        worse = max(figures.values())[0]
        out.append(f"  fed at {feed:5}: VDD {figures['VDD'][0]:.2f}%, VSS {figures['VSS'][0]:.2f}%, "
                   f"worse rail {worse:.2f}%")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="hand-off views whose header names their run")
    parser.add_argument("--power-check", required=True, help="the power check's full-load report (JSON)")
    parser.add_argument("--grade", help="speed grade of the constraints and the power run")
    args = parser.parse_args()

    out = ["Winnipeg-WFS integration figures", f"commit {args.commit}, run {args.run}"]
    if args.grade:
        out.append(f"grade {args.grade}")
    failed = False
    try:
        stamps = [stamp(view) for view in args.views]
        out += [f"views: {line}" for line in dict.fromkeys(stamps)]
        runs = {re.sub(r"^Winnipeg-WFS \w+, ", "", line) for line in stamps}
        if len(runs) != 1:
            raise SummaryError(f"the views come from different runs: {sorted(runs)}")
    except (SummaryError, OSError) as error:
        out.append(f"FAIL  {error}")
        failed = True
    for section in (lambda: pins(args.directory), lambda: clocks(args.directory), lambda: ports(args.directory),
                    lambda: scan(args.directory), lambda: supply(args.directory, args.power_check)):
        try:
            out += [""] + section()
        except SummaryError as error:
            out.append(f"FAIL  {error}")
            failed = True
    out += ["", "integration figures: " + ("FAIL, a figure could not be read" if failed else "complete")]
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
