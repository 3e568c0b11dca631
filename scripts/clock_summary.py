#!/usr/bin/env python3
"""Table of the clock network of each level at each corner, from the files of make clock-figures.

Every line must be read and every figure found and in range, or the summary fails.
"""

import argparse
import re
import sys

from integration_summary import SummaryError, stamp

CORNERS = ("slow", "typ", "fast")
TILES = [f"u_tile{t}" for t in range(4)]
NUMBER = r"-?[0-9.]+(?:e[-+]?[0-9]+)?"

# ranges outside which a figure is taken for a misreading
INSERTION_NS = (0.05, 5.0)
SKEW_NS = 1.5
# The SRAMs join the tree at the level that gives hold at their inputs, so
# their clocks spread over most of the insertion on purpose.
SRAM_SKEW_NS = INSERTION_NS[1]
CELL_AREA_UM2 = (1.0, 200.0)
CHIP_POWER_W = (0.01, 2.0)
ANNOTATED_MIN = 0.99

LINES = {
    "level": rf"level (\w+)",
    "corner": rf"corner (\w+)",
    "tree": rf"tree (\w+) (\w+) (buffer|inverter|gate|other) (\w+) count (\d+) area ({NUMBER})",
    "insertion": rf"insertion (\w+) (\w+) (registers|srams|gates) count (\d+) min ({NUMBER}) mean ({NUMBER}) "
                 rf"max ({NUMBER}) skew ({NUMBER})",
    "activity": rf"activity saif (\d+) unannotated (\d+)",
    "cell_power": rf"power (\w+) (tree|gates|other) internal ({NUMBER}) switching ({NUMBER})",
    "pin_power": rf"power (\w+) (registers|srams) internal ({NUMBER}) clock_pins ({NUMBER})",
    "group_power": rf"power (\w+) cells total ({NUMBER})",
    "chip_power": rf"power chip total ({NUMBER})",
}
SECTIONS = {"wfs_tile": ("tree", "insertion"), "wfs": ("tree", "insertion", "activity", "power")}


def read(directory, level, corner):
    """The figures of one session, by kind of line."""
    name = f"{level}_{corner}.txt"
    try:
        with open(f"{directory}/{name}") as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        raise SummaryError(f"no figures of {level} at the {corner} corner: {directory}/{name} is missing")
    if lines[-1:] != ["finished"]:
        raise SummaryError(f"{name}: the session did not finish")
    figures = {kind: [] for kind in LINES}
    for line in lines[:-1]:
        for kind, pattern in LINES.items():
            match = re.fullmatch(pattern, line)
            if match:
                figures[kind].append(match.groups())
                break
        else:
            raise SummaryError(f"{name}: unparsed line {line!r}")
    if figures["level"] != [(level,)] or figures["corner"] != [(corner,)]:
        raise SummaryError(f"{name}: not the {level} level at the {corner} corner")
    present = {line.split()[0] for line in lines[:-1]}
    for section in SECTIONS[level]:
        if section not in present:
            raise SummaryError(f"{name}: no {section} section")
    figures["name"] = name
    return figures


def insertion(figures, clock, group, kind):
    found = [f for f in figures["insertion"] if f[:3] == (clock, group, kind)]
    if len(found) != 1:
        raise SummaryError(f"{figures['name']}: {len(found)} insertion lines of {clock} {group} {kind}, 1 expected")
    count, low, mean, high, skew = int(found[0][3]), *map(float, found[0][4:])
    bound = SRAM_SKEW_NS if kind == "srams" else SKEW_NS
    if not (INSERTION_NS[0] <= low <= mean <= high <= INSERTION_NS[1]) or not 0 <= skew <= bound or count < 1:
        raise SummaryError(f"{figures['name']}: insertion of {clock} {group} {kind} out of range: {found[0][3:]}")
    return count, low, mean, high, skew


def tree(figures, clock, group):
    """{(kind, master): (count, area)} of one clock's tree in one group."""
    cells = {}
    for found_clock, found_group, kind, master, count, area in figures["tree"]:
        if (found_clock, found_group) == (clock, group):
            count, area = int(count), float(area)
            if count < 1 or not CELL_AREA_UM2[0] <= area / count <= CELL_AREA_UM2[1]:
                raise SummaryError(f"{figures['name']}: {master} in the {clock} tree of {group}: {count} cells, {area} um2")
            cells[(kind, master)] = (count, area)
    if not any(kind in ("buffer", "inverter") for kind, _ in cells):
        raise SummaryError(f"{figures['name']}: no buffers or inverters in the {clock} tree of {group}")
    return cells


def power(figures, group):
    """Power (W) of one group: tree, gates, register clock pins, SRAM clock pins, cells."""
    name = figures["name"]
    found = {}
    for kind in ("cell_power", "pin_power"):
        for line_group, role, first, second in figures[kind]:
            if line_group == group:
                found[role] = (float(first), float(second))
    totals = [float(total) for line_group, total in figures["group_power"] if line_group == group]
    for role in ("tree", "gates", "other", "registers"):
        if role not in found:
            raise SummaryError(f"{name}: no {role} power of {group}")
    if len(totals) != 1:
        raise SummaryError(f"{name}: no total power of {group}")
    if found["other"] != (0.0, 0.0):
        raise SummaryError(f"{name}: {group} has clock cells that are neither tree cells nor gates")
    registers, clock_pins = found["registers"]
    if not 0 < clock_pins <= registers:
        raise SummaryError(f"{name}: register clock pins of {group} draw {clock_pins} W of {registers} W")
    tree_w, gates_w = sum(found["tree"]), sum(found["gates"])
    srams = found["srams"][1] if "srams" in found else None
    clock = tree_w + gates_w + clock_pins
    if not 0 < clock < totals[0] < CHIP_POWER_W[1]:
        raise SummaryError(f"{name}: clock power of {group} {clock} W against {totals[0]} W in all")
    return {"tree": tree_w, "gates": gates_w, "pins": clock_pins, "srams": srams, "clock": clock, "cells": totals[0]}


def chip(figures):
    name = figures["name"]
    if len(figures["chip_power"]) != 1 or len(figures["activity"]) != 1:
        raise SummaryError(f"{name}: no chip total or activity count")
    read, unread = map(int, figures["activity"][0])
    if read < ANNOTATED_MIN * (read + unread):
        raise SummaryError(f"{name}: activity read for {read} of {read + unread} pins")
    total = float(figures["chip_power"][0][0])
    groups = {group: power(figures, group) for group in ["top"] + TILES}
    if groups["top"]["srams"] is None:
        raise SummaryError(f"{name}: no SRAM power")
    if not CHIP_POWER_W[0] < total < CHIP_POWER_W[1] or abs(sum(g["cells"] for g in groups.values()) - total) > 1e-3 * total:
        raise SummaryError(f"{name}: chip power {total} W does not add up from its levels")
    return total, groups


def table(header, rows):
    """Text and reStructuredText (simple table) of rows under header."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    text = [line(header)] + [line(row) for row in rows]
    return text, [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def summary(directory):
    files = {(level, corner): read(directory, level, corner) for corner in CORNERS for level in ("wfs_tile", "wfs")}

    # tree cells, which the corner does not change
    trees = {}
    for corner in CORNERS:
        tile, top = files[("wfs_tile", corner)], files[("wfs", corner)]
        found = {("clk", "tile alone"): tree(tile, "clk", "tile"), ("clk", "top own"): tree(top, "clk", "top"),
                 ("pclk", "top own"): tree(top, "pclk", "top")}
        for instance in TILES:
            if tree(top, "clk", instance) != found[("clk", "tile alone")]:
                raise SummaryError(f"{top['name']}: the clk tree of {instance} differs from the tile alone")
        if trees and found != trees:
            raise SummaryError(f"{top['name']}: the trees differ from those at the slow corner")
        trees = found
    tree_rows = []
    for (clock, group), cells in trees.items():
        for (kind, master), (count, area) in sorted(cells.items()):
            tree_rows.append([clock, group, kind, master, count, f"{area:.0f}"])
        for kinds, label in ((("buffer", "inverter"), "tree cells"), (("gate",), "clock gates")):
            picked = [value for (kind, _), value in cells.items() if kind in kinds]
            tree_rows.append([clock, group, label, "all", sum(c for c, _ in picked), f"{sum(a for _, a in picked):.0f}"])
    tree_text, tree_rst = table(["clock", "level", "kind", "master", "count", "area (um2)"], tree_rows)

    # insertion and power by corner
    sinks = [("wfs_tile", "clk", "tile", "registers", "tile alone, registers"),
             ("wfs_tile", "clk", "tile", "gates", "tile alone, clock gates")]
    sinks += [("wfs", "clk", group, kind, f"top flat, {group}, {label}")
              for kind, label in (("registers", "registers"), ("gates", "clock gates")) for group in ["top"] + TILES]
    sinks += [("wfs", "clk", "all", "registers", "top flat, all registers"),
              ("wfs", "clk", "top", "srams", "top flat, SRAM clock pins"),
              ("wfs", "pclk", "top", "registers", "top flat, pclk registers")]
    rows = [["insertion (ns): min / mean / max, skew", "", "", ""]]
    means = {}
    for level, clock, group, kind, label in sinks:
        row = [label]
        for corner in CORNERS:
            _, low, mean, high, skew = insertion(files[(level, corner)], clock, group, kind)
            row.append(f"{low:.3f} / {mean:.3f} / {high:.3f}, {skew:.3f}")
            means.setdefault(label, []).append(mean)
        rows.append(row)
    for label, values in means.items():
        if not values[0] > values[1] > values[2]:
            raise SummaryError(f"{label}: mean insertion {values} does not fall from slow to fast")

    chips = {corner: chip(files[("wfs", corner)]) for corner in CORNERS}
    rows.append(["clock power (mW), full-load activity", "", "", ""])
    parts = (("tree", "tree cells"), ("gates", "clock gates"), ("pins", "register clock pins"),
             ("clock", "clock total"), ("share", "clock, share of chip"), ("srams", "SRAM clock pins, not in total"))
    for group in ["top"] + TILES:
        for part, label in parts:
            if part == "srams" and group != "top":
                continue
            row = [f"{'top own cells' if group == 'top' else group}, {label}"]
            for corner in CORNERS:
                total, groups = chips[corner]
                value = groups[group][part] if part != "share" else groups[group]["clock"] / total
                row.append(f"{100 * value:.1f}%" if part == "share" else f"{1e3 * value:.2f}")
            rows.append(row)
    clock_totals = [sum(group["clock"] for group in chips[corner][1].values()) for corner in CORNERS]
    chip_totals = [chips[corner][0] for corner in CORNERS]
    rows.append(["chip, clock total", *(f"{1e3 * watts:.2f}" for watts in clock_totals)])
    rows.append(["chip, all cells", *(f"{1e3 * watts:.2f}" for watts in chip_totals)])
    rows.append(["chip, clock share", *(f"{100 * clock / total:.1f}%" for clock, total in zip(clock_totals, chip_totals))])
    figure_text, figure_rst = table(["figure", *CORNERS], rows)
    return figure_text, figure_rst, tree_text, tree_rst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--views", nargs="+", required=True, help="hand-off views whose header names their run")
    parser.add_argument("--rst", required=True, help="the tables as reStructuredText")
    parser.add_argument("--grade", help="speed grade of the constraints and the power run")
    args = parser.parse_args()

    try:
        views = [f"views: {line}" for line in dict.fromkeys(stamp(view) for view in args.views)]
        if args.grade:
            views.append(f"grade: {args.grade}")
        figure_text, figure_rst, tree_text, tree_rst = summary(args.directory)
    except (SummaryError, OSError) as error:
        print(f"Winnipeg-WFS clock network\nFAIL  {error}\n\nclock figures: FAIL")
        return 1
    figures_title = "Insertion at the rising edge without derate, and clock power"
    tree_title = "Clock tree cells, the same at every corner"
    print("\n".join(["Winnipeg-WFS clock network", *views, "", figures_title, *figure_text,
                     "", tree_title, *tree_text, "", "clock figures: complete"]))
    with open(args.rst, "w") as handle:
        handle.write("\n".join([*(f"- {view}" for view in views), "", f"{figures_title}:", "", *figure_rst, "", f"{tree_title}:", "", *tree_rst, ""]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
