#!/usr/bin/env python3
"""Routing check of Assabet-NCC: router violations, slack and open ends."""

import argparse
import fnmatch
import os
import sys

DESIGN = "assabet_ncc"


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def count_violations(path):
    if not os.path.exists(path):
        return 0
    with open(path) as report:
        return sum(1 for line in report if line.strip().startswith("violation type:"))


def read_pending(path):
    """Return the sign-off keys of the pending list as (name, check, item)
    patterns, and the project's own keys, which have no colon."""
    keys = []
    own = set()
    if not os.path.exists(path):
        return keys, own
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ":" not in words[0]:
                own.add(words[0])
                continue
            parts = words[0].split(":", 2)
            keys.append((parts[0], parts[1], parts[2] if len(parts) > 2 else None))
    return keys, own


def is_pending(keys, check, item):
    for name, key_check, key_item in keys:
        if not fnmatch.fnmatchcase(DESIGN, name) or key_check != check:
            continue
        if key_item is None or fnmatch.fnmatchcase(item, key_item):
            return True
    return False


def spoil(args):
    """Write copies of the results with one router violation and negative slack."""
    os.makedirs(args.spoil, exist_ok=True)
    figures = read_summary(args.summary)
    figures["router_violations"] = str(int(figures.get("router_violations", "0")) + 1)
    figures["wns_ns"] = "%.3f" % min(-0.050, float(figures.get("wns_ns", "0")) - 0.050)
    with open(os.path.join(args.spoil, "summary.txt"), "w") as summary:
        for key, value in figures.items():
            summary.write("%s %s\n" % (key, value))
    text = open(args.drc).read() if os.path.exists(args.drc) else ""
    with open(os.path.join(args.spoil, "drc.rpt"), "w") as report:
        report.write(text)
        report.write("violation type: Short\n\tsrcs: net:spoiled\n\tbbox = (0, 0) - (1, 1) on Layer Metal2\n")
    print("check_route: spoiled copies written to %s" % args.spoil)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--spoil", help="write spoiled copies of the results to this folder and stop")
    args = parser.parse_args()
    if args.spoil:
        spoil(args)
        return 0

    failures = []

    def check(ok, message):
        print(("ok    " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    print("check_route: reading %s" % args.summary)
    figures = read_summary(args.summary)
    keys, own = read_pending(args.pending)

    # router violations, counted in the report and in the summary
    violations = count_violations(args.drc)
    summary_violations = int(figures.get("router_violations", "-1"))
    check(violations == summary_violations,
          "router violations agree: %d in %s, %d in the summary" % (violations, args.drc, summary_violations))
    pending = violations > 0 and is_pending(keys, "routing", "rules/*")
    check(violations == 0 or pending, "router violations: %d%s" % (violations, " (pending)" if pending else ""))

    # final slack at the slow corner for setup and the fast corner for hold
    for key, check_item in (("wns_ns", "setup/func/slow*"), ("hold_ns", "hold/func/fast*")):
        if key not in figures:
            check(False, "%s is in the summary" % key)
            continue
        slack = float(figures[key])
        pending = slack < 0 and is_pending(keys, "slack", check_item)
        check(slack >= 0 or pending, "%s %.3f ns%s" % (key, slack, " (pending)" if pending else ""))

    # open ends
    for key, what in (("unrouted_nets", "signal nets without wires"),
                      ("unconnected_supply_pins", "supply pins off their nets"),
                      ("unconstrained_endpoints", "unconstrained endpoints")):
        value = int(figures.get(key, "-1"))
        check(value == 0, "%s: %d" % (what, value))

    # global route overflow, which the list may hold under route_overflow
    overflow = int(figures.get("overflow", "-1"))
    pending = overflow > 0 and "route_overflow" in own
    check(overflow == 0 or pending, "global route overflow: %d tracks%s" % (overflow, " (pending)" if pending else ""))

    if failures:
        print("check_route: FAIL, %d checks missed" % len(failures))
        return 1
    print("check_route: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
