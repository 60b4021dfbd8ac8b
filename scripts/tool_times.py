#!/usr/bin/env python3
"""Longest tool runs of a sign-off folder, read from its logs.

Each tool's log sits beside a .cmd file with its command line. The log is
created when the tool starts and last written when it ends, so its birth
and change times give the run time. Prints the longest runs; exits 1 when
no log can be timed.

    tool_times.py SIGNOFF_FOLDER [COUNT]
"""
import os
import subprocess
import sys


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 8
    logs = []
    for root, _, files in os.walk(folder):
        for name in files:
            log = os.path.join(root, name[:-4])
            if name.endswith(".cmd") and os.path.isfile(log):
                logs.append(log)
    runs = []
    if logs:
        # Python's stat has no birth time on Linux, so GNU stat gives both
        times = subprocess.run(["stat", "-c", "%W %Y", *logs], capture_output=True, text=True, check=True).stdout.split()
        for index, log in enumerate(logs):
            born, changed = int(times[2 * index]), int(times[2 * index + 1])
            if born <= 0:
                raise SystemExit(f"tool_times: {log} has no birth time on this file system")
            words = open(log + ".cmd").read().split("&&", 1)[-1].split()
            tool = os.path.basename(words[0]) if words else "?"
            if tool == "prlimit":
                tool = os.path.basename(next((word for word in words[1:] if not word.startswith("-")), "?"))
            runs.append((changed - born, os.path.relpath(log, folder), tool))
    if not runs:
        raise SystemExit(f"tool_times: no timed log in {folder}")
    for seconds, log, tool in sorted(runs, reverse=True)[:count]:
        print(f"{seconds:8.0f} s  {tool:14} {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
