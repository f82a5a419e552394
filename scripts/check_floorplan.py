#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

UTILIZATION_LIMIT = 54.0
CHANNEL_LIMIT = 12.0
PARTITION = "rcu_bank"

LEVELS = {
    "rcu_bank": {"chains": 8, "top_layer": "M6", "clocks": ["clk"] * 8},
    "rcu": {"chains": 9, "top_layer": "M7", "clocks": ["clk"] * 8 + ["aclk"]},
}

TOP_SIDES = [
    ("west", re.compile(r"^(req[01]_|probe_)|^(clk|rst_n)$")),
    ("east", re.compile(r"^drain_")),
    ("north", re.compile(r"^s_axi_|^(aclk|arst_n)$")),
    ("south", re.compile(r"^scan_")),
]

SETTINGS = ["PLATFORM_DIR", "ADDITIONAL_LEFS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]


class Unreadable(Exception):
    pass


# settings, as make sees them
def read_settings(config):
    probe = "\n".join([
        "PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)",
        "$(foreach name,%s,$(info setting $(name)=$(strip $($(name)))))" % " ".join(SETTINGS),
        "floorplan_settings: ; @:",
    ]) + "\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", config, "-f", "-",
                             "floorplan_settings"], input=probe, capture_output=True, text=True)
    if result.returncode:
        raise Unreadable(f"make could not read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        if line.startswith("setting "):
            name, _, value = line[8:].partition("=")
            settings[name] = value
    return settings


# libraries: masters, sites and the routing layer order
def read_lefs(paths):
    masters, sites, layers = {}, {}, []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        master = pin = layer = None
        block = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                master = {"name": words[1], "size": None, "class": "", "pins": {}}
                masters[words[1]] = master
                block = "macro"
            elif key in ("SITE", "VIA", "VIARULE", "NONDEFAULTRULE") and len(words) > 1 and block is None:
                block = (key.lower(), words[1])
            elif key in ("SPACING", "PROPERTYDEFINITIONS", "UNITS") and block is None:
                block = ("other", key)
            elif key == "LAYER" and block is None and len(words) > 1:
                block = ("layer", words[1])
            elif key == "TYPE" and isinstance(block, tuple) and block[0] == "layer" and words[1:2] == ["ROUTING"]:
                if block[1] not in layers:
                    layers.append(block[1])
            elif key == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if block == "macro" and pin is None:
                    master["size"] = size
                elif isinstance(block, tuple) and block[0] == "site":
                    sites[block[1]] = size
            elif key == "CLASS" and block == "macro" and pin is None:
                master["class"] = " ".join(words[1:])
            elif key == "PIN" and block == "macro":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None and len(words) >= 5:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif block == "macro" and master is not None and words[1] == master["name"]:
                    master = pin = block = None
                elif isinstance(block, tuple) and words[1] == block[1]:
                    block = None
    return masters, sites, layers


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    for part in body.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].split()


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "supply_layers": set()}

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                     max(p[0] for p in points), max(p[1] for p in points))

    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text, re.M):
        name, site, x, y, orient, across, up, step_x, step_y = match.groups()
        design["rows"].append({"name": name, "site": site, "x": int(x) / scale, "y": int(y) / scale,
                               "across": int(across or 1), "up": int(up or 1),
                               "step": (int(step_x or 0) / scale, int(step_y or 0) / scale)})

    for words in statements(section(text, "COMPONENTS")):
        line = " ".join(words)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", line)
        design["components"][words[0]] = {
            "master": words[1],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None}

    for words in statements(section(text, "PINS")):
        line = " ".join(words)
        net = re.search(r"\+\s*NET\s+(\S+)", line)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", line)
        use = re.search(r"\+\s*USE\s+(\S+)", line)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", line):
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                continue
            x0, y0, orient = int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)
            for layer, *box in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                          r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [transform(orient, int(box[0]) / scale, int(box[1]) / scale),
                           transform(orient, int(box[2]) / scale, int(box[3]) / scale)]
                shapes.append((layer, x0 + min(c[0] for c in corners), y0 + min(c[1] for c in corners),
                               x0 + max(c[0] for c in corners), y0 + max(c[1] for c in corners)))
        design["pins"][words[0]] = {"net": net.group(1) if net else words[0],
                                    "direction": direction.group(1) if direction else "INPUT",
                                    "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    for words in statements(section(text, "NETS")):
        line = " ".join(words[1:]).split("+")[0]
        design["nets"][words[0]] = [c for c in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line) if c[0] != "*"]

    for words in statements(section(text, "SPECIALNETS")):
        line = " ".join(words)
        design["supply_layers"] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON)\s+([A-Za-z]\w*)", line))

    for words in statements(section(text, "BLOCKAGES")):
        line = " ".join(words)
        if words[0] != "PLACEMENT" or re.search(r"\+\s*(SOFT|PARTIAL)", line):
            continue
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
            x0, y0, x1, y1 = (int(v) / scale for v in box)
            design["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    if not design["components"] or not design["pins"]:
        raise Unreadable(f"{path} has no COMPONENTS or no PINS")
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def uncovered(box, covers):
    pieces = [box]
    for cover in covers:
        left = []
        for piece in pieces:
            if not overlap(piece, cover):
                left.append(piece)
                continue
            if piece[0] < cover[0]:
                left.append((piece[0], piece[1], cover[0], piece[3]))
            if cover[2] < piece[2]:
                left.append((cover[2], piece[1], piece[2], piece[3]))
            low, high = max(piece[0], cover[0]), min(piece[2], cover[2])
            if piece[1] < cover[1]:
                left.append((low, piece[1], high, cover[1]))
            if cover[3] < piece[3]:
                left.append((low, cover[3], high, piece[3]))
        pieces = left
    return pieces


def side(shapes, die):
    if not shapes:
        return None
    x0, y0 = min(s[1] for s in shapes), min(s[2] for s in shapes)
    x1, y1 = max(s[3] for s in shapes), max(s[4] for s in shapes)
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    name = min(gaps, key=gaps.get)
    return name if gaps[name] <= 1e-3 else None


def edge_of(master):
    edges = set()
    width, height = master["size"]
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin["rects"]:
            gaps = {(-1, 0): x0, (1, 0): width - x1, (0, -1): y0, (0, 1): height - y1}
            edges.add(min(gaps, key=gaps.get))
    return edges


class Check:
    def __init__(self, level, design, settings, masters, sites, layers):
        self.level, self.design, self.settings = level, design, settings
        self.masters, self.sites, self.layers = masters, sites, layers
        self.misses = []
        self.boxes = {}
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None or master["size"] is None:
                raise Unreadable(f"no LEF size for {component['master']} ({name})")
            if component["at"] is None:
                self.miss(f"{name} is not placed")
                continue
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["at"]
            self.boxes[name] = (x, y, x + width, y + height)
        self.macros = sorted((n for n in self.boxes if self.kind(n) == "macro"), key=self.order)
        rows = [box for _, box in self.rows()]
        if not rows:
            raise Unreadable("the DEF has no rows")
        self.core = (min(b[0] for b in rows), min(b[1] for b in rows),
                     max(b[2] for b in rows), max(b[3] for b in rows))
        self.connections = {}
        for net, pins in design["nets"].items():
            for pin in pins:
                self.connections[pin] = net

    def order(self, name):
        return [int(v) if v.isdigit() else v for v in re.split(r"(\d+)", name)]

    def kind(self, name):
        words = self.masters[self.design["components"][name]["master"]]["class"].split()
        if words[:1] in (["BLOCK"], ["PAD"], ["RING"]):
            return "macro"
        if words[:1] == ["ENDCAP"] or words[1:2] in (["SPACER"], ["WELLTAP"], ["ANTENNACELL"]):
            return "physical"
        return "logic"

    def miss(self, text):
        self.misses.append(text)

    def micron(self, name):
        try:
            return float(self.settings.get(name, ""))
        except ValueError:
            self.miss(f"setting {name} is missing or not a number")
            return 0.0

    def rows(self):
        for row in self.design["rows"]:
            if row["site"] not in self.sites:
                raise Unreadable(f"row {row['name']} uses site {row['site']}, which no LEF defines")
            width, height = self.sites[row["site"]]
            step_x = row["step"][0] or width
            step_y = row["step"][1] or height
            yield row["name"], (row["x"], row["y"], row["x"] + (row["across"] - 1) * step_x + width,
                                row["y"] + (row["up"] - 1) * step_y + height)

    def halo(self, name):
        own = self.design["components"][name]["halo"]
        if own:
            return own
        return (self.halo_x, self.halo_y, self.halo_x, self.halo_y)

    def grown(self, name):
        box, halo = self.boxes[name], self.halo(name)
        return (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])

    # keep-outs
    def keepouts(self):
        self.halo_x, self.halo_y = self.micron("MACRO_ROWS_HALO_X"), self.micron("MACRO_ROWS_HALO_Y")
        for macro in self.macros:
            if min(self.halo(macro)) <= 0:
                self.miss(f"macro {macro} has no halo")
                continue
            keepout = self.grown(macro)
            for row, box in self.rows():
                if overlap(box, keepout):
                    self.miss(f"row {row} reaches into the halo of {macro}")
                    break
            for name, box in self.boxes.items():
                if self.kind(name) != "macro" and overlap(box, keepout):
                    self.miss(f"cell {name} lies in the halo of {macro}")
                    break
        print(f"halos: {len(self.macros)} macros, {self.halo_x:g} x {self.halo_y:g} um")

    # Utilization is the area of the logic cells (taps, end caps, fill and decap left out) over the
    # core area, which is the rows' bounding box less every macro with its halo.
    def utilization(self, judged=True):
        core = self.core
        blocked = [self.grown(m) for m in self.macros]
        blocked = [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3]))
                   for b in blocked if overlap(b, core)]
        free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
        if free <= 0:
            self.miss("the macros and their halos cover the whole core")
            return
        logic = sum((b[2] - b[0]) * (b[3] - b[1]) for n, b in self.boxes.items() if self.kind(n) == "logic")
        share = 100.0 * logic / free
        note = "" if judged else ", limit not applied"
        print(f"utilization: {share:.3f}% ({logic:.3f} of {free:.3f} um2){note}")
        if judged and share > UTILIZATION_LIMIT:
            self.miss(f"utilization {share:.3f}% is over {UTILIZATION_LIMIT:g}%")

    def signal_pins(self):
        return {n: p for n, p in self.design["pins"].items() if p["use"] not in ("POWER", "GROUND")}

    # pin sides
    def bank_pins(self):
        srams = {}
        for macro in self.macros:
            index = re.search(r"\[(\d+)\\?\]", macro)
            if index:
                srams[int(index.group(1))] = macro
        if sorted(srams) != [0, 1, 2, 3] or len(self.macros) != 4:
            self.miss(f"expected SRAMs 0 to 3 by instance name, found {', '.join(self.macros) or 'none'}")
            return
        centres = {k: (self.boxes[m][0] + self.boxes[m][2]) / 2 for k, m in srams.items()}
        for name, pin in self.signal_pins().items():
            where = side(pin["shapes"], self.design["die"])
            if where != "south":
                self.miss(f"pin {name} is {'on the ' + where + ' edge' if where else 'not on the die edge'}, not south")
                continue
            bit = re.match(r"^(in_data|out_data|in_mask|out_mask)\[(\d+)\]$", name)
            if not bit:
                continue
            pair = int(bit.group(2)) // (64 if bit.group(1).endswith("data") else 2)
            x = (pin["shapes"][0][1] + pin["shapes"][0][3]) / 2
            nearest = min(centres, key=lambda k: abs(centres[k] - x))
            if nearest != pair:
                self.miss(f"pin {name} of lane pair {pair} lies under SRAM {nearest}")
        print(f"pins: {len(self.signal_pins())} signal pins checked")

    def top_pins(self):
        for name, pin in self.signal_pins().items():
            wanted = next((s for s, pattern in TOP_SIDES if pattern.search(name)), None)
            where = side(pin["shapes"], self.design["die"])
            if wanted is None:
                self.miss(f"pin {name} has no side in the floorplan")
            elif where != wanted:
                self.miss(f"pin {name} is {'on the ' + where + ' edge' if where else 'not on the die edge'}, not {wanted}")
        print(f"pins: {len(self.signal_pins())} signal pins checked")

    # macro orientation
    def bank_macros(self):
        orients = {self.design["components"][m]["orient"] for m in self.macros}
        if len(orients) > 1:
            self.miss(f"SRAMs differ in orientation: {', '.join(sorted(orients))}")
        core = self.core
        for macro in self.macros:
            component = self.design["components"][macro]
            box, halo = self.boxes[macro], self.halo(macro)
            for edge in edge_of(self.masters[component["master"]]):
                dx, dy = transform(component["orient"], *edge)
                room = {(-1, 0): box[0] - core[0] - halo[0], (1, 0): core[2] - box[2] - halo[2],
                        (0, -1): box[1] - core[1] - halo[1], (0, 1): core[3] - box[3] - halo[3]}[(dx, dy)]
                if room <= 0:
                    self.miss(f"SRAM {macro} ({component['orient']}) has its pins against the core edge")
        print(f"macros: {len(self.macros)} SRAMs, orientation {', '.join(sorted(orients))}")

    def top_macros(self):
        banks = [m for m in self.macros if self.design["components"][m]["master"] == PARTITION]
        srams = [m for m in self.macros if m not in banks]
        if len(banks) != 4:
            self.miss(f"expected four {PARTITION} instances, found {len(banks)}")
            return
        middle = (self.design["die"][1] + self.design["die"][3]) / 2
        for bank in banks:
            box, orient = self.boxes[bank], self.design["components"][bank]["orient"]
            north = (box[1] + box[3]) / 2 > middle
            if orient != ("N" if north else "FS"):
                self.miss(f"{'north' if north else 'south'} bank {bank} is placed {orient}, "
                          f"not {'N (R0)' if north else 'FS (MX)'}")
        south_top = max(self.boxes[b][3] for b in banks if (self.boxes[b][1] + self.boxes[b][3]) / 2 < middle)
        north_bottom = min(self.boxes[b][1] for b in banks if (self.boxes[b][1] + self.boxes[b][3]) / 2 > middle)
        east = min(self.boxes[b][0] for b in banks if self.boxes[b][0] > self.design["die"][0])
        for sram in srams:
            box = self.boxes[sram]
            if box[0] < east or box[1] < south_top or box[3] > north_bottom:
                self.miss(f"FIFO SRAM {sram} is not at the east end of the spine")
        print(f"macros: {len(banks)} banks, {len(srams)} FIFO SRAMs")
        self.channels(banks)

    # channels between the banks of a row
    def channels(self, banks):
        for first in banks:
            for second in banks:
                a, b = self.boxes[first], self.boxes[second]
                if not (a[2] <= b[0] and a[1] < b[3] and b[1] < a[3]):
                    continue
                if any(self.boxes[o][0] >= a[2] and self.boxes[o][2] <= b[0] and o not in (first, second)
                       and overlap(self.boxes[o], (a[2], a[1], b[0], a[3])) for o in banks):
                    continue
                channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                width = channel[2] - channel[0]
                print(f"channel {first} to {second}: {width:.3f} um")
                if width > CHANNEL_LIMIT + 1e-6:
                    self.miss(f"channel between {first} and {second} is {width:.3f} um wide, over {CHANNEL_LIMIT:g}")
                if uncovered(channel, self.design["blockages"]):
                    self.miss(f"channel between {first} and {second} is not covered by placement blockages")
                inside = [n for n, box in self.boxes.items() if n not in banks and overlap(box, channel)]
                if inside:
                    self.miss(f"channel between {first} and {second} holds {len(inside)} cells ({inside[0]})")

    # scan chains
    def driver(self, net):
        found = []
        for instance, pin in self.design["nets"].get(net, []):
            if instance == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    found.append(("PIN", pin))
            elif self.masters[self.design["components"][instance]["master"]]["pins"].get(pin, {}).get(
                    "direction") == "OUTPUT":
                found.append((instance, pin))
        return found[0] if len(found) == 1 else None

    def master_of(self, instance):
        return self.masters[self.design["components"][instance]["master"]]

    def clock_of(self, instance, pin):
        net, seen = self.connections.get((instance, pin)), set()
        while net and net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return f"net {net}"
            if source[0] == "PIN":
                return source[1]
            pins = self.master_of(source[0])["pins"]
            inputs = [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
            step = "CLK" if "CLK" in pins else (inputs[0] if len(inputs) == 1 else None)
            if step is None:
                return f"{source[0]}/{source[1]}"
            net = self.connections.get((source[0], step))
        return "no clock"

    def source_port(self, net):
        """The input port behind a net through single-input buffers, or None."""
        seen = set()
        while net and net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master_of(source[0])
            if not re.match(r"^BUF", master["name"]):
                return None
            net = self.connections.get((source[0], "A"))
        return None

    def trace(self, k):
        flops, parity, banks, seen = [], 0, [], set()
        net = self.design["pins"].get(f"scan_out[{k}]", {}).get("net")
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return None, f"chain {k}: net {net} has no single driver"
            instance, pin = source
            if instance == "PIN":
                if pin != f"scan_in[{k}]":
                    return None, f"chain {k}: scan_out[{k}] traces back to port {pin}"
                return (flops[::-1], parity, banks[::-1]), None
            master = self.master_of(instance)
            inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
            if "SI" in master["pins"]:
                flops.append(instance)
                parity ^= pin == "QN"
                net = self.connections.get((instance, "SI"))
            elif master["name"] == PARTITION and pin == f"scan_out[{k}]":
                banks.append(instance)
                net = self.connections.get((instance, f"scan_in[{k}]"))
            elif (self.level == "rcu" and re.match(r"^AND2x", master["name"]) and len(inputs) == 2
                  and [self.source_port(self.connections.get((instance, p))) for p in inputs].count("scan_en") == 1):
                # the gate that holds u_bank0's chain inputs low outside shift
                net = [self.connections.get((instance, p)) for p in inputs
                       if self.source_port(self.connections.get((instance, p))) != "scan_en"][0]
            elif len(inputs) == 1 and master["class"].split()[:1] == ["CORE"]:
                parity ^= bool(re.match(r"^(INV|CKINV)", master["name"]))
                net = self.connections.get((instance, inputs[0]))
            elif master["class"].split()[1:2] in (["TIELOW"], ["TIEHIGH"]):
                return None, f"chain {k}: tied to a constant by {instance} ({master['name']}), not stitched"
            else:
                return None, f"chain {k}: {instance} ({master['name']}) pin {pin} is on the chain"
        return None, f"chain {k}: scan_out[{k}] is open or loops"

    def chains(self, table):
        expected = LEVELS[self.level]
        count = len([p for p in self.design["pins"] if p.startswith("scan_in[")])
        if count != expected["chains"] or len([p for p in self.design["pins"] if p.startswith("scan_out[")]) != count:
            self.miss(f"{count} scan_in ports, expected {expected['chains']} chains")
        on_chain, rows = set(), []
        for k in range(expected["chains"]):
            found, problem = self.trace(k)
            if problem:
                self.miss(problem)
                continue
            flops, parity, banks = found
            clocks = {self.clock_of(f, "CLK") for f in flops} | {self.clock_of(b, "clk") for b in banks}
            if clocks != {expected["clocks"][k]}:
                self.miss(f"chain {k} is clocked by {', '.join(sorted(clocks)) or 'nothing'}, "
                          f"not {expected['clocks'][k]} alone")
            partitions = [m for m in self.macros if self.design["components"][m]["master"] == PARTITION]
            if k < 8 and self.level == "rcu" and banks != partitions:
                self.miss(f"chain {k} runs through {', '.join(banks) or 'no bank'}, not {', '.join(partitions)}")
            on_chain |= set(flops)
            rows.append((k, len(flops), int(parity)))
            inverting = ("inverting" if parity else "not inverting") + (" outside the banks" if banks else "")
            print(f"chain {k}: {len(flops)} flops{' and ' + str(len(banks)) + ' banks' if banks else ''}, "
                  f"{inverting}, clock {', '.join(sorted(clocks))}")
        scan = {n for n in self.boxes if "SI" in self.master_of(n)["pins"]}
        plain = [n for n in self.boxes if {"CLK", "D"} <= set(self.master_of(n)["pins"])
                 and "SI" not in self.master_of(n)["pins"] and self.kind(n) == "logic"]
        if scan - on_chain:
            self.miss(f"{len(scan - on_chain)} scan flops are on no chain ({sorted(scan - on_chain)[0]})")
        if plain:
            self.miss(f"{len(plain)} flip-flops have no scan input ({plain[0]})")
        if table and len(rows) == expected["chains"]:
            with open(table, "w") as out:
                for row in rows:
                    out.write("%d %d %d\n" % row)

    # routing layers
    def routing(self):
        if not self.layers:
            self.miss("no routing layers in the LEFs")
            return
        index = {name: i for i, name in enumerate(self.layers)}
        top = index[LEVELS[self.level]["top_layer"]]
        for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            if self.settings.get(name) not in index:
                self.miss(f"setting {name} ({self.settings.get(name) or 'unset'}) is not a routing layer")
                return
        if index[self.settings["MAX_ROUTING_LAYER"]] > top or \
                index[self.settings["MIN_ROUTING_LAYER"]] > index[self.settings["MAX_ROUTING_LAYER"]]:
            self.miss(f"routing {self.settings['MIN_ROUTING_LAYER']} to {self.settings['MAX_ROUTING_LAYER']}, "
                      f"allowed up to {self.layers[top]}")
        for name, pin in self.signal_pins().items():
            if any(index.get(s[0], 99) > top for s in pin["shapes"]):
                self.miss(f"pin {name} is above {self.layers[top]}")
        supply = sorted(self.design["supply_layers"] & set(index), key=index.get)
        if self.level == "rcu_bank" and any(index[layer] > top for layer in supply):
            self.miss(f"the bank's supply uses {', '.join(supply)}, above {self.layers[top]}")
        if self.level == "rcu" and not {"M8", "M9"} <= set(supply):
            self.miss(f"the top's supply uses {', '.join(supply) or 'no layer'}, not M8 and M9")
        print(f"routing: {self.settings['MIN_ROUTING_LAYER']} to {self.settings['MAX_ROUTING_LAYER']}, "
              f"supply on {', '.join(supply) or 'nothing'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", help="write 'chain flops inverted' lines here; at the top, its own flops "
                        "and the inversion outside the banks")
    parser.add_argument("--no-utilization-limit", action="store_true",
                        help="report the bank's utilization without judging it, for a layout past placement")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        platform = settings.get("PLATFORM_DIR", "")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) if platform else []
        if not lefs:
            raise Unreadable(f"no LEFs under {platform or 'an unset PLATFORM_DIR'} (is FLOW_HOME set?)")
        lefs += settings.get("ADDITIONAL_LEFS", "").split()
        masters, sites, layers = read_lefs(lefs)
        design = read_def(arguments.def_file)
        check = Check(arguments.level, design, settings, masters, sites, layers)
        check.keepouts()
        if arguments.level == "rcu_bank":
            check.utilization(judged=not arguments.no_utilization_limit)
            check.bank_pins()
            check.bank_macros()
        else:
            check.top_pins()
            check.top_macros()
        check.chains(arguments.chains)
        check.routing()
    except (Unreadable, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: cannot check {arguments.def_file}: {error}")
        return 1

    for miss in check.misses:
        print(f"MISS: {miss}")
    if check.misses:
        print(f"FAIL: {arguments.level} floorplan, {len(check.misses)} misses")
        return 1
    print(f"PASS: {arguments.level} floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
