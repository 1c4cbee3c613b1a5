#!/usr/bin/env python3
"""Power by group and by unit"""
import argparse
import collections
import json
import math
import pathlib
import re
import sys
import tomllib

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CLOCK_PINS = {"CLK", "clk"}
CLOCK_PORTS = ["cw_clk", "st_clk", "ts_clk", "scan_clk"]
GROUPS = ["clock", "registers", "combinational", "macro_liberty", "macro_fixed", "leakage"]
GROUP_TITLES = {
    "clock": "clock network",
    "registers": "registers",
    "combinational": "combinational",
    "macro_liberty": "macro Liberty",
    "macro_fixed": "macro fixed",
    "leakage": "leakage",
}

UNITS = [
    ("lane 0", r"g_lane\[0\]\.u_lane\."),
    ("lane 1", r"g_lane\[1\]\.u_lane\."),
    ("lane 2", r"g_lane\[2\]\.u_lane\."),
    ("lane 3", r"g_lane\[3\]\.u_lane\."),
    ("record_fifo 0", r"g_lane\[0\]\.u_fifo\."),
    ("record_fifo 1", r"g_lane\[1\]\.u_fifo\."),
    ("record_fifo 2", r"g_lane\[2\]\.u_fifo\."),
    ("record_fifo 3", r"g_lane\[3\]\.u_fifo\."),
    ("lane counters (count_sync)", r"g_lane_count\[\d+\]\.u_count\.|g_lane\[\d\]\.u_drops_count\."),
    ("stat_engine with banks", r"u_stat_engine\."),
    ("packet_engine", r"u_packet_engine\."),
    ("time unit, link, import", r"u_time_unit\.|u_time_link\.|u_time_import\.|u_loads_count\."),
    ("cfg_sync", r"u_cfg_sync\."),
    ("clock controllers", r"u_cw_clock\.|u_st_clock\.|u_ts_clock\."),
    ("top glue", r""),
]
UNIT_NAMES = [name for name, _ in UNITS]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]

# Release 1.0 names the context banks *_bank, the gated RTL *_stored per context
CONTEXT_BANK = r"\w+_bank\[\d+\]|g_(?:align|probe|walk)\[\d+\]\.\w+_stored"
STAT_BANK = r"u_stat_engine\.(?:g_bins\[\d\]\.u_bank|u_bytes|u_max)\."
REGISTER_GROUPS = (
    [(f"record_fifo {i} storage", re.compile(rf"g_lane\[{i}\]\.u_fifo\.storage\[(\d+)\]")) for i in range(4)]
    + [(f"lane {i} context banks", re.compile(rf"g_lane\[{i}\]\.u_lane\.({CONTEXT_BANK})")) for i in range(4)]
    + [
        ("stat_bank hold", re.compile(rf"({STAT_BANK})hold\[")),
        ("stat_bank sram_wdata", re.compile(rf"({STAT_BANK})sram_wdata\[")),
        ("stat_bank other", re.compile(rf"({STAT_BANK})")),
        ("packet_engine entry_data", re.compile(r"u_packet_engine\.entry_data\[(\d+)\]")),
        ("packet_engine reg_* and cfg_sync cfg_*", re.compile(r"(u_packet_engine\.reg_\w+|u_cfg_sync\.cfg_\w+)")),
        ("everything else", re.compile(r"")),
    ]
)


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return "top glue"


def read_connectivity(path):
    instances = {}
    ports = {}
    current = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "P":
                current["pins"].append((fields[1], fields[2], fields[3].replace("\\", "")))
            elif fields[0] == "I":
                current = {"master": fields[2], "type": fields[3], "pins": []}
                instances[fields[1].replace("\\", "")] = current
            elif fields[0] == "T":
                ports[fields[1]] = (fields[2], fields[3].replace("\\", ""))
    return instances, ports


def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().split("\t")
        if header[0] != "instance":
            sys.exit(f"power_breakdown: {path} has no instance table header")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    return power


def read_activity(path, wanted):
    # Accept the sign-off activity script (set "::so::activity(inst.pin)" {rate duty}) or a table (pin rate duty)
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                pin, rate = match.group(1).replace("\\", ""), match.group(2)
            else:
                fields = line.split()
                if len(fields) < 2 or fields[0] == "pin":
                    continue
                pin, rate = fields[0].replace("\\", ""), fields[1]
            if pin in wanted:
                activity[pin] = float(rate)
    return activity


def main():
    parser = argparse.ArgumentParser(description="Power of a database by group and by unit")
    parser.add_argument("--connectivity", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report", help="sign-off report.json to compare with")
    parser.add_argument("--source", action="append", default=[], help="input line for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"power_breakdown: reading {args.connectivity}", flush=True)
    instances, ports = read_connectivity(args.connectivity)
    power = read_power(args.power)
    macro_mw = tomllib.loads(pathlib.Path(args.limits).read_text())["power"]["macro_mw"]

    # Index the nets
    drivers = {}
    loads = collections.defaultdict(list)
    for name, inst in instances.items():
        for pin, direction, net in inst["pins"]:
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, (direction, net) in ports.items():
        if direction == "INPUT":
            drivers[net] = (None, port)

    def is_macro(name):
        return instances[name]["type"] == "BLOCK"

    def is_sequential(name):
        return bool(SEQUENTIAL.match(instances[name]["master"]))

    def is_icg(name):
        return instances[name]["master"].startswith("ICG")

    def outputs(name):
        return [net for pin, direction, net in instances[name]["pins"] if direction == "OUTPUT"]

    # Trace each clock from its port down to the clock pins
    print("power_breakdown: tracing the clock networks", flush=True)
    clock_cells = set()
    sink_domain = {}
    below = collections.defaultdict(list)
    for clock in CLOCK_PORTS:
        if clock not in ports:
            sys.exit(f"power_breakdown: clock port {clock} is not in the netlist")
        stack = [ports[clock][1]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if is_macro(name) or (is_sequential(name) and not is_icg(name)):
                    if pin in CLOCK_PINS:
                        sink_domain.setdefault(name, clock)
                    continue
                if is_icg(name) and pin not in CLOCK_PINS:
                    continue
                clock_cells.add(name)
                for out in outputs(name):
                    stack.append(out)

    # Count the sinks below each clock cell
    def sinks_below(name, memo={}):
        if name in memo:
            return memo[name]
        found = set()
        for net in outputs(name):
            for load, pin in loads.get(net, []):
                if load in sink_domain and pin in CLOCK_PINS:
                    found.add(load)
                elif load in clock_cells:
                    found |= sinks_below(load)
        memo[name] = found
        return found

    for name in clock_cells:
        below[name] = sinks_below(name)
    leaf_cells = {drivers[net][0] for name in sink_domain for pin, direction, net in instances[name]["pins"]
                  if pin in CLOCK_PINS and net in drivers}

    # Give dummy clock loads the sinks of the cell that drives them
    empty_clock_cells = [name for name in clock_cells if not below[name]]
    for name in empty_clock_cells:
        for pin, direction, net in instances[name]["pins"]:
            if direction != "OUTPUT" and net in drivers and drivers[net][0] in clock_cells:
                below[name] = below[drivers[net][0]]
                leaf_cells.add(name)

    registers = [name for name in instances if is_sequential(name) and not is_icg(name)]
    macros = [name for name in instances if is_macro(name)]
    unit = {name: unit_of(name) for name in registers + macros}
    unclocked = [name for name in registers + macros if name not in sink_domain]

    # Walk back from register and macro inputs, one logic level at a time
    print("power_breakdown: attributing combinational cells", flush=True)
    combinational = [name for name in instances if name not in unit and name not in clock_cells]
    for name in combinational:
        if not is_sequential(name) and unit_of(name) != "top glue":
            unit[name] = unit_of(name)
    reach = {}
    frontier = {}
    for name in registers + macros:
        for pin, direction, net in instances[name]["pins"]:
            if direction == "OUTPUT" or pin in CLOCK_PINS or net not in drivers:
                continue
            driver = drivers[net][0]
            if driver is None or driver in clock_cells or is_sequential(driver) or is_macro(driver):
                continue
            frontier.setdefault(driver, set()).add(unit[name])
    while frontier:
        reach.update(frontier)
        following = {}
        for name, units in frontier.items():
            for pin, direction, net in instances[name]["pins"]:
                if direction == "OUTPUT" or net not in drivers:
                    continue
                driver = drivers[net][0]
                if driver is None or driver in reach or driver in clock_cells:
                    continue
                if is_sequential(driver) or is_macro(driver):
                    continue
                following.setdefault(driver, set()).update(units)
        frontier = following

    # Cells that reach no register take the unit of the nearest register behind them
    behind = {}
    frontier = {}
    for name in registers + macros:
        for net in outputs(name):
            for load, pin in loads.get(net, []):
                if load not in reach and load not in clock_cells and not is_sequential(load) and not is_macro(load):
                    frontier.setdefault(load, set()).add(unit[name])
    while frontier:
        behind.update(frontier)
        following = {}
        for name, units in frontier.items():
            for net in outputs(name):
                for load, pin in loads.get(net, []):
                    if load in behind or load in reach or load in clock_cells:
                        continue
                    if is_sequential(load) or is_macro(load):
                        continue
                    following.setdefault(load, set()).update(units)
        frontier = following

    # Share each instance's power over units and groups
    print("power_breakdown: summing", flush=True)
    table = {name: dict.fromkeys(GROUPS, 0.0) for name in UNIT_NAMES}
    groups = dict.fromkeys(GROUPS, 0.0)
    group_leakage = dict.fromkeys(GROUPS, 0.0)
    share = collections.defaultdict(float)
    leaf_share = collections.defaultdict(float)
    fallback = collections.Counter()
    missing = [name for name in instances if name not in power]
    for name, (cell, internal, switching, leakage) in power.items():
        dynamic = (internal + switching) * 1e3
        leakage *= 1e3
        if name not in instances:
            if dynamic + leakage > 0:
                sys.exit(f"power_breakdown: {name} has power but is not in the netlist")
            continue
        if is_macro(name):
            group = "macro_liberty"
        elif name in clock_cells:
            group = "clock"
        elif is_sequential(name):
            group = "registers"
        else:
            group = "combinational"
        if name in unit:
            split = {unit[name]: 1.0}
        elif name in clock_cells:
            counts = collections.Counter(unit[sink] for sink in below[name])
            total = sum(counts.values())
            split = {key: count / total for key, count in counts.items()} if total else {"top glue": 1.0}
            if unit_of(name) == "clock controllers":
                split = {"clock controllers": 1.0}
            for sink in below[name]:
                share[sink] += dynamic / total
                if name in leaf_cells:
                    leaf_share[sink] += dynamic / total
        elif name in reach or name in behind:
            units = reach.get(name) or behind[name]
            split = {key: 1.0 / len(units) for key in units}
            if name not in reach:
                fallback["behind"] += 1
        else:
            split = {"top glue": 1.0}
            fallback["none"] += 1
        for key, fraction in split.items():
            table[key][group] += dynamic * fraction
            table[key]["leakage"] += leakage * fraction
        groups[group] += dynamic
        groups["leakage"] += leakage
        group_leakage[group] += leakage
    for name in macros:
        figure = macro_mw.get(instances[name]["master"])
        if figure is None:
            sys.exit(f"power_breakdown: no fixed power for macro {instances[name]['master']}")
        table[unit[name]]["macro_fixed"] += figure
        groups["macro_fixed"] += figure

    # Register activity: changes per cycle from the output and clock pin toggle rates
    wanted = set()
    output_pin = {}
    for name in registers:
        out = [pin for pin, direction, net in instances[name]["pins"] if direction == "OUTPUT"]
        if out:
            output_pin[name] = f"{name}.{out[0]}"
            wanted.add(output_pin[name])
            wanted.add(f"{name}.CLK")
    print(f"power_breakdown: reading register activity from {args.activity}", flush=True)
    activity = read_activity(args.activity, wanted)
    changes = {}
    for name, pin in output_pin.items():
        clock_rate = activity.get(f"{name}.CLK", 0.0)
        if pin in activity and clock_rate > 0:
            changes[name] = activity[pin] / (clock_rate / 2)
    without_activity = [name for name in output_pin if name not in changes and name in sink_domain]

    # Idle flops show what a clock pin costs alone
    idle = sorted(power[name][1] * 1e3 + power[name][2] * 1e3 for name in changes
                  if changes[name] < 1e-4 and sink_domain.get(name) == "cw_clk")
    idle_flop_mw = idle[len(idle) // 2] if idle else float("nan")

    # Register groups
    register_rows = collections.OrderedDict((title, {"flops": 0, "power": 0.0, "leakage": 0.0, "tree": 0.0, "leaf": 0.0,
                                                      "changes": [], "gates": collections.defaultdict(float)})
                                            for title, _ in REGISTER_GROUPS)
    rest = {name: [0, 0.0, 0.0] for name in UNIT_NAMES}
    for name in registers:
        for title, pattern in REGISTER_GROUPS:
            match = pattern.match(name)
            if match:
                break
        row = register_rows[title]
        row["flops"] += 1
        row["power"] += (power[name][1] + power[name][2]) * 1e3
        row["leakage"] += power[name][3] * 1e3
        row["tree"] += share[name]
        row["leaf"] += leaf_share[name]
        if title == "everything else":
            rest[unit[name]][0] += 1
            rest[unit[name]][1] += (power[name][1] + power[name][2]) * 1e3
            rest[unit[name]][2] += share[name]
        if name in changes:
            row["changes"].append(changes[name])
            key = match.group(1) if match.groups() else ""
            row["gates"][key] = max(row["gates"][key], changes[name])
    macro_tree = sum(share[name] for name in macros)
    macro_leaf = sum(leaf_share[name] for name in macros)

    # Write the report
    lines = ["# Generated by scripts/power_breakdown.py; do not edit."]
    lines += [f"# {source}" for source in args.source]
    lines += [f"# connectivity: {args.connectivity}", f"# instance power: {args.power}",
              f"# activity: {args.activity}", f"# fixed macro power: {args.limits} [power] macro_mw", ""]

    grand = sum(groups.values())
    liberty = grand - groups["macro_fixed"]
    lines += ["Power by group (mW, TT; leakage of every group in its own column)", ""]
    lines += [f"{GROUP_TITLES[group]:24} {groups[group]:9.3f}" for group in GROUPS]
    lines += [f"{'total':24} {grand:9.3f}", f"{'of which Liberty':24} {liberty:9.3f}", ""]

    header = f"{'unit':28}" + "".join(f"{GROUP_TITLES[group]:>15}" for group in GROUPS) + f"{'total':>10}"
    lines += ["Power by unit (mW)", "", header, "-" * len(header)]
    column = dict.fromkeys(GROUPS, 0.0)
    for name in UNIT_NAMES:
        row = table[name]
        for group in GROUPS:
            column[group] += row[group]
        lines.append(f"{name:28}" + "".join(f"{row[group]:15.3f}" for group in GROUPS) + f"{sum(row.values()):10.3f}")
    lines.append("-" * len(header))
    lines.append(f"{'sum of units':28}" + "".join(f"{column[group]:15.3f}" for group in GROUPS)
                 + f"{sum(column.values()):10.3f}")
    lines.append(f"{'group totals':28}" + "".join(f"{groups[group]:15.3f}" for group in GROUPS) + f"{grand:10.3f}")
    worst = max(abs(column[group] - groups[group]) for group in GROUPS)
    lines += ["", f"Largest difference between the sum of units and a group total: {worst:.2e} mW.", ""]

    header = (f"{'register group':40}{'flops':>7}{'registers':>11}{'tree share':>12}{'of it leaf':>12}"
              f"{'together':>10}{'leakage':>9}{'changes':>10}{'gate open':>11}")
    lines += ["Register groups (mW; tree share is the clock network's dynamic power split over the sinks below",
              "each cell, and leaf the part from cells that drive clock pins; changes is the mean fraction of",
              "clock cycles on which a flop of the group changes; gate open is, for each row, bank or context, the",
              "highest such fraction among its flops, averaged over the group, which is the least that a gate",
              "per row, bank or context must stay open)",
              "", header, "-" * len(header)]
    sums = {"flops": 0, "power": 0.0, "tree": 0.0, "leaf": 0.0, "leakage": 0.0}
    for title, row in register_rows.items():
        for key in sums:
            sums[key] += row[key]
        mean = sum(row["changes"]) / len(row["changes"]) if row["changes"] else float("nan")
        gates = list(row["gates"].values())
        opened = sum(gates) / len(gates) if gates else float("nan")
        lines.append(f"{title:40}{row['flops']:7d}{row['power']:11.3f}{row['tree']:12.3f}{row['leaf']:12.3f}"
                     f"{row['power'] + row['tree']:10.3f}{row['leakage']:9.3f}{mean:10.4f}{opened:11.4f}")
    lines.append(f"{'macro clock pins':40}{len(macros):7d}{'':11}{macro_tree:12.3f}{macro_leaf:12.3f}")
    lines.append("-" * len(header))
    lines.append(f"{'total':40}{sums['flops']:7d}{sums['power']:11.3f}{sums['tree'] + macro_tree:12.3f}"
                 f"{sums['leaf'] + macro_leaf:12.3f}{sums['power'] + sums['tree'] + macro_tree:10.3f}"
                 f"{sums['leakage']:9.3f}")
    lines += ["", "Everything else, by unit (mW)", "", f"{'unit':28}{'flops':>7}{'registers':>11}{'tree share':>12}"]
    for name in UNIT_NAMES:
        if rest[name][0]:
            lines.append(f"{name:28}{rest[name][0]:7d}{rest[name][1]:11.3f}{rest[name][2]:12.3f}")
    lines += ["", f"Median dynamic power of a cw_clk flop that never changes (its clock pin alone): "
              f"{idle_flop_mw * 1e3:.3f} uW.", ""]

    lines += ["Notes", ""]
    lines.append(f"Clock network: {len(clock_cells)} cells traced from {', '.join(CLOCK_PORTS)} through buffers, "
                 f"inverters, ICGs and the controllers' muxes to {len(sink_domain)} clock pins.")
    if empty_clock_cells:
        lines.append(f"{len(empty_clock_cells)} clock cells drive no clock pin (dummy loads) and share the sinks "
                     f"of the cell that drives them.")
    lines.append(f"Combinational cells: {len(reach)} reach a register or macro input; {fallback['behind']} reach "
                 f"only ports and take the unit of the nearest register behind them; {fallback['none']} have neither "
                 f"and are booked to top glue.")
    lines.append(f"Registers without activity on their output or clock pin: {len(without_activity)}; "
                 f"registers or macros on no traced clock: {len(unclocked)}; netlist instances without a power "
                 f"row: {len(missing)}.")
    if args.report:
        figures = json.loads(pathlib.Path(args.report).read_text())["figures"]
        ours = {
            "power_mw": grand,
            "clock_power_mw": groups["clock"] + group_leakage["clock"],
            "sequential_power_mw": groups["registers"] + group_leakage["registers"],
            "combinational_power_mw": groups["combinational"] + group_leakage["combinational"],
            "macro_power_mw": groups["macro_liberty"] + group_leakage["macro_liberty"] + groups["macro_fixed"],
            "leakage_power_mw": groups["leakage"],
        }
        lines += ["", "Against the sign-off report, with each group's leakage folded back in as the report has it:", "",
                  f"{'figure':26}{'report':>10}{'here':>10}{'difference':>12}"]
        for key, value in ours.items():
            lines.append(f"{key:26}{figures[key]:10.3f}{value:10.3f}{value - figures[key]:12.2e}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index("Power by unit (mW)"):]))
    print(f"power_breakdown: wrote {args.out}")


if __name__ == "__main__":
    main()
