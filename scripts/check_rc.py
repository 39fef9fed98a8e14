#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import defaultdict

FARADS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "AF": 1e-3}


def clean(name):
    return name.replace("\\", "")


# Total capacitance in fF and the set of connected pins of each net
def read_spef(path):
    unit = 1.0
    delimiter = ":"
    names = {}
    nets = {}
    section = None
    pins = None

    def unmap(word):
        if word.startswith("*"):
            head, mark, tail = word.partition(delimiter)
            return clean(names.get(head, head) + mark + tail)
        return clean(word)

    for line in open(path):
        if not line.startswith("*"):
            continue
        words = line.split()
        keyword = words[0]
        if keyword == "*C_UNIT":
            unit = float(words[1]) * FARADS[words[2].upper()]
        elif keyword == "*DELIMITER":
            delimiter = words[1]
        elif keyword == "*NAME_MAP":
            section = "map"
        elif keyword == "*D_NET":
            pins = set()
            nets[unmap(words[1])] = (float(words[2]) * unit, pins)
            section = None
        elif keyword == "*CONN":
            section = "conn"
        elif keyword in ("*CAP", "*RES", "*END", "*PORTS"):
            section = None
        elif section == "map" and len(words) == 2:
            names[keyword] = words[1]
        elif section == "conn" and keyword in ("*I", "*P"):
            pins.add(unmap(words[1]))
    if not nets:
        raise ValueError(f"{path} has no nets")
    return nets


# Units per um and the clock nets
def read_def(def_path):
    units = None
    clocks = set()
    inside = False
    statement = []
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "NETS":
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            if units is None:
                raise ValueError(f"{def_path} gives no units")
            return units, clocks
        if inside:
            statement.extend(words)
            if statement[-1] == ";":
                if "USE" in statement and statement[statement.index("USE") + 1] == "CLOCK":
                    clocks.add(clean(statement[1]))
                statement = []
    raise ValueError(f"{def_path} has no complete NETS section")


# Route length in um on each layer. A guide is one gcell wide, so its length from end cell to end cell
# is its long side less its short side.
def guide_lengths(path, units):
    lengths = defaultdict(lambda: defaultdict(float))
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = clean(words[0])
            lengths[net]
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            width, height = x1 - x0, y1 - y0
            lengths[net][words[4]] += (max(width, height) - min(width, height)) / units
        elif words and words[0] not in "()":
            raise ValueError(f"unreadable guide line: {line.strip()}")
    if not lengths:
        raise ValueError(f"{path} has no guides")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="global-routed DEF")
    parser.add_argument("--guides", required=True, help="its route guides")
    parser.add_argument("--estimate", required=True, help="SPEF estimated from the guides")
    parser.add_argument("--extracted", required=True, help="SPEF extracted from the routed layout of the same run")
    parser.add_argument("--min-length", type=float, required=True, help="um of global route")
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--share-pct", type=float, required=True, help="of each layer's nets within the tolerance")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    args = parser.parse_args()

    try:
        units, clocks = read_def(args.def_file)
        lengths = guide_lengths(args.guides, units)
        estimate = read_spef(args.estimate)
        extracted = read_spef(args.extracted)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    # SIGNAL NETS OVER THE LENGTH
    layers = args.layers.split()
    errors = defaultdict(list)
    missing = []
    changed = []
    for net, by_layer in lengths.items():
        if net in clocks or sum(by_layer.values()) <= args.min_length:
            continue
        main_layer = max(by_layer, key=by_layer.get)
        if main_layer not in layers:
            continue
        if net not in estimate:
            missing.append(net)
            continue
        if net not in extracted:
            changed.append(net)
            continue
        estimated, estimated_pins = estimate[net]
        measured, measured_pins = extracted[net]
        # A net that repair after global routing changed is not comparable.
        if estimated_pins != measured_pins:
            changed.append(net)
            continue
        errors[main_layer].append(100.0 * (estimated - measured) / measured if measured > 0 else float("inf"))

    # TABLE
    failed = False
    print(f"{'layer':<6} {'nets':>7} {'within':>7} {'share':>7} {'median':>8} {'p10':>8} {'p90':>8}  result")
    for layer in layers:
        values = sorted(errors[layer])
        if not values:
            print(f"{layer:<6} {0:>7} {'-':>7} {'-':>7} {'-':>8} {'-':>8} {'-':>8}  FAIL (no nets)")
            failed = True
            continue
        within = sum(abs(value) <= args.tolerance_pct for value in values)
        share = 100.0 * within / len(values)
        passed = share >= args.share_pct
        failed |= not passed
        low = values[len(values) // 10]
        high = values[(9 * len(values)) // 10]
        print(f"{layer:<6} {len(values):>7} {within:>7} {share:>6.1f}% {statistics.median(values):>+7.1f}% "
              f"{low:>+7.1f}% {high:>+7.1f}%  {'pass' if passed else 'FAIL'}")
    judged = sum(len(values) for values in errors.values())
    print(f"signal nets over {args.min_length:.0f} um by global route, grouped by the layer with most of their length; "
          f"error = (estimated - extracted) / extracted, within {args.tolerance_pct:.0f}% for {args.share_pct:.0f}%")
    print(f"{judged} nets judged, {len(changed)} left out because repair changed or removed them after global "
          f"routing")
    if missing:
        print(f"FAIL {len(missing)} routed nets have no estimate, such as {missing[0]}")
        failed = True
    if len(changed) > 0.1 * max(judged, 1):
        print("FAIL the extracted SPEF differs from the global-routed layout in over 10% of the nets")
        failed = True
    print("layer RC correlation", "failed" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
