# Port timing of the models against the block

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "BLOCK", "MODEL"), required=True,
                    help="corner name and the port reports of the block and of its model")
parser.add_argument("--tolerance", type=float, required=True,
                    help="most that the model may read optimistic, in ps, on a port that both time")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Port groups
GROUPS = [
    ("PHY inputs", ["phy*"]),
    ("Host inputs", ["host_rx_tvalid", "host_rx_tdata*", "host_rx_tlast", "host_tx_tready"]),
    ("Host outputs", ["host_rx_tready", "host_tx_tvalid", "host_tx_tdata*", "host_tx_tlast"]),
    ("Lane reset", ["cw_rst_n"]),
    ("Statistics reset", ["st_rst_n"]),
    ("Time unit reset", ["ts_rst_n"]),
    ("Scan outputs", ["scan_out*"]),
    ("Test inputs", ["scan_*"]),
]
COLUMNS = ["setup", "hold"]


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read_report(path):
    rows = {}
    with open(path) as report:
        arrivals = report.readline().lstrip("# ").strip()
        header = report.readline().rstrip("\n").split("\t")
        for line in report:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["port"]] = fields
    if not rows:
        sys.exit(f"compare: no ports in {path}")
    return arrivals, rows


def number(text):
    return None if text == "-" else float(text)


failures = []
lines = []
for corner, block_path, model_path in args.corner:
    arrivals, block = read_report(block_path)
    _, model = read_report(model_path)
    if set(block) != set(model):
        failures.append(f"{corner}: the reports list different ports")
    ungrouped = sorted(port for port in block if group_of(port) is None)
    if ungrouped:
        failures.append(f"{corner}: {len(ungrouped)} ports in no group, first {ungrouped[0]}")
    means = re.search(r"means \{([^}]*)\}", arrivals)
    if not means:
        sys.exit(f"compare: no mean clock arrivals in {block_path}")
    pairs = means.group(1).split()
    lines.append(f"{corner}, mean register clock arrival: "
                 + ", ".join(f"{name} {float(value):.1f} ps" for name, value in zip(pairs[::2], pairs[1::2])))
    lines.append("")
    lines.append("| Port group | Ports timed | Clocks in model | Setup block | Setup model | Hold block | Hold model "
                 "| Setup error | Hold error | Largest pessimism |")
    lines.append("|---|---|---|---|---|---|---|---|---|---|")
    clocks_seen = set()

    # Compare each group
    for name, _ in GROUPS:
        ports = sorted(port for port in block if group_of(port) == name)
        if not ports:
            continue
        clocks = set()
        worst = {}
        errors = {column: [] for column in COLUMNS}
        untimed = []
        for port in ports:
            model_clocks = model[port]["clocks"]
            clocks.update(clock for clock in model_clocks.split(",") if clock != "-")
            for column in COLUMNS:
                block_slack = number(block[port][column])
                model_slack = number(model[port][column])
                for side, value in (("block", block_slack), ("model", model_slack)):
                    if value is not None:
                        key = (column, side)
                        worst[key] = min(worst.get(key, value), value)
                if block_slack is not None and model_slack is not None:
                    errors[column].append((model_slack - block_slack, port))
                elif block_slack is not None and name != "Test inputs":
                    untimed.append(f"{port} {column}")
        clocks_seen.update(clocks)

        def cell(column, side):
            value = worst.get((column, side))
            return "-" if value is None else f"{value:.1f}"

        def spread(column):
            values = [value for value, _ in errors[column]]
            if not values:
                return "-"
            return f"{min(values):+.1f} to {max(values):+.1f}"

        # Find the largest pessimism
        judged = [(value, port, column) for column in COLUMNS for value, port in errors[column]]
        pessimism = "-"
        if judged:
            value, port, column = min(judged)
            pessimism = f"{-value:.1f} ({port} {column})" if value <= -0.05 else "0.0"
        timed = sum(1 for port in ports if any(number(block[port][column]) is not None for column in COLUMNS))
        lines.append(f"| {name} | {timed} of {len(ports)} | {', '.join(sorted(clocks)) or '-'} "
                     f"| {cell('setup', 'block')} | {cell('setup', 'model')} "
                     f"| {cell('hold', 'block')} | {cell('hold', 'model')} "
                     f"| {spread('setup')} | {spread('hold')} | {pessimism} |")
        if untimed:
            failures.append(f"{corner}: {len(untimed)} checks timed in the block have no arc in the model, "
                            f"first {untimed[0]}")
        # Judge every port that both time
        # The model's arcs carry the block's OCV and the top applies none, so
        # a port may read at most the tolerance better than the block.
        for column in COLUMNS:
            optimistic = sorted((value, port) for value, port in errors[column] if value > args.tolerance)
            if optimistic:
                value, port = optimistic[-1]
                failures.append(f"{corner}: {name} {column} reads up to {value:+.1f} ps optimistic in the model "
                                f"({port}, {len(optimistic)} of {len(errors[column])} ports over {args.tolerance:g} ps)")
    lines.append("")
    missing = {"cw_clk", "st_clk", "ts_clk"} - clocks_seen
    if missing:
        failures.append(f"{corner}: no port of the model counts against {', '.join(sorted(missing))}")

# Report
lines.append("Slacks are the worst of each group in ps with the block's OCV, and an error is the model's slack less")
lines.append("the block's, so a positive error reads optimistic. The largest pessimism is the most negative error.")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
for failure in failures:
    print(f"compare: {failure}")
if failures:
    sys.exit(f"compare: FAIL, {len(failures)} problems")
print("compare: PASS")
