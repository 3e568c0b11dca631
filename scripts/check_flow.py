#!/usr/bin/env python3
"""Hold a level's layout at one stage of the flow to what CI allows.

Usage: check_flow.py LEVEL STAGE [--pending FILE] [--build DIR]

Fails on a constraint that names nothing, an unconstrained endpoint, a supply
pin without a net, an illegal macro or an unrouted net, and on router
violations or negative setup or hold slack that signoff/pending does not list
under flow_drc_LEVEL or flow_slack_LEVEL.
"""
import argparse
import os
import re
import sys

ALWAYS = ("unmatched_constraints", "unconstrained_endpoints", "unconnected_supply_pins",
          "illegal_macros", "unrouted_nets")


def figures(path):
    found = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(\w+) (-?\d+(?:\.\d+)?)\b", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def pending_rows(path):
    rows = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    rows.add(words[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    folder = os.path.join(args.build, args.level)
    pending = pending_rows(args.pending)
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    check_report = os.path.join(folder, args.stage + "_check.rpt")
    timing_report = os.path.join(folder, args.stage + "_timing.rpt")
    for path in (check_report, timing_report):
        check(os.path.exists(path), "report %s exists" % path)
    if failures:
        return 1

    faults = figures(check_report)
    for name in ALWAYS:
        if name == "unrouted_nets" and args.stage not in ("routed", "final"):
            continue
        value = faults.get(name)
        check(value == 0, "%s: %s" % (name, "not reported" if value is None else "%g" % value))

    if args.stage in ("routed", "final"):
        drc_report = os.path.join(folder, "routed_drc.rpt")
        if os.path.exists(drc_report):
            with open(drc_report) as handle:
                violations = len(re.findall(r"^violation type", handle.read(), re.M))
            listed = "flow_drc_%s" % args.level in pending
            check(violations == 0 or listed, "router violations: %d%s" % (violations, " (pending)" if listed else ""))
        else:
            check(False, "router report %s exists" % drc_report)

    timing = figures(timing_report)
    listed = "flow_slack_%s" % args.level in pending
    for name, text in (("wns", "setup slack at the slow corner"), ("hold", "hold slack at the fast corner")):
        value = timing.get(name)
        ok = value is not None and (value >= 0 or listed)
        check(ok, "%s: %s%s" % (text, "not reported" if value is None else "%.3f ns" % value,
                                 " (pending)" if listed and value is not None and value < 0 else ""))

    if failures:
        print("FLOW CHECK FAIL: %s at %s, %d faults" % (args.level, args.stage, len(failures)))
        return 1
    print("FLOW CHECK PASS: %s at %s" % (args.level, args.stage))
    return 0


if __name__ == "__main__":
    sys.exit(main())
