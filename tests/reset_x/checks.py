#!/usr/bin/env python3
# Reset checks derived from the design and the interface description
# Usage: checks.py NETLIST_JSON ELABORATED_VERILOG INTERFACE_RST DESIGN_JSON OUT_DIR

import json
import os
import re
import sys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
RESET_PINS = ("SRST", "ARST", "SET", "CLR")
DECLARATION = re.compile(r"^\s*(reg|wire)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\d+:\d+\])?\s*;")

# Module whose gray_in port reads a free-running Gray counter
COUNTER_READER = "count_sync.sv"


def fail(message):
    sys.exit(f"checks.py: {message}")


def reference(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return "dut." + name
    return "dut.\\" + name + " "


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        tops = [module for module in design["modules"].values()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail("expected one top module in the netlist")
        self.module = tops[0]
        self.cells = self.module["cells"]
        self.memories = self.module.get("memories", {})

        # Name every bit by its public wires
        self.names = {}
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if net.get("upto") else position)
                    self.names.setdefault(bit, []).append((name, index, width))

        # Find the driver of every bit
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        self.driver[bit] = cell_name
        self.inputs = {}
        for port_name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.inputs[bit] = port_name

    def is_state(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        return cell_type in FLOPS or not cell_type.startswith("$") or cell_type.startswith("$mem")

    # Flags of each bit's combinational cone: whether it reaches a reset
    # source, and whether it reaches nothing else but constants
    def cone_flags(self, sources):
        flags = {}

        def inputs_of(bit):
            cell_name = self.driver.get(bit)
            if bit in sources or cell_name is None or self.is_state(cell_name):
                return None
            cell = self.cells[cell_name]
            return [b for pin, direction in cell["port_directions"].items() if direction == "input"
                    for b in cell["connections"][pin]]

        def lookup(bit):
            if not isinstance(bit, int):
                return (False, True)
            visiting = set()
            stack = [(bit, False)]
            while stack:
                top, expanded = stack.pop()
                if top in flags:
                    continue
                below = inputs_of(top)
                if below is None:
                    flags[top] = (top in sources, top in sources)
                    continue
                below = [b for b in below if isinstance(b, int)]
                if expanded:
                    flags[top] = (any(flags[b][0] for b in below), all(flags[b][1] for b in below))
                    continue
                if top in visiting:
                    fail(f"combinational loop through bit {top}")
                visiting.add(top)
                stack.append((top, True))
                stack.extend((b, False) for b in below if b not in flags)
            return flags[bit]

        def check(bits):
            results = [lookup(bit) for bit in bits]
            return any(r[0] for r in results), all(r[1] for r in results)

        return check


def reset_sources(netlist, reset_ports):
    # Start from the reset ports, then take every flop fed only by them
    sources = {bit for bit, port in netlist.inputs.items() if port in reset_ports}
    if not sources:
        fail("no reset port in the netlist")
    changed = True
    while changed:
        changed = False
        cone = netlist.cone_flags(sources)
        for cell in netlist.cells.values():
            if cell["type"] not in FLOPS:
                continue
            pins = cell["connections"]
            control = [bit for pin in RESET_PINS for bit in pins.get(pin, [])]
            control_has, _ = cone(control)
            for position, q_bit in enumerate(pins["Q"]):
                if q_bit in sources:
                    continue
                data_has, data_only = cone([pins["D"][position]] + pins.get("EN", []))
                if data_only and (data_has or control_has):
                    sources.add(q_bit)
                    changed = True
    return sources


def reset_registers(netlist, sources):
    cone = netlist.cone_flags(sources)
    flop_bits = set()
    for cell in netlist.cells.values():
        if cell["type"] not in FLOPS:
            continue
        pins = cell["connections"]
        control = [bit for pin in RESET_PINS for bit in pins.get(pin, [])]
        if cone(control)[0]:
            flop_bits.update(bit for bit in pins["Q"] if isinstance(bit, int))
        flop_bits.update(bit for bit in pins["Q"] if bit in sources)

    # A memory word is reset by a write of a constant at a constant address
    # whose enable comes from a reset
    words = {}
    for cell in netlist.cells.values():
        if cell["type"] != "$memwr_v2":
            continue
        pins = cell["connections"]
        if any(bit not in ("0", "1") for bit in pins["ADDR"]):
            continue
        memory = cell["parameters"]["MEMID"].lstrip("\\")
        address = int("".join(reversed([str(bit) for bit in pins["ADDR"]])), 2)
        for position, (data, enable) in enumerate(zip(pins["DATA"], pins["EN"])):
            if isinstance(data, int):
                continue
            if cone([enable])[0]:
                words.setdefault((memory, address), set()).add(position)
    return flop_bits, words


def counter_registers(netlist, reset_bits):
    # Reader instances, from the flops of the counter reader module
    instances = set()
    for cell in netlist.cells.values():
        source = cell.get("attributes", {}).get("src", "")
        if cell["type"] in FLOPS and os.path.basename(source.split(":")[0]) == COUNTER_READER:
            for bit in cell["connections"]["Q"]:
                for name, _, _ in netlist.names.get(bit, []):
                    instances.add(name.rsplit(".", 1)[0])
    netnames = netlist.module["netnames"]
    readers = sorted(instance + ".gray_in" for instance in instances if instance + ".gray_in" in netnames)
    if not readers:
        fail(f"no counter reader ({COUNTER_READER}) in the netlist")

    # Every bit of gray_in must come straight from a register
    counter_bits = set()
    for reader in readers:
        for bit in netnames[reader]["bits"]:
            while isinstance(bit, int) and netlist.driver.get(bit) is not None:
                cell = netlist.cells[netlist.driver[bit]]
                if cell["type"] in FLOPS:
                    break
                if cell["type"] not in ("$buf", "$pos"):
                    fail(f"{reader} is not driven straight from a register")
                bit = cell["connections"]["A"][0]
            cell_name = netlist.driver.get(bit) if isinstance(bit, int) else None
            if cell_name is None or netlist.cells[cell_name]["type"] not in FLOPS:
                fail(f"{reader} is not driven straight from a register")
            if bit not in reset_bits:
                counter_bits.add(bit)
    return readers, counter_bits


def declarations(path):
    declared = {}
    with open(path) as verilog:
        for line in verilog:
            match = DECLARATION.match(line)
            if match:
                declared[match.group(2).lstrip("\\")] = match.group(1)
    return declared


def group_bits(netlist, bits, declared):
    # Name each bit by a declared register if there is one, and check whole
    # vectors where every bit is listed
    chosen = {}
    for bit in bits:
        candidates = [entry for entry in netlist.names.get(bit, []) if entry[0] in declared]
        if not candidates:
            fail(f"register bit {bit} has no declared name")
        candidates.sort(key=lambda entry: (declared[entry[0]] != "reg", -entry[0].count("."), entry[0]))
        name, index, width = candidates[0]
        chosen.setdefault(name, (width, set()))[1].add(index)
    groups = []
    for name in sorted(chosen):
        width, indexes = chosen[name]
        if len(indexes) == width:
            groups.append((name, None))
        else:
            groups.extend((name, index) for index in sorted(indexes))
    return groups


def register_table(path):
    with open(path) as handle:
        text = handle.read()

    # Lane numbers from the PHY port names
    match = re.search(r"phyN_\w+.*?N = (\d+) to (\d+)", text)
    if not match:
        fail("no lane range (N = a to b) in the port table")
    lanes = range(int(match.group(1)), int(match.group(2)) + 1)

    # Find the table under the Registers heading
    match = re.search(r"^Registers\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.S | re.M)
    if not match:
        fail("no Registers section in the interface description")
    lines = match.group(1).splitlines()
    borders = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(borders) < 3:
        fail("no register table in the Registers section")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][start:end if i < len(columns) - 1 else None].strip()
              for i, (start, end) in enumerate(columns)]
    if header[:4] != ["Address", "Name", "Kind", "Reset"]:
        fail(f"unexpected register table columns {header}")
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[start:(columns[i + 1][0] if i + 1 < len(columns) else None)].strip()
                 for i, (start, _) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1][4] += " " + cells[4]

    registers = []
    for address_text, name, kind, reset_text, content in rows:
        if not reset_text:
            fail(f"register {name} has no reset value")
        reset = int(reset_text, 0)
        if not address_text.endswith("+"):
            registers.append((int(address_text, 16), name, kind, reset))
            continue

        # Expand a block of addresses from its formula
        formula = re.search(r"address (0x[0-9A-Fa-f]+)((?: \+ \d*[a-z])+)", content)
        if not formula or int(formula.group(1), 16) != int(address_text.rstrip("+"), 16):
            fail(f"register block {name} has no address formula")
        terms = re.findall(r"(\d*)([a-z])", formula.group(2))
        ranges = {}
        for _, variable in terms:
            if variable == "p":
                ranges["p"] = lanes
            else:
                listed = re.search(variable + r" = ((?:\d+ \w+(?:, )?)+)", content)
                if not listed:
                    fail(f"register block {name} does not list the values of {variable}")
                ranges[variable] = [int(value) for value in re.findall(r"(\d+) \w+", listed.group(1))]
        addresses = [int(formula.group(1), 16)]
        labels = [""]
        for factor, variable in terms:
            step = int(factor) if factor else 1
            addresses = [a + step * v for a in addresses for v in ranges[variable]]
            labels = [f"{l} {variable}{v}" for l in labels for v in ranges[variable]]
        for address, label in zip(addresses, labels):
            registers.append((address, f"{name}{label.replace(' ', '_')}", kind, reset))
    return registers


def main():
    if len(sys.argv) != 6:
        fail("usage: checks.py NETLIST_JSON ELABORATED_VERILOG INTERFACE_RST DESIGN_JSON OUT_DIR")
    json_path, verilog_path, interface_path, design_path, out_dir = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)
    reset_ports = {design["reset"]["port"]} | {entry["port"] for entry in design.get("more_resets", [])}

    netlist = Netlist(json_path)
    declared = declarations(verilog_path)
    sources = reset_sources(netlist, reset_ports)
    flop_bits, words = reset_registers(netlist, sources)
    if not flop_bits or not words:
        fail("found no register with a reset, so the derivation does not fit this netlist")
    readers, counter_bits = counter_registers(netlist, flop_bits)
    registers = register_table(interface_path)

    # Registers that must be known after reset
    lines = ["// Generated by tests/reset_x/checks.py from the elaborated RTL"]
    flop_groups = group_bits(netlist, flop_bits, declared)
    for name, index in flop_groups:
        label = name if index is None else f"{name}[{index}]"
        target = reference(name) + ("" if index is None else f"[{index}]")
        lines.append(f'expect_known("{label}", $isunknown({target}), phase);')
    for (memory, address), positions in sorted(words.items()):
        if memory not in declared:
            fail(f"memory {memory} is not declared in the elaborated Verilog")
        width = netlist.memories[memory]["width"]
        target = f"{reference(memory)}[{address}]"
        if len(positions) == width:
            lines.append(f'expect_known("{memory}[{address}]", $isunknown({target}), phase);')
        else:
            for position in sorted(positions):
                lines.append(f'expect_known("{memory}[{address}][{position}]", $isunknown({target}[{position}]), phase);')
    with open(os.path.join(out_dir, "known.svh"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # Free-running counters, seeded once their events are known
    lines = ["// Generated by tests/reset_x/checks.py from the elaborated RTL"]
    for name, index in group_bits(netlist, counter_bits, declared):
        target = reference(name) + ("" if index is None else f"[{index}]")
        label = name if index is None else f"{name}[{index}]"
        lines.append(f'{target} = $urandom;')
        lines.append(f'$display("seeded %s with %h", "{label}", {target});')
    with open(os.path.join(out_dir, "counters.svh"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # Register map with reset values
    lines = ["// Generated by tests/reset_x/checks.py from the interface description"]
    for address, name, kind, reset in registers:
        lines.append(f'add_register("{name}", "{kind}", 16\'h{address:04X}, 32\'h{reset:08X});')
    with open(os.path.join(out_dir, "registers.svh"), "w") as out:
        out.write("\n".join(lines) + "\n")

    memory_checks = sum(len(p) for p in words.values())
    print(f"checks.py: {len(flop_bits)} reset flop bits in {len(flop_groups)} checks, "
          f"{len(words)} reset memory words ({memory_checks} bits), "
          f"{len(counter_bits)} counter bits behind {len(readers)} readers, "
          f"{len(registers)} registers", file=sys.stderr)


if __name__ == "__main__":
    main()
