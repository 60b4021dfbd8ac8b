#!/usr/bin/env python3
"""Compare the ECO's removed cells with the frozen exceptions of its
sign-off configuration.

The patch step lists each start cell that it removes as "removed NAME" in
its report (build/eco/dpam_top/reports/eco_patch.rpt). Sign-off's frozen
placement check counts a removed cell as a miss unless the configuration's
[frozen] except list names it, so the two lists must be equal: a name in
the report and not in the list would fail at sign-off, and a name in the
list and not in the report would excuse a cell that the ECO must keep.
Patterns (names with *) in the list are for fill and are left out of the
comparison. Exits 1 on any difference, on a report without the "cells
removed" line, or on a count that disagrees with the names.

    python3 flow/eco/check_except.py REPORT CONFIGURATION
"""
import re
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, configuration = sys.argv[1:]
    removed, count = [], None
    for line in open(report):
        if line.startswith("removed "):
            removed.append(line.split()[1])
        match = re.match(r"^cells removed\s+(\d+)$", line.strip())
        if match:
            count = int(match.group(1))
    failures = []
    if count is None:
        failures.append(f"{report}: no 'cells removed' line")
    elif count != len(removed):
        failures.append(f"{report}: 'cells removed {count}' but {len(removed)} names")
    with open(configuration, "rb") as handle:
        frozen = tomllib.load(handle).get("frozen", {})
    listed = [name for name in frozen.get("except", []) if "*" not in name]
    for name in sorted(set(removed) - set(listed)):
        failures.append(f"removed {name} is not in the frozen exceptions")
    for name in sorted(set(listed) - set(removed)):
        failures.append(f"frozen exception {name} is not a removed cell")
    if failures:
        for failure in failures:
            print("ECO EXCEPT FAIL:", failure)
        sys.exit(1)
    print(f"ECO EXCEPT PASS: {len(removed)} removed cells, each a frozen exception")


if __name__ == "__main__":
    main()
