#!/usr/bin/env python3
# Release comparison table

import argparse
import json
import re
import sys
from pathlib import Path

CLOCK_LINE = re.compile(
    r"^(\w+) (slow|fast) (\w+) on (\w+): (\d+) sinks, insertion ([\d.]+) to ([\d.]+) ps, "
    r"skew ([\d.]+) ps late and ([\d.]+) ps early")
GROUPS = ["clock network", "registers", "combinational", "macro Liberty", "macro fixed", "leakage", "total"]
MODES = ["func", "shift", "capture"]


def fail(message):
    print(f"release_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text().splitlines()


# Take the figures out of a sign-off report
def extract(report, out):
    data = json.loads(Path(report).read_text())
    if "figures" not in data:
        fail(f"{report} has no figures")
    text = json.dumps({"source": str(report), "verdict": data.get("verdict"), "figures": data["figures"]},
                      indent=1, sort_keys=True)
    Path(out).write_text(text + "\n")
    print(f"release_table: wrote {len(data['figures'])} figures to {out}")


def read_figures(runs, name):
    path = runs / f"{name}_figures.json"
    if not path.is_file():
        fail(f"missing {path}")
    return json.loads(path.read_text())["figures"]


def read_breakdown(runs, name):
    lines = read_lines(runs / f"{name}_power_breakdown.txt")
    groups = {}
    units = {}
    section = None
    for line in lines:
        if line.startswith("Power by group"):
            section = "group"
            continue
        if line.startswith("Power by unit"):
            section = "unit"
            continue
        if line.startswith("Register groups"):
            break
        if section == "group":
            match = re.match(r"^(\S.*?)\s+([\d.]+)$", line)
            if match and match.group(1) in GROUPS:
                groups[match.group(1)] = float(match.group(2))
        elif section == "unit":
            fields = re.match(r"^(\S.*?)\s+((?:[\d.]+\s+){6}[\d.]+)$", line)
            if fields and not line.startswith(("sum of units", "group totals")):
                units[fields.group(1)] = float(fields.group(2).split()[-1])
    missing = [group for group in GROUPS if group not in groups]
    if missing or not units:
        fail(f"{name}_power_breakdown.txt: no figures for {missing or 'the units'}")
    return groups, units


def read_clocks(runs, name):
    clocks = {}
    for line in read_lines(runs / f"{name}_clock_tree.txt"):
        match = CLOCK_LINE.match(line)
        if match:
            mode, corner, domain = match.group(1), match.group(2), match.group(3)
            late = float(match.group(7))
            skew = max(float(match.group(8)), float(match.group(9)))
            clocks[(domain, mode, corner)] = (late, skew)
    if len(clocks) != 12:
        fail(f"{name}_clock_tree.txt: {len(clocks)} of 12 domain, mode and corner lines")
    return clocks


def read_total(path, pattern):
    for line in read_lines(path):
        match = re.match(pattern, line)
        if match:
            return float(match.group(1))
    fail(f"{path}: no line matches {pattern}")


def read_hold_kinds(runs, name):
    """Hold buffers by stage, before scan inputs (SI kinds) or elsewhere"""
    counts = {}
    for line in read_lines(runs / f"{name}_hold_buffers.txt"):
        match = re.match(r"^(\d_\w+)\s+(\S+)\s+(\d+)\s+[\d.]+$", line)
        if match:
            side = "before scan inputs" if match.group(2).startswith("SI") else "other loads"
            key = (match.group(1), side)
            counts[key] = counts.get(key, 0) + int(match.group(3))
    if not counts:
        fail(f"{name}_hold_buffers.txt: no stage and kind lines")
    return counts


def read_arrivals(runs, name):
    """Port register arrivals against the reference register, by clock and corner"""
    arrivals = {}
    for corner in ("SS", "FF"):
        for line in read_lines(runs / f"{name}_port_arrival_{corner}.txt"):
            fields = line.split()
            if len(fields) == 9 and fields[0] in ("cw_clk", "st_clk"):
                reference, mean, earliest, latest = (float(fields[index]) for index in (3, 5, 6, 7))
                arrivals[(fields[0], corner)] = (mean - reference, earliest - reference, latest - reference)
    if len(arrivals) != 4:
        fail(f"{name}_port_arrival_*.txt: {len(arrivals)} of 4 clock and corner lines")
    return arrivals


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return out


def compare(runs, before, after, before_hold, after_hold):
    runs = Path(runs)
    figures = [read_figures(runs, name) for name in (before, after)]
    breakdowns = [read_breakdown(runs, name) for name in (before, after)]
    clocks = [read_clocks(runs, name) for name in (before, after)]
    holds = [read_total(runs / f"{name}_hold_buffers.txt", r"^total\s+(\d+)") for name in (before_hold, after_hold)]
    minutes = [read_total(runs / f"{name}_stage_times.txt", r"^total\s+([\d.]+)") for name in (before, after)]
    utilization = [read_total(runs / f"{name}_floorplan_check.txt", r"^INFO: utilization over the L after placement ([\d.]+)%")
                   for name in (before, after)]
    header = ["figure", before, after]
    out = []

    # Power by group and unit
    out.append("Power at the workload, func, TT (mW):")
    out.append("")
    rows = [[group, f"{breakdowns[0][0][group]:.2f}", f"{breakdowns[1][0][group]:.2f}"] for group in GROUPS]
    units = list(breakdowns[0][1])
    rows += [[f"unit: {unit}", f"{breakdowns[0][1][unit]:.2f}", f"{breakdowns[1][1].get(unit, 0.0):.2f}"]
             for unit in units]
    out += table(rows, header)
    out.append("")

    # Size, slack and time
    def figure(index, key, scale=1.0, digits=1):
        value = figures[index].get(key)
        if value is None:
            fail(f"no figure {key}")
        return f"{value * scale:,.{digits}f}"

    out.append("Size, slack and run time:")
    out.append("")
    rows = [
        ["cells at synthesis", figure(0, "synth_cells", digits=0), figure(1, "synth_cells", digits=0)],
        ["cells placed and routed", figure(0, "placed_cells", digits=0), figure(1, "placed_cells", digits=0)],
        ["standard cell area (um2)", figure(0, "cell_area_um2"), figure(1, "cell_area_um2")],
        ["utilization over the L (%)", f"{utilization[0]:.1f}", f"{utilization[1]:.1f}"],
        ["hold buffers", f"{holds[0]:,.0f}", f"{holds[1]:,.0f}"],
    ]
    for mode in MODES:
        for kind, corner in (("setup", "SS"), ("setup", "FF"), ("hold", "FF"), ("hold", "SS")):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            rows.append([f"worst {kind}, {mode}, {corner} (ps)", figure(0, key, 1000.0), figure(1, key, 1000.0)])
    rows.append(["make signoff (minutes)", f"{minutes[0]:.1f}", f"{minutes[1]:.1f}"])
    out += table(rows, header)
    out.append("")

    # Clock trees
    out.append("Clock trees, latest sink and skew (ps):")
    out.append("")
    rows = []
    for domain, clock in (("cw", "cw_clk"), ("st", "st_clk")):
        for mode in MODES:
            for corner in ("slow", "fast"):
                cells = []
                for index in range(2):
                    late, skew = clocks[index][(domain, mode, corner)]
                    cells.append(f"{late:.1f} / {skew:.1f}")
                rows.append([f"{clock}, {mode}, {'SS' if corner == 'slow' else 'FF'}"] + cells)
    out += table(rows, header)

    # Records that older runs lack
    names = (before, after)
    if all((runs / f"{name}_hold_buffers.txt").is_file() for name in (before_hold, after_hold)):
        kinds = [read_hold_kinds(runs, name) for name in (before_hold, after_hold)]
        out += ["", "Hold buffers by stage and load:", ""]
        stages = sorted({stage for counts in kinds for stage, _ in counts})
        rows = [[f"{stage}, {side}", f"{kinds[0].get((stage, side), 0):,}", f"{kinds[1].get((stage, side), 0):,}"]
                for stage in stages for side in ("before scan inputs", "other loads")]
        rows.append(["all stages, before scan inputs",
                     *(f"{sum(v for (_, side), v in counts.items() if side == 'before scan inputs'):,}" for counts in kinds)])
        out += table(rows, header)
    if all((runs / f"{name}_port_arrival_SS.txt").is_file() for name in names):
        arrivals = [read_arrivals(runs, name) for name in names]
        out += ["", "Port registers against the reference register, mean / earliest / latest (ps):", ""]
        rows = [[f"{clock}, {corner}"] + ["{:.1f} / {:.1f} / {:.1f}".format(*arrivals[index][(clock, corner)])
                                         for index in range(2)]
                for clock in ("cw_clk", "st_clk") for corner in ("SS", "FF")]
        out += table(rows, header)
    if all((runs / f"{name}_scan_wire.txt").is_file() for name in names):
        wires = [read_total(runs / f"{name}_scan_wire.txt", r"^total\s+([\d.]+)") for name in names]
        out += ["", "Scan chains:", ""]
        out += table([["scan wire, QN to SI (um)", f"{wires[0]:,.0f}", f"{wires[1]:,.0f}"]], header)
    missing = [record for record in ("hold_buffers", "port_arrival_SS", "scan_wire")
               if not all((runs / f"{name}_{record}.txt").is_file() for name in names)]
    if missing:
        out += ["", f"Not compared, since a run lacks the record: {', '.join(missing)}"]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Before-and-after table of two runs' records")
    commands = parser.add_subparsers(dest="command", required=True)
    extract_parser = commands.add_parser("extract", help="write a sign-off report's figures")
    extract_parser.add_argument("report")
    extract_parser.add_argument("out")
    compare_parser = commands.add_parser("compare", help="compare two runs' records in runs/")
    compare_parser.add_argument("--runs", default="runs")
    compare_parser.add_argument("--before", required=True)
    compare_parser.add_argument("--after", required=True)
    compare_parser.add_argument("--before-hold", help="run whose hold buffer record stands for --before")
    compare_parser.add_argument("--after-hold", help="run whose hold buffer record stands for --after")
    compare_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "extract":
        extract(args.report, args.out)
        return
    text = compare(args.runs, args.before, args.after, args.before_hold or args.before, args.after_hold or args.after)
    header = (f"Generated by scripts/release_table.py from runs/{args.before}_* and runs/{args.after}_*;"
              " do not edit.\n\n")
    Path(args.out).write_text(header + text)
    print(f"release_table: wrote {args.out}")


if __name__ == "__main__":
    main()
