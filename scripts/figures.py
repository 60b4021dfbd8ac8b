"""Results page of one run, with IR maps, from sign-off and the project's own scripts."""

import argparse
import json
import os
import re
import struct
import sys
import zlib

LEVELS = ("dpam_chain", "dpam_top")
NETS = ("VDD", "VSS")
CORNER_ORDER = ("SS", "TT", "FF")

# The specification's static drop, on VDD and on VSS each, at 1.25 x peak
SPEC_DROP_PCT = 3.0
PEAK_SCALE = 1.25

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
IR_ITEM = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$", re.M)

# Blue at no drop to red at the level's limit, magenta beyond it
RAMP = ((40, 60, 200), (40, 170, 220), (60, 190, 70), (240, 220, 40), (240, 130, 30), (210, 20, 20))
OVER = (230, 0, 230)
EMPTY = (225, 225, 225)


class InputError(Exception):
    pass



IDLE_SCRIPT = "scripts/idle_power.tcl"
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def idle_corner():
    """The corner of the idle-power script: the one cell_libs call it makes"""
    with open(IDLE_SCRIPT) as handle:
        found = re.findall(r"\[cell_libs (\w+)\]", handle.read())
    if len(found) != 1 or found[0] not in CORNER_NAMES:
        sys.exit(f"figures: {IDLE_SCRIPT} reads cell views of {found or 'no corner'}, not one known corner")
    return f"{CORNER_NAMES[found[0]]} ({found[0]} views)"

def fail(message):
    raise InputError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def read_json(path):
    text = read_text(path)
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"{path} is not complete JSON, so it may have been cut short ({error.msg} at line {error.lineno})")


def need(mapping, key, where):
    if not isinstance(mapping, dict) or key not in mapping:
        fail(f"{where} has no {key}")
    return mapping[key]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")


def figure_lines(path, known):
    """FIGURE name value [rest] lines of a log, each name once and known."""
    figures = {}
    for line in read_text(path).splitlines():
        if line.startswith(("ERROR", "Error")):
            fail(f"{path}: {line}")
        if not line.startswith("FIGURE"):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)(?: (.*))?", line)
        if not match or not any(re.fullmatch(name, match.group(1)) for name in known):
            fail(f"{path}: unparsed line: {line}")
        if match.group(1) in figures:
            fail(f"{path}: FIGURE {match.group(1)} twice")
        figures[match.group(1)] = (float(match.group(2)), match.group(3) or "")
    return figures


def need_figure(figures, name, path):
    if name not in figures:
        fail(f"{path}: no FIGURE {name} line")
    return figures[name]


# Sign-off of one level

class Level:
    def __init__(self, name, folder, report_name=None):
        self.name = name
        self.report_name = report_name or name
        self.folder = folder
        self.report_path = os.path.join(folder, "report.json")
        report = read_json(self.report_path)
        if report.get("name") != self.report_name:
            fail(f"{self.report_path} is the report of {report.get('name')!r}, not {self.report_name}")
        self.verdict = need(report, "verdict", self.report_path)
        self.figures = need(report, "figures", self.report_path)
        self.checks = need(report, "checks", self.report_path)

    def path(self, *parts):
        return os.path.join(self.folder, *parts)

    def figure(self, key):
        value = need(self.figures, key, f"{self.report_path} figures")
        if not isinstance(value, (int, float)):
            fail(f"{self.report_path}: figure {key} is not a number")
        return float(value)

    def check(self, name):
        return need(self.checks, name, f"{self.report_path} checks")

    def items(self, check):
        return need(self.check(check), "items", f"{self.report_path} check {check}")

    def item_text(self, check, name):
        for item in self.items(check):
            if item.get("name") == name:
                return need(item, "text", f"{self.report_path} item {check} {name}")
        fail(f"{self.report_path} has no item {name} in check {check}")

    def notes(self, check):
        return need(self.check(check), "notes", f"{self.report_path} check {check}")


# Timing

def report_paths(path):
    """Path blocks of report_checks, each with its slack in the report's unit."""
    text = read_text(path).strip()
    if not text.startswith("Startpoint: "):
        fail(f"{path} holds no path")
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        match = SLACK_LINE.search(block)
        if not match:
            fail(f"{path}: the path from {block.splitlines()[0][12:]} has no slack line")
        paths.append((float(match.group(1)), block))
    return paths


def excerpt(block):
    """Start, end, group, arrival, required and slack lines of one path."""
    lines = block.splitlines()
    kept = []
    for index, line in enumerate(lines):
        if line.startswith(("Startpoint:", "Endpoint:")):
            following = lines[index + 1].strip() if index + 1 < len(lines) else ""
            kept.append(line + (" " + following if following.startswith("(") else ""))
        elif line.startswith("Path Group:"):
            kept.append(line)
    for label in ("data arrival time", "data required time"):
        found = [line for line in lines if line.strip().endswith(label)]
        if not found:
            fail(f"a path from {lines[0][12:]} has no {label}")
        kept.append(" ".join(found[0].split()))
    kept.append(" ".join(SLACK_LINE.search(block).group(0).split()))
    sram = any("fakeram" in line for line in lines)
    return kept, sram


def signoff_slacks(path):
    """Worst slack, TNS and violating endpoints by check, in ps, from sta.tsv."""
    slacks = {"max": [], "min": []}
    worst = {}
    for count, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks:
                fail(f"{path} line {count}: unparsed line: {line[:100]}")
            slacks[fields[1]].append(number(fields[4], f"{path} line {count}"))
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in slacks:
                fail(f"{path} line {count}: unparsed line: {line[:100]}")
            worst[fields[1]] = number(fields[2], f"{path} line {count}")
    results = {}
    for side, check in (("max", "setup"), ("min", "hold")):
        if not slacks[side] or side not in worst:
            fail(f"{path} has no {check} slacks")
        if abs(min(slacks[side]) - worst[side]) > 1e-6:
            fail(f"{path}: worst {check} slack {worst[side]} ns is not the least endpoint slack")
        negative = [slack for slack in slacks[side] if slack < 0]
        results[check] = {"wns": 1e3 * worst[side], "tns": 1e3 * sum(negative), "violators": len(negative)}
    return results


def level_timing(level):
    corners = []
    for item in level.items("slack"):
        match = re.fullmatch(r"setup/(\w+)/(\w+)", item.get("name", ""))
        if match:
            corners.append(match.groups())
    if not corners:
        fail(f"{level.report_path} has no setup items in its slack check")
    modes = sorted({mode for mode, _ in corners}, key=lambda mode: (mode != "func", mode))
    for mode in modes:
        for corner in ("SS", "FF"):
            if (mode, corner) not in corners:
                fail(f"{level.report_path} has no {corner} timing in mode {mode}")
    rows = []
    for mode in modes:
        for corner in sorted({c for m, c in corners if m == mode}, key=lambda c: CORNER_ORDER.index(c)
                             if c in CORNER_ORDER else len(CORNER_ORDER)):
            folder = level.path("timing", mode, corner)
            row = {"mode": mode, "corner": corner, "slacks": signoff_slacks(os.path.join(folder, "sta.tsv"))}
            for check in ("setup", "hold"):
                path = os.path.join(folder, f"{check}.rpt")
                slack, block = min(report_paths(path), key=lambda entry: entry[0])
                if abs(1e3 * slack - row["slacks"][check]["wns"]) > 0.06:
                    fail(f"{path}: worst path slack {slack} ns is not sta.tsv's worst "
                         f"{row['slacks'][check]['wns'] / 1e3:.6f} ns")
                lines, sram = excerpt(block)
                row[check] = {"path": path, "lines": lines, "sram": sram}
            rows.append(row)
    return rows


def flat_timing(folder):
    rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            log = os.path.join(folder, f"{corner}_{mode}.log")
            # The mean clock arrivals by register group (function mode) are
            # read in doc/budgets.rst, not tabled here
            figures = figure_lines(log, [rf"flat_{corner}_{mode}_(setup|hold)_(wns|tns)_ps",
                                         rf"flat_{corner}_clk_(mean_arrival_(top|partition|all)|partition_offset)_ps"])
            verdicts = re.findall(rf"^flat timing {corner} {mode} (PASS|FAIL)$", read_text(log), re.M)
            if len(verdicts) != 1:
                fail(f"{log}: no verdict line 'flat timing {corner} {mode} PASS' or FAIL")
            row = {"mode": mode, "corner": corner, "log": log, "verdict": verdicts[0]}
            for check in ("setup", "hold"):
                wns, _ = need_figure(figures, f"flat_{corner}_{mode}_{check}_wns_ps", log)
                tns, rest = need_figure(figures, f"flat_{corner}_{mode}_{check}_tns_ps", log)
                match = re.fullmatch(r"\((\d+) endpoints\)", rest)
                if not match:
                    fail(f"{log}: unparsed endpoint count {rest!r} of flat_{corner}_{mode}_{check}_tns_ps")
                path = os.path.join(folder, f"{corner}_{mode}_{check}.rpt")
                slack, block = min(report_paths(path), key=lambda entry: entry[0])
                if (wns < 0 and abs(slack - wns) > 0.06) or (wns == 0 and slack < -0.05):
                    fail(f"{path}: worst path slack {slack} ps does not match WNS {wns} ps of {log}")
                lines, sram = excerpt(block)
                row[check] = {"wns": wns, "tns": tns, "violators": int(match.group(1)), "path": path,
                              "slack": slack, "lines": lines, "sram": sram}
            rows.append(row)
    return rows


# Power

def instance_power(path):
    """Total power by cell name in mW, and the instances of each cell."""
    power = {}
    instances = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with sign-off's instance header")
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {count}: unparsed line: {line[:100]}")
        power[fields[1]] = power.get(fields[1], 0.0) + 1e3 * number(fields[5], f"{path} line {count}")
        instances.setdefault(fields[1], []).append(fields[0])
    return power, instances


def supply_volts(level):
    path = level.path("ir", "VDD.log")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V$", read_text(path), re.M)
    if not match:
        fail(f"{path} has no supply voltage line")
    return number(match.group(1), path)


def level_power(level, chain_power=None):
    path = level.path("power", "instances.tsv")
    cells, instances = instance_power(path)
    total = level.figure("power_mw")
    macro = level.figure("macro_power_mw")
    text = level.item_text("power", "total")
    match = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", text)
    if not match:
        fail(f"{level.report_path}: unparsed power item: {text}")
    window = None
    partitions = len(instances.get("dpam_chain", []))
    counted = None
    for note in level.notes("power"):
        found = re.fullmatch(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if found:
            window = tuple(float(value) for value in found.groups()[:2])
        found = re.fullmatch(r"each dpam_chain counts with the ([\d.]+) mW of its own run", note)
        if found:
            counted = float(found.group(1))
    if window is None:
        fail(f"{level.report_path}: the power check names no activity window")
    if partitions and counted is None:
        fail(f"{level.report_path}: the power check does not say what each dpam_chain counts with")
    if partitions and abs(counted - chain_power) > 0.006:
        fail(f"{level.report_path} counts dpam_chain at {counted} mW, but the partition's report gives "
             f"{chain_power:.2f} mW, so the two folders are not of one run")
    sram_liberty = sum(power for cell, power in cells.items() if "fakeram" in cell)
    srams = macro - partitions * (chain_power or 0.0)
    return {
        "path": path, "total": total, "cells": total - macro, "srams": srams, "sram_liberty": sram_liberty,
        "sram_count": sum(len(names) for cell, names in instances.items() if "fakeram" in cell),
        "partitions": partitions, "partition_names": instances.get("dpam_chain", []),
        "workload": match.group(2), "mode": match.group(3), "corner": match.group(4), "window": window,
    }


def idle_power(folder):
    log = os.path.join(folder, "idle_power.log")
    figures = figure_lines(log, ["full_cell_power_mw", "idle_cell_power_mw", "idle_full_ratio_pct"])
    verdicts = re.findall(r"^idle power (PASS|FAIL)$", read_text(log), re.M)
    if len(verdicts) != 1:
        fail(f"{log}: no verdict line 'idle power PASS' or FAIL")
    result = {"log": log, "verdict": verdicts[0], "windows": {}}
    ratio, rest = need_figure(figures, "idle_full_ratio_pct", log)
    match = re.fullmatch(r"\(limit ([\d.]+)%\)", rest)
    if not match:
        fail(f"{log}: unparsed limit {rest!r} of idle_full_ratio_pct")
    result["ratio"], result["limit"] = ratio, float(match.group(1))

    workload = os.path.join(folder, "activity", "workload.log")
    bench = figure_lines(workload, [r"(full|idle)_(start|end)_ns", "chain_gsps", "latency_cycles", "cycles"])
    for window in ("full", "idle"):
        power, rest = need_figure(figures, f"{window}_cell_power_mw", log)
        match = re.fullmatch(r"\(cell leakage ([\d.]+) mW, SRAMs by their Liberty ([\d.]+) mW left out, "
                             r"(\d+) pins annotated\)", rest)
        if not match:
            fail(f"{log}: unparsed text {rest!r} of {window}_cell_power_mw")
        report = os.path.join(folder, f"power_{window}.rpt")
        groups = {}
        for line in read_text(report).splitlines():
            found = re.fullmatch(r"(Sequential|Combinational|Clock|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+"
                                 r"([\d.]+)%", line.strip())
            if found:
                groups[found.group(1)] = 1e3 * number(found.group(5), report)
        for group in ("Sequential", "Combinational", "Clock"):
            if group not in groups:
                fail(f"{report} has no {group} row")
        cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
        if abs(cells - power) > 0.01 * power + 0.01:
            fail(f"{report}: clock, sequential and combinational add up to {cells:.2f} mW, "
                 f"not the {power:.2f} mW of {log}")
        result["windows"][window] = {
            "power": power, "leakage": float(match.group(1)), "srams_left_out": float(match.group(2)),
            "report": report, "start": need_figure(bench, f"{window}_start_ns", workload)[0],
            "end": need_figure(bench, f"{window}_end_ns", workload)[0],
            "shares": {group.lower(): 100.0 * groups[group] / cells for group in ("Clock", "Sequential", "Combinational")},
        }
    result["workload"] = workload
    return result


# IR drop

def ir_limit(level, net):
    text = level.item_text("ir", f"drop/{net}")
    match = IR_ITEM.fullmatch(text)
    if not match:
        fail(f"{level.report_path}: unparsed ir item: {text}")
    return {"pct": float(match.group(1)), "limit": float(match.group(2)), "mv": float(match.group(3)),
            "at": match.group(4)}


def read_drops(path, net, supply, grid, named):
    """Worst drop overall and at the named instances' pins, and the worst drop in each map cell."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    worst = (None, -1.0)
    at_partition = {}
    points = {}
    x0, y0, pitch, width, height = grid
    cells = [-1.0] * (width * height)
    with open(path) as table:
        if table.readline().strip() != VOLTAGE_HEADER:
            fail(f"{path} does not start with {VOLTAGE_HEADER}")
        for count, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail(f"{path} line {count}: unparsed line: {line.strip()[:100]}")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path} line {count}: unparsed line: {line.strip()[:100]}")
            drop = 1e3 * (supply - volts if net == "VDD" else volts)
            name = fields[0].replace("\\", "")
            if drop > worst[1]:
                worst = (name, drop)
            if name in named:
                if name in points:
                    fail(f"{path}: {name} has more than one pin")
                at_partition[name] = drop
                points[name] = (x, y)
            column, row = int((x - x0) / pitch), int((y - y0) / pitch)
            if 0 <= column < width and 0 <= row < height:
                index = row * width + column
                if drop > cells[index]:
                    cells[index] = drop
    if worst[0] is None:
        fail(f"{path} holds no pin")
    missing = [name for name in named if name not in at_partition]
    if missing:
        fail(f"{path} has no pin of {', '.join(missing)}")
    return worst, at_partition, points, cells


def colour(drop, full_scale):
    if drop < 0:
        return EMPTY
    if drop > full_scale:
        return OVER
    position = drop / full_scale * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    weight = position - low
    return tuple(round(a + (b - a) * weight) for a, b in zip(RAMP[low], RAMP[low + 1]))


def png(width, height, pixels):
    """RGB rows, top row first, as PNG bytes."""
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def ir_map(cells, grid, full_scale, blocks):
    """Map cells as pixels, north up. A partition of the top, which has one pin
    in the voltage file, is filled with the drop at that pin."""
    x0, y0, pitch, width, height = grid
    for left, bottom, right, top, drop in blocks:
        for row in range(max(0, int((bottom - y0) / pitch)), min(height, int((top - y0) / pitch) + 1)):
            for column in range(max(0, int((left - x0) / pitch)), min(width, int((right - x0) / pitch) + 1)):
                index = row * width + column
                cells[index] = max(cells[index], drop)
    pixels = [[colour(cells[row * width + column], full_scale) for column in range(width)]
              for row in reversed(range(height))]
    return png(width, height, pixels)


def level_ir(level, supply, edge_pixels, partitions=(), partition_size=None):
    width_um, height_um = level.figure("die_width_um"), level.figure("die_height_um")
    pitch = max(width_um, height_um) / edge_pixels
    grid = (0.0, 0.0, pitch, int(width_um / pitch) + 1, int(height_um / pitch) + 1)
    result = {}
    for net in NETS:
        path = level.path("ir", f"{net}.voltage.csv")
        item = ir_limit(level, net)
        (where, worst), at_partition, points, cells = read_drops(path, net, supply, grid,
                                                                set(partitions) | {item["at"]})
        # Sign-off names one of the pins that share the worst drop
        if abs(worst - item["mv"]) > 0.06 or worst - at_partition[item["at"]] > 0.0015:
            fail(f"{path}: worst drop {worst:.3f} mV at {where}, but {level.report_path} gives "
                 f"{item['mv']} mV at {item['at']}")
        where = item["at"]
        blocks = []
        if partition_size:
            for name in partitions:
                x, y = points[name]
                blocks.append((x - partition_size[0] / 2, y - partition_size[1] / 2,
                               x + partition_size[0] / 2, y + partition_size[1] / 2, at_partition[name]))
        full_scale = 10.0 * item["limit"] * supply
        result[net] = {"path": path, "worst": worst, "at": where, "limit": item["limit"],
                       "at_partition": {name: at_partition[name] for name in partitions}, "full_scale": full_scale,
                       "png": ir_map(cells, grid, full_scale, blocks)}
    return result


# Page

def table(headers, rows):
    columns = list(zip(headers, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def sources(paths):
    return ["Read from " + ", ".join(f"``{path}``" for path in paths) + ".", ""]


def literal(lines):
    return ["::", ""] + ["    " + line for line in lines] + [""]


def estimate(text, flag):
    return f"{text} (estimate)" if flag else text


def page(args, levels, ir, idle, timing, flat, power, supply):
    chain, top = levels
    out = [f".. Generated by scripts/figures.py from run {args.run} at commit {args.commit}. "
           "Do not edit.", ""]
    out += heading(f"Bangassou-DPAM results, run {args.run}", "=")
    out += [f"These are the figures of run {args.run} (commit {args.commit}) for the partition ``dpam_chain`` "
            f"and the top ``{top.name}`` (sign-off configuration ``{top.report_name}``). They are read from the "
            f"sign-off folders of both levels and from the "
            f"folders of our own idle-power, IR and flat-timing scripts, and each table names its files. "
            f"Sign-off's verdict was {chain.verdict} for ``dpam_chain`` and {top.verdict} for "
            f"``{top.report_name}``.", "",
            "Figures that rest on the SRAM power figures or on the SRAMs' typical-only timing views are "
            "marked as estimates.", ""]

    # IR drop
    out += heading("Static IR drop", "-")
    out += [f"Sign-off solves each level's grid at peak power, which is the full-load window of the workload, "
            f"with the supply at {supply:.2f} V. Static drop scales with current, so the drop at 1.25 times peak "
            f"is the peak figure times 1.25. The partition is fed at its M6 pins and the top at its bumps, so a "
            f"cell in a partition sees the top's drop at that partition's pins plus the partition's own. The "
            f"specification allows {SPEC_DROP_PCT:.1f}% on each net at 1.25 times peak, and each level's share "
            f"is 1.25 times its sign-off limit. Every figure here rests on the SRAM power figures, so all are "
            f"estimates.", ""]
    rows = []
    for level in levels:
        for net in NETS:
            entry = ir[level.name][net]
            peak = 100.0 * entry["worst"] / (1e3 * supply)
            share = PEAK_SCALE * entry["limit"]
            rows.append([level.name, net, entry["at"], f"{entry['worst']:.2f}", f"{peak:.3f}",
                         f"{entry['limit']:.2f}", f"{PEAK_SCALE * entry['worst']:.2f}", f"{PEAK_SCALE * peak:.3f}",
                         f"{share:.2f}",
                         "met" if PEAK_SCALE * peak <= share else "missed", "estimate"])
    for net in NETS:
        at_partition = ir["dpam_top"][net]["at_partition"]
        name = max(at_partition, key=at_partition.get)
        drop = at_partition[name] + ir["dpam_chain"][net]["worst"]
        peak = 100.0 * drop / (1e3 * supply)
        rows.append(["bump to cell", net, f"{name} + partition", f"{drop:.2f}", f"{peak:.3f}",
                     f"{SPEC_DROP_PCT / PEAK_SCALE:.2f}", f"{PEAK_SCALE * drop:.2f}", f"{PEAK_SCALE * peak:.3f}",
                     f"{SPEC_DROP_PCT:.2f}",
                     "met" if PEAK_SCALE * peak <= SPEC_DROP_PCT else "missed", "estimate"])
    out += table(["level", "net", "worst at", "peak (mV)", "peak (%)", "limit at peak (%)",
                  "1.25 x peak (mV)", "1.25 x peak (%)", "share (%)", "result", "basis"], rows)
    out += [f"The bump-to-cell rows add the top's worst drop at a partition's pins to the partition's own worst "
            f"drop, against the specification's {SPEC_DROP_PCT:.1f}%. Shares are at 1.25 times peak.", ""]
    out += sources([ir[level.name][net]["path"] for level in levels for net in NETS]
                   + [level.report_path for level in levels])

    chain_scale, top_scale = ir["dpam_chain"]["VDD"]["full_scale"], ir["dpam_top"]["VDD"]["full_scale"]
    out += [f"The maps show the worst drop at peak in each square, north up, blue at none and red at the level's "
            f"sign-off limit at peak, {chain_scale:.1f} mV for the partition and {top_scale:.1f} mV for the top. "
            f"That is the level's share at 1.25 times peak ({PEAK_SCALE * chain_scale:.1f} and "
            f"{PEAK_SCALE * top_scale:.1f} mV), so each map serves both loads. Magenta is over the limit and grey "
            f"holds no pin. Every SRAM, and every partition of the top, has one pin in sign-off's voltage file. "
            f"An SRAM is a grey box with a dot at that pin, and a partition is filled with its pin's colour.", ""]
    for level in levels:
        for net in NETS:
            out += [f".. figure:: images/ir_{level.name}_{net}.png",
                    f"   :width: {150 if level.name == 'dpam_chain' else 120}", "",
                    f"   {level.name} {net} at peak, run {args.run} (estimate), from "
                    f"``{ir[level.name][net]['path']}``", ""]

    # Idle power
    out += heading("Idle-to-full standard-cell power", "-")
    full, quiet = idle["windows"]["full"], idle["windows"]["idle"]
    out += [f"Idle is every chain set to run but between slots, with AXI traffic going on. The idle-power script "
            f"compares the standard-cell power of the two windows of the workload run on the final netlists, "
            f"leaving the SRAMs out. It does not print its corner: the corner here is the one whose cell views "
            f"the script reads (``{IDLE_SCRIPT}``).", ""]
    corner = idle_corner()
    rows = [
        ["window (ns)", f"{full['start']:.3f} to {full['end']:.3f}", f"{quiet['start']:.3f} to {quiet['end']:.3f}"],
        ["corner", corner, corner],
        ["standard cells (mW)", f"{full['power']:.2f}", f"{quiet['power']:.2f}"],
        ["cell leakage (mW)", f"{full['leakage']:.2f}", f"{quiet['leakage']:.2f}"],
    ]
    for group in ("clock", "sequential", "combinational"):
        rows.append([f"{group} share (%)", f"{full['shares'][group]:.1f}", f"{quiet['shares'][group]:.1f}"])
    rows.append(["SRAMs left out (mW)", f"{full['srams_left_out']:.2f}", f"{quiet['srams_left_out']:.2f}"])
    out += table(["figure", "full load", "idle"], rows)
    out += [f"Idle is {idle['ratio']:.2f}% of full load against the limit of {idle['limit']:.1f}%, so the "
            f"check {'passes' if idle['verdict'] == 'PASS' else 'fails'}. The shares are of the standard-cell "
            f"power, from the script's power reports.", ""]
    out += sources([idle["log"], idle["workload"], full["report"], quiet["report"]])

    # Timing
    out += heading("Timing", "-")
    out += ["WNS is the worst slack, positive when met, and TNS sums the negative slacks of every endpoint. Setup "
            "covers every late check at registers, clock gates and outputs, and hold every early one. A WNS whose "
            "path passes an SRAM rests on its typical-only view, derated by 10%, and is marked as an estimate.", ""]
    rows = []
    for level in levels:
        for row in timing[level.name]:
            cells = [level.name, row["mode"], row["corner"]]
            for check in ("setup", "hold"):
                figures = row["slacks"][check]
                cells += [estimate(f"{figures['wns']:+.1f}", row[check]["sram"]),
                          f"{figures['tns']:.1f} ({figures['violators']})"]
            rows.append(cells)
    out += table(["level", "mode", "corner", "setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)",
                  "hold TNS (ps)"], rows)
    out += ["The endpoints that fail are counted in parentheses.", ""]
    out += ["Read from " + ", ".join(f"``{level.path('timing', 'MODE', 'CORNER', 'sta.tsv')}``" for level in levels)
            + ", for each row's mode and corner.", ""]

    out += ["The worst path of each level, mode and check, over the corners (times in ns):", ""]
    excerpts = []
    for level in levels:
        for mode in dict.fromkeys(row["mode"] for row in timing[level.name]):
            for check in ("setup", "hold"):
                row = min((row for row in timing[level.name] if row["mode"] == mode),
                          key=lambda row: row["slacks"][check]["wns"])
                excerpts += [estimate(f"{level.name}, {mode}, {check} at {row['corner']}", row[check]["sram"])
                             + f", from {row[check]['path']}"]
                excerpts += ["  " + line for line in row[check]["lines"]] + [""]
    out += literal(excerpts[:-1])

    out += heading("Flat timing", "~")
    out += ["Our flat-timing script times the top with the partitions' own netlists and parasitics, at the slow "
            "and fast corners. It prints a WNS of 0.0 when a check is met.", ""]
    rows = []
    for row in flat:
        cells = [row["mode"], row["corner"]]
        for check in ("setup", "hold"):
            cells += [estimate(f"{row[check]['wns']:.1f}", row[check]["sram"]),
                      f"{row[check]['tns']:.1f} ({row[check]['violators']})"]
        rows.append(cells + [row["verdict"]])
    out += table(["mode", "corner", "setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)", "hold TNS (ps)",
                  "verdict"], rows)
    out += sources([row["log"] for row in flat])
    excerpts = []
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            row = min((row for row in flat if row["mode"] == mode), key=lambda row: row[check]["slack"])
            excerpts += [estimate(f"flat, {mode}, {check} at {row['corner']}", row[check]["sram"])
                         + f", from {row[check]['path']}"]
            excerpts += ["  " + line for line in row[check]["lines"]] + [""]
    out += ["The worst path of each mode and check, over the corners (times in ps):", ""]
    out += literal(excerpts[:-1])

    # Power
    out += heading("Power at peak", "-")
    chain_power, top_power = power["dpam_chain"], power["dpam_top"]
    count = top_power["partitions"]
    out += [f"Sign-off computes power on the workload {top_power['workload']} in mode {top_power['mode']} at the "
            f"{top_power['corner']} corner, from {top_power['window'][0]:.1f} to {top_power['window'][1]:.1f} ns "
            f"(the full-load window). An SRAM counts with its Liberty power plus a fixed figure from the sign-off "
            f"configuration, so every SRAM and total figure is an estimate. The top counts each partition with the "
            f"power of the partition's own sign-off run.", ""]
    whole_cells = top_power["cells"] + count * chain_power["cells"]
    whole_srams = top_power["srams"] + count * chain_power["srams"]
    rows = [
        ["dpam_chain, one copy", "1", f"{chain_power['cells']:.2f}",
         f"{chain_power['srams']:.2f} ({chain_power['sram_count']})", f"{chain_power['total']:.2f}", "estimate"],
        ["dpam_top, own cells and SRAMs", "1", f"{top_power['cells']:.2f}",
         f"{top_power['srams']:.2f} ({top_power['sram_count']})",
         f"{top_power['cells'] + top_power['srams']:.2f}", "estimate"],
        ["dpam_top, partitions", str(count), f"{count * chain_power['cells']:.2f}",
         f"{count * chain_power['srams']:.2f} ({count * chain_power['sram_count']})",
         f"{count * chain_power['total']:.2f}", "estimate"],
        ["whole block", "", f"{whole_cells:.2f}",
         f"{whole_srams:.2f} ({top_power['sram_count'] + count * chain_power['sram_count']})",
         f"{top_power['total']:.2f}", "estimate"],
    ]
    out += table(["part", "copies", "standard cells (mW)", "SRAMs (mW, count)", "total (mW)", "basis"], rows)
    out += [f"Of the SRAMs' power, {chain_power['sram_liberty']:.2f} mW a partition and "
            f"{top_power['sram_liberty']:.2f} mW at the top are their Liberty power, and the fixed figures add "
            f"{chain_power['srams'] - chain_power['sram_liberty']:.2f} and "
            f"{top_power['srams'] - top_power['sram_liberty']:.2f} mW. At {supply:.2f} V the whole block draws "
            f"{top_power['total'] / supply:.0f} mA at peak (estimate).", ""]
    out += sources([chain.report_path, chain_power["path"], top.report_path, top_power["path"]])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--chain", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-name", default="dpam_top",
                        help="the name in the top's sign-off report: dpam_top, or dpam_top-eco for the ECO top")
    parser.add_argument("--power", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--images", required=True)
    args = parser.parse_args()
    if not args.run.strip() or not args.commit.strip():
        fail("the run and the commit must be named")

    # Reports and logs first, so a bad one stops the run before the maps
    levels = (Level("dpam_chain", args.chain), Level("dpam_top", args.top, args.top_name))
    chain, top = levels
    timing = {level.name: level_timing(level) for level in levels}
    supply = supply_volts(top)
    if abs(supply_volts(chain) - supply) > 1e-6:
        fail(f"the supply of {chain.path('ir', 'VDD.log')} differs from that of {top.path('ir', 'VDD.log')}")
    power = {"dpam_chain": level_power(chain)}
    power["dpam_top"] = level_power(top, chain.figure("power_mw"))
    if power["dpam_chain"]["partitions"] or not power["dpam_top"]["partitions"]:
        fail(f"{power['dpam_top']['path']} holds no dpam_chain, or {power['dpam_chain']['path']} holds one")
    idle = idle_power(args.power)
    flat = flat_timing(args.flat)

    # Voltage files, the largest inputs
    ir = {
        "dpam_chain": level_ir(chain, supply, 226),
        "dpam_top": level_ir(top, supply, 300, power["dpam_top"]["partition_names"],
                             (chain.figure("die_width_um"), chain.figure("die_height_um"))),
    }
    text = page(args, levels, ir, idle, timing, flat, power, supply)

    # Nothing is written until every input has been read
    os.makedirs(args.images, exist_ok=True)
    for level in LEVELS:
        for net in NETS:
            path = os.path.join(args.images, f"ir_{level}_{net}.png")
            with open(path + ".new", "wb") as picture:
                picture.write(ir[level][net]["png"])
            os.replace(path + ".new", path)
    with open(args.results + ".new", "w") as results:
        results.write(text)
    os.replace(args.results + ".new", args.results)
    print(f"figures: {args.results} and {len(LEVELS) * len(NETS)} maps in {args.images}, run {args.run}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"figures: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
