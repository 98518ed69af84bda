#!/usr/bin/env python3
import json
import re
import sys

PLANNED = 8
LIMIT = 10


def latency(path):
    """The bench's read_latency_max from a sign-off report.json or a bench log."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".json"):
        figures = json.loads(text).get("figures", {})
        value = figures.get("bench_read_latency_max")
        return value["value"] if isinstance(value, dict) else value
    found = re.findall(r"^FIGURE read_latency_max\s+(\S+)", text, re.M)
    return float(found[-1]) if found else None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_read_latency.py REPORT_JSON_OR_BENCH_LOG")
    path = sys.argv[1]
    try:
        value = latency(path)
    except (OSError, ValueError) as error:
        sys.exit(f"read latency FAIL: cannot read {path}: {error}")
    if value is None:
        sys.exit(f"read latency FAIL: {path} gives no read_latency_max")

    print(f"read_latency_max {value:g} cycles in {path}")
    if value > LIMIT:
        sys.exit(f"read latency FAIL: {value:g} cycles, the limit is {LIMIT}")
    if value != PLANNED:
        sys.exit(f"read latency FAIL: {value:g} cycles, the plan gives {PLANNED}")
    print(f"read latency pass: {value:g} cycles as planned, at most {LIMIT}")


if __name__ == "__main__":
    main()
