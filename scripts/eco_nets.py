#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs of one layout."""
import argparse
import re
import sys


def read_nets(path):
    nets = {}
    section = False
    name = None
    lines = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lines = [stripped]
            else:
                lines.append(stripped)
            if stripped.endswith(";") and name is not None:
                text = " ".join(lines)
                routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+ ROUTED", 1)[0])
                nets[name] = (tuple(sorted(pins)), routing)
                name = None
    if not nets:
        sys.exit(f"FAIL no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = read_nets(args.start)
    end = read_nets(args.end)
    rows = []
    for name, (pins, routing) in sorted(end.items()):
        if name not in start:
            rows.append((name, "new"))
        elif start[name][0] != pins:
            rows.append((name, "pins"))
        elif start[name][1] != routing:
            rows.append((name, "wires"))
    removed = sorted(set(start) - set(end))
    with open(args.out, "w") as handle:
        for name, cause in rows:
            handle.write(f"{name} {cause}\n")
        for name in removed:
            handle.write(f"{name} removed\n")
    counts = {cause: sum(1 for _, kind in rows if kind == cause) for cause in ("new", "pins", "wires")}
    print(f"{len(rows)} nets differ: {counts['new']} new, {counts['pins']} with other pins, "
          f"{counts['wires']} with other wires alone; {len(removed)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
