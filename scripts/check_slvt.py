#!/usr/bin/env python3
import argparse
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


def library_lefs():
    output = subprocess.run(["tclsh", str(ROOT / "flow/lib/print_setting.tcl"), "cell_lefs", "macro_lefs"],
                            capture_output=True, text=True, check=True, cwd=ROOT).stdout
    return [path for line in output.splitlines() for path in line.partition("\t")[2].split()]


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(words[1:])
    return classes


# Master and placement status of every component
def def_components(path):
    components = []
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            return components
        if inside:
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise ValueError(f"unreadable component: {' '.join(statement)[:80]}")
                status = next((word for word in statement if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
                components.append((statement[1], statement[2], status))
                statement = []
    raise ValueError("no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of placed cells, percent")
    args = parser.parse_args()

    try:
        classes = lef_classes(library_lefs())
        components = def_components(args.def_file)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL cannot read the layout: {error}")
        return 1

    unknown = sorted({master for _, master, _ in components if master not in classes})
    if unknown:
        print(f"FAIL {len(unknown)} masters have no LEF, such as {unknown[0]}")
        return 1
    cells = [(name, master) for name, master, _ in components if classes[master] in COUNTED_CLASSES]
    unplaced = [name for name, master, status in components if classes[master] in COUNTED_CLASSES and not status]
    if not cells:
        print("FAIL the layout has no placed cells")
        return 1
    if unplaced:
        print(f"FAIL {len(unplaced)} cells are not placed, such as {unplaced[0]}")
        return 1

    slvt = [master for _, master in cells if master.endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells)
    print(f"placed cells {len(cells)}, SLVT {len(slvt)} ({share:.1f}%), limit {args.limit:.0f}%")
    for master, count in Counter(master.split("_ASAP7")[0] for master in slvt).most_common(5):
        print(f"  {master:<16} {count}")
    passed = share <= args.limit
    print("SLVT share", "passed" if passed else "failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
