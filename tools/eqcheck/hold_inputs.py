#!/usr/bin/env python3
import argparse
import re
import sys


def top_module(text, top, path):
    start = re.search(rf"^\s*module\s+\\?{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"hold_inputs: no module {top} in {path}")
    header_end = text.index(");", start.end())
    end = text.index("endmodule", header_end)
    return start.end(), header_end, end


def input_declaration(text, top, path, name):
    start, header_end, end = top_module(text, top, path)
    pattern = re.compile(rf"^([ \t]*)input\s+(?:wire\s+)?(\[[^\]]*\]\s*)?{re.escape(name)}\s*;", re.M)
    return pattern.search(text, header_end, end)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--input", action="append", default=[], metavar="NAME=VALUE")
parser.add_argument("netlist")
parser.add_argument("reference")
args = parser.parse_args()

netlist = open(args.netlist).read()
reference = open(args.reference).read()
constants = []

for entry in args.input:
    name, _, value = entry.partition("=")
    if value not in ("0", "1"):
        sys.exit(f"hold_inputs: {entry} is not NAME=0 or NAME=1")

    declaration = input_declaration(netlist, args.top, args.netlist, name)
    if not declaration:
        continue
    if declaration.group(2):
        sys.exit(f"hold_inputs: {name} is a bus, and only single-bit inputs can be held")

    if input_declaration(reference, args.top, args.reference, name):
        constants.append(f", {name}: {value}")
        continue

    # An input that the RTL lacks is tied off in the copy rather than added to the reference. With the port added
    # there, the synthesis stages no longer match the reference and eqcheck leaves the hints out. A copy of release
    # 1.2's routed netlist with one masked read-data bit then ended INCONCLUSIVE after ten minutes, and passed in
    # 26 seconds with the input tied off.
    indent = declaration.group(1)
    tie = f"{indent}wire {name};\n{indent}assign {name} = 1'b{value};"
    netlist = netlist[:declaration.start()] + tie + netlist[declaration.end():]
    start, header_end, end = top_module(netlist, args.top, args.netlist)
    ports = [port for port in netlist[start:header_end].split(",") if port.strip() != name]
    netlist = netlist[:start] + ",".join(ports) + netlist[header_end:]
    print(f"hold_inputs: {name} is tied to {value} in {args.netlist}, because the RTL lacks it", file=sys.stderr)

with open(args.netlist, "w") as handle:
    handle.write(netlist)
print("".join(constants))
