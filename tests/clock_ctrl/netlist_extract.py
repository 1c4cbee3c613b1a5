#!/usr/bin/env python3
# Clock controllers of the final netlist
# Usage: netlist_extract.py NETLIST OUT_DIR CORNER=SDF [CORNER=SDF ...]

import os
import re
import sys

ROOTS = ("cw_root", "st_root", "ts_root")
INPUTS = ("cw_clk", "st_clk", "ts_clk", "scan_clk", "scan_mode", "scan_en", "scan_pulse_cw", "scan_pulse_st")
MODULE = "clock_ctrl_netlist"
KIT_MODELS = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
COLUMNS = {"min": 0, "max": 1}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
MODEL_PORT = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
VALUE = re.compile(r"\(([^()]*)\)")


def fail(message):
    print(f"netlist_extract: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


# The kit has Verilog models of its RVT cells only, so LVT and SLVT cells run
# on their RVT twins' logic and keep their own delays from the SDF.
def kit_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def local(name):
    return re.sub(r"\W", "_", name)


def read_outputs(kit):
    outputs = {}
    for file_name in KIT_MODELS:
        path = os.path.join(kit, file_name)
        if not os.path.isfile(path):
            fail(f"missing kit model {path}")
        with open(path) as model:
            text = model.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S):
            pins = set()
            for direction, names in MODEL_PORT.findall(match.group(0)):
                if direction == "output":
                    pins.update(name.strip() for name in names.split(","))
            outputs[match.group(1)] = pins
    return outputs


def read_netlist(path, outputs):
    with open(path) as netlist:
        text = netlist.read()
    start = text.find("module anhinga_dsm")
    if start < 0:
        fail(f"{path}: no module anhinga_dsm")
    body = text[start:text.index("endmodule", start)]
    instances = {}
    drivers = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain(name)
        model = kit_cell(cell)
        connections = {pin: plain(net) if net else None for pin, net in CONNECTION.findall(pins)}
        instances[name] = (cell, connections)
        if model not in outputs:
            continue
        for pin, net in connections.items():
            if net and pin in outputs[model]:
                drivers[net] = (name, pin)
    for left, right in ASSIGN.findall(body):
        drivers[plain(left)] = ("assign", plain(right))
    return instances, drivers


# Walk back from the roots to the block's inputs
def cone(instances, drivers, outputs):
    kept = set()
    ports = set()
    pending = list(ROOTS)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net is None or "'b" in net:
            continue
        seen.add(net)
        if net not in drivers:
            ports.add(net)
            continue
        name, pin = drivers[net]
        if name == "assign":
            pending.append(pin)
            continue
        cell, connections = instances[name]
        if kit_cell(cell) not in outputs:
            fail(f"no kit model for {cell} ({name})")
        kept.add(name)
        for input_pin, input_net in connections.items():
            if input_pin not in outputs[kit_cell(cell)]:
                pending.append(input_net)
    return kept, ports


def connect(net):
    if net is None:
        return ""
    return net if "'b" in net else local(net)


def write_netlist(path, instances, kept, ports):
    names = [local(name) for name in kept]
    if len(set(names)) != len(names):
        fail("two cells of the cone map to one Verilog name")
    nets = set()
    for name in kept:
        nets.update(net for net in instances[name][1].values() if net and "'b" not in net)
    with open(path, "w") as out:
        out.write("// Clock controllers as routed, extracted by tests/clock_ctrl/netlist_extract.py\n\n")
        out.write("`timescale 1ns / 1fs\n\n")
        port_list = sorted(ports) + list(ROOTS)
        out.write(f"module {MODULE} (\n  " + ",\n  ".join(port_list) + "\n);\n\n")
        for port in sorted(ports):
            out.write(f"  input {port};\n")
        for root in ROOTS:
            out.write(f"  output {root};\n")
        out.write("\n")
        for net in sorted(nets - set(port_list)):
            out.write(f"  wire {local(net)};\n")
        out.write("\n")
        for name in sorted(kept):
            cell, connections = instances[name]
            pins = ", ".join(f".{pin}({connect(net)})" for pin, net in connections.items())
            out.write(f"  {kit_cell(cell)} {local(name)} ({pins});\n")
        out.write("\nendmodule\n")


def sdf_name(text):
    return text.replace("\\", "")


# Pick one column of an SDF value, (min::max) or (value)
def pick(inner, column):
    parts = inner.split(":")
    value = parts[0] if len(parts) == 1 else parts[2 * column]
    return float(value) if value.strip() else None


def scale(match, column):
    value = pick(match.group(1), column)
    if value is None:
        return "()"
    return "(%.9f)" % (value / 1000.0)


# Keep the cone's cells and wires from the full SDF
def read_sdf(path, kept, ports, instances):
    interconnects = []
    cells = {}
    with open(path) as sdf:
        lines = sdf.readlines()
    if not lines or not lines[0].startswith("(DELAYFILE"):
        fail(f"{path}: not an SDF file")
    timescale = [line for line in lines[:20] if "(TIMESCALE" in line]
    if not timescale or "1ps" not in timescale[0]:
        fail(f"{path}: expected TIMESCALE 1ps")
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$", line)
        if match:
            source, sink = sdf_name(match.group(1)), sdf_name(match.group(2))
            source_inst = source.rsplit("/", 1)[0] if "/" in source else None
            sink_inst = sink.rsplit("/", 1)[0]
            if sink_inst in kept and (source_inst in kept or (source_inst is None and source in ports)):
                interconnects.append((source, sink, match.group(3)))
            index += 1
            continue
        match = re.match(r"\s*\(INSTANCE\s+(\S+)\)", line)
        if match and sdf_name(match.group(1)) in kept:
            name = sdf_name(match.group(1))
            body = []
            depth = 0
            index += 1
            while index < len(lines):
                body.append(lines[index])
                depth += lines[index].count("(") - lines[index].count(")")
                index += 1
                if depth < 0:
                    break
            cells[name] = body[:-1]
            continue
        index += 1
    missing = {name for name in kept - set(cells) if not instances[name][0].startswith("TIE")}
    for name in kept - set(cells):
        cells[name] = []
    if missing:
        fail(f"{path}: no delays for {len(missing)} cells, first {sorted(missing)[0]}")
    return interconnects, cells


# Split a cell's delays into default arcs and conditional ones
def split_arcs(body):
    default = []
    conditional = []
    condition = None
    for line in body:
        if "(TIMINGCHECK" in line:
            break
        match = re.match(r"\s*\(COND\s+(.*)$", line)
        if match:
            condition = match.group(1).strip()
            continue
        match = re.match(r"\s*\(IOPATH\s+(\(\w+ \w+\)|\S+)\s+(\S+)\s+((?:\([^()]*\)\s*)+)\)", line)
        if match:
            arc = (match.group(1), match.group(2), match.group(3))
            if condition is None:
                default.append(arc)
            else:
                conditional.append(arc + (condition,))
            condition = None
    return default, conditional


# State of a clock mux's other inputs while a clock passes one of them
MUX_STATE = {
    "A1": {"A2": 1, "B1": 0, "B2": 0},
    "B1": {"A1": 0, "A2": 0, "B2": 1},
}


def holds(condition, state):
    expression = condition.replace("~", " not ").replace("&", " and ").replace("|", " or ")
    try:
        return eval(expression, {"__builtins__": {}}, state)
    except NameError:
        return False


# Arcs given to the simulator
# Icarus applies no COND entry, so each clock mux takes, on its clock arcs,
# the conditional delays of the state in which that clock passes. Every other
# arc keeps the default, which is the worst of its conditions.
def arcs(body, cell=""):
    default, conditional = split_arcs(body)
    if not cell.startswith("AO22"):
        return default, conditional
    chosen = []
    for source, sink, delays in default:
        state = MUX_STATE.get(source)
        for condition_source, condition_sink, condition_delays, condition in conditional:
            if state and condition_source == source and condition_sink == sink and holds(condition, state):
                delays = condition_delays
        chosen.append((source, sink, delays))
    # The select arcs carry no clock edge
    return chosen, []


def values(text, column):
    return [pick(inner, column) for inner in VALUE.findall(text)]


def write_sdf(path, interconnects, cells, instances, column):
    with open(path, "w") as out:
        out.write("(DELAYFILE\n (SDFVERSION \"3.0\")\n")
        out.write(f" (DESIGN \"{MODULE}\")\n (DIVIDER /)\n (TIMESCALE 1ns)\n")
        out.write(f" (CELL\n  (CELLTYPE \"{MODULE}\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n")
        for source, sink, delays in interconnects:
            if "/" in source:
                source_instance, source_pin = source.rsplit("/", 1)
                source_local = f"{local(source_instance)}/{source_pin}"
            else:
                source_local = source
            sink_instance, sink_pin = sink.rsplit("/", 1)
            delays = VALUE.sub(lambda match: scale(match, column), delays)
            out.write(f"    (INTERCONNECT {source_local} {local(sink_instance)}/{sink_pin} {delays})\n")
        out.write("   )\n  )\n )\n")
        for name in sorted(cells):
            default, _ = arcs(cells[name], instances[name][0])
            if not default:
                continue
            out.write(f" (CELL\n  (CELLTYPE \"{kit_cell(instances[name][0])}\")\n  (INSTANCE {local(name)})\n")
            out.write("  (DELAY\n   (ABSOLUTE\n")
            for source, sink, delays in default:
                delays = VALUE.sub(lambda match: scale(match, column), delays)
                out.write(f"    (IOPATH {source} {sink} {delays})\n")
            out.write("   )\n  )\n )\n")
        out.write(")\n")


# Insertion delay from a clock port to a root, through the default arcs
def insertion(port, root, drivers, instances, interconnects, cells, column):
    wires = {}
    for source, sink, delays in interconnects:
        wires[(source, sink)] = values(delays, column)

    def through(net, edge):
        if net == port:
            return 0.0
        if net not in drivers or drivers[net][0] == "assign":
            return None
        name, out_pin = drivers[net]
        cell = instances[name][0]
        if cell.startswith(("SDF", "DFF")):
            return None
        default, _ = arcs(cells[name], cell)
        negative = cell.startswith(("INV", "NAND", "NOR", "AOI", "OAI", "XNOR"))
        in_edge = 1 - edge if negative else edge
        best = None
        for in_pin, in_net in instances[name][1].items():
            if in_net is None or in_pin == out_pin:
                continue
            for source, sink, delays in default:
                if source.strip("()").split()[-1] != in_pin or sink != out_pin:
                    continue
                if cell.startswith("ICG") and in_pin != "CLK":
                    continue
                arc = values(delays, column)
                upstream = through(in_net, in_edge)
                if upstream is None or arc[edge] is None:
                    continue
                if in_net == port:
                    wire = wires.get((port, f"{name}/{in_pin}"), [0.0, 0.0])
                else:
                    driver = drivers.get(in_net)
                    wire = wires.get((f"{driver[0]}/{driver[1]}", f"{name}/{in_pin}"), [0.0, 0.0])
                total = upstream + wire[in_edge] + arc[edge]
                best = total if best is None else max(best, total)
        return best

    return [through(root, edge) for edge in (0, 1)]


def main():
    if len(sys.argv) < 4:
        fail("usage: netlist_extract.py NETLIST OUT_DIR CORNER=SDF [CORNER=SDF ...]")
    netlist, out_dir = sys.argv[1:3]
    corners = [argument.split("=", 1) for argument in sys.argv[3:]]
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    os.makedirs(out_dir, exist_ok=True)

    print(f"reading the kit's cell models in {kit}")
    outputs = read_outputs(kit)
    print(f"reading {netlist}")
    instances, drivers = read_netlist(netlist, outputs)
    for root in ROOTS:
        if root not in drivers:
            fail(f"{netlist}: nothing drives {root}")

    kept, ports = cone(instances, drivers, outputs)
    unexpected = ports - set(INPUTS)
    if unexpected:
        fail(f"the roots depend on inputs other than the test and clock pins: {sorted(unexpected)}")
    print(f"{len(kept)} cells drive {', '.join(ROOTS)} from {', '.join(sorted(ports))}")
    for name in sorted(kept):
        print(f"  {instances[name][0]:24s} {name}")
    write_netlist(os.path.join(out_dir, f"{MODULE}.v"), instances, kept, ports)

    for corner, sdf in corners:
        print(f"reading {sdf}")
        interconnects, cells = read_sdf(sdf, kept, ports, instances)
        print(f"  {len(interconnects)} wires and {len(cells)} cells kept")
        for column in COLUMNS:
            stem = f"{corner}_{column}"
            write_sdf(os.path.join(out_dir, f"{stem}.sdf"), interconnects, cells, instances, COLUMNS[column])

            # Expected insertion of each root, rise and fall, in ps
            arguments = [f"+sdf={os.path.join(out_dir, stem + '.sdf')}"]
            for root, clock in (("cw_root", "cw_clk"), ("st_root", "st_clk"), ("ts_root", "ts_clk")):
                for source, label in ((clock, "fast"), ("scan_clk", "scan")):
                    delays = insertion(source, root, drivers, instances, interconnects, cells, COLUMNS[column])
                    if None in delays:
                        fail(f"no path from {source} to {root} through the default arcs")
                    arguments.append(f"+{root}_{label}_rise={delays[0]:.3f}")
                    arguments.append(f"+{root}_{label}_fall={delays[1]:.3f}")
            with open(os.path.join(out_dir, f"{stem}.args"), "w") as out:
                out.write("\n".join(arguments) + "\n")

        # Report what the conditional arcs would change
        spread = []
        for name, body in cells.items():
            default, conditional = arcs(body, instances[name][0])
            for source, sink, delays, condition in conditional:
                for base_source, base_sink, base_delays in default:
                    if base_source != source or base_sink != sink:
                        continue
                    for column in COLUMNS.values():
                        for edge, (value, base) in enumerate(zip(values(delays, column), values(base_delays, column))):
                            if value is not None and base is not None:
                                spread.append((abs(value - base), name, source, sink, "rise fall".split()[edge], condition))
        spread.sort(reverse=True)
        print(f"  conditional arcs left out at {corner}, largest differences from the arc used:")
        for difference, name, source, sink, edge, condition in spread[:6]:
            print(f"    {difference:6.2f} ps  {name} {source}->{sink} {edge} when {condition}")


if __name__ == "__main__":
    main()
