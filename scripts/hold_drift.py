#!/usr/bin/env python3
# Hold slack drift report

import argparse
import math
import sys
from pathlib import Path

CLASSES = ["chain", "register", "sram", "output", "other"]
COLUMNS = ["endpoint", "class", "check", "slack", "startpoint", "launch_clock", "capture_clock", "launch_arrival",
           "capture_arrival", "required", "margin", "arrival", "data_cells", "clock_hash", "load_hash", "data_path"]
TIMES = ["slack", "launch_arrival", "capture_arrival", "required", "margin", "arrival"]
QUANTILES = [("min", 0.0), ("0.1%", 0.001), ("1%", 0.01), ("5%", 0.05), ("50%", 0.5), ("mean", None),
             ("95%", 0.95), ("max", 1.0)]


def fail(message):
    print(f"hold_drift: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Read one session's table
def read_table(path):
    if not path.is_file():
        fail(f"missing table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the expected header")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in TIMES:
                row[name] = float(row[name])
        except ValueError:
            fail(f"{path}:{number}: a time does not parse")
        if row["class"] not in CLASSES or math.isnan(row["slack"]):
            fail(f"{path}:{number}: class {row['class']} or slack {row['slack']} is not usable")
        if row["endpoint"] in rows:
            fail(f"{path}:{number}: {row['endpoint']} appears twice")
        rows[row["endpoint"]] = row
    if not rows:
        fail(f"{path} holds no endpoint")
    return rows


# Read sign-off's own hold slacks, in ns
def read_facts(path):
    if not path.is_file():
        fail(f"missing sign-off facts {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] != ["slack", "min"]:
            continue
        if len(fields) < 6:
            fail(f"{path}: short slack line: {line}")
        pin = fields[5]
        slack = float(fields[4]) * 1000.0
        slacks[pin] = min(slack, slacks.get(pin, math.inf))
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


def quantile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    if not values:
        return ["-"] * len(QUANTILES)
    figures = []
    for _, fraction in QUANTILES:
        figure = sum(values) / len(values) if fraction is None else quantile(values, fraction)
        figures.append(f"{figure:.2f}")
    return figures


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, ""]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path, help="folder of the session tables")
    parser.add_argument("--before", default="tree")
    parser.add_argument("--after", default="signoff")
    parser.add_argument("--modes", nargs="+", default=["shift", "func"])
    parser.add_argument("--near", type=float, default=30.0, help="tree-stage slack bound of the near-margin set (ps)")
    parser.add_argument("--facts", nargs="*", default=[], metavar="MODE=STA_TSV",
                        help="sign-off's own slacks, to hold the after tables to")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps allowed against sign-off's slacks")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    facts = {}
    for item in args.facts:
        mode, _, path = item.partition("=")
        if not path:
            fail(f"--facts {item} is not MODE=PATH")
        facts[mode] = Path(path)

    lines = [f"Hold slack drift at FF, {args.after} against {args.before}, in ps", ""]
    counts = []
    drifts = []
    parts = []
    checks = []
    for mode in args.modes:
        before = read_table(args.dir / f"{args.before}_{mode}.tsv")
        after = read_table(args.dir / f"{args.after}_{mode}.tsv")
        print(f"hold_drift: {mode}: {len(before)} endpoints before, {len(after)} after")

        # Hold the after table to sign-off's own slacks
        if mode in facts:
            signoff = read_facts(facts[mode])
            missing = set(signoff) ^ set(after)
            if missing:
                fail(f"{mode}: {len(missing)} endpoints differ from sign-off's, such as {sorted(missing)[0]}")
            worst_pin = max(after, key=lambda pin: abs(after[pin]["slack"] - signoff[pin]))
            difference = abs(after[worst_pin]["slack"] - signoff[worst_pin])
            checks.append(f"{mode}: {len(signoff)} endpoints against {facts[mode]}, largest difference "
                          f"{difference:.3f} ps at {worst_pin}")
            print(f"hold_drift: {checks[-1]}")
            if difference > args.tolerance:
                fail(f"{mode}: slack differs from sign-off's by {difference:.3f} ps at {worst_pin}")

        # Match the endpoints whose worst path kept its cells
        groups = {}
        for name, old in before.items():
            group = groups.setdefault(old["class"], {"matched": [], "changed": 0, "gone": 0, "clock": 0, "loads": 0})
            new = after.get(name)
            if new is None:
                group["gone"] += 1
            elif new["startpoint"] != old["startpoint"] or new["data_path"] != old["data_path"]:
                group["changed"] += 1
            else:
                group["matched"].append((old, new))
                group["clock"] += new["clock_hash"] != old["clock_hash"]
                group["loads"] += new["load_hash"] != old["load_hash"]
        new_ends = sum(1 for name in after if name not in before)

        for cls in CLASSES + ["all"]:
            if cls == "all":
                pairs = [pair for group in groups.values() for pair in group["matched"]]
                group = {key: sum(g[key] for g in groups.values()) for key in ("changed", "gone", "clock", "loads")}
            elif cls in groups:
                group = groups[cls]
                pairs = group["matched"]
            else:
                continue
            near = [(old, new) for old, new in pairs if old["slack"] < args.near]
            steady = [(old, new) for old, new in near
                      if old["clock_hash"] == new["clock_hash"] and old["load_hash"] == new["load_hash"]]
            counts.append([mode, cls, len(pairs), group["changed"], group["gone"], group["clock"], group["loads"],
                           len(near), len(steady), new_ends if cls == "all" else ""])
            for label, subset in (("all", pairs), (f"<{args.near:g}", near), (f"<{args.near:g} steady", steady)):
                total = [new["slack"] - old["slack"] for old, new in subset]
                clock = [(new["launch_arrival"] - new["required"] + new["margin"])
                         - (old["launch_arrival"] - old["required"] + old["margin"]) for old, new in subset]
                if any(math.isnan(value) for value in clock):
                    fail(f"{mode} {cls}: a launch arrival is missing")
                data = [t - c for t, c in zip(total, clock)]
                drifts.append([mode, cls, label, len(total)] + summary(total))
                parts.append([mode, cls, label, "clock"] + summary(clock))
                parts.append([mode, cls, label, "data"] + summary(data))

    names = [name for name, _ in QUANTILES]
    lines += table("Endpoints. Matched endpoints kept their startpoint and every data path cell and master, "
                   "changed ones did not, and gone ones have no hold check after. Of the matched ones, clock "
                   "changed counts those whose launch or capture clock path gained, lost or resized a cell, and "
                   "loads changed those with a net on the data path whose loads changed. The steady set is the "
                   f"matched set below {args.near:g} ps with neither change.",
                   ["mode", "class", "matched", "changed", "gone", "clock changed", "loads changed",
                    f"matched <{args.near:g}", "steady", "new after"], counts)
    lines += table("Drift of matched endpoints (sign-off slack minus tree-stage slack). Negative drift means the "
                   "estimate was optimistic.", ["mode", "class", "set", "count"] + names, drifts)
    lines += table("Drift split into its clock part (the change of launch arrival less the change of capture "
                   "arrival, the capture taken with its reconvergence credit) and its data part (the rest: "
                   "launching register to endpoint, and the hold time).",
                   ["mode", "class", "set", "part"] + names, parts)
    if checks:
        lines += ["Sign-off slacks reproduced", ""] + checks + [""]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"hold_drift: wrote {args.out}")


if __name__ == "__main__":
    main()
