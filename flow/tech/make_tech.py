#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
CLOCK_LAYERS = ["M4", "M5", "M6", "M7"]
PIN_LAYERS = {"south": ["M5", "M7"], "west": ["M4", "M6"]}
EDGE_DIRECTION = {"south": "VERTICAL", "west": "HORIZONTAL"}
LIBRARY_FLAVORS = ["LVT", "SLVT"]

# Flops without a scan twin, latches and falling-edge flops, on top of the kit's own list.
# The scan flops (SDFH*) have only QN, so DFFHQx4 (Q output) could not be swapped.
EXTRA_DONT_USE = ["DFFHQx4_ASAP7*", "DFFASRHQNx1_ASAP7*", "DFFL*_ASAP7*", "DHL*_ASAP7*", "DLL*_ASAP7*"]


def fail(message):
    sys.exit(f"make_tech: {message}")


# TECHNOLOGY LEF
def read_layers(lef_path):
    layers = {}
    order = []
    name = None
    for raw in lef_path.read_text().splitlines():
        line = raw.split("#")[0].strip()
        match = re.match(r"^LAYER (\S+)$", line)
        if match and name is None:
            name = match.group(1)
            layers[name] = {"name": name}
            order.append(name)
            continue
        if name is None:
            continue
        if line == f"END {name}":
            name = None
            continue
        words = line.rstrip(";").split()
        if not words:
            continue
        layer = layers[name]
        if words[0] == "TYPE" and "type" not in layer:
            layer["type"] = words[1]
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words[0] == "PITCH" and "pitch" not in layer:
            layer["pitch"] = [float(word) for word in words[1:]]
        elif words[0] == "WIDTH" and "width" not in layer and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[0] == "SPACING" and "spacing" not in layer and len(words) == 2:
            layer["spacing"] = float(words[1])
    text = lef_path.read_text()
    for name, layer in layers.items():
        block = re.search(rf"^LAYER {name}\n(.*?)^END {name}", text, re.S | re.M)
        first_last = re.search(r"FIRSTLASTPITCH ([0-9.]+)", block.group(1)) if block else None
        if first_last:
            layer["first_last_pitch"] = float(first_last.group(1))
        # Two pitches are x and y; the one across the layer's own direction counts.
        pitch = layer.get("pitch")
        if pitch:
            layer["pitch"] = pitch[1] if len(pitch) == 2 and layer.get("direction") == "HORIZONTAL" else pitch[0]
    return [layers[name] for name in order]


def read_site(cell_lef):
    match = re.search(r"^SITE (\S+)\s+CLASS CORE ;\s+SIZE ([0-9.]+) BY ([0-9.]+) ;", cell_lef.read_text(), re.M)
    if not match:
        fail(f"no core site in {cell_lef}")
    return match.group(1), float(match.group(2)), float(match.group(3))


# TRACKS
def read_kit_tracks(path):
    tracks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 10 or words[0] != "make_tracks":
            continue
        values = dict(zip(words[2::2], (float(value) for value in words[3::2])))
        tracks.setdefault(words[1], []).append(values)
    return tracks


def check_tracks(layers, kit_tracks, row_height):
    """Each kit track grid must step at the LEF pitch in the layer's own direction."""
    by_name = {layer["name"]: layer for layer in layers}
    for name, grids in kit_tracks.items():
        if name not in by_name or by_name[name].get("type") != "ROUTING":
            fail(f"tracks on {name}, which the technology LEF has no routing layer for")
        layer = by_name[name]
        axis = "-x_pitch" if layer["direction"] == "VERTICAL" else "-y_pitch"
        pitch = layer["pitch"]
        if len(grids) == 1:
            if abs(grids[0][axis] - pitch) > 1e-6:
                fail(f"{name} tracks step {grids[0][axis]} against a pitch of {pitch}")
            continue
        # Row-aligned pattern: offsets inside one row, at the pitch and the first-last pitch.
        offsets = sorted(grid["-y_offset"] for grid in grids)
        if any(abs(grid[axis] - row_height) > 1e-6 for grid in grids):
            fail(f"{name} row pattern does not repeat at the row height {row_height}")
        steps = [round(b - a, 6) for a, b in zip(offsets, offsets[1:])]
        allowed = {round(pitch, 6), round(layer.get("first_last_pitch", pitch), 6)}
        if not set(steps) <= allowed:
            fail(f"{name} row pattern steps {sorted(set(steps))} outside {sorted(allowed)}")


# EXTRACTION RULES
def read_rules(path):
    """{(metal, context): [(distance, coupling, fringe, resistance)]} of the first width of each table."""
    tables = {}
    lines = path.read_text().splitlines()
    index = 0
    context = None
    while index < len(lines):
        line = lines[index].strip()
        match = re.match(r"^Metal (\d+) (.+)$", line)
        if match and "WIDTH" not in line:
            context = (int(match.group(1)), match.group(2).strip())
        if line.startswith("DIST count"):
            rows = []
            index += 1
            while not lines[index].startswith("END DIST"):
                rows.append(tuple(float(word) for word in lines[index].split()))
                index += 1
            tables.setdefault(context, rows)
        index += 1
    return tables


def side_capacitance(rows, distances, occupancy):
    """Mean coupling plus fringe of one side, in fF/nm, with each further track free at the given odds."""
    points = sorted((row[0], row[1] + row[2]) for row in rows)

    def at(distance):
        if distance <= points[0][0]:
            return points[0][1]
        for (near, low), (far, high) in zip(points, points[1:]):
            if distance <= far:
                return low + (high - low) * (distance - near) / (far - near)
        return points[-1][1]

    total = 0.0
    weight_left = 1.0
    for distance in distances:
        total += weight_left * occupancy * at(distance)
        weight_left *= 1.0 - occupancy
    return total + weight_left * points[-1][1]


def layer_capacitance(tables, metal, layer, occupancy, cover):
    """fF/um of a minimum-width wire on metal, mixing the four covers of the orthogonal layers next to it."""
    below = metal - 1
    floor = max(metal - 2, 0)
    above = metal + 1
    spacing = layer["spacing"]
    distances = [spacing + step * layer["pitch"] for step in range(6)]

    def context(lower, upper):
        if upper is None:
            return tables.get((metal, f"OVER {lower}"))
        if lower == 0:
            return tables.get((metal, f"UNDER {upper}"))
        return tables.get((metal, f"OVER {lower} UNDER {upper}"))

    mix = [
        ((1 - cover) * (1 - cover), context(floor, None)),
        (cover * (1 - cover), context(below, None)),
        ((1 - cover) * cover, context(floor, above)),
        (cover * cover, context(below, above)),
    ]
    capacitance = 0.0
    for weight, rows in mix:
        if rows is None:
            fail(f"the rules lack a context of metal {metal}")
        capacitance += weight * 2.0 * side_capacitance(rows, distances, occupancy)
    return capacitance * 1000.0


def layer_resistance(tables, metal):
    rows = tables.get((metal, "RESOVER 0"))
    if not rows:
        fail(f"the rules lack the resistance of metal {metal}")
    return rows[0][3]


def read_via_resistance(set_rc):
    vias = {}
    for line in set_rc.read_text().splitlines():
        match = re.match(r"^set_layer_rc -via (\S+) -resistance (\S+)", line.strip())
        if match:
            vias[match.group(1)] = float(match.group(2))
    return vias


# CELL LISTS
def read_kit_dont_use(config_mk):
    patterns = []
    for line in config_mk.read_text().splitlines():
        match = re.match(r"^export DONT_USE_CELLS\s*\+?=\s*(.*)$", line)
        if match:
            patterns += match.group(1).split()
    if not patterns:
        fail(f"no DONT_USE_CELLS in {config_mk}")
    return patterns


def library_files(lib_dir, flavor):
    names = [f"asap7sc7p5t_{group}_{flavor}_SS_nldm_{stamp}" for group, stamp in
             [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")]]
    files = []
    for name in names:
        for suffix in (".lib.gz", ".lib"):
            path = lib_dir / (name + suffix)
            if path.exists():
                files.append(path)
                break
        else:
            fail(f"missing Liberty {name} in {lib_dir}")
    return files


def cell_names(files):
    names = []
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            names += re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", handle.read(), re.M)
    return names


# OUTPUT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--occupancy", type=float, default=0.5, help="odds that a neighbouring track of the same layer is used")
    parser.add_argument("--cover", type=float, default=0.5, help="odds that the layer above or below covers a wire")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    cell_lef = platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"
    rules_file = platform / "rcx_patterns.rules"
    kit_tracks_file = platform / "openRoad" / "make_tracks.tcl"

    layers = read_layers(tech_lef)
    by_name = {layer["name"]: layer for layer in layers if layer.get("type") == "ROUTING"}
    site, site_width, row_height = read_site(cell_lef)

    for edge, names in PIN_LAYERS.items():
        for name in names:
            if by_name[name]["direction"] != EDGE_DIRECTION[edge]:
                fail(f"{name} runs {by_name[name]['direction']}, so it can't carry pins on the {edge} edge")

    kit_tracks = read_kit_tracks(kit_tracks_file)
    check_tracks(layers, kit_tracks, row_height)
    with open(out / "tracks.tcl", "w") as handle:
        for name in ["M1"] + SIGNAL_LAYERS + POWER_LAYERS:
            if name not in kit_tracks:
                fail(f"the kit has no tracks for {name}")
            for grid in kit_tracks[name]:
                handle.write(f"make_tracks {name} " + " ".join(f"{key} {value:g}" for key, value in grid.items()) + "\n")

    tables = read_rules(rules_file)
    vias = read_via_resistance(platform / "setRC.tcl")
    values = {}
    for name in ["M1"] + SIGNAL_LAYERS + POWER_LAYERS:
        metal = int(name[1:])
        resistance = layer_resistance(tables, metal)
        capacitance = layer_capacitance(tables, metal, by_name[name], args.occupancy, args.cover) if name in SIGNAL_LAYERS else None
        values[name] = (resistance, capacitance)
    with open(out / "layer_rc.tcl", "w") as handle:
        handle.write(f"# From {rules_file.name}: minimum-width wires, neighbour tracks used at odds {args.occupancy:g},\n")
        handle.write(f"# the orthogonal layers above and below covering at odds {args.cover:g}. Units kohm/um and fF/um.\n")
        for name, (resistance, capacitance) in values.items():
            if capacitance is None:
                handle.write(f"set_layer_rc -layer {name} -resistance {resistance:.6g}\n")
            else:
                handle.write(f"set_layer_rc -layer {name} -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n")
        for via, resistance in sorted(vias.items()):
            handle.write(f"set_layer_rc -via {via} -resistance {resistance:.6g}\n")
        handle.write("set_wire_rc -signal -layers {M2 M3}\n")
        handle.write("set_wire_rc -clock -layers {M5 M6}\n")

    kit_dont_use = read_kit_dont_use(platform / "config.mk")
    dont_use = kit_dont_use + [pattern for pattern in EXTRA_DONT_USE if pattern not in kit_dont_use]
    libraries = [path for flavor in LIBRARY_FLAVORS for path in library_files(platform / "lib" / "NLDM", flavor)]
    cells = cell_names(libraries)
    for pattern in dont_use:
        if not fnmatch.filter(cells, pattern):
            fail(f"dont-use pattern {pattern} matches no cell of {', '.join(LIBRARY_FLAVORS)}")
    usable = [cell for cell in cells if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in dont_use)]
    flops = sorted({cell for cell in usable if cell.startswith("DFF")})
    if any(not re.match(r"DFFHQNx[123]_ASAP7_75t_", flop) for flop in flops):
        fail(f"flops without a scan twin stay usable: {flops}")

    macro_libs = [platform / "lib" / "NLDM" / f"{macro}.lib" for macro in ("fakeregfile_64x64", "fakeram7_128x64")]
    macro_lefs = [platform / "lef" / f"{macro}.lef" for macro in ("fakeregfile_64x64", "fakeram7_128x64")]
    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "SL")]

    def tcl_list(items):
        return "{" + " ".join(str(item) for item in items) + "}"

    with open(out / "tech.tcl", "w") as handle:
        handle.write(f"set tech_site {site}\n")
        handle.write(f"set tech_site_size {{{site_width:g} {row_height:g}}}\n")
        handle.write("set tech_layer_direction {" + " ".join(
            f"{name} {by_name[name]['direction'].lower()}" for name in ["M1"] + SIGNAL_LAYERS + POWER_LAYERS) + "}\n")
        handle.write(f"set tech_signal_layers {tcl_list([SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]])}\n")
        handle.write(f"set tech_clock_layers {tcl_list([CLOCK_LAYERS[0], CLOCK_LAYERS[-1]])}\n")
        handle.write(f"set tech_power_layers {tcl_list(POWER_LAYERS)}\n")
        handle.write(f"set tech_pin_layers {{south {tcl_list(PIN_LAYERS['south'])} west {tcl_list(PIN_LAYERS['west'])}}}\n")
        handle.write(f"set tech_dont_use {tcl_list(dont_use)}\n")
        handle.write(f"set tech_tech_lef {tech_lef}\n")
        handle.write(f"set tech_cell_lefs {tcl_list(cell_lefs)}\n")
        handle.write(f"set tech_macro_lefs {tcl_list(macro_lefs)}\n")
        handle.write(f"set tech_slow_libs {tcl_list(libraries)}\n")
        handle.write(f"set tech_macro_libs {tcl_list(macro_libs)}\n")

    with open(out / "tech.mk", "w") as handle:
        handle.write(f"TECH_SITE = {site}\n")
        handle.write(f"TECH_DONT_USE = {' '.join(dont_use)}\n")
        handle.write(f"TECH_MIN_ROUTING_LAYER = {SIGNAL_LAYERS[0]}\n")
        handle.write(f"TECH_MAX_ROUTING_LAYER = {SIGNAL_LAYERS[-1]}\n")
        handle.write(f"TECH_MIN_CLK_ROUTING_LAYER = {CLOCK_LAYERS[0]}\n")
        handle.write(f"TECH_TRACKS = {out.resolve() / 'tracks.tcl'}\n")
        handle.write(f"TECH_LAYER_RC = {out.resolve() / 'layer_rc.tcl'}\n")
        handle.write(f"TECH_SLOW_LIBS = {' '.join(str(path) for path in libraries)}\n")
        handle.write(f"TECH_MACRO_LIBS = {' '.join(str(path) for path in macro_libs)}\n")
        handle.write(f"TECH_MACRO_LEFS = {' '.join(str(path) for path in macro_lefs)}\n")

    print(f"make_tech: {len(cells)} cells, {len(usable)} usable, flops {' '.join(flops)}")
    for name, (resistance, capacitance) in values.items():
        shown = "-" if capacitance is None else f"{capacitance:.4f}"
        print(f"make_tech: {name} {by_name[name]['direction'].lower():10s} R {resistance:.5f} kohm/um  C {shown} fF/um")


if __name__ == "__main__":
    main()
