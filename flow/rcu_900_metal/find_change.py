#!/usr/bin/env python3
import argparse
import glob
import gzip
import random
import re
import sys

SEQUENTIAL = ("ff", "latch", "statetable")


class Unreadable(Exception):
    pass


# cell functions and pin directions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                depth += character == "{"
                depth -= character == "}"
                position += 1
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\n\s*(%s)\s*\(" % "|".join(SEQUENTIAL), body):
                cell["sequential"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(pin_name)
                elif direction and direction.group(1) == "output":
                    cell["outputs"][pin_name] = function.group(1) if function else None
            cells[name] = cell
    return cells


# a Liberty function as a Python function of a dict of bit vectors
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return "(~%s)" % factor()
        if token == "(":
            inner = expression()
            if take() != ")":
                raise Unreadable("unbalanced function %r" % text)
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "ALL"
        elif token in inputs:
            result = "v[%r]" % token
        else:
            raise Unreadable("unknown name %r in function %r" % (token, text))
        while peek() == "'":
            take()
            result = "(~%s)" % result
        return result

    def term():
        result = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, factor())
        return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, term())
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, xor_term())
        return result

    source = expression()
    if position != len(tokens):
        raise Unreadable("trailing tokens in function %r" % text)
    return eval("lambda v, ALL: (%s) & ALL" % source)


# a flat structural netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise Unreadable("no module in %s" % path)
    body = module.group(3)
    ports = {}
    for kind, rng, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[name] = kind
    assigns = []
    for left, right in re.findall(r"\bassign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);", body):
        assigns.append((normal(left), normal(right)))
    instances = {}
    pattern = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((\s*\..*?)\)\s*(?=;)", re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = net.strip()
            if net:
                pins[pin] = normal(net)
        instances[normal(name)] = (master, pins)
    return ports, assigns, instances


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


class Design:
    def __init__(self, path, library):
        self.ports, assigns, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns:
            self.driver[left] = ("=", right)
            self.loads.setdefault(right, []).append(("=", left))

    def sequential(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master)
        return cell is None or cell["sequential"] or not cell["compiled"]

    def registers(self):
        return sorted(name for name, (master, pins) in self.instances.items()
                      if master in self.library and self.library[master]["sequential"] and "D" in pins)

    # value of a net as a leaf variable or by its driver's function
    def value(self, net, leaves, values, ALL, override=None):
        if override and net in override:
            return override[net]
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return ALL
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or source[0] != "=" and self.sequential(source[0]):
                values[current] = leaves(current, source)
                stack.pop()
                continue
            if source[0] == "=":
                inputs = {"A": source[1]}
                function = lambda v, ALL: v["A"]
            else:
                master, pins = self.instances[source[0]]
                cell = self.library[master]
                inputs = {pin: pins.get(pin, "1'b0") for pin in cell["inputs"]}
                function = cell["compiled"][source[1]]
            missing = [n for n in inputs.values() if n not in values and n not in ("1'b0", "1'b1", "1'h0", "1'h1")
                       and not (override and n in override)]
            if missing:
                stack.extend(missing)
                continue
            bits = {}
            for pin, n in inputs.items():
                if override and n in override:
                    bits[pin] = override[n]
                elif n in ("1'b0", "1'h0"):
                    bits[pin] = 0
                elif n in ("1'b1", "1'h1"):
                    bits[pin] = ALL
                else:
                    bits[pin] = values[n]
            values[current] = function(bits, ALL)
            stack.pop()
        return values[net]

    # the combinational cells and nets in a register's fan-in, and its leaves
    def cone(self, net):
        cells, nets, leaves = [], [], []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            source = self.driver.get(current)
            if source is None or source[0] != "=" and self.sequential(source[0]):
                leaves.append(current)
                continue
            if source[0] == "=":
                stack.append(source[1])
                continue
            cells.append(source[0])
            master, pins = self.instances[source[0]]
            stack.extend(pins.get(pin) for pin in self.library[master]["inputs"] if pins.get(pin))
        return cells, nets, leaves


# leaf variables named alike in both netlists: registers by name, macros by pin, ports by name
def leaf_key(design, net, source):
    if source is None:
        return ("port", net)
    name, pin = source
    master = design.instances[name][0]
    cell = design.library.get(master)
    if cell is None or not cell["sequential"]:
        return ("macro", name, pin)
    function = cell["outputs"].get(pin) or ""
    inverted = function.strip().startswith("!") or "N" in pin
    return ("register", name, inverted)


def make_leaves(design, table, width):
    def leaves(net, source):
        key = leaf_key(design, net, source)
        base = key[:2]
        if base not in table:
            table[base] = random.getrandbits(width)
        value = table[base]
        if key[0] == "register" and key[2]:
            value = ~value & ((1 << width) - 1)
        return value
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the signed-off layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", nargs="+", required=True, help="masters of a spare group")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    random.seed(1)

    paths = []
    for pattern in arguments.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    if not paths:
        raise Unreadable("no Liberty file")
    library = read_liberty(paths)
    for name, cell in library.items():
        cell["compiled"] = {pin: compile_function(function, cell["inputs"])
                            for pin, function in cell["outputs"].items() if function and not cell["sequential"]}

    routed = Design(arguments.routed, library)
    patched = Design(arguments.patched, library)

    # registers whose next state differs, by 16,384 random states and inputs
    width = 16384
    ALL = (1 << width) - 1
    table = {}
    routed_values, patched_values = {}, {}
    routed_leaves = make_leaves(routed, table, width)
    patched_leaves = make_leaves(patched, table, width)
    common = sorted(set(routed.registers()) & set(patched.registers()))
    if len(common) < len(patched.registers()):
        missing = sorted(set(patched.registers()) - set(routed.registers()))
        raise Unreadable("registers of the patched netlist missing from the layout: %s" % " ".join(missing[:5]))
    changed = []
    for register in common:
        old = routed.value(routed.instances[register][1]["D"], routed_leaves, routed_values, ALL)
        new = patched.value(patched.instances[register][1]["D"], patched_leaves, patched_values, ALL)
        if old != new:
            changed.append(register)
    print("registers compared: %d, changed: %d" % (len(common), len(changed)))
    for register in changed:
        print("changed: %s" % register)
    if not changed:
        raise Unreadable("no register changes")

    # spare gates of one or two inputs
    gates = []
    for master in arguments.spares:
        cell = library.get(master)
        if cell is None:
            raise Unreadable("no Liberty cell %s" % master)
        if len(cell["inputs"]) in (1, 2) and len(cell["outputs"]) == 1 and not cell["sequential"]:
            if master not in [gate[0] for gate in gates]:
                output = next(iter(cell["outputs"]))
                gates.append((master, cell["inputs"], output, cell["compiled"][output]))

    plans = []
    for register in changed:
        d_routed = routed.instances[register][1]["D"]
        d_patched = patched.instances[register][1]["D"]
        cells, nets, leaves = routed.cone(d_routed)
        patched_cells, patched_nets, patched_leaf_nets = patched.cone(d_patched)
        keys = sorted({leaf_key(routed, n, routed.driver.get(n))[:2] for n in leaves} |
                      {leaf_key(patched, n, patched.driver.get(n))[:2] for n in patched_leaf_nets})
        if len(keys) > 20:
            raise Unreadable("%s: %d cone inputs, too many to enumerate" % (register, len(keys)))
        count = 1 << len(keys)
        every = (1 << count) - 1
        exhaustive = {}
        for index, key in enumerate(keys):
            exhaustive[key] = sum(1 << row for row in range(count) if row >> index & 1)
        leaf_routed = make_leaves(routed, exhaustive, count)
        leaf_patched = make_leaves(patched, exhaustive, count)
        target = patched.value(d_patched, leaf_patched, {}, every)
        base = {}
        routed.value(d_routed, leaf_routed, base, every)
        print("%s: %d cells in the cone, %d inputs" % (register, len(cells), len(keys)))

        # loads that reach no other register, port or block
        def private(instance):
            stack, seen = [instance], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                master, pins = routed.instances[current]
                cell = library[master]
                for pin, net in pins.items():
                    if pin not in cell["outputs"]:
                        continue
                    if net in routed.ports:
                        return False
                    for load, load_pin in routed.loads.get(net, []):
                        if load == register and load_pin == "D":
                            continue
                        if load == "=" or routed.sequential(load):
                            return False
                        stack.append(load)
                if len(seen) > 200:
                    return False
            return True

        found = []
        for instance in cells:
            if not private(instance):
                continue
            master, pins = routed.instances[instance]
            for pin in library[master]["inputs"]:
                net = pins.get(pin)
                if net is None:
                    continue
                for gate, inputs, output, function in gates:
                    others = [None] if len(inputs) == 1 else nets
                    for other in others:
                        if other == net:
                            continue
                        bits = {inputs[0]: base[net]}
                        if other is not None:
                            bits[inputs[1]] = base[other]
                        new_net = "eco_net"
                        values = dict(base)
                        for n in list(values):
                            if n not in leaves:
                                del values[n]
                        rewired = dict(pins)
                        rewired[pin] = new_net
                        routed.instances[instance] = (master, rewired)
                        try:
                            result = routed.value(d_routed, leaf_routed, values, every,
                                                  override={new_net: function(bits, every)})
                        finally:
                            routed.instances[instance] = (master, pins)
                        if result == target:
                            found.append((instance, pin, gate, inputs, output, net, other))
        print("%s: %d one-gate changes found" % (register, len(found)))
        if not found:
            raise Unreadable("%s: no one-gate change" % register)
        # a gate on a register's own output first, then in the order found
        found.sort(key=lambda change: change[6] not in leaves)
        for change in found[:8]:
            print("  %s/%s from %s through %s with %s" % (change[0], change[1], change[5], change[2], change[6]))
        plans.append((register, found[0]))

    with open(arguments.out, "w") as out:
        for register, (instance, pin, gate, inputs, output, net, other) in plans:
            connections = " ".join("%s=%s" % pair for pair in zip(inputs, [net, other]) if pair[1] is not None)
            out.write("change %s load %s %s gate %s output %s %s\n" % (register, instance, pin, gate, output, connections))
            print("change %s: %s/%s from %s through %s(%s)" % (register, instance, pin, net, gate, connections))


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print("FAIL: %s" % error)
        sys.exit(1)
