#!/usr/bin/env python3
"""The partition's timing views against flat timing: slack at each partition pin, both ways."""

import argparse
import fnmatch
import math
import sys
from pathlib import Path


def read(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}: unreadable line {line!r}")
        slacks[fields[0]] = (fields[1], number(fields[2]), number(fields[3]))
    if not slacks:
        sys.exit(f"{path}: no pins")
    return slacks


def number(text):
    if text in ("INF", "-INF", "inf", "-inf"):
        return math.inf
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--optimistic-ps", type=float, required=True, help="most slack the views may add")
    parser.add_argument("--pessimistic-ps", type=float, required=True, help="most slack the views may take")
    parser.add_argument("--exclude", action="append", default=[], metavar="PIN_PATTERN",
                        help="pins whose paths the views cannot model, reported but not judged")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "VIEWS_TSV", "FLAT_TSV"))
    args = parser.parse_args()

    def excluded(pin):
        return any(fnmatch.fnmatchcase(pin.split("/", 1)[1], pattern) for pattern in args.exclude)

    failed = False
    print("corner  check  judged  timed one way  most optimistic (views - flat)  most pessimistic  excluded, worst")
    for corner, views_path, flat_path in args.corner:
        views, flat = read(views_path), read(flat_path)
        if set(views) != set(flat):
            sys.exit(f"{corner}: the sessions list different pins")
        for index, check in ((1, "setup"), (2, "hold")):
            judged = one = 0
            high, high_pin, low, low_pin = 0.0, "-", 0.0, "-"
            outside, outside_pin = 0.0, "-"
            for pin in sorted(views):
                view, flat_slack = views[pin][index], flat[pin][index]
                if view is None or flat_slack is None:
                    sys.exit(f"{corner} {check}: {pin} unread")
                if excluded(pin):
                    if not math.isinf(view) and not math.isinf(flat_slack) and abs(view - flat_slack) > abs(outside):
                        outside, outside_pin = view - flat_slack, pin
                    continue
                if math.isinf(view) and math.isinf(flat_slack):
                    continue
                if math.isinf(view) or math.isinf(flat_slack):
                    one += 1
                    continue
                difference = view - flat_slack
                judged += 1
                if difference > high:
                    high, high_pin = difference, pin
                if difference < low:
                    low, low_pin = difference, pin
            verdict = judged > 0 and one == 0 and high <= args.optimistic_ps and -low <= args.pessimistic_ps
            failed |= not verdict
            print(f"{corner:6}  {check:5}  {judged:6}  {one:13}  {high:+7.1f} {high_pin:24}  {low:+7.1f} {low_pin:24}"
                  f"  {outside:+7.1f} {outside_pin}  {'pass' if verdict else 'FAIL'}")
    print(f"limits: views at most {args.optimistic_ps} ps more slack and {args.pessimistic_ps} ps less than flat;"
          f" excluded: {', '.join(args.exclude) or 'none'}")
    if failed:
        print("FAIL views-vs-flat")
        sys.exit(1)


if __name__ == "__main__":
    main()
