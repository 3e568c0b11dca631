#!/usr/bin/env python3
"""Flat timing of the top with its tiles: one line a mode, corner and check.

Each session leaves MODE_CORNER.txt (figures), .rpt (paths), .log and .status
(its exit code) in the folder. A missing file, a session that did not finish,
a line that can't be read, a net without parasitics and negative slack fail.
"""
import argparse
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
LINES = [
    (r"(mode|corner) (\w+)", "word"),
    (r"(tiles|unannotated_drivers|partially_annotated_drivers|drivers_without_load|setup_failing_endpoints|hold_failing_endpoints) (\d+)", "int"),
    (r"(setup_wns|setup_tns|hold_wns|hold_tns) (%s)" % NUMBER, "float"),
    (r"((?:into|out_of)_tiles_(?:setup|hold)_wns) (%s|none)" % NUMBER, "slack"),
    (r"arrival (\S+) (\S+) registers (\d+)(?: min (%s) mean (%s) max (%s))?" % (NUMBER, NUMBER, NUMBER), "arrival"),
    (r"period (\S+) (%s)" % NUMBER, "period"),
    (r"(finished)", "finished"),
]
REQUIRED = ["mode", "corner", "tiles", "unannotated_drivers", "partially_annotated_drivers", "drivers_without_load",
            "setup_wns", "setup_tns", "setup_failing_endpoints", "hold_wns", "hold_tns", "hold_failing_endpoints",
            "into_tiles_setup_wns", "out_of_tiles_setup_wns", "into_tiles_hold_wns", "out_of_tiles_hold_wns"]


def read_figures(path):
    """Figures, clock arrivals by clock and group, and the lines that match nothing."""
    figures, arrivals, unread = {"periods": {}}, {}, []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            for pattern, kind in LINES:
                match = re.fullmatch(pattern, line)
                if not match:
                    continue
                if kind == "word":
                    figures[match.group(1)] = match.group(2)
                elif kind == "int":
                    figures[match.group(1)] = int(match.group(2))
                elif kind == "float":
                    figures[match.group(1)] = float(match.group(2))
                elif kind == "slack":
                    figures[match.group(1)] = None if match.group(2) == "none" else float(match.group(2))
                elif kind == "period":
                    figures["periods"][match.group(1)] = float(match.group(2))
                elif kind == "arrival":
                    clock, group, count = match.group(1), match.group(2), int(match.group(3))
                    mean = float(match.group(5)) if match.group(5) else None
                    arrivals.setdefault(clock, {})[group] = (count, mean)
                else:
                    figures["finished"] = True
                break
            else:
                unread.append(line)
    return figures, arrivals, unread


def slack_text(value):
    return "none" if value is None else "%.3f ns" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--grade", help="speed grade of the constraints")
    parser.add_argument("--core-period", type=float, help="the grade's clk period in ns, which the func mode must show")
    args = parser.parse_args()
    if args.grade:
        print("grade %s, core clock %s ns" % (args.grade, args.core_period))
    failures = []

    def line(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    for mode in args.modes:
        for corner in args.corners:
            label = "%-5s %-4s" % (mode, corner)
            stem = os.path.join(args.folder, "%s_%s" % (mode, corner))
            missing = [stem + suffix for suffix in (".txt", ".rpt", ".status") if not os.path.exists(stem + suffix)]
            if missing:
                line(False, "%s  missing %s (see %s.log)" % (label, ", ".join(missing), stem))
                continue
            with open(stem + ".status") as handle:
                status = handle.read().strip()
            figures, arrivals, unread = read_figures(stem + ".txt")
            if status != "0" or not figures.get("finished"):
                line(False, "%s  the session did not finish (exit status %s, see %s.log)" % (label, status or "none", stem))
                continue
            for text in unread:
                line(False, "%s  unparsed line in %s.txt: %r" % (label, stem, text))
            absent = [name for name in REQUIRED if name not in figures]
            if absent:
                line(False, "%s  not reported: %s" % (label, ", ".join(absent)))
                continue
            if (figures["mode"], figures["corner"]) != (mode, corner):
                line(False, "%s  the figures are of mode %s at corner %s" % (label, figures["mode"], figures["corner"]))
            period = figures["periods"].get("clk")
            if mode == "func" and args.core_period is not None and (period is None or abs(period - args.core_period) > 0.0005):
                line(False, "%s  clk period %s, not the grade's %s ns" % (
                    label, "none" if period is None else "%.3f ns" % period, args.core_period))
            if not figures["tiles"]:
                line(False, "%s  no tile instance was linked from the tile's netlist" % label)
            unannotated = figures["unannotated_drivers"] + figures["partially_annotated_drivers"]
            if unannotated:
                line(False, "%s  %d drivers without parasitics or with part of them" % (label, unannotated))

            for check in ("setup", "hold"):
                values = [figures["%s_wns" % check]] + [figures["%s_tiles_%s_wns" % (way, check)] for way in ("into", "out_of")]
                worst = min(value for value in values if value is not None)
                line(worst >= 0, "%s  %-5s  WNS %s  TNS %.3f ns  %d failing endpoints  into tiles %s  out of tiles %s" % (
                    label, check, slack_text(figures["%s_wns" % check]), figures["%s_tns" % check],
                    figures["%s_failing_endpoints" % check], slack_text(values[1]), slack_text(values[2])))

            for clock, groups in sorted(arrivals.items()):
                count, top_mean = groups.get("top", (0, None))
                tiles = sorted(group for group in groups if group != "top" and not group.endswith(".drivers"))
                if top_mean is None or not tiles:
                    continue
                parts = []
                for tile in tiles:
                    tile_count, tile_mean = groups[tile]
                    driver_count, driver_mean = groups.get(tile + ".drivers", (0, None))
                    part = "%s %+.3f" % (tile, tile_mean - top_mean)
                    if driver_mean is not None:
                        part += " (%+.3f against its drivers)" % (tile_mean - driver_mean)
                    parts.append(part)
                print("info  %s  clock  %s at the top's %d registers %.3f ns, tiles' registers: %s" % (
                    label, clock, count, top_mean, ", ".join(parts)))

    if failures:
        print("FLAT TIMING FAIL: %d faults" % len(failures))
        return 1
    grade = ", grade %s" % args.grade if args.grade else ""
    print("FLAT TIMING PASS: %s at %s%s" % (" and ".join(args.modes), " and ".join(args.corners), grade))
    return 0


if __name__ == "__main__":
    sys.exit(main())
