#!/usr/bin/env python3
"""Where the detailed router's markers lie in the partition.

Reads router marker reports (one per iteration) and the partition's DEF for
its outline and bank places, and counts the markers of each report by type,
by layer and by region: at a bank's pins (within 1 um of a bank's pin edge),
in the channel between two facing banks, elsewhere beside the banks, in the
east third of the core (the barrels), or in the rest of the logic.

    route_markers.py DEF REPORT...
"""
import collections
import re
import sys

BANK = "fakeram7_256x32"
BANK_WIDTH, BANK_HEIGHT = 8.36, 42.0
PIN_BAND = 1.0
MARKER = re.compile(r"^violation type: (.+)\n(?:\s+srcs:.*\n)?\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
                    r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", re.M)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    banks = []
    for name, x, y, orient in re.findall(rf"- (\S+) {BANK} \+ (?:FIXED|PLACED|LOCKED) \( (\d+) (\d+) \) (\S+)", text):
        banks.append((name, float(x) / units, float(y) / units, orient))
    if not banks:
        raise SystemExit(f"route_markers: no {BANK} in {path}")
    return die, banks


def region(x, y, die, banks):
    for name, bx, by, orient in banks:
        if by - PIN_BAND <= y <= by + BANK_HEIGHT + PIN_BAND:
            # A mirrored bank (FN) has its pins on its east edge, an unmirrored one (N) on its west edge
            pin_x = bx + BANK_WIDTH if orient == "FN" else bx
            if abs(x - pin_x) <= PIN_BAND:
                return "bank pins"
    for name, bx, by, orient in banks:
        if orient != "FN" or not by <= y <= by + BANK_HEIGHT:
            continue
        for other, ox, oy, other_orient in banks:
            if other_orient == "N" and oy == by and bx + BANK_WIDTH < x < ox and ox - bx < 3 * BANK_WIDTH:
                return "bank channel"
    for name, bx, by, orient in banks:
        if bx - 5 <= x <= bx + BANK_WIDTH + 5 and by - 5 <= y <= by + BANK_HEIGHT + 5:
            return "beside a bank"
    if x > die[0] + 2 * (die[2] - die[0]) / 3:
        return "east third"
    return "other logic"


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    die, banks = read_def(sys.argv[1])
    for path in sys.argv[2:]:
        text = open(path).read()
        markers = MARKER.findall(text)
        if text.count("violation type:") != len(markers):
            raise SystemExit(f"route_markers: {path}: {text.count('violation type:')} markers, {len(markers)} read")
        by_type, by_layer, by_region = collections.Counter(), collections.Counter(), collections.Counter()
        for kind, x1, y1, x2, y2, layer in markers:
            x, y = (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2
            by_type[kind.strip()] += 1
            by_layer[layer] += 1
            by_region[region(x, y, die, banks)] += 1
        print(f"{path}: {len(markers)} markers")
        for title, counts in (("type", by_type), ("layer", by_layer), ("region", by_region)):
            print(f"  {title:7} " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
