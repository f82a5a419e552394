#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

from check_floorplan import PARTITION, Unreadable, read_def, read_lefs, section, statements

SUFFIX = "_ASAP7_75t_R"
EPSILON = 1e-6

SETTINGS = ["PLATFORM_DIR", "ADDITIONAL_LEFS", "RCU_SPARE_CELLS", "RCU_SPARE_TIE", "RCU_SPARE_COLUMNS",
            "RCU_SPARE_ROWS", "RCU_SPARE_MAX_GAP", "RCU_SPARE_NORTH_Y", "RCU_SPARE_SOUTH_Y", "RCU_SPARE_SRAM_WEST",
            "RCU_SPARE_MAX_DISTANCE"]

UNITS = [("register block", "u_regs"), ("ingress", "u_ingress"), ("drain unit", "u_drain")]

BANK_UNITS = [(f"lane {k} stage 1", f"u_pipe.lanes[{k}].u_add.s1_") for k in range(8)] + [
    ("tag unit", "u_tags."), ("drain logic", "u_pipe.out_")]
REGISTERS = ("SDF", "DFF")
ROW_TOLERANCE = 2.0
SRAM_TOLERANCE = 3.0

CELL = re.compile(r"^spare_g(\d{2,})_c(\d{2,})$")
TIE = re.compile(r"^spare_g(\d{2,})_tie$")
GROUP = re.compile(r"^spare_g(\d{2,})$")


# settings, as make sees them
def read_settings(config):
    if not os.path.isfile(config):
        raise Unreadable(f"no config {config}")
    probe = "\n".join([
        "PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)",
        "$(foreach name,%s,$(info setting $(name)=$(strip $($(name)))))" % " ".join(SETTINGS),
        "spare_settings: ; @:",
    ]) + "\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", config, "-f", "-", "spare_settings"],
                            input=probe, capture_output=True, text=True)
    if result.returncode:
        raise Unreadable(f"make could not read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        if line.startswith("setting "):
            name, _, value = line[8:].partition("=")
            settings[name] = value
    return settings


def read_plan(settings, level):
    def value(name):
        text = settings.get(name, "")
        if not text:
            raise Unreadable(f"setting {name} is not set")
        return text

    def number(name, kind):
        try:
            result = kind(value(name))
        except ValueError:
            raise Unreadable(f"setting {name} ({settings[name]}) is not a positive number")
        if result <= 0:
            raise Unreadable(f"setting {name} ({settings[name]}) is not a positive number")
        return result

    def numbers(name):
        try:
            return [float(v) for v in value(name).split()]
        except ValueError:
            raise Unreadable(f"setting {name} ({settings[name]}) holds a word that is no number")

    tie = value("RCU_SPARE_TIE").split()
    if len(tie) != 1:
        raise Unreadable(f"setting RCU_SPARE_TIE names {len(tie)} cells, not one")
    plan = {"cells": [c + SUFFIX for c in value("RCU_SPARE_CELLS").split()], "tie": tie[0] + SUFFIX}

    if level == "rcu":
        shares = numbers("RCU_SPARE_ROWS")
        if len(shares) != 2 or not all(0 < s < 1 for s in shares):
            raise Unreadable(f"setting RCU_SPARE_ROWS ({settings['RCU_SPARE_ROWS']}) is not two shares between 0 and 1")
        plan.update(columns=number("RCU_SPARE_COLUMNS", int), shares=shares, rows=len(shares),
                    max_gap=number("RCU_SPARE_MAX_GAP", float))
        return plan

    west = numbers("RCU_SPARE_SRAM_WEST")
    if not all(w > 0 for w in west):
        raise Unreadable(f"setting RCU_SPARE_SRAM_WEST ({settings['RCU_SPARE_SRAM_WEST']}) is not a list of "
                         f"positive distances")
    columns = number("RCU_SPARE_COLUMNS", int)
    if columns % len(west):
        raise Unreadable(f"setting RCU_SPARE_SRAM_WEST ({settings['RCU_SPARE_SRAM_WEST']}) does not share the "
                         f"{columns} north groups evenly among the SRAMs")
    plan.update(columns=columns, rows=2, west=west, srams=columns // len(west),
                north=number("RCU_SPARE_NORTH_Y", float), south=number("RCU_SPARE_SOUTH_Y", float),
                max_gap=number("RCU_SPARE_MAX_GAP", float), max_distance=number("RCU_SPARE_MAX_DISTANCE", float))
    return plan


# placement status and declared counts, which read_def leaves out
def read_layout(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    design = read_def(path)
    for name in ("COMPONENTS", "NETS"):
        declared = re.search(r"^\s*%s\s+(\d+)\s*;" % name, text, re.M)
        if not declared or not re.search(r"^\s*END\s+%s\b" % name, text, re.M):
            raise Unreadable(f"{path} has no {name} section")
        found = len(design[name.lower()])
        if int(declared.group(1)) != found:
            raise Unreadable(f"{path} declares {declared.group(1)} {name} but {found} could be read")
    design["status"] = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0].startswith("spare_"):
            status = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b", " ".join(words))
            design["status"][words[0]] = status.group(1) if status else "UNPLACED"
    return design


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def bounds(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def inside(point, box):
    return box[0] - EPSILON <= point[0] <= box[2] + EPSILON and box[1] - EPSILON <= point[1] <= box[3] + EPSILON


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def counted(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


class Spares:
    region_name, boundary = "spine", "end"

    def __init__(self, design, plan, masters, sites, used):
        self.design, self.plan, self.masters, self.used_names = design, plan, masters, used
        self.misses = []
        self.components = design["components"]

        self.boxes = {}
        for name, component in self.components.items():
            master = masters.get(component["master"])
            if master is None or master["size"] is None:
                raise Unreadable(f"no LEF size for {component['master']} ({name})")
            if component["at"] is None:
                continue
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["at"]
            self.boxes[name] = (x, y, x + width, y + height)

        self.rows, spans = [], []
        for row in design["rows"]:
            if row["site"] not in sites:
                raise Unreadable(f"row {row['name']} uses site {row['site']}, which no LEF defines")
            width, height = sites[row["site"]]
            step = row["step"][0] or width
            for k in range(row["up"]):
                y = row["y"] + k * (row["step"][1] or height)
                self.rows.append((y, row["x"], row["x"] + (row["across"] - 1) * step + width))
                spans.append((row["x"], y, row["x"] + (row["across"] - 1) * step + width, y + height))
        if not self.rows:
            raise Unreadable("the DEF has no rows")
        self.core = bounds(spans)

        self.connections = {}
        for net, pins in design["nets"].items():
            for pin in pins:
                self.connections[pin] = net

        self.count = plan["rows"] * plan["columns"]
        self.frame()

    def frame(self):
        die = self.design["die"]
        banks = [b for b in self.boxes if self.components[b]["master"] == PARTITION]
        middle = (die[1] + die[3]) / 2
        south = [self.boxes[b][3] for b in banks if centre(self.boxes[b])[1] < middle]
        north = [self.boxes[b][1] for b in banks if centre(self.boxes[b])[1] > middle]
        if len(banks) != 4 or not south or not north:
            raise Unreadable(f"cannot find the spine: {len(banks)} placed {PARTITION} instances")
        self.region = (die[0], max(south), die[2], min(north))
        if self.region[3] <= self.region[1]:
            raise Unreadable("the north banks do not lie above the south banks")
        height = self.region[3] - self.region[1]
        self.heights = [self.region[1] + share * height for share in self.plan["shares"]]

    def run(self):
        self.members()
        self.placement()
        self.wiring()
        self.spacing()
        self.places()

    def miss(self, text):
        self.misses.append(text)

    def pins(self, name, direction):
        master = self.masters[self.components[name]["master"]]
        return sorted(p for p, d in master["pins"].items() if d["direction"] == direction and d["use"] == "SIGNAL")

    # names and masters
    def members(self):
        self.groups = {n: {"cells": {}, "tie": None} for n in range(self.count)}
        found = set()
        for name in sorted(n for n in self.components if n.startswith("spare_")):
            cell, tie = CELL.match(name), TIE.match(name)
            group = int((cell or tie).group(1)) if cell or tie else None
            if group is not None:
                found.add(group)
            if group not in self.groups or (cell and int(cell.group(2)) >= len(self.plan["cells"])):
                self.miss(f"{name} is no part of the plan's {self.count} groups")
            elif cell:
                self.groups[group]["cells"][int(cell.group(2))] = name
            else:
                self.groups[group]["tie"] = name

        missing = [n for n, group in self.groups.items() if not group["cells"] and group["tie"] is None]
        if missing:
            self.miss(f"{len(missing)} of {self.count} groups are missing ({', '.join('%02d' % n for n in missing)})")
        for n, group in self.groups.items():
            if n in missing:
                continue
            for k, master in enumerate(self.plan["cells"]):
                name = "spare_g%02d_c%02d" % (n, k)
                if k not in group["cells"]:
                    self.miss(f"group {n:02d} has no {name} ({master})")
                elif self.components[name]["master"] != master:
                    self.miss(f"{name} is {self.components[name]['master']}, not {master}")
            if group["tie"] is None:
                self.miss(f"group {n:02d} has no tie spare_g{n:02d}_tie ({self.plan['tie']})")
            elif self.components[group["tie"]]["master"] != self.plan["tie"]:
                self.miss(f"{group['tie']} is {self.components[group['tie']]['master']}, not {self.plan['tie']}")

        cells = [c for g in self.groups.values() for c in g["cells"].values()]
        ties = [g["tie"] for g in self.groups.values() if g["tie"]]
        area = sum(self.masters[self.components[n]["master"]]["size"][0] *
                   self.masters[self.components[n]["master"]]["size"][1] for n in cells + ties)
        kinds = {"logic": 0, "physical": 0, "macro": 0}
        for name, component in self.components.items():
            if not name.startswith("spare_"):
                kinds[self.kind(component["master"])] += 1
        print(f"groups: {len(found)} ({self.plan['rows']} rows of {self.plan['columns']} planned)")
        print(f"cells: {len(cells)} spare cells and {len(ties)} ties")
        print(f"area: {area:.2f} um2")
        print(f"other cells: {kinds['logic']} logic, {kinds['physical']} physical, {kinds['macro']} macros")

    def kind(self, master):
        words = self.masters[master]["class"].split()
        if words[:1] in (["BLOCK"], ["PAD"], ["RING"]):
            return "macro"
        if words[:1] == ["ENDCAP"] or words[1:2] in (["SPACER"], ["WELLTAP"], ["ANTENNACELL"]):
            return "physical"
        return "logic"

    def group_names(self, n):
        group = self.groups[n]
        return [group["cells"][k] for k in sorted(group["cells"])] + ([group["tie"]] if group["tie"] else [])

    def group_box(self, n):
        boxes = [self.boxes[name] for name in self.group_names(n) if name in self.boxes]
        return bounds(boxes) if boxes else None

    # fixed, inside, one abutting run
    def placement(self):
        for n in self.groups:
            names = self.group_names(n)
            outside = []
            for name in names:
                status = self.design["status"].get(name, "UNPLACED")
                if status != "FIXED":
                    self.miss(f"{name} is {status}, not FIXED")
                if name in self.boxes:
                    box, region = self.boxes[name], self.region
                    if (box[0] < region[0] - EPSILON or box[1] < region[1] - EPSILON or
                            box[2] > region[2] + EPSILON or box[3] > region[3] + EPSILON):
                        outside.append(name)
            if outside:
                self.miss(f"group {n:02d} has {len(outside)} cells outside the {self.region_name} ({outside[0]})")
            placed = sorted((self.boxes[name], name) for name in names if name in self.boxes)
            if len(placed) < 2:
                continue
            if any(abs(box[1] - placed[0][0][1]) > EPSILON for box, _ in placed):
                self.miss(f"group {n:02d} is spread over more than one row")
                continue
            gaps = [name for (box, name), (before, _) in zip(placed[1:], placed) if abs(box[0] - before[2]) > EPSILON]
            if gaps:
                self.miss(f"group {n:02d} does not abut at {gaps[0]}")
            span = (placed[0][0][0], placed[-1][0][2])
            if not any(abs(y - placed[0][0][1]) <= EPSILON and x0 - EPSILON <= span[0] and span[1] <= x1 + EPSILON
                       for y, x0, x1 in self.rows):
                self.miss(f"group {n:02d} lies on no row of the DEF")

    # tie nets and outputs
    def wiring(self):
        used = set()
        for name in self.used_names:
            group = GROUP.match(name)
            if group and int(group.group(1)) in self.groups:
                used |= set(self.groups[int(group.group(1))]["cells"].values())
            elif CELL.match(name) and name in self.components:
                used.add(name)
            else:
                self.miss(f"--used {name} names no spare cell or group of this layout")

        for n, group in self.groups.items():
            if not group["cells"] and group["tie"] is None:
                continue
            net = "spare_g%02d_lo" % n
            wanted = set()
            for name in group["cells"].values():
                inputs, outputs = self.pins(name, "INPUT"), self.pins(name, "OUTPUT")
                if name in used:
                    self.used(name, net, inputs, outputs)
                    continue
                wanted |= {(name, pin) for pin in inputs}
                for pin in inputs:
                    if self.connections.get((name, pin)) != net:
                        self.miss(f"{name} pin {pin} is on {self.connections.get((name, pin)) or 'no net'}, not {net}")
                for pin in outputs:
                    if (name, pin) in self.connections:
                        self.miss(f"{name} output {pin} drives net {self.connections[(name, pin)]}")
            if group["tie"]:
                for pin in self.pins(group["tie"], "OUTPUT"):
                    wanted.add((group["tie"], pin))
                    if self.connections.get((group["tie"], pin)) != net:
                        self.miss(f"{group['tie']} pin {pin} is on "
                                  f"{self.connections.get((group['tie'], pin)) or 'no net'}, not {net}")
            if net not in self.design["nets"]:
                self.miss(f"tie net {net} is missing")
                continue
            extra = sorted(set(self.design["nets"][net]) - wanted)
            if extra:
                pins = ", ".join("/".join(pin) for pin in extra[:3])
                more = f" and {len(extra) - 3} more" if len(extra) > 3 else ""
                self.miss(f"tie net {net} also holds {pins}{more}")

    def used(self, name, net, inputs, outputs):
        for pin in inputs:
            if self.connections.get((name, pin)) == net:
                self.miss(f"used spare {name} still has pin {pin} on {net}")
        driven = [self.connections[(name, pin)] for pin in outputs if (name, pin) in self.connections]
        driven = [d for d in driven if len(self.design["nets"][d]) > 1]
        if not driven:
            self.miss(f"used spare {name} drives no net")
        inputs = ", ".join(f"{pin} on {self.connections.get((name, pin)) or 'no net'}" for pin in inputs)
        print(f"used: {name} ({self.components[name]['master']}) drives {', '.join(driven) or 'nothing'}, {inputs}")

    # A group is held to the row whose planned height lies nearest, not to one site row, because
    # the floorplan hook moves a group up or down where an SRAM or its halo covers the planned row.
    def spacing(self):
        for row, height in enumerate(self.heights):
            centres = []
            for n in range(row * self.plan["columns"], (row + 1) * self.plan["columns"]):
                box = self.group_box(n)
                if box is None:
                    continue
                x, y = centre(box)
                nearest = min(range(len(self.heights)), key=lambda r: abs(self.heights[r] - y))
                if nearest != row:
                    self.miss(f"group {n:02d} lies nearer row {nearest} ({self.heights[nearest]:.2f} um) "
                              f"than its own row {row} ({height:.2f} um)")
                centres.append((x, n))
            self.gaps(f"row {row}", height, centres)

    # neighbours and ends of one row
    def gaps(self, label, height, centres):
        gap = self.plan["max_gap"]
        if not centres:
            self.miss(f"{label} has no placed group")
            return
        centres = sorted(centres)
        steps = [(b[0] - a[0], a[1], b[1]) for a, b in zip(centres, centres[1:])]
        west, east = centres[0][0] - self.region[0], self.region[2] - centres[-1][0]
        largest = max([s[0] for s in steps] + [west, east])
        print(f"{label} at {height:.2f} um: {len(centres)} groups, ends {west:.2f} and {east:.2f} um, "
              f"largest gap {largest:.2f} um")
        for distance, first, second in steps:
            if distance > gap + EPSILON:
                self.miss(f"{label}: groups {first:02d} and {second:02d} are {distance:.2f} um apart, over {gap:g}")
        for distance, n, end in ((west, centres[0][1], "west"), (east, centres[-1][1], "east")):
            if distance > gap + EPSILON:
                self.miss(f"{label}: group {n:02d} is {distance:.2f} um from the {self.region_name}'s {end} "
                          f"{self.boundary}, over {gap:g}")

    # a group in each unit
    def places(self):
        centres = {n: centre(self.group_box(n)) for n in self.groups if self.group_box(n)}
        for title, unit in UNITS:
            pattern = re.compile(r"^\\?%s\\?[./]" % unit)
            boxes = [box for name, box in self.boxes.items() if pattern.match(name)]
            if not boxes:
                self.miss(f"no {unit}.* instance is placed, so the {title} has no box")
                continue
            area = bounds(boxes)
            within = [n for n, point in sorted(centres.items()) if inside(point, area)]
            extent = f"x {area[0]:.2f} to {area[2]:.2f}, y {area[1]:.2f} to {area[3]:.2f} um"
            if within:
                print(f"{title} ({unit}.*, {extent}): groups {', '.join('%02d' % n for n in within)}")
            else:
                self.miss(f"no group centre lies in the {title} ({unit}.*, {extent})")


class Bank(Spares):
    region_name, boundary = "core", "edge"
    labels = ["north row", "south row"]

    def frame(self):
        self.region = self.core
        self.heights = [self.plan["north"], self.plan["south"]]
        blocks = [name for name, component in self.components.items()
                  if self.masters[component["master"]]["class"].split()[:1] == ["BLOCK"]]
        unplaced = [name for name in blocks if name not in self.boxes]
        if unplaced or len(blocks) != self.plan["srams"]:
            raise Unreadable(f"cannot find the SRAMs: {len(blocks) - len(unplaced)} placed CLASS BLOCK instances "
                             f"of {len(blocks)}, where the plan needs {self.plan['srams']}")
        self.srams = sorted((self.boxes[name], name) for name in blocks)

    def run(self):
        self.members()
        self.placement()
        self.wiring()
        self.row_heights()
        self.north()
        self.south()
        self.distances()

    def centres(self, row):
        columns = self.plan["columns"]
        found = []
        for n in range(row * columns, (row + 1) * columns):
            box = self.group_box(n)
            if box is not None:
                found.append((n, centre(box)))
        return found

    # each group on its own row
    def row_heights(self):
        for row, other in ((0, 1), (1, 0)):
            own_height, other_height = self.heights[row], self.heights[other]
            for n, (_, y) in self.centres(row):
                if abs(y - own_height) >= abs(y - other_height):
                    self.miss(f"group {n:02d} lies nearer the {self.labels[other]} ({other_height:.2f} um) "
                              f"than its own {self.labels[row]} ({own_height:.2f} um)")
                elif abs(y - own_height) > ROW_TOLERANCE + EPSILON:
                    self.miss(f"group {n:02d} centre is at y {y:.2f} um, {abs(y - own_height):.2f} um from the "
                              f"{self.labels[row]} at {own_height:.2f} um, over {ROW_TOLERANCE:g}")

    # beside each SRAM's pin column
    def north(self):
        distances = self.plan["west"]
        placed = dict(self.centres(0))
        for k, (box, name) in enumerate(self.srams):
            if k:
                limit, limit_name = self.srams[k - 1][0][2], f"SRAM {k - 1}'s east edge"
            else:
                limit, limit_name = self.core[0], "the core's west edge"
            found = []
            for j, distance in enumerate(distances):
                n = k * len(distances) + j
                planned = box[0] - distance
                if n not in placed:
                    found.append(f"group {n:02d} not placed")
                    continue
                x = placed[n][0]
                found.append(f"group {n:02d} at x {x:.2f} um (planned {planned:.2f})")
                if x >= box[0] - EPSILON:
                    self.miss(f"group {n:02d} centre x {x:.2f} um is not west of SRAM {k}'s west edge "
                              f"({box[0]:.2f} um)")
                if x <= limit + EPSILON:
                    self.miss(f"group {n:02d} centre x {x:.2f} um is not east of {limit_name} ({limit:.2f} um)")
                if abs(x - planned) > SRAM_TOLERANCE + EPSILON:
                    self.miss(f"group {n:02d} centre x {x:.2f} um is {abs(x - planned):.2f} um from its planned "
                              f"{planned:.2f} um, over {SRAM_TOLERANCE:g}")
            print(f"SRAM {k} {name}, x {box[0]:.2f} to {box[2]:.2f} um: {', '.join(found)}")

    # evenly along the core
    def south(self):
        self.gaps(self.labels[1], self.heights[1], [(point[0], n) for n, point in self.centres(1)])

    # registers to the nearest group
    def distances(self):
        groups = [(n, point) for row in (0, 1) for n, point in self.centres(row)]
        if not groups:
            self.miss("no group is placed, so no register distance can be measured")
            return
        limit = self.plan["max_distance"]
        for title, prefix in BANK_UNITS:
            placed, unplaced = [], []
            for name, component in self.components.items():
                if component["master"].startswith(REGISTERS) and plain(name).startswith(prefix):
                    (placed if name in self.boxes else unplaced).append(name)
            if unplaced:
                self.miss(f"{title} has {counted(len(unplaced), 'unplaced register')} ({unplaced[0]})")
            if not placed:
                self.miss(f"{title} has no placed register")
                continue

            nearest = []
            for name in placed:
                x, y = centre(self.boxes[name])
                distance, n = min((abs(x - gx) + abs(y - gy), n) for n, (gx, gy) in groups)
                nearest.append((distance, n, name))
            largest = max(nearest, key=lambda entry: entry[0])
            mean = sum(entry[0] for entry in nearest) / len(nearest)
            print(f"distance: {title}, {counted(len(placed), 'register')}, largest {largest[0]:.2f} um "
                  f"(group {largest[1]:02d}), mean {mean:.2f} um")
            far = [entry for entry in nearest if entry[0] > limit + EPSILON]
            if far:
                self.miss(f"{title}: {len(far)} of {counted(len(placed), 'register')} lie over {limit:g} um from "
                          f"every group; {largest[2]} is {largest[0]:.2f} um from group {largest[1]:02d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--level", choices=["rcu", "rcu_bank"], default="rcu")
    parser.add_argument("--used", action="append", default=[], metavar="CELL",
                        help="a spare cell (spare_g03_c04) or group (spare_g03) that a metal change put to use")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        plan = read_plan(settings, arguments.level)
        platform = settings.get("PLATFORM_DIR", "")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) if platform else []
        if not lefs:
            raise Unreadable(f"no LEFs under {platform or 'an unset PLATFORM_DIR'} (is FLOW_HOME set?)")
        lefs += settings.get("ADDITIONAL_LEFS", "").split()
        masters, sites, _ = read_lefs(lefs)
        for master in plan["cells"] + [plan["tie"]]:
            if master not in masters:
                raise Unreadable(f"no LEF defines the spare master {master}")
        design = read_layout(arguments.def_file)
        checker = Spares if arguments.level == "rcu" else Bank
        check = checker(design, plan, masters, sites, arguments.used)
        check.run()
    except (Unreadable, ValueError, KeyError, IndexError) as error:
        print(f"cannot check {arguments.def_file}: {error}")
        print(f"FAIL: {arguments.level} spares")
        return 1

    for miss in check.misses:
        print(f"MISS: {miss}")
    if check.misses:
        print(f"{len(check.misses)} misses")
        print(f"FAIL: {arguments.level} spares")
        return 1
    print(f"PASS: {arguments.level} spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
