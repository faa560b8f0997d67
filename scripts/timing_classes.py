#!/usr/bin/env python3
"""Count setup endpoints by path class, with each class's worst slack.

Reads the tab-separated lists that scripts/endpoint_slack.tcl writes (slack,
endpoint, startpoint) and sorts each endpoint into the classes of the plan's
section "Release 3.0". Usage:

    timing_classes.py --below 0.0 NAME=FILE.tsv [NAME=FILE.tsv ...]

An endpoint that no class takes is counted as "other" and named, so that
no path is left out of the table.
"""
import argparse
import re
import sys

# (class, test on (endpoint, startpoint)); the first class that matches takes
# the endpoint, so the classes that a startpoint defines come first.
CLASSES = [
    ("macro read data", lambda e, s: re.search(r"u_macro/[AB]_DOUT", s)),
    ("BIST bus into the macros", lambda e, s: s.startswith("u_mbist.") and
        re.search(r"u_macro/|u_sram\.", e)),
    ("peak_tready into the peak store", lambda e, s: s == "peak_tready"),
    ("pixel port into the input unit", lambda e, s: s.startswith("pix_")),
    ("row-start and valid controls of the row prefixes", lambda e, s:
        re.search(r"(row_start|valid_step|first_row_step)", s) and re.search(r"(prefix|u_col_sum|u_row_chord)", e)),
    ("normalizer", lambda e, s: ".u_normalizer." in e),
    ("divider and subpixel fit", lambda e, s: ".u_divider." in e or ".u_subpixel_fit." in e),
    ("chord tree", lambda e, s: ".u_chord_tree." in e),
    ("row chords", lambda e, s: ".u_row_chord." in e),
    ("column sums", lambda e, s: ".u_col_sum." in e),
    ("peak decision", lambda e, s: ".u_nms." in e),
]


def classify(end, start):
    for name, test in CLASSES:
        if test(end, start):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with slack below this (ns)")
    parser.add_argument("lists", nargs="+", help="NAME=FILE.tsv")
    args = parser.parse_args()
    names = []
    table = {}
    others = []
    for item in args.lists:
        if "=" not in item:
            sys.exit(f"timing_classes: FAIL, {item} is not NAME=FILE")
        name, path = item.split("=", 1)
        names.append(name)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"timing_classes: FAIL, {path}:{number} is not slack, endpoint, startpoint")
                slack = float(fields[0])
                if slack >= args.below:
                    continue
                cls = classify(fields[1], fields[2])
                count, worst = table.get((cls, name), (0, None))
                table[(cls, name)] = (count + 1, slack if worst is None else min(worst, slack))
                if cls == "other":
                    others.append((name, slack, fields[1], fields[2]))
    order = [c for c, _ in CLASSES] + ["other"]
    print("class\t" + "\t".join(f"{n} endpoints\t{n} worst ns" for n in names))
    totals = {n: 0 for n in names}
    for cls in order:
        cells = []
        for n in names:
            count, worst = table.get((cls, n), (0, None))
            totals[n] += count
            cells += [str(count), "" if worst is None else f"{worst:+.3f}"]
        print(cls + "\t" + "\t".join(cells))
    print("total\t" + "\t".join(f"{totals[n]}\t" for n in names))
    for name, slack, end, start in sorted(others, key=lambda o: o[1])[:40]:
        print(f"# other in {name}: {slack:+.3f} {start} -> {end}", file=sys.stderr)


if __name__ == "__main__":
    main()
