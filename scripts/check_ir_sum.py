#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PERCENT = 3.0


def drops(path, level):
    """The static drop of each rail, in percent of the supply, from a sign-off report.json."""
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != level:
        raise ValueError(f"{path} is the report of {report.get('name')}, not {level}")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rails = {}
    for item in items:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        figure = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if match and figure:
            rails[match.group(1)] = float(figure.group(1))
    if not rails:
        raise ValueError(f"{path} has no measured drop/NET item in its ir check")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_report")
    parser.add_argument("top_report")
    # A grade's reports carry its configuration names (dcs_partition_900).
    parser.add_argument("--names", nargs=2, metavar=("PARTITION", "TOP"),
                        default=["dcs_partition", "havelock_dcs"])
    args = parser.parse_args()
    try:
        partition = drops(args.partition_report, args.names[0])
        top = drops(args.top_report, args.names[1])
    except (OSError, ValueError) as error:
        sys.exit(f"IR drop sum FAIL: {error}")

    # The partition's rails feed from the top's straps, so a cell inside a
    # partition sees both drops in series.
    failures = 0
    print(f"IR drop sum of {args.names[0]} and {args.names[1]}")
    print(f"{'rail':6} {'partition':>10} {'top':>8} {'sum':>8}")
    for rail in sorted(set(partition) | set(top)):
        if rail not in partition or rail not in top:
            print(f"{rail:6} measured at one level only")
            failures += 1
            continue
        total = partition[rail] + top[rail]
        verdict = "pass" if total <= LIMIT_PERCENT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{rail:6} {partition[rail]:9.3f}% {top[rail]:7.3f}% {total:7.3f}%  {verdict}")
    if failures:
        sys.exit(f"IR drop sum FAIL: {failures} rails over {LIMIT_PERCENT}% or not measured at both levels")
    print(f"IR drop sum pass: every rail at most {LIMIT_PERCENT}% of the supply over both levels")


if __name__ == "__main__":
    main()
