#!/usr/bin/env python3
# Scan chain order against the clock trees
# Usage: scan_order.py FLOPS_TSV DRIVERS_TSV OUT_TSV --margin PS --wire-budget SHARE --window N

import argparse
import statistics
import sys


def fail(message):
    print(f"scan_order: FAIL: {message}")
    sys.exit(1)


def read_table(path, columns):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            yield number, dict(zip(header, fields))


def read_chains(path, spread):
    chains = {}
    columns = ["chain", "domain", "position", "instance", "qn_x", "qn_y", "si_x", "si_y",
               "early", "late", "link_slack", "drivers"]
    for number, row in read_table(path, columns):
        chain = chains.setdefault(int(row["chain"]), {"domain": row["domain"], "flops": []})
        if int(row["position"]) != len(chain["flops"]):
            fail(f"{path}:{number}: position {row['position']} out of order")
        drivers = row["drivers"].split(",")
        missing = [driver for driver in drivers if driver not in spread]
        if missing:
            fail(f"{path}:{number}: clock drivers without a spread: {missing[:3]}")
        chain["flops"].append({
            "name": row["instance"],
            "qn": (float(row["qn_x"]), float(row["qn_y"])),
            "si": (float(row["si_x"]), float(row["si_y"])),
            "early": float(row["early"]),
            "late": float(row["late"]),
            "slack": None if row["link_slack"] == "NA" else float(row["link_slack"]),
            "drivers": drivers,
            "driver_set": set(drivers),
        })
    if not chains:
        fail(f"{path}: no chains")
    return chains


def read_spread(path):
    return {row["driver"]: float(row["spread"]) for _, row in read_table(path, ["driver", "spread"])}


class Chain:
    """A chain's flops with the cost of each link

    A link's hold slack at the fast corner is its launcher's part (clock to
    output, wire and the capture flop's hold, read off the band order's own
    link) less the capture flop's late clock arrival, plus the pessimism
    removed where the two clock paths part.
    """

    def __init__(self, flops, margin, spread):
        self.margin = margin
        self.spread = spread
        for position, flop in enumerate(flops[:-1]):
            if flop["slack"] is not None:
                following = flops[position + 1]
                flop["launch"] = flop["slack"] + following["late"] - self.credit(flop, following)

    def credit(self, launch, capture):
        for driver in launch["drivers"]:
            if driver in capture["driver_set"]:
                return self.spread[driver]
        return 0.0

    def link_slack(self, launch, capture):
        return launch["launch"] - capture["late"] + self.credit(launch, capture)

    def excess(self, launch, capture):
        return max(0.0, self.margin - self.link_slack(launch, capture))

    @staticmethod
    def wire(launch, capture):
        return abs(launch["qn"][0] - capture["si"][0]) + abs(launch["qn"][1] - capture["si"][1])

    def span_cost(self, sequence):
        excess = 0.0
        wire = 0.0
        for launch, capture in zip(sequence, sequence[1:]):
            excess += self.excess(launch, capture)
            wire += self.wire(launch, capture)
        return excess, wire

    def totals(self, order):
        return self.span_cost(order)

    def failing(self, order):
        return [position for position in range(len(order) - 1)
                if self.link_slack(order[position], order[position + 1]) < self.margin]


def candidate_windows(order, link, window):
    """New orders of the flops around one link: reversed runs and moved flops"""
    last = len(order) - 2
    low = max(1, link - window + 1)
    high = min(last, link + window)
    if high <= low:
        return
    for first in range(low, high + 1):
        for end in range(max(first + 1, link), high + 1):
            if first <= link + 1:
                segment = order[first:end + 1]
                yield "reverse" if end > first + 1 else "swap", first, end, segment[::-1]
    # Move either end of the link elsewhere, or another flop into it
    for source, targets in ((link, range(low, high + 1)), (link + 1, range(low, high + 1)),
                            (None, range(low, high + 1))):
        for other in targets:
            if source is None:
                source_here, target = other, link + 1 if other > link + 1 else link
            else:
                source_here, target = source, other
            if not (low <= source_here <= high and low <= target <= high) or abs(source_here - target) < 2:
                continue
            first, end = min(source_here, target), max(source_here, target)
            segment = order[first:end + 1]
            if source_here < target:
                moved = segment[1:] + segment[:1]
            else:
                moved = segment[-1:] + segment[:-1]
            yield "move", first, end, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table_in")
    parser.add_argument("drivers_in")
    parser.add_argument("table_out")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--wire-budget", type=float, required=True)
    parser.add_argument("--window", type=int, required=True)
    parser.add_argument("--passes", type=int, default=20)
    args = parser.parse_args()

    spread = read_spread(args.drivers_in)
    chains = read_chains(args.table_in, spread)
    models = {index: Chain(chain["flops"], args.margin, spread) for index, chain in chains.items()}
    launches = [flop["launch"] for chain in chains.values() for flop in chain["flops"] if "launch" in flop]
    if len(launches) < len(chains):
        fail("too few timed links to measure the hold room")
    default_launch = statistics.median(launches)
    for chain in chains.values():
        for flop in chain["flops"]:
            flop.setdefault("launch", default_launch)
    same_leaf = sorted(flop["launch"] - flop["late"] + spread[flop["drivers"][0]]
                       for chain in chains.values() for flop in chain["flops"])
    print(f"scan_order: {len(same_leaf)} flops in {len(chains)} chains; hold slack to a flop on the same leaf "
          f"at the fast corner {same_leaf[0]:.1f} to {same_leaf[-1]:.1f} ps, median "
          f"{statistics.median(same_leaf):.1f} ps; {len(spread)} clock drivers; margin {args.margin:.1f} ps")

    # Measure the band order
    orders = {}
    before = {}
    for index, chain in sorted(chains.items()):
        orders[index] = list(chain["flops"])
        before[index] = (models[index].totals(orders[index]), len(models[index].failing(orders[index])))
    wire_before = sum(cost[0][1] for cost in before.values())
    wire_limit = wire_before * (1.0 + args.wire_budget)
    wire_now = wire_before

    # Improve the worst links first within the wire budget
    # Each pass takes, for every failing link, the change of the flops around
    # it that removes the most repair delay, and applies the changes in order
    # of delay removed per um of added wire, none overlapping another.
    kinds = {"swap": 0, "reverse": 0, "move": 0}
    for number in range(args.passes):
        proposals = []
        for index, model in models.items():
            order = orders[index]
            for link in model.failing(order):
                first_seen = None
                for kind, first, end, segment in candidate_windows(order, link, args.window):
                    old = model.span_cost(order[first - 1:end + 2])
                    new = model.span_cost([order[first - 1]] + segment + [order[end + 1]])
                    gain = old[0] - new[0]
                    if gain <= 0.05:
                        continue
                    added = new[1] - old[1]
                    rank = (gain / max(added, 0.1), gain) if added > 0 else (float("inf"), gain - added)
                    if first_seen is None or rank > first_seen[0]:
                        first_seen = (rank, index, first, end, segment, kind, added)
                if first_seen:
                    proposals.append(first_seen)
        proposals.sort(key=lambda proposal: proposal[0], reverse=True)
        taken = {}
        applied = 0
        for rank, index, first, end, segment, kind, added in proposals:
            spans = taken.setdefault(index, [])
            if any(first - 1 <= other_end + 1 and end + 1 >= other_first - 1 for other_first, other_end in spans):
                continue
            if wire_now + added > wire_limit:
                continue
            orders[index][first:end + 1] = segment
            spans.append((first, end))
            wire_now += added
            kinds[kind] += 1
            applied += 1
        if applied == 0:
            break
        print(f"scan_order: pass {number + 1}: {applied} changes, scan wire {wire_now:.0f} um")

    # Report and write the new order
    print("scan_order: chain domain flops failing_links(before after) repair_delay_ps(before after) wire_um(before after)")
    totals = [0, 0, 0.0, 0.0, 0.0, 0.0]
    for index, model in models.items():
        (excess_before, wire_chain_before), failing_before = before[index]
        excess_after, wire_after = model.totals(orders[index])
        failing_after = len(model.failing(orders[index]))
        print(f"scan_order: {index:5d} {chains[index]['domain']:6s} {len(orders[index]):5d} "
              f"{failing_before:6d} {failing_after:6d} {excess_before:9.1f} {excess_after:9.1f} "
              f"{wire_chain_before:9.1f} {wire_after:9.1f}")
        for slot, value in enumerate((failing_before, failing_after, excess_before, excess_after,
                                      wire_chain_before, wire_after)):
            totals[slot] += value
    print(f"scan_order: all chains: failing links {totals[0]} -> {totals[1]}, repair delay "
          f"{totals[2]:.0f} -> {totals[3]:.0f} ps, scan wire {totals[4]:.0f} -> {totals[5]:.0f} um "
          f"({100.0 * (totals[5] / totals[4] - 1.0):+.2f}%, budget {100.0 * args.wire_budget:.1f}%); "
          f"changes: {kinds['swap']} swaps, {kinds['reverse']} reversed runs, {kinds['move']} moved flops")
    if totals[5] > wire_limit + 1e-6:
        fail("scan wire over budget")
    with open(args.table_out, "w") as table:
        table.write("chain\tdomain\tposition\tinstance\n")
        for index in sorted(orders):
            for position, flop in enumerate(orders[index]):
                table.write(f"{index}\t{chains[index]['domain']}\t{position}\t{flop['name']}\n")


if __name__ == "__main__":
    main()
