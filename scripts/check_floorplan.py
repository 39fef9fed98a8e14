#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = [
    "south_groups", "south_layers", "west_layers", "port_field_order", "band_height", "utilization",
    "max_utilization", "max_region_utilization", "regfile_master", "peer_table_master", "bank_count",
    "macro_row_halo", "macro_spacing", "min_pin_channel", "core_chains", "ring_chain", "core_clock_port", "ring_clock_port",
    "scan_in_port", "scan_out_port", "scan_enable_port", "scan_enable_fanout", "sync_first_stage_pattern",
    "signal_layers", "clock_layers", "tech_lef", "cell_lefs", "macro_lefs", "core_margin",
]
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def read_settings():
    output = subprocess.run(["tclsh", str(ROOT / "flow/lib/print_setting.tcl"), *SETTINGS],
                            capture_output=True, text=True, check=True, cwd=ROOT).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = set()
        self.rows = 0
        section = None
        statement = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / self.units for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                self.rows += 1
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    getattr(self, "take_" + section.lower())(statement)
                    statement = []

    def point(self, words, keyword_index):
        return float(words[keyword_index + 2]) / self.units, float(words[keyword_index + 3]) / self.units

    def take_components(self, words):
        entry = {"master": words[2], "placed": None, "orient": None, "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = self.point(words, index)
                entry["orient"] = words[index + 5]
                entry["status"] = word
        self.components[words[1]] = entry

    def take_pins(self, words):
        entry = {"net": None, "layer": None, "box": None, "placed": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
                numbers = [float(value) / self.units for value in words[index + 2:index + 12]
                           if re.fullmatch(r"-?\d+", value)][:4]
                entry["box"] = numbers
            elif word in ("PLACED", "FIXED"):
                entry["placed"] = self.point(words, index)
        self.pins[words[1]] = entry

    def take_nets(self, words):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                self.net_layers.add(words[position + 1])
        self.nets[words[1]] = connections


class Checker:
    def __init__(self, layout, settings):
        self.layout = layout
        self.settings = settings
        self.failures = []
        self.sizes = read_lef_sizes(settings["cell_lefs"] + settings["macro_lefs"])
        self.by_pin = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.by_pin[(instance, pin)] = net

    def fail(self, rule, text):
        self.failures.append(f"{rule}: {text}")

    def value(self, name, kind=float):
        return kind(self.settings[name][0])

    def box(self, name):
        entry = self.layout.components[name]
        width, height = self.sizes[entry["master"]]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = entry["placed"]
        return x, y, x + width, y + height

    def core(self):
        x0, y0, x1, y1 = self.layout.die
        margin = self.value("core_margin")
        return x0 + margin, y0 + margin, x1 - margin, y1 - margin

    # ROUTING LAYERS
    def check_layers(self):
        top_signal = self.settings["signal_layers"][0].split("-")[-1]
        top_clock = self.settings["clock_layers"][0].split("-")[-1]
        for name, top in (("signal", top_signal), ("clock", top_clock)):
            if int(top[1:]) > 7:
                self.fail("layers", f"{name} routing reaches {top}, above M7")
        for layer in sorted(self.layout.net_layers):
            if layer in ("M8", "M9"):
                self.fail("layers", f"a signal net is routed on {layer}")

    # MACROS
    def macros(self):
        masters = (self.settings["regfile_master"][0], self.settings["peer_table_master"][0])
        return {name: entry for name, entry in self.layout.components.items() if entry["master"] in masters}

    def check_macros(self):
        macros = self.macros()
        regfiles = [name for name, entry in macros.items() if entry["master"] == self.settings["regfile_master"][0]]
        expected = 5 * self.value("bank_count", int)
        if len(regfiles) != expected or len(macros) != expected + 1:
            self.fail("macros", f"{len(regfiles)} register files and {len(macros) - len(regfiles)} peer tables, "
                                f"expected {expected} and 1")
        band_top = self.core()[1] + self.value("band_height")
        channel = self.value("min_pin_channel")
        spacing = self.value("macro_spacing")
        boxes = {}
        for name, entry in macros.items():
            if entry["placed"] is None:
                self.fail("macros", f"{name} is not placed")
                continue
            if entry["orient"] not in ("N", "FN"):
                self.fail("orientation", f"{name} is {ORIENTATIONS.get(entry['orient'], entry['orient'])}, "
                                         "only R0 and MY keep the pins reachable")
            boxes[name] = self.box(name)
            if boxes[name][1] < band_top - 1e-6:
                self.fail("keep-out", f"{name} reaches into the south band (bottom at {boxes[name][1]:.2f} um)")
            x0, y0, x1, y1 = self.core()
            if boxes[name][0] < x0 - 1e-6 or boxes[name][2] > x1 + 1e-6 or boxes[name][3] > y1 + 1e-6:
                self.fail("keep-out", f"{name} leaves the core")
        names = sorted(boxes)
        for first_index, first in enumerate(names):
            a = boxes[first]
            for second in names[first_index + 1:]:
                b = boxes[second]
                if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                    self.fail("macros", f"{first} overlaps {second}")
                    continue
                # Obstructions that neither abut nor keep the spacing break the spacing rules.
                gap_x = max(b[0] - a[2], a[0] - b[2])
                gap_y = max(b[1] - a[3], a[1] - b[3])
                gap = gap_x if gap_y < 0 else gap_y if gap_x < 0 else None
                if gap is not None and 1e-6 < gap < spacing - 1e-6:
                    self.fail("keep-out", f"{first} and {second} stand {gap:.3f} um apart, under {spacing} um")
            # The pin edge must face a channel: no other macro stands within its width beside that edge.
            orient = macros[first]["orient"]
            for second in names:
                b = boxes[second]
                if second == first or b[1] >= a[3] - 1e-6 or b[3] <= a[1] + 1e-6:
                    continue
                if orient == "N" and a[0] - channel < b[2] <= a[0] + 1e-6:
                    self.fail("orientation", f"pins of {first} face {second} across {a[0] - b[2]:.2f} um")
                if orient == "FN" and a[2] - 1e-6 <= b[0] < a[2] + channel:
                    self.fail("orientation", f"pins of {first} face {second} across {b[0] - a[2]:.2f} um")

    # PINS
    def port_order(self, pattern):
        order = self.settings["port_field_order"]
        ports = [name for name in self.layout.pins if fnmatch.fnmatchcase(name, pattern)]

        def key(name):
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
            field = base.split("_")[-1]
            return (order.index(field) if field in order else len(order), base, bit)
        return sorted(ports, key=key)

    def check_pins(self):
        x0, y0, x1, y1 = self.layout.die
        south_layers = self.settings["south_layers"]
        south_names = set()
        last_x = None
        index = 0
        for group in self.settings["south_groups"]:
            for port in self.port_order(group):
                south_names.add(port)
                pin = self.layout.pins[port]
                if pin["placed"] is None:
                    self.fail("pins", f"{port} is not placed")
                    continue
                x, y = pin["placed"]
                if abs(y - y0) > 1.0:
                    self.fail("pins", f"{port} is not on the south edge")
                expected = south_layers[index % len(south_layers)]
                if pin["layer"] != expected:
                    self.fail("pins", f"{port} is on {pin['layer']}, expected {expected}")
                if last_x is not None and x <= last_x:
                    self.fail("pins", f"{port} breaks the west-to-east order at {x:.3f} um")
                last_x = x
                index += 1
        for port, pin in self.layout.pins.items():
            if port in south_names or pin["net"] in ("VDD", "VSS") or port in ("VDD", "VSS"):
                continue
            if pin["placed"] is None:
                self.fail("pins", f"{port} is not placed")
                continue
            x, y = pin["placed"]
            if abs(x - x0) > 1.0:
                self.fail("pins", f"{port} is not on the west edge")
            if pin["layer"] not in self.settings["west_layers"]:
                self.fail("pins", f"{port} is on {pin['layer']}, expected one of {self.settings['west_layers']}")

    # UTILIZATION
    def cell_area(self, region=None):
        area = 0.0
        for name, entry in self.layout.components.items():
            if entry["master"] not in self.sizes or entry["master"].startswith(("FILLER", "DECAP")):
                continue
            if region is None:
                width, height = self.sizes[entry["master"]]
                area += width * height
                continue
            if entry["placed"] is None:
                continue
            bx0, by0, bx1, by1 = self.box(name)
            rx0, ry0, rx1, ry1 = region
            overlap = max(0.0, min(bx1, rx1) - max(bx0, rx0)) * max(0.0, min(by1, ry1) - max(by0, ry0))
            area += overlap
        return area

    def check_utilization(self):
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0)
        total = self.cell_area()
        percent = 100.0 * total / core_area
        target = 100.0 * self.value("utilization")
        if percent < target - 2.0:
            self.fail("utilization", f"{percent:.1f}% is below the target of {target:.0f}%")
        if percent > self.value("max_utilization"):
            self.fail("utilization", f"{percent:.1f}% is over the limit of {self.value('max_utilization'):.0f}%")
        placed = any(entry["placed"] and entry["status"] == "PLACED" and entry["master"].startswith("SDF")
                     for entry in self.layout.components.values())
        if not placed:
            return percent, {}
        macros = {name: self.box(name) for name in self.macros()}
        band = (x0, y0, x1, y0 + self.value("band_height"))
        regions = {"band": band}
        columns = defaultdict(list)
        for name, box in macros.items():
            match = re.search(r"g_bank\W*(\d+)\W", name)
            if match:
                columns[int(match.group(1))].append(box)
        for bank, boxes in sorted(columns.items()):
            left = min(box[2] for box in boxes if box[0] == min(b[0] for b in boxes))
            right = max(box[0] for box in boxes if box[0] == max(b[0] for b in boxes))
            regions[f"channel_{bank}"] = (left, band[3], right, y1)
        limit = self.value("max_region_utilization")
        result = {}
        for name, region in regions.items():
            rx0, ry0, rx1, ry1 = region
            blocked = sum(max(0.0, min(b[2], rx1) - max(b[0], rx0)) * max(0.0, min(b[3], ry1) - max(b[1], ry0))
                          for b in macros.values())
            free = (rx1 - rx0) * (ry1 - ry0) - blocked
            used = self.cell_area(region) - blocked
            result[name] = 100.0 * used / free if free > 0 else 0.0
            if result[name] > limit:
                self.fail("utilization", f"{name} is {result[name]:.1f}% full, over {limit:.0f}%")
        return percent, result

    # KEEP-OUTS AROUND MACROS
    def check_halo(self):
        halo_x, halo_y = (float(value) for value in self.settings["macro_row_halo"])
        macros = [self.box(name) for name, entry in self.macros().items() if entry["placed"]]
        for name, entry in self.layout.components.items():
            if entry["placed"] is None or entry["master"] not in self.sizes or entry["master"].startswith("TAPCELL"):
                continue
            if entry["master"] in (self.settings["regfile_master"][0], self.settings["peer_table_master"][0]):
                continue
            bx0, by0, bx1, by1 = self.box(name)
            for mx0, my0, mx1, my1 in macros:
                if bx0 < mx1 + halo_x - 1e-3 and mx0 - halo_x + 1e-3 < bx1 and \
                        by0 < my1 + halo_y - 1e-3 and my0 - halo_y + 1e-3 < by1:
                    self.fail("keep-out", f"{name} stands within the halo of a macro")
                    break

    # SCAN CHAINS
    # Instance pins that a net reaches through buffers and inverters
    def driven_through(self, net, seen=None):
        loads = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                loads.append((instance, pin))
                continue
            master = self.layout.components.get(instance, {}).get("master", "")
            if PASSING.match(master) and pin == "A":
                following = self.by_pin.get((instance, "Y"))
                if following:
                    loads.extend(self.driven_through(following))
            else:
                loads.append((instance, pin))
        return loads

    def clock_domains(self):
        domains = {}
        for port in (self.settings["core_clock_port"][0], self.settings["ring_clock_port"][0]):
            nets = [self.layout.pins[port]["net"]] if port in self.layout.pins else []
            while nets:
                net = nets.pop()
                for instance, pin in self.layout.nets.get(net, []):
                    master = self.layout.components.get(instance, {}).get("master", "")
                    if master.startswith("SDF") and pin == "CLK":
                        domains[instance] = port
                    elif PASSING.match(master) and pin == "A":
                        nets.append(self.by_pin.get((instance, "Y")))
                    elif master.startswith("ICG") and pin == "CLK":
                        nets.append(self.by_pin.get((instance, "GCLK")))
        return domains

    def check_chains(self):
        scan_in = self.settings["scan_in_port"][0]
        scan_out = self.settings["scan_out_port"][0]
        chains = self.value("core_chains", int) + 1
        outputs = [self.layout.pins.get(f"{scan_out}[{index}]") for index in range(chains)]
        stitched = any(pin and pin["net"] and any(instance != "PIN" and self.layout.components.get(
            instance, {}).get("master", "").startswith("SDF") for instance, _ in self.layout.nets.get(pin["net"], []))
            for pin in outputs)
        if not stitched:
            return None
        domains = self.clock_domains()
        flops = {name for name, entry in self.layout.components.items() if entry["master"].startswith("SDF")}
        visited = set()
        lengths = []
        pattern = self.settings["sync_first_stage_pattern"][0]
        for index in range(chains):
            port = f"{scan_in}[{index}]"
            net = self.layout.pins.get(port, {}).get("net")
            members = []
            while True:
                loads = [load for load in self.driven_through(net) if load[1] == "SI" or load[0] == "PIN"]
                following = [load for load in loads if load[1] == "SI"]
                if len(following) != 1:
                    if not any(load == ("PIN", f"{scan_out}[{index}]") for load in loads):
                        self.fail("chains", f"chain {index} stops after {len(members)} flops")
                    break
                flop = following[0][0]
                if flop in visited:
                    self.fail("chains", f"chain {index} meets {flop} a second time")
                    break
                visited.add(flop)
                members.append(flop)
                net = self.by_pin.get((flop, "QN"))
            lengths.append(len(members))
            if not members:
                continue
            expected = self.settings["ring_clock_port"][0] if index == self.value("ring_chain", int) \
                else self.settings["core_clock_port"][0]
            strangers = [flop for flop in members if domains.get(flop) != expected]
            if strangers:
                self.fail("chains", f"chain {index} holds {len(strangers)} flops not on {expected}, "
                                    f"such as {strangers[0]}")
            if fnmatch.fnmatchcase(members[-1], pattern):
                self.fail("chains", f"chain {index} ends on synchronizer stage {members[-1]}")
        left = flops - visited
        if left:
            self.fail("chains", f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
        enable = self.layout.pins.get(self.settings["scan_enable_port"][0], {}).get("net")
        fanout = len(self.layout.nets.get(enable, []))
        if fanout > self.value("scan_enable_fanout", int) + 1:
            self.fail("chains", f"the scan enable port drives {fanout - 1} pins without a buffer tree")
        reached = {instance for instance, pin in self.driven_through(enable) if pin == "SE"}
        unreached = flops - reached
        if unreached:
            self.fail("chains", f"{len(unreached)} scan flops take their enable from elsewhere, "
                                f"such as {sorted(unreached)[0]}")
        return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the layout breaks a rule")
    args = parser.parse_args()

    settings = read_settings()
    layout = Def(args.def_file)
    checker = Checker(layout, settings)
    checker.check_layers()
    checker.check_macros()
    checker.check_pins()
    total, regions = checker.check_utilization()
    if regions:
        checker.check_halo()
    lengths = checker.check_chains()

    print(f"utilization {total:.1f}%")
    for name, percent in regions.items():
        print(f"  {name:<10} {percent:5.1f}%")
    if lengths is not None:
        print(f"chains: {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")
    shown = defaultdict(int)
    for failure in checker.failures:
        rule = failure.split(":")[0]
        shown[rule] += 1
        if shown[rule] <= 10:
            print("FAIL", failure)
    for rule, count in shown.items():
        if count > 10:
            print(f"FAIL {rule}: {count - 10} more")
    if args.expect_fail:
        if not checker.failures:
            print("the bad case passed every rule")
            return 1
        print(f"bad case refused with {len(checker.failures)} findings, as it must be")
        return 0
    print("floorplan check", "failed" if checker.failures else "passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
