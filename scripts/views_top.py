# Test top around the hand-off block

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the block's netlist, read for its ports")
parser.add_argument("--block", required=True)
parser.add_argument("--top", default="views_top")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the block's port declarations
declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;")
ports = []
inside = False
with open(args.netlist) as netlist:
    for line in netlist:
        if re.match(rf"^\s*module\s+{args.block}\b", line):
            inside = True
        elif inside:
            match = declaration.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"^\s*(wire|endmodule|\w+\s+\w+\s*\()", line):
                break
if not ports:
    sys.exit(f"views_top: no ports of {args.block} in {args.netlist}")

# Write the top
with open(args.out, "w") as out:
    out.write(f"module {args.top} ({', '.join(name for _, _, name in ports)});\n")
    for direction, width, name in ports:
        out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    out.write(f"  {args.block} u_block (\n    {connections});\nendmodule\n")
print(f"views_top: {args.out} with {len(ports)} ports of {args.block}")
