#!/usr/bin/env python3
"""Count the hold buffers in a layout's DEF, by the name that the flow's hold repair gives them, against a limit."""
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
    args = parser.parse_args()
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
    if count > args.limit:
        print("FAIL more hold buffers than the limit")
        print("hold buffer count failed")
        return 1
    print("hold buffer count passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
