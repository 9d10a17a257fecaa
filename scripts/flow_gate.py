#!/usr/bin/env python3
"""Landing gate over the flow's own reports, excused only by signoff/pending."""
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_pairs(path):
    pairs = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: cannot read line: {line}")
        pairs[fields[0]] = fields[1]
    return pairs


def stage_summary(path, stage):
    found = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "stage" and fields[1] == stage:
            found = dict(zip(fields[0::2], fields[1::2]))
    if found is None:
        raise ValueError(f"{path}: no summary line for stage {stage}")
    return found


def last_router_count(path):
    count = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        pairs = dict(zip(fields[0::2], fields[1::2]))
        if fields[:1] == ["stage"] and "drc" in pairs:
            count = pairs["drc"]
    return count


def main():
    if len(sys.argv) != 6:
        print("usage: flow_gate.py REPORT_DIR DATABASE STAGE PENDING ROUTED")
        return 2
    reports, database, stage, pending = Path(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4]
    routed = sys.argv[5] == "1"
    failures = []
    try:
        excused = pending_keys(pending)
        gate = read_pairs(reports / f"gate_{database}.txt")
        summary = stage_summary(reports / "stages.txt", stage)
    except (OSError, ValueError) as error:
        print(f"FAIL gate: {error}")
        return 1

    for key in ("placement_illegal", "macro_illegal", "supply_unconnected", "unrouted_nets"):
        if key not in gate:
            if key == "unrouted_nets" and not routed:
                continue
            failures.append((f"flow_{key}", f"{key} missing from the report"))
            continue
        if int(gate[key]) != 0:
            failures.append((f"flow_{key}", f"{key} {gate[key]}"))

    for corner in ("slow", "fast"):
        for side in ("setup", "hold"):
            name = f"{corner}_{side}_wns"
            value = summary.get(name)
            if value is None or not re.fullmatch(r"-?\d+(\.\d+)?", value):
                failures.append((f"flow_{side}_slack", f"{name} unreadable: {value}"))
            elif float(value) < 0:
                failures.append((f"flow_{side}_slack", f"{name} {value} ns"))

    if routed:
        # The router's count comes from the last stage that routed (the final stage only extracts).
        value = summary.get("drc", last_router_count(reports / "stages.txt"))
        if value is None or not value.isdigit():
            failures.append(("flow_router_violations", f"router violation count unreadable: {value}"))
        elif int(value) != 0:
            failures.append(("flow_router_violations", f"{value} router violations"))

    status = 0
    for key, text in failures:
        if key in excused:
            print(f"PENDING {key}: {text}")
        else:
            print(f"FAIL {key}: {text}")
            status = 1
    if not failures:
        print(f"PASS gate {stage}")
    return status


if __name__ == "__main__":
    sys.exit(main())
