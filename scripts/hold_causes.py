#!/usr/bin/env python3
"""Hold buffers of one level by cause, from the four sessions of hold_causes.tcl.

Usage: hold_causes.py LEVEL DIR, where DIR holds LEVEL_MODE_CORNER.tsv for
func and shift at slow and fast. Each buffer is charged to the session in
which the endpoint behind it has the least hold slack, and to the cause that
the worst path there shows.
"""

import csv
import statistics
import sys
from collections import Counter, defaultdict

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


def cause(level, row):
    start = row["start_kind"]
    end = row["end_kind"]
    if end.endswith("_scan_input"):
        if row["launch_leaf"] != "-" and row["launch_leaf"] == row["capture_leaf"]:
            return "chain hop, same leaf"
        if start == "scan_input":
            return "scan input port to first flop"
        return "chain hop, across leaves"
    if end.endswith("_scan_enable"):
        return "scan enable"
    if end == "sram_input":
        return "SRAM input"
    if start == "lane_input":
        return "lane input"
    if start == "core_input" and level == "psc_beam":
        return "core-side input"
    if start == "partition_output":
        if end == "partition_input":
            return "partition output into partition input"
        return "partition output into top register"
    if end == "partition_input":
        return "top register into partition input"
    if start.startswith("pclk") or end.startswith("pclk") or start == "apb_input":
        return "register bus and pclk"
    groups = {start.split("_")[0], end.split("_")[0]}
    if groups == {"lane", "core"}:
        return "between lane and core groups"
    if end == "output_port":
        return "output port"
    if end == "clock_gate":
        return "clock gate enable"
    return "other register to register"


def main():
    level, folder = sys.argv[1], sys.argv[2]
    rows = defaultdict(dict)
    for mode, corner in SESSIONS:
        path = f"{folder}/{level}_{mode}_{corner}.tsv"
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows[row["buffer"]][(mode, corner)] = row
    if not rows:
        sys.exit(f"hold_causes: no hold buffer in {folder} for {level}")

    by_cause = Counter()
    by_session = defaultdict(Counter)
    slacks = defaultdict(list)
    for buffer, sessions in rows.items():
        if len(sessions) != len(SESSIONS):
            sys.exit(f"hold_causes: {buffer} is missing from a session")
        timed = [(float(row["slack_ps"]), key) for key, row in sessions.items() if row["slack_ps"] != "-"]
        if not timed:
            name = "no timed endpoint"
            by_cause[name] += 1
            by_session[name]["none"] += 1
            continue
        slack, key = min(timed)
        name = cause(level, sessions[key])
        by_cause[name] += 1
        slacks[name].append(slack)
        # Below the root multiplexers both modes share the trees, so a path
        # that is as short in the other mode at that corner needs its
        # buffers in both
        other = ("shift" if key[0] == "func" else "func", key[1])
        row = sessions[other]
        if row["slack_ps"] != "-" and float(row["slack_ps"]) - slack <= 1.0:
            by_session[name][f"both {key[1]}"] += 1
        else:
            by_session[name][f"{key[0]} {key[1]}"] += 1

    total = sum(by_cause.values())
    columns = [f"{mode} {corner}" for mode, corner in SESSIONS] + ["both slow", "both fast"]
    print(f"{level}: {total} hold buffers")
    print("Each buffer counts once, in the mode and corner where the endpoint behind it has the least hold")
    print("slack ('both' where the other mode is within 1 ps); slack is that endpoint's, in ps, as built.")
    print(f"{'cause':42s} {'buffers':>8s} {'share':>6s} {'slack':>6s}  " + "  ".join(f"{c:>11s}" for c in columns))
    for name, count in by_cause.most_common():
        shares = "  ".join(f"{by_session[name][c]:11d}" for c in columns)
        median = f"{statistics.median(slacks[name]):6.1f}" if slacks[name] else f"{'-':>6s}"
        print(f"{name:42s} {count:8d} {100.0 * count / total:5.1f}% {median}  {shares}")


if __name__ == "__main__":
    main()
