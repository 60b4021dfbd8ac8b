"""Hand-off of a hardened top: merged GDS, views and manifest."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter

import klayout.db as db

CONTENT = {
    ".lib": (rb"\blibrary\s*\(.*?\bcell\s*\(", "Liberty cell"),
    ".lef": (rb"\bMACRO\s+\S+", "LEF macro"),
    ".v": (rb"\bmodule\s+\S+", "Verilog module"),
    ".spef": (rb"^\*SPEF\b", "SPEF header"),
    ".sdc": (rb"\bcreate_clock\b", "create_clock"),
}

sums = {}


def sha256(path):
    if path not in sums:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 24), b""):
                digest.update(block)
        sums[path] = digest.hexdigest()
    return sums[path]


def stop(problems, what):
    for problem in problems:
        print(f"handoff: {problem}")
    sys.exit(f"handoff: stopped on the {what}, no manifest written")


def netlist_counts(path):
    with open(path) as stream:
        return Counter(re.findall(r"^\s*(\S+)\s+\\?\S+\s*\(", stream.read(), re.M))


def placements(layout, top):
    counts = {top.cell_index(): 1}

    def count(index):
        if index not in counts:
            counts[index] = sum(count(parent.parent_cell_index()) * parent.inst().size()
                                for parent in layout.cell(index).each_parent_inst())
        return counts[index]

    return {cell.name: count(cell.cell_index()) for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--srams", required=True, help="regex of SRAM cell names")
    parser.add_argument("--partition-count", type=int, required=True)
    parser.add_argument("--sram-count", type=int, required=True)
    parser.add_argument("--stamp", action="append", default=[])
    parser.add_argument("files", nargs="+", help="NAME=SOURCE")
    args = parser.parse_args()
    start = time.time()

    # Inputs
    if not re.fullmatch(r"\S+", args.run):
        sys.exit(f"handoff: the run name '{args.run}' must be one word")
    files = dict(item.split("=", 1) for item in args.files)
    problems = []
    for source in [args.gds, args.partition_gds, args.netlist, args.partition_netlist, *files.values()]:
        if not os.path.isfile(source):
            problems.append(f"missing {source}")
        elif os.path.getsize(source) == 0:
            problems.append(f"empty {source}")
        elif source.endswith(tuple(CONTENT)):
            pattern, what = CONTENT[os.path.splitext(source)[1]]
            with open(source, "rb") as stream:
                if not re.search(pattern, stream.read(), re.S | re.M):
                    problems.append(f"{source} holds no {what}")
    if problems:
        stop(problems, "inputs")

    # One run: the stamps name the finals each level's views were written
    # from and the partition views and GDS the top was built with. Files of
    # the flow itself are left out, since only the build is handed off.
    for stamp in args.stamp:
        if not os.path.isfile(stamp):
            problems.append(f"missing stamp {stamp}")
            continue
        with open(stamp) as stream:
            for line in stream:
                recorded, path = line.split(maxsplit=1)
                path = path.strip()
                if not path.startswith(("build/", "constraints/")):
                    continue
                if not os.path.isfile(path):
                    problems.append(f"missing {path}, named in {stamp}")
                elif sha256(path) != recorded:
                    problems.append(f"{path} changed after {stamp} was written: not one make signoff run")
    if problems:
        stop(problems, "stamps")
    print(f"handoff: inputs present, {len(args.stamp)} stamps match ({time.time() - start:.0f} s)")

    # Commit
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True,
                                text=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True,
                                text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff: git failed: {error}")
    tree = "modified" if status.strip() else "clean"

    # Merged GDS. The top's own stream already brings the partition's layout
    # into its GDS; such a file is what sign-off read and goes out byte for
    # byte. Only a stub is filled from the partition's GDS.
    os.makedirs(args.out, exist_ok=True)
    gds_name = f"{args.top}.gds"
    gds_out = os.path.join(args.out, gds_name)
    layout = db.Layout()
    layout.read(args.gds)
    partition = layout.cell(args.partition)
    if partition is None:
        stop([f"{args.gds} has no cell {args.partition}"], "layout")
    if not partition.is_empty():
        print(f"handoff: {args.gds} holds {args.partition} already and is copied as it is")
        shutil.copyfile(args.gds, gds_out)
        gds_source = args.gds
    else:
        # The partition's vias take its name as a prefix, as in the top's
        # stream, so they can't clash with the top's own. Library cells keep
        # the top's layout.
        print(f"handoff: {args.partition} is a stub in {args.gds}, merged from {args.partition_gds}")
        block = db.Layout()
        block.read(args.partition_gds)
        if block.top_cell().name != args.partition:
            stop([f"{args.partition_gds} has top cell {block.top_cell().name}"], "layout")
        for cell in list(block.each_cell()):
            if cell.name.startswith("VIA_"):
                cell.name = f"{args.partition}_{cell.name}"
                if layout.has_cell(cell.name):
                    stop([f"{args.gds} has a cell {cell.name} already"], "layout")
            elif cell.name != args.partition and layout.has_cell(cell.name) \
                    and not layout.cell(cell.name).is_empty():
                cell.clear()
        renamed = os.path.join(args.out, f"{args.partition}.renamed.gds")
        block.write(renamed)
        layout.read(renamed)
        os.remove(renamed)
        layout.write(gds_out)
        gds_source = f"{args.gds} {args.partition_gds}"

    # Instances through the hierarchy, in the file as written
    merged = db.Layout()
    merged.read(gds_out)
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        stop([f"{gds_out} has top cells {' '.join(tops)}, not {args.top} alone"], "layout")
    counts = placements(merged, merged.top_cell())
    srams = re.compile(args.srams)
    top_cells = netlist_counts(args.netlist)
    partition_cells = netlist_counts(args.partition_netlist)
    partitions = top_cells[args.partition]
    expected = {args.partition: partitions}
    for master in set(top_cells) | set(partition_cells) | set(counts):
        if srams.fullmatch(master):
            expected[master] = top_cells[master] + partitions * partition_cells[master]
    rows = []
    for master in sorted(expected):
        found = counts[master] if merged.has_cell(master) else None
        rows.append((master, found, expected[master]))
        if found is None:
            problems.append(f"{gds_out} lacks the cell {master}")
        elif found != expected[master]:
            problems.append(f"{master}: {found} in {gds_out} but {expected[master]} in the netlists")
    if merged.has_cell(args.partition) and merged.cell(args.partition).is_empty():
        problems.append(f"{args.partition} in {gds_out} is empty")
    partition_total = counts.get(args.partition, 0)
    sram_total = sum(count for name, count in counts.items() if srams.fullmatch(name))
    if partition_total != args.partition_count:
        problems.append(f"{partition_total} partitions in {gds_out}, not {args.partition_count}")
    if sram_total != args.sram_count:
        problems.append(f"{sram_total} SRAMs in {gds_out}, not {args.sram_count}")
    for master, found, count in rows:
        print(f"handoff: {master:<20} {found if found is not None else 'absent':>6} in the GDS, {count} in the netlists")
    if problems:
        stop(problems, "layout")
    print(f"handoff: {gds_out}: {partition_total} partitions, {sram_total} SRAMs ({time.time() - start:.0f} s)")

    # Copies
    for name, source in files.items():
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)

    # Manifest
    entries = [(gds_name, gds_out, gds_source)]
    entries += [(name, os.path.join(args.out, name), source) for name, source in sorted(files.items())]
    width = max(len(name) for name, _, _ in entries)
    manifest = os.path.join(args.out, "MANIFEST.txt")
    with open(manifest + ".tmp", "w") as stream:
        run_width = max(len("run"), len(args.run))
        stream.write(f"{'file':<{width}}  {'sha256':<64}  {'bytes':>10}  {'run':<{run_width}}  "
                     f"{'commit':<40}  {'tree':<8}  source\n")
        for name, path, source in entries:
            stream.write(f"{name:<{width}}  {sha256(path)}  {os.path.getsize(path):>10}  {args.run:<{run_width}}  "
                         f"{commit}  {tree:<8}  {source}\n")
        stream.write(f"\ninstances in {gds_name}, counted through the hierarchy\n")
        stream.write(f"{'cell':<20}  {'gds':>5}  {'netlists':>8}  layout\n")
        for master, found, count in rows:
            drawn = "empty" if merged.cell(master).is_empty() else "drawn"
            stream.write(f"{master:<20}  {found:>5}  {count:>8}  {drawn}\n")
        stream.write(f"{'partitions':<20}  {partition_total:>5}  {args.partition_count:>8}\n")
        stream.write(f"{'srams':<20}  {sram_total:>5}  {args.sram_count:>8}\n")
    os.replace(manifest + ".tmp", manifest)
    print(f"handoff: {manifest}, {len(entries)} files, run {args.run}, commit {commit} ({tree}) "
          f"({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
