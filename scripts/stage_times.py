#!/usr/bin/env python3
"""Table each flow stage's wall time against its time-out.

Reads the STAGE.seconds files that the flow writes beside each stage's log
(build/DESIGN/logs/), each holding "SECONDS TIMEOUT exit STATUS". Prints one
row a stage with the headroom (time-out over run time) and exits 1 when a
file cannot be read, when no file is found, or when a stage's headroom is
below the least factor (2.5 unless told), so a time-out is raised before a
slower machine reaches it.

    python3 scripts/stage_times.py [--min-factor 2.5] LOGS_FOLDER...
"""
import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^(\d+) (\d+) exit (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--min-factor", type=float, default=2.5)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    rows, failures = [], []
    for folder in args.folders:
        for path in sorted(pathlib.Path(folder).glob("*.seconds")):
            match = LINE.match(path.read_text().strip())
            if not match:
                failures.append(f"{path}: unreadable line {path.read_text().strip()!r}")
                continue
            seconds, timeout, status = (int(group) for group in match.groups())
            factor = timeout / max(seconds, 1)
            rows.append((f"{path.parent.parent.name}/{path.stem}", seconds, timeout, factor, status))
            if factor < args.min_factor:
                failures.append(f"{path.parent.parent.name}/{path.stem}: {seconds} s against a time-out of "
                                f"{timeout} s, headroom {factor:.2f} (least {args.min_factor})")
    if not rows and not failures:
        failures.append("no stage time found in " + " ".join(args.folders))
    print(f"{'stage':32} {'minutes':>8} {'time-out':>9} {'headroom':>9} exit")
    for name, seconds, timeout, factor, status in rows:
        print(f"{name:32} {seconds / 60:8.1f} {timeout / 60:9.0f} {factor:9.2f} {status:4}")
    for failure in failures:
        print("STAGE TIMES FAIL: " + failure)
    if failures:
        return 1
    print(f"STAGE TIMES PASS: {len(rows)} stages, least headroom {min(row[3] for row in rows):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
