#!/usr/bin/env python3
"""Whole-path static IR drop from sign-off's own figures.

A cell in a partition sees the top's drop at the partition's pins plus the
partition's own drop. Sign-off solves each level at peak power, and static
drop scales with current, so the whole path at 1.25 times peak is 1.25 times
the sum of the two levels' worst drops. Reads the ir items drop/VDD and
drop/VSS of each level's report.json; an item that is missing or cannot be
read fails the check.

    ir_total.py PARTITION_REPORT TOP_REPORT
"""
import json
import re
import sys

LIMIT_PCT = 3.0
SCALE = 1.25
ITEM = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


def drop(path, net):
    try:
        report = json.load(open(path))
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"IR TOTAL FAIL: {path}: no ir check ({error})")
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = ITEM.fullmatch(item.get("text", ""))
            if not match:
                raise SystemExit(f"IR TOTAL FAIL: {path}: unparsed item drop/{net}: {item.get('text')!r}")
            return float(match.group(1)), float(match.group(3)), report.get("name", path)
    raise SystemExit(f"IR TOTAL FAIL: {path}: no item drop/{net}")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    partition, top = sys.argv[1:]
    failed = False
    for net in ("VDD", "VSS"):
        low_pct, low_mv, low_name = drop(partition, net)
        high_pct, high_mv, high_name = drop(top, net)
        total = SCALE * (low_pct + high_pct)
        print(f"FIGURE ir_total_{net}_pct {total:.3f} ({SCALE} x ({high_name} {high_pct:.3f}% + "
              f"{low_name} {low_pct:.3f}%) at peak, {SCALE * (high_mv + low_mv):.2f} mV, limit {LIMIT_PCT}%, estimate)")
        if total > LIMIT_PCT:
            print(f"IR TOTAL FAIL: {net} {total:.3f}% over {LIMIT_PCT}%")
            failed = True
    if failed:
        return 1
    print("IR TOTAL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
