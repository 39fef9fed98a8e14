#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from collections import defaultdict

FARADS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "AF": 1e-3}


class Refused(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


# Nets (total fF, connected pins), header fields, and the capacitance put on load pins' own nodes
def read_spef(path):
    unit = 1.0
    delimiter = ":"
    header = {}
    names = {}
    nets = {}
    load_node_caps = []
    section = None
    pins = None
    loads = set()

    def unmap(word):
        if word.startswith("*"):
            head, mark, tail = word.partition(delimiter)
            return clean(names.get(head, head) + mark + tail)
        return clean(word)

    for line in open(path):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if not keyword.startswith("*"):
            if section == "cap" and len(words) == 3 and words[1] in loads:
                load_node_caps.append(float(words[2]) * unit)
            continue
        if keyword == "*C_UNIT":
            unit = float(words[1]) * FARADS[words[2].upper()]
        elif keyword == "*DELIMITER":
            delimiter = words[1]
        elif keyword in ("*DESIGN", "*PROGRAM"):
            header[keyword[1:]] = line.split(None, 1)[1].strip().strip('"') if len(words) > 1 else ""
        elif keyword == "*DESIGN_FLOW":
            for field in line.split('"')[1::2]:
                key, _, value = field.partition(" ")
                header[key] = value
        elif keyword == "*NAME_MAP":
            section = "map"
        elif keyword == "*D_NET":
            pins = set()
            loads = set()
            nets[unmap(words[1])] = (float(words[2]) * unit, pins)
            section = None
        elif keyword == "*CONN":
            section = "conn"
        elif keyword == "*CAP":
            section = "cap"
        elif keyword in ("*RES", "*END", "*PORTS"):
            section = None
        elif section == "map" and len(words) == 2:
            names[keyword] = words[1]
        elif section == "conn" and keyword in ("*I", "*P"):
            pins.add(unmap(words[1]))
            if keyword == "*I" and words[2] == "I":
                loads.add(words[1])
    if not nets:
        raise ValueError(f"{path} has no nets")
    return nets, header, load_node_caps


# Units per um, design name, clock nets and the pins of each signal net
def read_def(def_path):
    units = None
    design = None
    clocks = set()
    net_pins = {}
    section = None
    statement = []
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "NETS":
                section = "NETS"
            continue
        if words[:2] == ["END", "NETS"]:
            if units is None or design is None:
                raise ValueError(f"{def_path} gives no units or design name")
            return units, design, clocks, net_pins
        statement.extend(words)
        if statement[-1] != ";":
            continue
        name = clean(statement[1])
        use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
        if use == "CLOCK":
            clocks.add(name)
        if use in ("SIGNAL", "CLOCK"):
            pins = set()
            index = 2
            while index + 3 < len(statement) and statement[index] == "(":
                owner, pin = clean(statement[index + 1]), clean(statement[index + 2])
                pins.add(pin if owner == "PIN" else f"{owner}:{pin}")
                index += 4
            if len(pins) > 1:
                net_pins[name] = pins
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


# INPUT CHECKS
# Both SPEFs must leave pin capacitance out, by their headers and by what sits on load pins' own nodes, and both must
# hold the nets of the global-routed DEF, so that neither comes from another layout.
def check_inputs(args, design, net_pins, spefs):
    for label, (path, (nets, header, load_node_caps)) in spefs.items():
        if header.get("DESIGN") != design:
            raise Refused(f"the {label} SPEF {path} is of design {header.get('DESIGN')!r}, the DEF of {design!r}")
        if header.get("PIN_CAP") != "NONE":
            raise Refused(f"the {label} SPEF {path} gives PIN_CAP {header.get('PIN_CAP')!r}, and both must say NONE")
        if load_node_caps and statistics.median(load_node_caps) >= args.pin_node_limit:
            raise Refused(f"the {label} SPEF {path} puts {statistics.median(load_node_caps):.3f} fF (median) on "
                          f"load pins' own nodes, so it holds pin capacitance")
        same = sum(1 for net, pins in net_pins.items() if net in nets and nets[net][1] == pins)
        share = 100.0 * same / max(len(net_pins), 1)
        if share < args.same_layout_pct:
            raise Refused(f"the {label} SPEF {path} has only {share:.1f}% of the DEF's {len(net_pins)} nets with "
                          f"the same pins (at least {args.same_layout_pct:.0f}%), so it is of another layout")


def percentile(values, fraction):
    return values[min(int(fraction * len(values)), len(values) - 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="global-routed DEF")
    parser.add_argument("--guides", required=True, help="its route guides")
    parser.add_argument("--estimate", required=True, help="SPEF estimated from the guides")
    parser.add_argument("--extracted", required=True, help="SPEF extracted from the routed layout of the same run")
    parser.add_argument("--min-length", type=float, required=True, help="um of global route")
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--share-pct", type=float, required=True, help="of each layer's nets within the tolerance")
    parser.add_argument("--same-layout-pct", type=float, default=95.0,
                        help="least share of the DEF's nets that each SPEF holds with the same pins")
    parser.add_argument("--pin-node-limit", type=float, default=0.13,
                        help="fF; a median on load pins' nodes at or above it means pin capacitance is included")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--nets", help="CSV of every judged net")
    args = parser.parse_args()

    try:
        units, design, clocks, net_pins = read_def(args.def_file)
        lengths = guide_lengths(args.guides, units)
        estimate_spef = read_spef(args.estimate)
        extracted_spef = read_spef(args.extracted)
        check_inputs(args, design, net_pins, {"estimated": (args.estimate, estimate_spef),
                                              "extracted": (args.extracted, extracted_spef)})
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("layer RC correlation failed")
        return 1
    except Refused as error:
        print(f"FAIL inputs refused: {error}")
        print("layer RC correlation failed")
        return 2
    estimate = estimate_spef[0]
    extracted = extracted_spef[0]
    print(f"estimate {args.estimate} ({estimate_spef[1].get('PROGRAM') or 'no program named'}), extracted "
          f"{args.extracted} ({extracted_spef[1].get('PROGRAM') or 'no program named'}), design {design}")

    # SIGNAL NETS OVER THE LENGTH
    layers = args.layers.split()
    errors = defaultdict(list)
    left_out = defaultdict(int)
    missing = []
    changed = []
    rows = []
    for net, by_layer in lengths.items():
        if net in clocks or sum(by_layer.values()) <= args.min_length:
            continue
        main_layer = max(by_layer, key=by_layer.get)
        if main_layer not in layers:
            continue
        if net not in estimate:
            missing.append(net)
            continue
        estimated, estimated_pins = estimate[net]
        # A net that repair after global routing changed is not comparable.
        if net not in extracted or extracted[net][1] != estimated_pins:
            changed.append(net)
            left_out[main_layer] += 1
            continue
        measured = extracted[net][0]
        error = 100.0 * (estimated - measured) / measured if measured > 0 else float("inf")
        errors[main_layer].append(error)
        rows.append((net, main_layer, f"{sum(by_layer.values()):.2f}", len(estimated_pins) - 1,
                     f"{estimated:.4f}", f"{measured:.4f}", f"{error:.2f}"))

    # TABLE
    failed = False
    print(f"{'layer':<6} {'nets':>7} {'left':>6} {'within':>7} {'share':>7} {'median':>8} {'p10':>8} {'p90':>8}  "
          "result")
    for layer in layers:
        values = sorted(errors[layer])
        if not values:
            print(f"{layer:<6} {0:>7} {left_out[layer]:>6} {'-':>7} {'-':>7} {'-':>8} {'-':>8} {'-':>8}  "
                  "FAIL (no nets)")
            failed = True
            continue
        within = sum(abs(value) <= args.tolerance_pct for value in values)
        share = 100.0 * within / len(values)
        passed = share >= args.share_pct
        failed |= not passed
        print(f"{layer:<6} {len(values):>7} {left_out[layer]:>6} {within:>7} {share:>6.1f}% "
              f"{statistics.median(values):>+7.1f}% {percentile(values, 0.1):>+7.1f}% "
              f"{percentile(values, 0.9):>+7.1f}%  {'pass' if passed else 'FAIL'}")
    judged = sum(len(values) for values in errors.values())
    print(f"signal nets over {args.min_length:.0f} um by global route, grouped by the layer with most of their length; "
          f"error = (estimated - extracted) / extracted, within {args.tolerance_pct:.0f}% for {args.share_pct:.0f}%")
    print(f"{judged} nets judged, {len(changed)} left out (column left) because repair after global routing changed "
          f"their pins or removed them")
    if args.nets:
        with open(args.nets, "w", newline="") as channel:
            writer = csv.writer(channel)
            writer.writerow(("net", "layer", "length_um", "fanout", "estimated_ff", "extracted_ff", "error_pct"))
            writer.writerows(rows)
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
