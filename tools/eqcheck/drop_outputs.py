#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("copy")
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(rf"^\s*module\s+\\?{re.escape(args.top)}\s*\(", text, re.M)
if not start:
    sys.exit(f"drop_outputs: no module {args.top} in {args.netlist}")
header_end = text.index(");", start.end())
end = text.index("endmodule", header_end)
header = text[start.end():header_end]
body = text[header_end:end]

for port in args.port:
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit(f"drop_outputs: {args.top} has no port {port}")
    header = ",".join(part for part in header.split(",") if part.strip() != port)
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    body, count = declaration.subn(rf"\1wire\2{port};", body)
    if count != 1:
        sys.exit(f"drop_outputs: found {count} output declarations of {port}")

with open(args.copy, "w") as handle:
    handle.write(text[:start.end()] + header + body + text[end:])
