#!/usr/bin/env python3
"""Count the hold buffers in a layout's DEF, by the name that the flow's hold repair gives them, against a limit.

A count over the limit passes only while signoff/pending lists it under the key hold_buffers, and a listed count that
meets the limit fails, so that the row is removed."""
import argparse
import fnmatch
import sys


def components(path):
    inside = False
    statement = []
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return names
            if inside:
                statement.extend(words)
                if statement[-1] == ";":
                    if statement[0] != "-" or len(statement) < 3:
                        raise ValueError(f"unreadable component: {' '.join(statement)[:80]}")
                    names.append(statement[1])
                    statement = []
    raise ValueError("no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pattern", required=True, help="name pattern of hold buffers, as the flow's settings give it")
    parser.add_argument("--limit", type=int, required=True, help="largest number of hold buffers")
    parser.add_argument("--pending", default="signoff/pending", help="the pending list, whose key hold_buffers lists a miss")
    args = parser.parse_args()
    try:
        listed = any(line.split()[:1] == ["hold_buffers"] for line in open(args.pending) if not line.startswith("#"))
    except OSError as error:
        print(f"FAIL cannot read the pending list: {error}")
        print("hold buffer count failed")
        return 1
    try:
        names = components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the layout: {error}")
        print("hold buffer count failed")
        return 1
    if not names:
        print("FAIL the layout has no components")
        print("hold buffer count failed")
        return 1
    count = sum(1 for name in names if fnmatch.fnmatchcase(name, args.pattern))
    print(f"components {len(names)}, hold buffers ({args.pattern}) {count}, limit {args.limit}")
    if count > args.limit and listed:
        print(f"NOTE more hold buffers than the limit, listed in {args.pending} as hold_buffers")
        print("hold buffer count open")
        return 0
    if count > args.limit:
        print("FAIL more hold buffers than the limit")
        print("hold buffer count failed")
        return 1
    if listed:
        print(f"FAIL the limit is met, but {args.pending} still lists hold_buffers")
        print("hold buffer count failed")
        return 1
    print("hold buffer count passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
