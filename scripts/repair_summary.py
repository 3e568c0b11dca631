#!/usr/bin/env python3
"""Repair cells of each level by kind and by the net they serve."""
import argparse
import csv
import math
import re
import sys

COLUMNS = ("name,master,area_um2,first_stage,root_net,root_driver,driver_master,driver_inputs,"
           "sinks,span_um,reset,scan_en,clock_gate,macro,port,data").split(",")
COUNTS = ("sinks", "reset", "scan_en", "clock_gate", "macro", "port", "data")
STAGES = ("floorplan", "placed", "cts", "grt", "routed", "final")
KINDS = ("fanout", "wire length", "transition/capacitance", "setup", "hold", "port buffers")

# kind of a cell added after the clock tree's repairs, by its prefix
LATE_KINDS = {"rebuffer": "setup", "split": "setup", "fanout": "fanout", "wire": "wire length",
              "max_length": "wire length", "load_slew": "transition/capacitance",
              "max_cap": "transition/capacitance"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_list(path):
    """Header fields and rows of one level's list of repair cells."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    header = {}
    for line in lines[:2]:
        words = line.lstrip("# ").split()
        if line.startswith("# level") and len(words) >= 6:
            header["level"], header["stage"], header["database"] = words[1], words[3], words[5]
        elif line.startswith("# limits") and len(words) % 2 == 1:
            try:
                header["limits"] = {words[i]: float(words[i + 1]) for i in range(1, len(words), 2)}
            except ValueError:
                fail(f"{path}: unparsed limits line")
    if "level" not in header or "limits" not in header:
        fail(f"{path}: no level or limits line")
    missing = {"max_transition", "max_capacitance", "max_fanout", "wire_resistance",
               "wire_capacitance"} - header["limits"].keys()
    if missing:
        fail(f"{path}: the limits line lacks {', '.join(sorted(missing))}")
    if len(lines) < 3 or lines[2].split(",") != COLUMNS:
        fail(f"{path}: no column line")

    rows = []
    for number, fields in enumerate(csv.reader(lines[3:]), start=4):
        if fields and fields[0].startswith("# cells"):
            match = re.match(r"# cells (\d+) root_nets \d+ scan_en_tree (\d+)$", fields[0])
            if not match or int(match.group(1)) != len(rows):
                fail(f"{path}: the closing line counts {fields[0]}, the list holds {len(rows)} cells")
            header["scan_en_tree"] = int(match.group(2))
            return header, rows
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in COUNTS:
                row[key] = int(row[key])
            row["area_um2"] = float(row["area_um2"])
            row["span_um"] = float(row["span_um"])
        except ValueError:
            fail(f"{path} line {number}: unparsed number")
        if row["first_stage"] not in STAGES:
            fail(f"{path} line {number}: unknown stage {row['first_stage']}")
        rows.append(row)
    fail(f"{path}: no closing line, the list is cut short")


def wire_length_limit(limits):
    """Longest wire within the kit's limits, in um, and the two bounds.

    The wire alone reaches the default max_capacitance at C / c, and the
    10-90% slew of its own distributed RC, 0.9 r c L^2, reaches the default
    max_transition at sqrt(S / (0.9 r c)). Wire values are kOhm and pF per um.
    """
    resistance, capacitance = limits["wire_resistance"], limits["wire_capacitance"]
    by_capacitance = limits["max_capacitance"] / capacitance
    by_slew = math.sqrt(limits["max_transition"] / (0.9 * resistance * capacitance))
    return min(by_capacitance, by_slew), by_capacitance, by_slew


def prefix_of(name):
    return re.match(r"(.*?)\d+$", name).group(1)


def kind_of(row, wire_limit, fanout_limit):
    prefix = prefix_of(row["name"])
    if prefix in ("input", "output"):
        return "port buffers"
    if prefix == "hold":
        return "hold"
    if row["first_stage"] == "placed":
        if row["sinks"] > fanout_limit:
            return "fanout"
        if row["span_um"] > wire_limit:
            return "wire length"
        return "transition/capacitance"
    if row["first_stage"] in ("floorplan", "cts"):
        return "setup"
    if prefix not in LATE_KINDS:
        fail(f"{row['name']}: no kind for prefix {prefix}")
    return LATE_KINDS[prefix]


def class_of(row, fanout_limit):
    if 2 * row["scan_en"] > row["sinks"]:
        return "scan_en"
    if 2 * row["reset"] > row["sinks"]:
        return f"reset {row['root_net']}"
    if row["sinks"] > fanout_limit:
        return "high fanout"
    return "other"


def buffer_floor(sinks, fanout_limit):
    """Fewest buffers that keep every driver of a tree within the fanout limit.

    The root and B buffers drive N sinks and the B buffers' own inputs, so
    (B + 1) F >= N + B.
    """
    return max(0, math.ceil((sinks - fanout_limit) / (fanout_limit - 1)))


def table(title, head, lines):
    widths = [max(len(str(line[i])) for line in [head] + lines) for i in range(len(head))]
    numeric = [all(re.fullmatch(r"[-0-9.]+", str(line[i])) for line in lines) for i in range(len(head))]
    print(title)
    for line in [head] + lines:
        print(("  " + "  ".join(str(value).rjust(width) if right else str(value).ljust(width)
                               for value, width, right in zip(line, widths, numeric))).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="list of repair cells of one level and stage")
    parser.add_argument("--top", type=int, default=20, help="root nets to list for each level")
    args = parser.parse_args()

    levels = []
    for path in args.lists:
        header, rows = read_list(path)
        if not rows:
            fail(f"{path}: empty table, no repair cells")
        levels.append((header, rows))
    names = [header["level"] for header, _ in levels]

    for header, rows in levels:
        limits = header["limits"]
        fanout_limit = int(limits["max_fanout"])
        wire_limit, by_capacitance, by_slew = wire_length_limit(limits)
        header["fanout_limit"] = fanout_limit
        for row in rows:
            row["kind"] = kind_of(row, wire_limit, fanout_limit)
            row["class"] = class_of(row, fanout_limit)
        print(f"{header['level']}: {len(rows)} repair cells in {header['database']}, "
              f"wire-length threshold {wire_limit:.0f} um (capacitance {by_capacitance:.0f} um, "
              f"slew {by_slew:.0f} um), fanout limit {fanout_limit}")
    print()

    # kind, and first stage with prefix
    def cells_and_area(select):
        line = []
        for _, rows in levels:
            chosen = [row for row in rows if select(row)]
            line += [len(chosen), f"{sum(row['area_um2'] for row in chosen):.0f}"]
        return line

    head = ["kind"] + [f"{name} {column}" for name in names for column in ("cells", "area um2")]
    lines = [[kind] + cells_and_area(lambda row, kind=kind: row["kind"] == kind) for kind in KINDS]
    lines.append(["total"] + cells_and_area(lambda row: True))
    table("Repair cells by kind", head, lines)

    pairs = sorted({(row["first_stage"], prefix_of(row["name"])) for _, rows in levels for row in rows},
                   key=lambda pair: (STAGES.index(pair[0]), pair[1]))
    lines = [[f"{stage} {prefix}"] + cells_and_area(
        lambda row, stage=stage, prefix=prefix: (row["first_stage"], prefix_of(row["name"])) == (stage, prefix))
        for stage, prefix in pairs]
    table("Repair cells by first stage and prefix", ["stage prefix"] + head[1:], lines)

    # class of the root net
    classes = ["scan_en"] + sorted({row["class"] for _, rows in levels for row in rows
                                    if row["class"].startswith("reset ")}) + ["high fanout", "other"]
    head = ["root net class"] + [f"{name} {column}" for name in names for column in ("nets", "cells", "area um2")]
    lines = []
    for group in classes:
        line = [group]
        for _, rows in levels:
            chosen = [row for row in rows if row["class"] == group]
            line += [len({row["root_net"] for row in chosen}), len(chosen),
                     f"{sum(row['area_um2'] for row in chosen):.0f}"]
        lines.append(line)
    table("Repair cells by the class of their root net", head, lines)

    # scan_en and reset trees against the fanout floor
    lines = []
    for header, rows in levels:
        trees = {}
        for row in rows:
            if row["class"] == "scan_en" or row["class"].startswith("reset "):
                trees.setdefault(row["root_net"], []).append(row)
        for net, chosen in sorted(trees.items(), key=lambda item: -len(item[1])):
            first = chosen[0]
            floor = buffer_floor(first["sinks"], header["fanout_limit"])
            hold = sum(row["kind"] == "hold" for row in chosen)
            own = header["scan_en_tree"] if first["class"] == "scan_en" else 0
            cells = len(chosen) + own
            driver = first["driver_master"] + (f" of {first['driver_inputs']}" if first["driver_inputs"] else "")
            lines.append([header["level"], net, driver, first["sinks"], f"{first['span_um']:.0f}",
                          own, len(chosen), hold, floor, cells - floor,
                          f"{cells / floor:.2f}" if floor else "-"])
    table("Scan enable and reset trees against the fanout limit's floor",
          ["level", "root net", "driver", "sinks", "span um", "tree", "repair", "hold", "floor", "above", "ratio"],
          lines)

    # root nets with the most repair cells
    for header, rows in levels:
        roots = {}
        for row in rows:
            roots.setdefault(row["root_net"], []).append(row)
        ranked = sorted(roots.items(), key=lambda item: (-len(item[1]), item[0]))[:args.top]
        lines = []
        for net, chosen in ranked:
            first = chosen[0]
            kinds = {}
            for row in chosen:
                kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
            lines.append([net, first["driver_master"], first["sinks"], f"{first['span_um']:.0f}", first["class"],
                          len(chosen), f"{sum(row['area_um2'] for row in chosen):.0f}",
                          ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda k: -k[1]))])
        table(f"Root nets of {header['level']} with the most repair cells",
              ["root net", "driver", "sinks", "span um", "class", "cells", "area um2", "kinds"], lines)


if __name__ == "__main__":
    main()
