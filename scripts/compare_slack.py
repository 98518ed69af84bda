#!/usr/bin/env python3
"""Compare endpoint slack of a changed layout with its base.

Each argument after the output is a pair of tables written by
scripts/endpoint_slack.tcl for one level, mode, grade and corner: the base's
and the change's, with the change's endpoints in the fanout of a changed net
marked. The summary gives, for each pair, the largest move of setup and hold
slack at the other endpoints, also among those with less than 100 ps of
slack in the base, and the slack of every changed endpoint.
"""

import csv
import os
import sys


def read_table(path):
    if not os.path.isfile(path):
        raise SystemExit(f"SLACK FAIL: missing input {path}")
    with open(path, encoding="utf-8") as handle:
        rows = {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        raise SystemExit(f"SLACK FAIL: no endpoint in {path}")
    return rows


def value(text):
    return float(text) if text else None


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        raise SystemExit("usage: compare_slack.py OUTPUT BASE CHANGE [BASE CHANGE ...]")
    output = sys.argv[1]
    lines = []
    changed_lines = []
    for base_path, change_path in zip(sys.argv[2::2], sys.argv[3::2]):
        name = os.path.basename(change_path).replace(".tsv", "")
        base = read_table(base_path)
        change = read_table(change_path)
        lost = sorted(set(base) - set(change))
        if lost:
            raise SystemExit(f"SLACK FAIL: {name}: {len(lost)} endpoints of the base are not timed, first {lost[0]}")
        worst = {}
        for endpoint, row in change.items():
            for side, column in (("setup", "setup_ps"), ("hold", "hold_ps")):
                before = value(base[endpoint][column]) if endpoint in base else None
                after = value(row[column])
                if after is None:
                    continue
                if row["changed"] == "1" or endpoint not in base:
                    shown = "new" if before is None else f"{before:.1f}"
                    changed_lines.append(f"{name}\t{endpoint}\t{side}\t{shown}\t{after:.1f}")
                    continue
                if before is None:
                    continue
                move = after - before
                if side not in worst or abs(move) > abs(worst[side][0]):
                    worst[side] = (move, endpoint, before, after)
                near = side + " under 100 ps"
                if before < 100 and (near not in worst or abs(move) > abs(worst[near][0])):
                    worst[near] = (move, endpoint, before, after)
        changed = sum(1 for endpoint, row in change.items() if row["changed"] == "1" or endpoint not in base)
        for side in ("setup", "hold", "setup under 100 ps", "hold under 100 ps"):
            if side not in worst:
                continue
            move, endpoint, before, after = worst[side]
            lines.append(f"{name}\t{side}\t{len(change) - changed}\t{move:+.1f}\t{endpoint}\t{before:.1f}\t{after:.1f}")
    with open(output, "w", encoding="utf-8") as handle:
        handle.write("run\tside\tuntouched_endpoints\tlargest_move_ps\tendpoint\tbase_ps\tchange_ps\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("\nrun\tchanged_endpoint\tside\tbase_ps\tchange_ps\n")
        handle.write("\n".join(changed_lines) + "\n")
    for line in lines:
        print("slack move", line.replace("\t", " "))
    print(f"slack: {len(changed_lines)} slacks of changed endpoints in {output}")


if __name__ == "__main__":
    main()
