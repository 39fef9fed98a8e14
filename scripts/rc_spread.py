#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from collections import defaultdict

FANOUT_BINS = [("1", 1, 2), ("2", 2, 3), ("3-4", 3, 5), ("5-8", 5, 9), ("9-16", 9, 17), ("17+", 17, math.inf)]
LENGTH_BINS = [("20-30", 0, 30), ("30-50", 30, 50), ("50-80", 50, 80), ("80-120", 80, 120), ("120+", 120, math.inf)]
NET_COLUMNS = ("net", "layer", "length_um", "fanout", "estimated_ff", "extracted_ff", "error_pct")


def clean(name):
    return name.replace("\\", "")


# Judged nets of make check-rc
def read_nets(path):
    nets = {}
    with open(path, newline="") as channel:
        reader = csv.DictReader(channel)
        if tuple(reader.fieldnames or ()) != NET_COLUMNS:
            raise ValueError(f"{path} has columns {reader.fieldnames}, not {list(NET_COLUMNS)}")
        for row in reader:
            try:
                net = {"layer": row["layer"], "length": float(row["length_um"]), "fanout": int(row["fanout"]),
                       "estimated": float(row["estimated_ff"]), "extracted": float(row["extracted_ff"])}
                listed = float(row["error_pct"])
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {reader.line_num} is not a net row: {row}")
            # The error is taken again from the capacitances, because the column's two decimals put nets at
            # exactly 15.00% that the check judged outside the tolerance.
            if net["extracted"] <= 0:
                raise ValueError(f"{path} line {reader.line_num} has no extracted capacitance")
            net["error"] = 100.0 * (net["estimated"] - net["extracted"]) / net["extracted"]
            if abs(net["error"] - listed) > 0.02:
                raise ValueError(f"{path} line {reader.line_num} gives an error of {listed}% for "
                                 f"{net['error']:.3f}% by its capacitances")
            nets[row["net"]] = net
    if not nets:
        raise ValueError(f"{path} has no nets")
    return nets


# Guide length in um on each layer, measured as scripts/check_rc.py measures it
def read_guides(path, units):
    lengths = defaultdict(lambda: defaultdict(float))
    net = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = clean(words[0])
            lengths[net]
        elif len(words) == 5 and net is not None:
            try:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
            except ValueError:
                raise ValueError(f"{path} line {number} is not a guide: {line.strip()}")
            width, height = x1 - x0, y1 - y0
            lengths[net][words[4]] += (max(width, height) - min(width, height)) / units
        elif words and words[0] not in "()":
            raise ValueError(f"{path} line {number} is not a guide: {line.strip()}")
    if not lengths:
        raise ValueError(f"{path} has no guides")
    return lengths


# Wire length in um on each layer of every routed net. A via adds no length, but a path that goes on after one
# continues on the via's other metal layer, which the DEF's VIAS section or the technology's via name tells.
def read_routes(path, nets_wanted):
    units = None
    vias = {}
    routes = {}
    section = None
    statement = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3].rstrip(";"))
                elif words[0] in ("VIAS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS":
                    break
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "VIAS":
                vias[statement[1]] = via_metals(statement)
            elif len(statement) > 1 and clean(statement[1]) in nets_wanted:
                routes[clean(statement[1])] = route_lengths(statement, vias)
            statement = []
        else:
            raise ValueError(f"{path} has no complete NETS section")
    if units is None:
        raise ValueError(f"{path} gives no DEF units")
    for lengths in routes.values():
        for layer in lengths:
            lengths[layer] /= units
    return units, routes


def via_metals(statement):
    if "+ LAYERS" in " ".join(statement):
        index = statement.index("LAYERS")
        return (statement[index + 1], statement[index + 3])
    metals = sorted({statement[index + 1] for index, word in enumerate(statement)
                     if word in ("RECT", "POLYGON") and statement[index + 1].startswith("M")})
    return tuple(metals)


def metals_of(via, vias):
    if via in vias and len(vias[via]) == 2:
        return vias[via]
    digits = via.upper().removeprefix("VIA")[:2]
    if len(digits) == 2 and digits.isdigit():
        return (f"M{digits[0]}", f"M{digits[1]}")
    raise ValueError(f"via {via} has no layers in the DEF and a name that does not give them")


def route_lengths(statement, vias):
    lengths = defaultdict(float)
    layer = last = via = None
    index = 0
    while index < len(statement):
        word = statement[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, last, via = statement[index + 1], None, None
            index += 2
        elif word == "+":
            layer = None
            index += 1
        elif layer is None:
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            index += 7
        elif word in ("(", "VIRTUAL"):
            start = index + 1 if word == "(" else index + 2
            x, y = statement[start], statement[start + 1]
            if last is None and "*" in (x, y):
                raise ValueError(f"net {statement[1]} repeats a coordinate at the start of a path")
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if via:
                metals = metals_of(via, vias)
                layer = metals[1] if layer == metals[0] else metals[0]
                via = None
            if last and word == "(":
                lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index = statement.index(")", start) + 1
        elif word not in ("TAPER", ";", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            via = word
            index += 1
        else:
            index += 1
    return lengths


def main_layer(lengths):
    return max(lengths, key=lengths.get) if lengths and max(lengths.values()) > 0 else None


def within(errors, tolerance):
    return sum(abs(error) <= tolerance for error in errors)


def cell(errors, tolerance):
    if not errors:
        return "-"
    return f"{100.0 * within(errors, tolerance) / len(errors):.1f}% {len(errors)}"


def binned_table(title, bins, value, nets, layers, tolerance):
    lines = [title, f"{'bin':<8}" + "".join(f"{layer:>14}" for layer in layers + ["all"])]
    for label, low, high in bins:
        row = [net for net in nets.values() if low <= value(net) < high]
        cells = [cell([net["error"] for net in row if net["layer"] == layer], tolerance) for layer in layers]
        cells.append(cell([net["error"] for net in row], tolerance))
        lines.append(f"{label:<8}" + "".join(f"{text:>14}" for text in cells))
    return lines


# Weighted least squares of extracted = a * estimated + b * fanout + c, by the normal equations
def fit(rows, relative):
    size = 3
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for estimated, fanout, extracted in rows:
        terms = (estimated, fanout, 1.0)
        weight = 1.0 / extracted ** 2 if relative else 1.0
        for i in range(size):
            for j in range(size):
                matrix[i][j] += weight * terms[i] * terms[j]
            matrix[i][size] += weight * terms[i] * extracted
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            return None
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [value - factor * lead for value, lead in zip(matrix[row], matrix[column])]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", help="nets.csv of make check-rc")
    parser.add_argument("guides", help="route guides of global routing")
    parser.add_argument("route_def", help="DEF of the first detailed route")
    parser.add_argument("--tolerance-pct", type=float, default=15.0)
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--out", help="file for the tables as well")
    args = parser.parse_args()
    layers = args.layers.split()
    tolerance = args.tolerance_pct

    try:
        nets = read_nets(args.nets)
        units, routes = read_routes(args.route_def, set(nets))
        guides = read_guides(args.guides, units)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    # INPUT CHECKS
    # The guides must be those that the nets were grouped by, and every judged net must be routed.
    unknown = sorted({net["layer"] for net in nets.values()} - set(layers))
    unguided = [name for name in nets if name not in guides]
    regrouped = [name for name in nets if name in guides and main_layer(guides[name]) != nets[name]["layer"]]
    unrouted = [name for name in nets if main_layer(routes.get(name, {})) is None]
    problems = []
    if unknown:
        problems.append(f"nets.csv groups nets on layers {unknown} outside {layers}")
    if unguided:
        problems.append(f"{len(unguided)} judged nets have no guides, such as {unguided[0]}")
    if regrouped:
        problems.append(f"{len(regrouped)} judged nets have another main layer by these guides, such as {regrouped[0]}")
    if unrouted:
        problems.append(f"{len(unrouted)} judged nets have no wire in {args.route_def}, such as {unrouted[0]}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    lines = [f"{len(nets)} judged nets from {args.nets}, guides {args.guides}, routes {args.route_def}",
             f"share of nets within {tolerance:g}% and net count in each cell; '-' where a bin has no nets", ""]

    # BINS
    lines += binned_table("by fanout (loads)", FANOUT_BINS, lambda net: net["fanout"], nets, layers, tolerance)
    lines.append("")
    lines += binned_table("by guide length (um)", LENGTH_BINS, lambda net: net["length"], nets, layers, tolerance)
    lines.append("")

    # MAIN LAYER KEPT
    for net_name, net in nets.items():
        net["routed_layer"] = main_layer(routes[net_name])
        net["kept"] = net["routed_layer"] == net["layer"]
    lines.append("main layer kept: the guides' layer with most length is the routed layer with most wire length")
    lines.append(f"{'layer':<6} {'nets':>7} {'kept':>7} {'share':>7} {'kept within':>14} {'moved within':>14}"
                 f"  moved mostly to")
    for layer in layers + ["all"]:
        group = [net for net in nets.values() if layer == "all" or net["layer"] == layer]
        if not group:
            lines.append(f"{layer:<6} {0:>7} {'-':>7} {'-':>7} {'-':>14} {'-':>14}  -")
            continue
        kept = [net["error"] for net in group if net["kept"]]
        moved = [net for net in group if not net["kept"]]
        targets = defaultdict(int)
        for net in moved:
            targets[net["routed_layer"]] += 1
        destinations = ", ".join(f"{target} {100.0 * count / len(moved):.0f}%" for target, count in
                                 sorted(targets.items(), key=lambda item: -item[1])[:3]) if moved else "-"
        lines.append(f"{layer:<6} {len(group):>7} {len(kept):>7} {100.0 * len(kept) / len(group):>6.1f}% "
                     f"{cell(kept, tolerance):>14} {cell([net['error'] for net in moved], tolerance):>14}  "
                     f"{destinations if layer != 'all' else '-'}")
    lines.append("")

    # FIT
    # The plain fit weighs nets by their capacitance. The relative one weighs each by 1 / extracted^2, so that it
    # minimizes the squared relative error that the tolerance is stated in.
    lines.append("in-sample fit per layer: extracted_ff = a * estimated_ff + b * fanout + c")
    lines.append(f"{'':<22}  {'plain least squares':^36}  {'relative least squares':^36}")
    lines.append(f"{'layer':<6} {'nets':>7} {'check':>7}" + f"  {'a':>8} {'b':>9} {'c':>9} {'share':>7}" * 2)
    for layer in layers:
        group = [net for net in nets.values() if net["layer"] == layer]
        if not group:
            lines.append(f"{layer:<6} {0:>7} {'-':>7}" + f"  {'-':>8} {'-':>9} {'-':>9} {'-':>7}" * 2)
            continue
        check = 100.0 * within([net["error"] for net in group], tolerance) / len(group)
        text_line = f"{layer:<6} {len(group):>7} {check:>6.1f}%"
        for relative in (False, True):
            coefficients = fit([(net["estimated"], net["fanout"], net["extracted"]) for net in group], relative)
            if coefficients is None:
                text_line += f"  {'-':>8} {'-':>9} {'-':>9} {'-':>7}"
                continue
            a, b, c = coefficients
            errors = [100.0 * (a * net["estimated"] + b * net["fanout"] + c - net["extracted"]) / net["extracted"]
                      for net in group]
            fitted = 100.0 * within(errors, tolerance) / len(group)
            text_line += f"  {a:>8.4f} {b:>+9.4f} {c:>+9.4f} {fitted:>6.1f}%"
        lines.append(text_line)
    lines.append("check is the share as make check-rc judged it, share that of the same nets with the fit for the "
                 "estimate")
    lines.append("Routed lengths run from point to point of each wire segment, without end extensions. Vias and "
                 "patches add none.")

    text = "\n".join(line.rstrip() for line in lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as channel:
            channel.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
