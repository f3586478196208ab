#!/usr/bin/env python3
import argparse
import functools
import gzip
import hashlib
import heapq
import json
import os
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE_FLAVOUR = "_ASAP7_75t_R"
SPARE_LOGIC = ("NAND2x1", "NOR2x1", "INVx1", "AOI21x1", "OAI21x1", "AO22x1", "XOR2x1", "BUFx2")
SPARE_FLOP = "SDFHx1"
SPARE_NAME = re.compile(r"^spare_(\d+)_")
SIGNATURE_BITS = 2048
CONFIRM_TRIES = 64
CONFIRM_BITS = 32768
EXHAUSTIVE_LEAVES = 20


class EcoStop(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LIBERTY FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unreadable function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in "(!" or token[0].isalnum() or token[0] == "_")

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"unreadable function '{text}'")
    return node


def function_variables(node, found):
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            function_variables(child, found)
    return found


def python_source(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "mask" if node[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_source(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_source(node[1], names)} {operator} {python_source(node[2], names)})"


def verilog_source(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_source(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_source(node[1], names)} {operator} {verilog_source(node[2], names)})"


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.trees = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.falling = False

    @property
    def logic(self):
        return not self.sequential and not self.clock_gate and self.outputs \
            and all(pin in self.trees for pin in self.outputs)

    def direction(self, pin):
        base = pin.split("[")[0]
        if pin in self.outputs or base in self.outputs:
            return "output"
        if pin in self.inputs or base in self.inputs:
            return "input"
        return None

    def table(self, pin):
        count = len(self.inputs)
        width = 1 << count
        mask = (1 << width) - 1
        patterns = [projection(index, count) for index in range(count)]
        return self.functions[pin](mask, *patterns)


@functools.lru_cache(maxsize=None)
def projection(index, count):
    # Truth table of input INDEX over all 2**COUNT rows: runs of 2**INDEX zeros and ones, doubled up to full width.
    run = 1 << index
    value = ((1 << run) - 1) << run
    width = run << 1
    while width < 1 << count:
        value |= value << width
        width <<= 1
    return value


CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
PIN_START = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start.end():end])
    return cells


def read_cell(name, body):
    cell = Cell(name)
    pins = list(PIN_START.finditer(body))
    head = body[:pins[0].start()] if pins else body
    cell.clock_gate = "clock_gating_integrated_cell" in head
    cell.sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
    clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", body)
    if clocked:
        cell.clocks |= function_variables(parse_function(clocked.group(1)), set())
        cell.falling = clocked.group(1).strip().startswith("!")
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        segment = body[pin.end():end]
        pin_name = pin.group(2)
        if pin.group(1) == "pin" and "[" in pin_name:
            continue
        direction = re.search(r"\bdirection\s*:\s*(\w+)", segment)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell.inputs.append(pin_name)
            if re.search(r"\bclock\s*:\s*true", segment):
                cell.clocks.add(pin_name)
        elif direction.group(1) == "output":
            cell.outputs.append(pin_name)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
            if function:
                cell.trees[pin_name] = parse_function(function.group(1))
    if cell.logic:
        names = {pin: f"p{index}" for index, pin in enumerate(cell.inputs)}
        for pin, tree in cell.trees.items():
            unknown = function_variables(tree, set()) - set(cell.inputs)
            if unknown:
                raise ValueError(f"{name}/{pin} reads {sorted(unknown)}")
            arguments = ", ".join(["mask"] + [names[input_pin] for input_pin in cell.inputs])
            cell.functions[pin] = eval(f"lambda {arguments}: {python_source(tree, names)}")
    return cell


def platform_liberty(platform):
    folder = Path(platform) / "lib" / "NLDM"
    paths = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise EcoStop(f"expected one {group} {flavour} SS library in {folder}, found {len(found)}")
            paths.append(found[0])
    macros = sorted(folder.glob("fakeram7_*.lib"))
    if not macros:
        raise EcoStop(f"no SRAM library in {folder}")
    return read_liberty(paths + macros)


# VERILOG NETLISTS

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.driver = {}
        self.readers = defaultdict(list)
        self.read(path)
        self.connect()

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        buses = {}
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def expression():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += expression()
                    separator = take()
                    if separator == "}":
                        return bits
            if "'" in token:
                value = int(token.split("'")[1][1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[token.split("'")[1][0].lower()])
                width = int(token.split("'")[0])
                return [f"1'b{value >> bit & 1}" for bit in reversed(range(width))]
            base = name_of(token)
            if position < len(tokens) and tokens[position] == "[":
                take()
                high = int(take())
                low = high
                if tokens[position] == ":":
                    take()
                    low = int(take())
                take()
                step = -1 if high >= low else 1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            if base in buses:
                high, low = buses[base]
                step = -1 if high >= low else 1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            return [base]

        while position < len(tokens):
            token = take()
            if token == "module":
                take()
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                bus = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    bus = (high, low)
                names = []
                while True:
                    names.append(name_of(take()))
                    if take() == ";":
                        break
                for name in names:
                    if bus:
                        buses[name] = bus
                        step = -1 if bus[0] >= bus[1] else 1
                        bits = [f"{name}[{bit}]" for bit in range(bus[0], bus[1] + step, step)]
                    else:
                        bits = [name]
                    if token == "input":
                        self.inputs += bits
                    elif token == "output":
                        self.outputs += bits
                    elif token == "inout":
                        raise EcoStop(f"{path}: inout port {name} is not handled")
            elif token == "assign":
                left = expression()
                if take() != "=":
                    raise EcoStop(f"{path}: unreadable assign near token {position}")
                right = expression()
                take()
                if len(left) != len(right):
                    raise EcoStop(f"{path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif token == "endmodule":
                break
            else:
                cell_name = token
                if cell_name not in self.library:
                    raise EcoStop(f"{path}: cell {cell_name} is in no library read")
                cell = self.library[cell_name]
                instance = Instance(name_of(take()), cell)
                if take() != "(":
                    raise EcoStop(f"{path}: unreadable instance {instance.name}")
                while tokens[position] != ")":
                    if take() != ".":
                        raise EcoStop(f"{path}: positional connection on {instance.name}")
                    pin = take()
                    take()
                    bits = [] if tokens[position] == ")" else expression()
                    take()
                    if tokens[position] == ",":
                        take()
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                take()
                take()
                self.instances[instance.name] = instance

    def connect(self):
        for port in self.inputs:
            self.driver[port] = (None, port)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                direction = instance.cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise EcoStop(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.readers[net].append((instance, pin))
                else:
                    raise EcoStop(f"{self.path}: {instance.cell.name} has no pin {pin}")

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise EcoStop(f"{self.path}: assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def leaf_key(self, net):
        net = self.resolve(net)
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        driver = self.driver.get(net)
        if driver is None:
            return ("open", net)
        instance, pin = driver
        if instance is None:
            return ("port", pin)
        if instance.cell.logic:
            return None
        return ("box", instance.name, pin)

    def cone_order(self, roots):
        order = []
        done = set()
        for root in roots:
            stack = [(self.resolve(root), False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                if self.leaf_key(net) is None:
                    instance, _ = self.driver[net]
                    for pin in instance.cell.inputs:
                        child = self.resolve(instance.pins.get(pin, f"{instance.name}/{pin}:open"))
                        if child not in done:
                            stack.append((child, False))
        return order

    def simulate(self, roots, leaf_value, mask, values):
        for net in self.cone_order(roots):
            if net in values:
                continue
            key = self.leaf_key(net)
            if key is None:
                instance, pin = self.driver[net]
                arguments = [values[self.resolve(instance.pins.get(input_pin, f"{instance.name}/{input_pin}:open"))]
                             for input_pin in instance.cell.inputs]
                values[net] = instance.cell.functions[pin](mask, *arguments)
            elif key[0] == "const":
                values[net] = mask if key[1] else 0
            else:
                values[net] = leaf_value(key)
        return values

    def leaves(self, roots):
        return {self.leaf_key(net) for net in self.cone_order(roots)} - {None}


# STRUCTURAL HASHING
# Every net gets the number of its function over the cone's leaves. Inverters are folded into the gates that
# read them and into the gates that drive them, so that synthesis moving an inverter does not count as a change.

class Shapes:
    def __init__(self):
        self.numbers = {}
        self.keys = []

    def number(self, key):
        if key not in self.numbers:
            self.numbers[key] = len(self.keys)
            self.keys.append(key)
        return self.numbers[key]

    def inverse(self, number):
        key = self.keys[number]
        if key[0] == "not":
            return key[1]
        if key[0] == "const":
            return self.number(("const", 1 - key[1]))
        if key[0] == "gate":
            count, table, inputs = key[1:]
            return self.number(("gate", count, table ^ ((1 << (1 << count)) - 1), inputs))
        return self.number(("not", number))

    def gate(self, function, children):
        inputs = []
        flips = []
        for child in children:
            key = self.keys[child]
            flips.append(key[0] == "not")
            inputs.append(key[1] if key[0] == "not" else child)
        unique = sorted(set(inputs))
        count = len(unique)
        mask = (1 << (1 << count)) - 1
        patterns = [projection(index, count) for index in range(count)]
        arguments = []
        for child, flip in zip(inputs, flips):
            pattern = patterns[unique.index(child)]
            arguments.append(pattern ^ mask if flip else pattern)
        table = function(mask, *arguments)
        if table == 0 or table == mask:
            return self.number(("const", 1 if table else 0))
        if count == 1 and table == patterns[0]:
            return unique[0]
        if count == 1 and table == patterns[0] ^ mask:
            return self.inverse(unique[0])
        return self.number(("gate", count, table, tuple(unique)))


def shape_numbers(netlist, shapes, roots):
    numbers = {}
    for net in netlist.cone_order(roots):
        key = netlist.leaf_key(net)
        if key is None:
            instance, pin = netlist.driver[net]
            children = [numbers[netlist.resolve(instance.pins.get(input_pin, f"{instance.name}/{input_pin}:open"))]
                        for input_pin in instance.cell.inputs]
            numbers[net] = shapes.gate(instance.cell.functions[pin], children)
        else:
            numbers[net] = shapes.number(key)
    return numbers


def leaf_random(bits, salt="", biased=False):
    # Biased draws split the bits into eight runs, and each leaf takes in each run, at random, uniform bits or
    # bits that are mostly 0 or mostly 1 (one in eight), so that wide decodes such as a read address see their
    # rare values too.
    def value(key):
        seed = hashlib.sha256((salt + repr(key)).encode()).digest()
        draw = random.Random(seed)
        if not biased:
            return draw.getrandbits(bits)
        run = bits // 8
        result = 0
        for index in range(8):
            mode = draw.randrange(3) if index else 0
            word = draw.getrandbits(run)
            if mode:
                word &= draw.getrandbits(run) & draw.getrandbits(run)
                if mode == 2:
                    word ^= (1 << run) - 1
            result |= word << (index * run)
        return result
    return value


# COMPARE POINTS

class Point:
    def __init__(self, kind, instance, pin, net):
        self.kind = kind
        self.instance = instance
        self.pin = pin
        self.net = net

    @property
    def name(self):
        if self.kind == "rewire":
            return f"net {self.pin}"
        return self.pin if self.kind == "port" else f"{self.instance}/{self.pin}"


def compare_points(netlist):
    points = {}
    for port in netlist.outputs:
        points[port] = Point("port", None, port, netlist.resolve(port))
    for instance in netlist.instances.values():
        cell = instance.cell
        if cell.logic:
            continue
        kind = "register" if cell.sequential and not cell.clock_gate and len(cell.clocks) == 1 \
            and not cell.name.startswith("fakeram") else ("clock gate" if cell.clock_gate else "macro")
        for pin in sorted(instance.pins):
            if cell.direction(pin) == "input" and pin.split("[")[0] not in cell.clocks:
                point = Point(kind, instance.name, pin, netlist.resolve(instance.pins[pin]))
                points[point.name] = point
    return points


def clock_path(netlist, net):
    path = []
    inverted = False
    while True:
        net = netlist.resolve(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return tuple(path), ("open", net), inverted
        instance, pin = driver
        if instance is None:
            return tuple(path), ("port", pin), inverted
        cell = instance.cell
        if cell.clock_gate:
            path.append(instance.name)
            net = instance.pins[sorted(cell.clocks)[0]]
        elif cell.logic and len(cell.inputs) == 1:
            table = cell.table(pin)
            if table == 0b01:
                inverted = not inverted
            elif table != 0b10:
                return tuple(path), ("logic", instance.name), inverted
            net = instance.pins[cell.inputs[0]]
        else:
            return tuple(path), ("cell", instance.name), inverted


def box_clock(netlist, instance):
    cell = instance.cell
    if not cell.clocks:
        return None
    pin = sorted(cell.clocks)[0]
    path, root, inverted = clock_path(netlist, instance.pins[pin])
    return path, root, inverted != cell.falling


def named_table(cell, pin):
    order = sorted(cell.inputs)
    count = len(order)
    mask = (1 << (1 << count)) - 1
    patterns = {name: projection(index, count) for index, name in enumerate(order)}
    return tuple(order), cell.functions[pin](mask, *[patterns[name] for name in cell.inputs])


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        macro_name = pin = None
        rectangles = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro_name = words[1]
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[macro_name] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    rectangles = []
                elif words[0] == "RECT" and pin:
                    numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)][-4:]
                    rectangles.append(numbers)
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if rectangles:
                            centre_x = sum((rect[0] + rect[2]) / 2 for rect in rectangles) / len(rectangles)
                            centre_y = sum((rect[1] + rect[3]) / 2 for rect in rectangles) / len(rectangles)
                            macro["pins"][pin] = (centre_x, centre_y)
                        pin = None
                    elif words[1] == macro_name:
                        macro = None
    return macros


def platform_lef(platform):
    folder = Path(platform) / "lef"
    paths = [folder / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    paths += sorted(folder.glob("fakeram7_*.lef"))
    for path in paths:
        if not path.exists():
            raise EcoStop(f"missing cell view {path}")
    return read_lef(paths)


def place_point(x, y, width, height, orient, local_x, local_y):
    return {
        "N": (x + local_x, y + local_y),
        "S": (x + width - local_x, y + height - local_y),
        "FN": (x + width - local_x, y + local_y),
        "FS": (x + local_x, y + height - local_y),
        "W": (x + height - local_y, y + local_x),
        "E": (x + local_y, y + width - local_x),
        "FW": (x + local_y, y + local_x),
        "FE": (x + height - local_y, y + width - local_x),
    }[orient]


# DEF

class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self, path, library, views):
        self.library = library
        self.views = views
        self.units = 1000
        self.components = {}
        self.spelling = {}
        self.net_spelling = {}
        self.net_pins = defaultdict(list)
        self.pin_net = {}
        self.ports = {}
        self.directions = {}
        self.read(path)

    def read(self, path):
        section = None
        words = []
        routed = False
        with open(path) as stream:
            for line in stream:
                if section is None:
                    head = line.split()
                    if not head:
                        continue
                    if head[0] == "UNITS":
                        self.units = int(head[3])
                    elif head[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = head[0]
                        words = []
                    continue
                stripped = line.strip()
                if stripped.startswith("END ") and stripped.split()[1] == section:
                    section = None
                    continue
                if stripped.startswith("- "):
                    words = []
                    routed = False
                if not routed:
                    tokens = stripped.split()
                    if section == "NETS" and "+" in tokens:
                        tokens = tokens[:tokens.index("+")]
                        routed = True
                    words += tokens
                if not stripped.endswith(";"):
                    continue
                if words and words[-1] == ";":
                    words.pop()
                if section == "COMPONENTS":
                    self.add_component(words)
                elif section == "PINS":
                    self.add_port(words)
                else:
                    self.add_net(words)
                words = []
                routed = False

    def add_component(self, words):
        name = unescape(words[1])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                x = int(words[index + 2]) / self.units
                y = int(words[index + 3]) / self.units
                self.components[name] = Component(name, words[2], x, y, words[index + 5])
                break
        else:
            self.components[name] = Component(name, words[2], None, None, None)
        self.spelling[name] = words[1]

    def add_port(self, words):
        name = unescape(words[1])
        place = None
        rectangle = (0, 0, 0, 0)
        if "DIRECTION" in words:
            self.directions[name] = words[words.index("DIRECTION") + 1]
        for index, word in enumerate(words):
            if word == "LAYER":
                rectangle = tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]), int(words[index + 3]))
        if place:
            self.ports[name] = ((place[0] + (rectangle[0] + rectangle[2]) / 2) / self.units,
                                (place[1] + (rectangle[1] + rectangle[3]) / 2) / self.units)

    def add_net(self, words):
        name = unescape(words[1])
        self.net_spelling[name] = words[1]
        index = 2
        while index + 3 < len(words) + 1 and words[index] == "(":
            owner = unescape(words[index + 1])
            pin = unescape(words[index + 2])
            key = (None, pin) if owner == "PIN" else (owner, pin)
            self.net_pins[name].append(key)
            self.pin_net[key] = name
            index += 4

    def cell(self, instance):
        component = self.components.get(instance)
        return self.library.get(component.master) if component else None

    def pin_place(self, instance, pin):
        if instance is None:
            return self.ports.get(pin)
        component = self.components[instance]
        view = self.views.get(component.master)
        if view is None or component.x is None:
            return None
        width, height = view["size"]
        local = view["pins"].get(pin, (width / 2, height / 2))
        return place_point(component.x, component.y, width, height, component.orient, *local)

    def centre(self, instance):
        component = self.components[instance]
        width, height = self.views[component.master]["size"]
        return place_point(component.x, component.y, width, height, component.orient, width / 2, height / 2)

    def driver(self, net):
        for owner, pin in self.net_pins.get(net, []):
            if owner is None:
                if self.directions.get(pin) == "INPUT":
                    return owner, pin
                continue
            cell = self.cell(owner)
            if cell and cell.direction(pin) == "output":
                return owner, pin
        return None

    def clock_root(self, net):
        gates = []
        inverted = False
        for _ in range(256):
            driver = self.driver(net)
            if driver is None:
                return None, gates, inverted
            owner, pin = driver
            if owner is None:
                return pin, gates, inverted
            cell = self.cell(owner)
            if cell.clock_gate:
                gates.append(owner)
                net = self.pin_net.get((owner, sorted(cell.clocks)[0]))
            elif cell.logic and len(cell.inputs) == 1 and cell.table(pin) in (0b01, 0b10):
                inverted ^= cell.table(pin) == 0b01
                net = self.pin_net.get((owner, cell.inputs[0]))
            else:
                return None, gates, inverted
        return None, gates, inverted

    def instance_name(self, plain):
        return self.spelling.get(plain, plain)

    def net_name(self, plain):
        return self.net_spelling.get(plain, plain)


def layout_tap(layout, netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return None
    instance, pin = driver
    if instance is None:
        layout_net = layout.pin_net.get((None, pin))
        return {"net": layout_net, "driver": [None, pin]} if layout_net else None
    cell = layout.cell(instance.name)
    if cell is None:
        return None
    if instance.cell.logic:
        if not cell.logic or pin not in cell.functions or named_table(cell, pin) != named_table(instance.cell, pin):
            return None
    elif cell.logic or cell.direction(pin) != "output":
        return None
    layout_net = layout.pin_net.get((instance.name, pin))
    return {"net": layout_net, "driver": [instance.name, pin]} if layout_net else None


# CHANGED POINTS
# The proof of the new netlist against the released one, with registers paired by name, names every point that
# differs. A register behind a changed clock gate is named too although its own data logic is the same: such
# points are dropped here, since rewiring the gate's enable mends them. The proof names a clock gate's enable side
# as INSTANCE:data, as it does a register's data input (runs/r16_eco_stage.rst).

def proof_names(points, netlist):
    names = defaultdict(list)
    for point in points.values():
        if point.kind == "port":
            names[point.pin].append(point.name)
        elif point.kind in ("register", "clock gate"):
            names[f"{point.instance}:data"].append(point.name)
            names[f"{point.instance}:clock"].append(point.name)
        else:
            names[f"{point.instance}.{point.pin}"].append(point.name)
            names[f"{point.instance}.{point.pin.split('[')[0]}"].append(point.name)
    return names


def read_proof(path):
    points = json.loads(Path(path).read_text())
    undecided = sorted(points["open"])
    if undecided or points["unlisted"]:
        example = f", such as {undecided[0]}" if undecided else ""
        raise EcoStop(f"{path}: the list of differing points is incomplete: {len(undecided)} points undecided"
                      f"{example}, {points['unlisted']} not listed")
    return sorted(set(points["differ"]))


def find_changed_points(old, new, shapes, proof, log):
    old_points = compare_points(old)
    new_points = compare_points(new)
    common = sorted(set(old_points) & set(new_points))
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    old_numbers = shape_numbers(old, shapes, [old_points[name].net for name in common])
    new_numbers = shape_numbers(new, shapes, [new_points[name].net for name in common])
    differing = {name for name in common if old_numbers[old_points[name].net] != new_numbers[new_points[name].net]}
    log(f"compare points: {len(common)} in both netlists, {len(differing)} differ in structure, "
        f"{len(added)} new, {len(removed)} gone")

    # SIMULATION
    # Registers pair by name, and a new register is a free input. Without a proof, as in the early count, the
    # points that differ here are taken as the changed points, which can only be fewer than the proof finds.
    # The draws are biased, since a point that differs on rare inputs only and is missed here keeps the cut from
    # moving any pin in front of it.
    mask = (1 << CHECK_BITS) - 1
    leaf_value = leaf_random(CHECK_BITS, "points", biased=True)
    candidates = sorted(differing)
    old_values = old.simulate([old_points[name].net for name in candidates], leaf_value, mask, {})
    new_values = new.simulate([new_points[name].net for name in candidates], leaf_value, mask, {})
    simulated = {name for name in candidates if old_values[old_points[name].net] != new_values[new_points[name].net]}

    # PROOF
    if proof is None:
        proved = set(simulated)
        log(f"simulation on {CHECK_BITS} draws: {len(simulated)} points differ, taken as the changed points")
    else:
        names = proof_names(new_points, new)
        proved = set()
        for difference in proof:
            if difference not in names:
                raise EcoStop(f"the proof names {difference}, which is no compare point of the new netlist")
            proved.update(names[difference])
    proved -= set(added)
    changed = sorted(proved & differing)
    changed_instances = {new_points[name].instance for name in changed}
    followers = sorted(name for name in proved - differing if new_points[name].instance not in changed_instances)
    if proof is not None:
        log(f"compare points: {len(proof)} differ by the proof, {len(changed)} of them in their own logic")
        missed = sorted(simulated - proved)
        if missed:
            raise EcoStop(f"simulation finds {len(missed)} changed points that the proof does not name, "
                          f"such as {missed[0]}")
        log(f"simulation on {CHECK_BITS} draws: {len(simulated)} points differ, all named by the proof")
    for name in followers:
        log(f"same data logic, left as it is: {name}")

    # CLOCKS
    moved = []
    for instance_name in sorted(set(old.instances) & set(new.instances)):
        old_instance = old.instances[instance_name]
        new_instance = new.instances[instance_name]
        if old_instance.cell.logic != new_instance.cell.logic:
            raise EcoStop(f"{instance_name} is logic in one netlist and a register or macro in the other")
        if not old_instance.cell.logic and box_clock(old, old_instance) != box_clock(new, new_instance):
            moved.append(instance_name)
    if moved:
        raise EcoStop(f"the clock of {len(moved)} registers changes, such as {moved[0]}; spare cells can't mend that")

    return [new_points[name] for name in changed], [new_points[name] for name in added], removed


def small_support(netlist, net, cache):
    if net in cache:
        return cache[net]
    found = set()
    seen = set()
    stack = [netlist.resolve(net)]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = netlist.leaf_key(current)
        if key is None:
            instance, _ = netlist.driver[current]
            stack += [netlist.resolve(instance.pins.get(pin, f"{instance.name}/{pin}:open")) for pin in instance.cell.inputs]
        elif key[0] != "const":
            found.add(key)
            if len(found) > EXHAUSTIVE_LEAVES:
                found = None
                break
    cache[net] = found
    return found


def same_function(old, old_net, new, new_net, inverted, caches):
    old_support = small_support(old, old_net, caches[0])
    new_support = small_support(new, new_net, caches[1])
    if old_support is None or new_support is None or len(old_support | new_support) > EXHAUSTIVE_LEAVES:
        return False
    support = sorted(old_support | new_support, key=repr)
    count = len(support)
    patterns = {key: projection(index, count) for index, key in enumerate(support)}
    mask = (1 << (1 << count)) - 1
    old_value = old.simulate([old_net], patterns.__getitem__, mask, {})[old_net]
    new_value = new.simulate([new_net], patterns.__getitem__, mask, {})[new_net]
    return old_value == new_value ^ (mask if inverted else 0)


# REWIRED PINS
# A change that enters the design at one net reaches every register behind it, and a patch built for each of
# those points from taps would take far more spares than a metal fix has. The walk goes down from each changed
# point through the released and the new netlist side by side while both drivers compute the same function of
# their pins, and follows each input pair whose functions differ. Where the drivers part, the released cell's pin
# that reads the old net is moved onto a patch net with the new net's function, and every other cell stays. The
# walk goes down through a net only where every compare point behind it is one that changes, and only through
# cells that the layout netlist keeps with the same function and the same input nets; elsewhere it rewires the
# pin above, and at the top the point itself, as before.

class Walk:
    def __init__(self, old, new, placed, changed, log):
        self.old = old
        self.new = new
        self.placed = placed
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.leaf_value = leaf_random(SIGNATURE_BITS)
        self.old_values = {}
        self.new_values = {}
        self.placed_values = {}
        self.caches = ({}, {})
        self.allowed = {point.name for point in changed}
        self.old_outputs = defaultdict(list)
        for port in old.outputs:
            self.old_outputs[old.resolve(port)].append(port)
        self.old_readers = defaultdict(list)
        for instance in old.instances.values():
            for pin, net in instance.pins.items():
                if instance.cell.direction(pin) == "input":
                    self.old_readers[old.resolve(net)].append((instance, pin))
        self.safe = {}
        self.done = {}
        self.kept = {}
        self.corrections = {}
        self.known = {}
        self.log = log

    def again(self):
        # The second pass knows every released net that the first found changed, and its new net.
        self.known = dict(self.corrections)
        self.done = {}

    def old_value(self, net):
        return self.old.simulate([net], self.leaf_value, self.mask, self.old_values)[net]

    def new_value(self, net):
        return self.new.simulate([net], self.leaf_value, self.mask, self.new_values)[net]

    def equal(self, old_net, new_net):
        if self.old_value(old_net) != self.new_value(new_net):
            return False
        old_support = small_support(self.old, old_net, self.caches[0])
        new_support = small_support(self.new, new_net, self.caches[1])
        if old_support is None or new_support is None or len(old_support | new_support) > EXHAUSTIVE_LEAVES:
            return True
        return same_function(self.old, old_net, self.new, new_net, False, self.caches)

    def only_changed_behind(self, net):
        # Every compare point that the released net reaches must be one that changes.
        if net in self.safe:
            return self.safe[net]
        seen = set()
        stack = [net]
        result = True
        while stack and result:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.old_outputs.get(current):
                result = all(port in self.allowed for port in self.old_outputs[current])
            for instance, pin in self.old_readers.get(current, []):
                cell = instance.cell
                if cell.logic:
                    stack += [self.old.resolve(instance.pins[output]) for output in cell.outputs
                              if output in instance.pins]
                elif pin.split("[")[0] in cell.clocks or f"{instance.name}/{pin}" not in self.allowed:
                    result = False
                    break
            if len(seen) > 20000:
                result = False
        self.safe[net] = result
        return result

    def kept_in_layout(self, name):
        # The layout netlist has the cell, with the same function, and every input pin on a net of the released
        # function there, so that moving one pin changes only that input.
        if name in self.kept:
            return self.kept[name]
        instance = self.old.instances[name]
        placed_instance = self.placed.instances.get(name)
        result = placed_instance is not None and placed_instance.cell.logic \
            and all(pin in placed_instance.cell.functions and
                    named_table(placed_instance.cell, pin) == named_table(instance.cell, pin)
                    for pin in instance.cell.outputs)
        if result:
            for pin in instance.cell.inputs:
                old_net = self.old.resolve(instance.pins[pin])
                if pin not in placed_instance.pins:
                    result = False
                    break
                placed_net = self.placed.resolve(placed_instance.pins[pin])
                self.placed.simulate([placed_net], self.leaf_value, self.mask, self.placed_values)
                if self.placed_values[placed_net] != self.old_value(old_net):
                    result = False
                    break
        self.kept[name] = result
        return result

    def down(self, old_net, new_net, reader):
        """Rewired pins that give the reader of OLD_NET the function of NEW_NET, or None where the reader's own pin
        can't be moved in the layout."""
        key = (old_net, new_net, reader)
        if key in self.done:
            return self.done[key]
        self.corrections.setdefault(old_net, new_net)
        result = self.through(old_net, new_net)
        if result is None:
            result = self.substituted(old_net, new_net)
        if result is None:
            instance, pin = reader
            if instance is None or self.kept_in_layout(instance):
                result = [(reader, new_net)]
        self.done[key] = result
        return result

    def substituted(self, old_net, new_net):
        # Where the drivers part, the released driver may still give the new function once its inputs that carry
        # known changed nets take their new nets, and then only those input pins move.
        driver = self.old.driver.get(old_net)
        if not driver or driver[0] is None or not driver[0].cell.logic or len(driver[0].cell.outputs) != 1:
            return None
        instance, pin = driver
        inputs = [self.old.resolve(instance.pins[input_pin]) for input_pin in instance.cell.inputs]
        moved = [index for index, net in enumerate(inputs) if net in self.known and net != old_net]
        if not moved or not self.only_changed_behind(old_net) or not self.kept_in_layout(instance.name):
            return None
        values = [self.new_value(self.known[net]) if index in moved else self.old_value(net)
                  for index, net in enumerate(inputs)]
        if instance.cell.functions[pin](self.mask, *values) != self.new_value(new_net):
            return None
        pins = []
        for index in moved:
            below = self.down(inputs[index], self.known[inputs[index]], (instance.name, instance.cell.inputs[index]))
            if below is None:
                return None
            pins += below
        return pins

    def through(self, old_net, new_net):
        old_driver = self.old.driver.get(old_net)
        new_driver = self.new.driver.get(new_net)
        if not old_driver or not new_driver or old_driver[0] is None or new_driver[0] is None:
            return None
        old_instance, old_pin = old_driver
        new_instance, new_pin = new_driver
        if not old_instance.cell.logic or not new_instance.cell.logic or len(old_instance.cell.outputs) != 1:
            return None
        if named_table(old_instance.cell, old_pin) != named_table(new_instance.cell, new_pin):
            return None
        if not self.only_changed_behind(old_net) or not self.kept_in_layout(old_instance.name):
            return None
        # Two cells of one type can compute unrelated things, so a cell of more than one input is followed only where
        # some input pair is equal.
        differing = []
        for pin in old_instance.cell.inputs:
            old_input = self.old.resolve(old_instance.pins[pin])
            new_input = self.new.resolve(new_instance.pins[pin])
            if not self.equal(old_input, new_input):
                differing.append((pin, old_input, new_input))
        if not differing or len(differing) == len(old_instance.cell.inputs) > 1:
            return None
        pins = []
        for pin, old_input, new_input in differing:
            below = self.down(old_input, new_input, (old_instance.name, pin))
            if below is None:
                return None
            pins += below
        return pins


def points_behind(walk, net):
    # The compare points that a released net reaches, or None where it reaches a clock or an unchanged point.
    if not walk.only_changed_behind(net):
        return None
    seen = set()
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        found.update(walk.old_outputs.get(current, []))
        for instance, pin in walk.old_readers.get(current, []):
            if instance.cell.logic:
                stack += [walk.old.resolve(instance.pins[output]) for output in instance.cell.outputs
                          if output in instance.pins]
            else:
                found.add(f"{instance.name}/{pin}")
    return found


def net_depths(netlist):
    # Logic levels from the registers, SRAMs and ports, on the released netlist.
    depths = {}
    for net in netlist.cone_order(sorted(netlist.driver)):
        if netlist.leaf_key(net) is not None:
            depths[net] = 0
            continue
        instance, _ = netlist.driver[net]
        depths[net] = 1 + max((depths.get(netlist.resolve(instance.pins.get(pin, "")), 0)
                               for pin in instance.cell.inputs), default=0)
    return depths


def forward_values(old, depths, readers, base, pins, mask):
    """Released nets whose values change where the given reader pins take the given values.

    Only the fanout of those pins is evaluated again, in order of logic level, so a trial costs the size of
    that fanout and not of the whole cone."""
    changed = {}
    queue = []
    queued = set()

    def push(instance):
        for output in instance.cell.outputs:
            net = old.resolve(instance.pins.get(output, ""))
            if net in old.driver and net not in queued:
                queued.add(net)
                heapq.heappush(queue, (depths.get(net, 0), net))

    for name, _ in pins:
        instance = old.instances[name]
        if instance.cell.logic:
            push(instance)
    while queue:
        _, net = heapq.heappop(queue)
        instance, output = old.driver[net]
        arguments = []
        for pin in instance.cell.inputs:
            source = old.resolve(instance.pins.get(pin, ""))
            value = pins.get((instance.name, pin))
            arguments.append(value if value is not None else changed.get(source, base.get(source, 0)))
        value = instance.cell.functions[output](mask, *arguments)
        if value == base.get(net):
            changed.pop(net, None)
            continue
        changed[net] = value
        for reader, _ in readers.get(net, []):
            if reader.cell.logic:
                push(reader)
    return changed


def slack_table(path):
    # Worst setup slack at SS of every output pin of the released layout, in ps, as the route stage's timer gives it.
    slacks = {}
    if not path:
        return slacks
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            try:
                slacks[unescape(words[0])] = float(words[1])
            except ValueError:
                continue
    return slacks


def substitutions(walk, changed, added, layout, slacks, log):
    """Released nets to replace, at the pins of their readers that lead only to changed points, by a patch net.

    A patch net is either a net of the new netlist (or its complement) or the released net itself joined with a
    new register's output and at most one other input of a gate that reads that register. The first kind comes
    from the walk and from every released net whose function equals a new net's with the new registers held at
    0 or at 1; the second is tried on every released net in the cone of the points left, which lets a change
    enter where the RTL changed it instead of at a late net with many loads. Each round takes, among the
    candidates that put the most changed points right and none wrong, the released net with the most setup slack
    in the layout, then the least logic depth."""
    old, new = walk.old, walk.new
    mask = walk.mask
    old_points = compare_points(old)
    point_nets = {point.name: (old_points[point.name].net, point.net) for point in changed if point.kind != "port"}
    point_pins = {name: (old_points[name].instance, old_points[name].pin) for name in point_nets}
    for name, (_, new_net) in point_nets.items():
        walk.new_value(new_net)
    old_all = old.simulate(sorted(old.driver), walk.leaf_value, mask, walk.old_values)
    by_value = defaultdict(list)
    for net in sorted(old_all):
        if old.leaf_key(net) is None:
            by_value[old_all[net]].append(net)
    depths = net_depths(old)

    # NEW NETS
    pairs = defaultdict(set)
    for old_net, new_net in walk.corrections.items():
        pairs[old_net].add((new_net, False))
    outputs = {("box", point.instance, pin) for point in added
               for pin in new.instances[point.instance].cell.outputs}
    roots = [new_net for _, new_net in point_nets.values()]
    cone = new.cone_order(roots)
    for held in (0, mask):
        values = new.simulate(roots, lambda key: held if key in outputs else walk.leaf_value(key), mask, {})
        for net in cone:
            if net in walk.new_values and values[net] != walk.new_values[net]:
                for old_net in by_value.get(values[net], [])[:4]:
                    pairs[old_net].add((net, False))
                for old_net in by_value.get(values[net] ^ mask, [])[:4]:
                    pairs[old_net].add((net, True))

    # FORMS ROUND THE NEW REGISTERS
    # The pin is a new register's output or a net that a buffer or inverter makes of it; the other input is any
    # other input of a gate that reads that pin.
    state_nets = {new.resolve(new.instances[point.instance].pins[pin]) for point in added
                  for pin in new.instances[point.instance].cell.outputs if pin in new.instances[point.instance].pins}
    pin_nets = set(state_nets)
    stack = list(state_nets)
    while stack:
        net = stack.pop()
        for instance, _ in new.readers.get(net, []):
            if instance.cell.logic and len(instance.cell.inputs) == 1 and len(instance.cell.outputs) == 1:
                output = new.resolve(instance.pins.get(instance.cell.outputs[0], ""))
                if output and output not in pin_nets:
                    pin_nets.add(output)
                    stack.append(output)
    forms = set()
    for pin_net in pin_nets:
        for instance, _ in new.readers.get(pin_net, []):
            if not instance.cell.logic:
                continue
            others = {new.resolve(instance.pins[pin]) for pin in instance.cell.inputs} - pin_nets
            for pin_inverted in (False, True):
                for name in ("or", "and"):
                    forms.add((name, pin_net, pin_inverted, None))
                for other in others:
                    if other in ("1'b0", "1'b1"):
                        continue
                    for name in ("or_and", "and_or"):
                        forms.add((name, pin_net, pin_inverted, other))
    forms = sorted(forms, key=repr)
    form_values = {}
    for name, pin_net, pin_inverted, other in forms:
        pin_value = walk.new_value(pin_net) ^ (mask if pin_inverted else 0)
        form_values[(name, pin_net, pin_inverted, other)] = (pin_value, walk.new_value(other) if other else 0)

    # READERS THAT MAY MOVE
    def movable(instance, pin):
        if instance.cell.logic:
            if not walk.kept_in_layout(instance.name):
                return None
            behind = set()
            for output in instance.cell.outputs:
                if output not in instance.pins:
                    continue
                found = points_behind(walk, old.resolve(instance.pins[output]))
                if found is None:
                    return None
                behind |= found
            return behind
        name = f"{instance.name}/{pin}"
        if name in walk.allowed and instance.name in walk.placed.instances:
            return {name}
        return None

    # CONFIRMATION
    # A candidate can agree with the new netlist on the draws and still differ on a rare input, where it relies on
    # the other inputs of the readers to hide the difference. The one taken must also agree on a second, larger
    # set of draws, else the next is tried.
    confirm_mask = (1 << CONFIRM_BITS) - 1
    confirm_leaf = leaf_random(CONFIRM_BITS, "confirm", biased=True)
    confirm_base = old.simulate([old_net for old_net, _ in point_nets.values()], confirm_leaf, confirm_mask, {})
    confirm_new = {}
    confirm_pins = {}

    def confirm_net(net):
        return new.simulate([net], confirm_leaf, confirm_mask, confirm_new)[net]

    def confirm_value(spec, old_net):
        if spec[0] == "net":
            return confirm_net(spec[1]) ^ (confirm_mask if spec[2] else 0)
        name, pin_net, pin_inverted, other = spec[1:5]
        pin_value = confirm_net(pin_net) ^ (confirm_mask if pin_inverted else 0)
        return FORMS[name](confirm_base[old_net], pin_value, confirm_net(other) if other else 0, confirm_mask)

    def confirmed(pins, spec, old_net, expected_wrong):
        value = confirm_value(spec, old_net)
        trial = {**confirm_pins, **{pin: value for pin in pins}}
        changed_nets = forward_values(old, depths, walk.old_readers, confirm_base, trial, confirm_mask)
        for name in point_nets:
            if name in expected_wrong:
                continue
            old_net_point, new_net = point_nets[name]
            result = trial.get(point_pins[name])
            if result is None:
                result = changed_nets.get(old_net_point, confirm_base[old_net_point])
            if result != confirm_net(new_net):
                return False
        return True

    # ROUNDS
    base = dict(old_all)
    chosen = []
    chosen_pins = {}
    taps = set()
    moved_fanout = set()
    placed_values = {}
    rejected = set()

    def wrong_points(values, names):
        result = set()
        for name in names:
            old_net, new_net = point_nets[name]
            pin_value = values[1].get(point_pins[name])
            value = pin_value if pin_value is not None else values[0].get(old_net, base.get(old_net))
            if value != walk.new_values[new_net]:
                result.add(name)
        return result

    left = wrong_points(({}, chosen_pins), sorted(point_nets))
    while left:
        candidates = [net for net in old.cone_order([point_nets[name][0] for name in sorted(left)])
                      if old.leaf_key(net) is None or old.leaf_key(net)[0] == "box"]
        ranked = []
        for old_net in candidates:
            if old_net in moved_fanout:
                continue
            pins = []
            behind = set()
            for instance, pin in walk.old_readers.get(old_net, []):
                if (instance.name, pin) in chosen_pins:
                    continue
                found = movable(instance, pin)
                if found and found <= set(point_nets):
                    pins.append((instance.name, pin))
                    behind |= found
            if not pins or not behind & left:
                continue
            fanout = rewired_fanout(old, pins)
            if fanout & taps:
                continue
            trials = []
            for new_net, inverted in sorted(pairs.get(old_net, ()), key=repr):
                trials.append((("net", new_net, inverted), walk.new_value(new_net) ^ (mask if inverted else 0)))
            if forms:
                tap = checked_tap(layout, walk.placed, old, old_net, old_all, walk.leaf_value, mask, placed_values,
                                  rejected)
                if tap and tap["driver"][0] is not None:
                    released = old_all[old_net]
                    for form in forms:
                        pin_value, other_value = form_values[form]
                        value = FORMS[form[0]](released, pin_value, other_value, mask)
                        if value != released:
                            trials.append((("form",) + form + (tap,), value))
            if not trials:
                continue
            low = forward_values(old, depths, walk.old_readers, base,
                                 {**chosen_pins, **{pin: 0 for pin in pins}}, mask)
            high = forward_values(old, depths, walk.old_readers, base,
                                  {**chosen_pins, **{pin: mask for pin in pins}}, mask)
            names = sorted(behind)
            point_low = {}
            point_high = {}
            for name in names:
                old_net_point = point_nets[name][0]
                point_low[name] = 0 if point_pins[name] in pins else low.get(old_net_point, base[old_net_point])
                point_high[name] = mask if point_pins[name] in pins else high.get(old_net_point, base[old_net_point])
            driver = old.driver.get(old_net)
            slack = slacks.get(f"{driver[0].name}/{driver[1]}") if driver and driver[0] else None
            for spec, value in trials:
                after = set()
                for name in names:
                    result = (point_high[name] & value) | (point_low[name] & (value ^ mask))
                    if result != walk.new_values[point_nets[name][1]]:
                        after.add(name)
                gain = len(behind & left) - len(after & left)
                if after - left or gain <= 0:
                    continue
                score = (gain, slack if slack is not None else float("-inf"), -depths.get(old_net, 0), -len(pins),
                         spec[0] == "net", old_net, repr(spec[:5]))
                ranked.append((score, old_net, pins, spec, value, left - (behind - after)))
        ranked.sort(key=lambda entry: entry[0], reverse=True)
        best = next((entry for entry in ranked[:CONFIRM_TRIES] if confirmed(entry[2], entry[3], entry[1], entry[5])),
                    None)
        if best is None:
            break
        score, old_net, pins, spec, value, _ = best
        for pin in pins:
            chosen_pins[pin] = value
        base.update(forward_values(old, depths, walk.old_readers, base, chosen_pins, mask))
        moved_fanout |= rewired_fanout(old, pins)
        if spec[0] == "form":
            taps.add(old_net)
        chosen.append((old_net, pins, spec))
        confirm_pins.update({pin: confirm_value(spec, old_net) for pin in pins})
        left = wrong_points(({}, chosen_pins), sorted(point_nets))
        slack_text = f", {score[1]:.1f} ps setup slack" if score[1] != float("-inf") else ""
        if spec[0] == "net":
            made = f"{'the complement of ' if spec[2] else ''}new {spec[1]}"
        else:
            made = (f"itself {spec[1]} {'~' if spec[3] else ''}{spec[2]}"
                    + (f" with {spec[4]}" if spec[4] else ""))
        log(f"released net {old_net} (depth {depths.get(old_net, 0)}{slack_text}) replaced by {made} at "
            f"{len(pins)} of its {len(walk.old_readers[old_net])} reader pins; "
            f"{len(point_nets) - len(left)} of {len(point_nets)} points right")
    fixed = set(point_nets) - left
    return chosen, fixed


def rewired_pins(old, new, placed, layout, slacks, changed, added, log):
    walk = Walk(old, new, placed, changed, log)
    for attempt in range(2):
        found = {}
        for point in changed:
            if point.kind != "port":
                old_net = old.resolve(old.instances[point.instance].pins[point.pin])
                found[point.name] = walk.down(old_net, point.net, (None, point.name))
        walk.again()

    # WHOLE NETS
    chosen, fixed = substitutions(walk, changed, added, layout, slacks, log)
    targets = defaultdict(list)
    forms = {}
    for old_net, pins, spec in chosen:
        if spec[0] == "net":
            targets[(new.resolve(spec[1]), spec[2])] += pins
            continue
        name = f"form_{len(forms)}"
        forms[name] = {"form": spec[1], "pin_net": spec[2], "pin_inverted": spec[3], "other_net": spec[4],
                       "tap": dict(spec[5], inverted=False), "released": old_net}
        targets[(name, False)] += pins
    moved = rewired_fanout(old, [pin for pins in targets.values() for pin in pins])
    moved |= {old_net for old_net, _, _ in chosen}

    # SINGLE PINS
    # The walk's pins serve the points left, unless one lies behind a replaced net. A pin that two points would move
    # onto different nets stays, and those points are patched at their own pin.
    claims = defaultdict(set)
    for name, pins in found.items():
        if name in fixed:
            continue
        for reader, new_net in pins:
            claims[reader].add(new.resolve(new_net))
    clashing = {reader for reader, nets in claims.items() if len(nets) > 1}
    at_point = []
    for point in changed:
        if point.name in fixed:
            continue
        pins = found.get(point.name)
        if pins is None or any(reader[0] is None or reader in clashing or
                               any(old.resolve(net) in moved for output, net in
                                   old.instances[reader[0]].pins.items()
                                   if old.instances[reader[0]].cell.direction(output) == "output")
                               for reader, _ in pins):
            at_point.append(point)
            continue
        for reader, new_net in pins:
            targets[(new.resolve(new_net), False)].append(reader)
    if clashing:
        log(f"pins claimed for two different nets, left in place: {len(clashing)}")
    for key in targets:
        targets[key] = sorted(set(targets[key]))
    pins = sum(len(found) for found in targets.values())
    log(f"rewired pins: {pins} base-cell pins onto {len(targets)} patch nets; {len(at_point)} points patched "
        f"at their own pin")
    return targets, at_point, forms


def rewired_fanout(old, pins):
    # Released nets behind a moved pin change function, so none of them can serve as a tap.
    readers = defaultdict(list)
    for instance in old.instances.values():
        for pin, net in instance.pins.items():
            if instance.cell.direction(pin) == "input":
                readers[old.resolve(net)].append(instance)
    found = set()
    stack = []
    for name, _ in pins:
        instance = old.instances[name]
        stack += [old.resolve(instance.pins[output]) for output in instance.cell.outputs if output in instance.pins]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        for instance in readers.get(net, []):
            if instance.cell.logic:
                stack += [old.resolve(instance.pins[output]) for output in instance.cell.outputs
                          if output in instance.pins]
    return found


# PATCH LOGIC

class Patch:
    def __init__(self):
        self.forms = {}
        self.cells = {}
        self.taps = {}
        self.states = {}
        self.identifiers = {}


# RELEASED FORM
# A new cell that reads a new register's output on one pin can often be written as the released net it replaces,
# taken as a tap, joined with that pin alone or with that pin and one other input. The patch then keeps the
# released logic in the layout and adds one or two gates after it, instead of building the whole cone again from
# taps, which would also lengthen the path through it.

FORMS = {
    "or": lambda released, pin, other, mask: released | pin,
    "and": lambda released, pin, other, mask: released & pin,
    "or_and": lambda released, pin, other, mask: released | (pin & other),
    "and_or": lambda released, pin, other, mask: released & (pin | other),
}


def released_form(new, net, instance, new_values, held, by_value, excluded, mask, tap_of):
    cell = instance.cell
    if not cell.logic or len(cell.outputs) != 1:
        return None
    inputs = [new.resolve(instance.pins[pin]) for pin in cell.inputs]
    moving = sorted({net_in for net_in in inputs if any(new_values.get(net_in) != values.get(net_in)
                                                          for values in held)})
    if len(moving) != 1 or any(net not in values for values in held):
        return None
    pin_net = moving[0]
    values = [new_values[net_in] for net_in in inputs]
    for constant in [0, mask] + [values_held[pin_net] for values_held in held]:
        cofactor = cell.functions[instance.cell.outputs[0]](mask, *[constant if net_in == pin_net else value
                                                                   for net_in, value in zip(inputs, values)])
        if cofactor in (0, mask):
            continue
        for old_net in [old_net for old_net in by_value.get(cofactor, []) if old_net not in excluded][:8]:
            others = [None] + [net_in for net_in in inputs if net_in != pin_net]
            for name, form in FORMS.items():
                for pin_inverted in (False, True):
                    pin_value = new_values[pin_net] ^ (mask if pin_inverted else 0)
                    for other in (others if "_" in name else [None]):
                        other_value = new_values[other] if other else 0
                        if form(cofactor, pin_value, other_value, mask) != new_values[net]:
                            continue
                        tap = tap_of(old_net, net, name, pin_net, pin_inverted, other)
                        if tap:
                            return {"form": name, "tap": dict(tap, inverted=False), "pin_net": pin_net,
                                    "pin_inverted": pin_inverted, "other_net": other}
    return None


def checked_tap(layout, placed, old, old_net, old_values, leaf_value, mask, placed_values, rejected):
    """The layout's net at the released driver, if the placed netlist gives it the released function there.

    Repair after synthesis can move an inversion or rebuild a cone upstream of a driver that keeps its name and
    its cell, so the driver's own function is not enough. Both netlists are simulated on the same draws, with
    registers, SRAMs and ports as leaves, which keep their names through the layout."""
    tap = layout_tap(layout, old, old_net)
    if not tap or tap["driver"][0] is None:
        return tap
    instance, pin = tap["driver"]
    placed_instance = placed.instances.get(instance)
    if placed_instance is None or pin not in placed_instance.pins:
        rejected.add(old_net)
        return None
    net = placed.resolve(placed_instance.pins[pin])
    placed.simulate([net], leaf_value, mask, placed_values)
    if placed_values[net] != old_values[old_net]:
        rejected.add(old_net)
        return None
    return tap


def cut_patch(old, new, shapes, layout, placed, changed, added, log, excluded=frozenset(), forms=None):
    forms = forms or {}
    old_numbers = shape_numbers(old, shapes, sorted(old.driver))
    by_number = defaultdict(list)
    for net in sorted(old_numbers):
        by_number[old_numbers[net]].append(net)
    patch = Patch()

    # NEW REGISTERS
    registers = []
    for point in added:
        instance = new.instances[point.instance]
        if point.kind != "register":
            raise EcoStop(f"{point.name} is a new {point.kind}; only new registers can take spare cells")
        path, root, inverted = clock_path(new, instance.pins[sorted(instance.cell.clocks)[0]])
        if root[0] != "port" or inverted != instance.cell.falling or instance.cell.falling:
            raise EcoStop(f"new register {instance.name} is not clocked on a rising edge of a clock port")
        enables = [new.resolve(new.instances[gate].pins[new.instances[gate].cell.inputs[1]]) for gate in path]
        for gate in path:
            cell = new.instances[gate].cell
            if cell.inputs[1] != "ENA":
                raise EcoStop(f"clock gate {gate} has no ENA pin")
        registers.append({"name": instance.name, "clock": root[1], "gates": list(path), "data": point.net,
                          "enables": enables})
        patch.states[new.resolve(next(net for pin, net in instance.pins.items()
                                      if instance.cell.direction(pin) == "output"))] = instance.name

    # CONE WALK
    # A net stops the walk where the layout has a net of the same function: first by structure, else by equal
    # simulation with the proof on every input value, also for the complement, which then costs an inverter.
    roots = [point.net for point in changed]
    for register in registers:
        roots += [register["data"]] + register["enables"]
    starts = roots
    roots = [net for net in roots if net not in forms]
    roots += [form[key] for form in forms.values() for key in ("pin_net", "other_net") if form[key]]
    new_numbers = shape_numbers(new, shapes, roots)
    mask = (1 << SIGNATURE_BITS) - 1
    leaf_value = leaf_random(SIGNATURE_BITS)
    old_values = old.simulate(sorted(old.driver), leaf_value, mask, {})
    by_value = defaultdict(list)
    for net in sorted(old_values):
        by_value[old_values[net]].append(net)
    new_values = new.simulate(roots, leaf_value, mask, {})
    state_keys = set()
    for state in patch.states:
        state_keys.add(new.leaf_key(state))
    held = [new.simulate(roots, lambda key, value=value: value if key in state_keys else leaf_value(key), mask, {})
            for value in (0, mask)]
    # A form is taken only if it also holds on a second, larger set of draws.
    confirm_mask = (1 << CHECK_BITS) - 1
    confirm_leaf = leaf_random(CHECK_BITS, "confirm")
    confirm_values = ({}, {})

    def form_tap(old_net, net, name, pin_net, pin_inverted, other):
        released = old.simulate([old_net], confirm_leaf, confirm_mask, confirm_values[0])[old_net]
        values = new.simulate([net, pin_net] + ([other] if other else []), confirm_leaf, confirm_mask,
                              confirm_values[1])
        pin_value = values[pin_net] ^ (confirm_mask if pin_inverted else 0)
        if FORMS[name](released, pin_value, values[other] if other else 0, confirm_mask) != values[net]:
            return None
        return checked_tap(layout, placed, old, old_net, old_values, leaf_value, mask, placed_values, rejected)

    stack = list(reversed(starts))
    visited = set()
    found = {}
    proved = 0
    caches = ({}, {})
    placed_values = {}
    rejected = set()
    while stack:
        net = new.resolve(stack.pop())
        if net in visited:
            continue
        visited.add(net)
        if net in forms:
            form = forms[net]
            patch.forms[net] = form
            patch.taps[f"{net}:released"] = form["tap"]
            stack += [form["pin_net"]] + ([form["other_net"]] if form["other_net"] else [])
            continue
        key = new.leaf_key(net)
        if key and key[0] == "const" or net in patch.states:
            continue
        number = new_numbers[net]
        if number not in found:
            found[number] = None
            for old_net in by_number.get(number, []):
                if old_net in excluded:
                    continue
                tap = checked_tap(layout, placed, old, old_net, old_values, leaf_value, mask, placed_values,
                                  rejected)
                if tap:
                    found[number] = dict(tap, inverted=False)
                    break
        tap = found[number]
        if tap is None and key is None and small_support(new, net, caches[1]) is not None:
            for inverted in (False, True):
                value = new_values[net] ^ (mask if inverted else 0)
                for old_net in [net for net in by_value.get(value, []) if net not in excluded][:8]:
                    candidate = checked_tap(layout, placed, old, old_net, old_values, leaf_value, mask,
                                            placed_values, rejected)
                    if candidate and same_function(old, old_net, new, net, inverted, caches):
                        tap = dict(candidate, inverted=inverted)
                        proved += 1
                        break
                if tap:
                    break
        if tap:
            patch.taps[net] = tap
            continue
        if key is not None:
            raise EcoStop(f"no net of the layout carries {key[0]} {' '.join(key[1:])}")
        instance, _ = new.driver[net]
        form = released_form(new, net, instance, new_values, held, by_value, excluded, mask, form_tap)
        if form:
            patch.forms[net] = form
            patch.taps[f"{net}:released"] = form["tap"]
            stack += [form["pin_net"]] + ([form["other_net"]] if form["other_net"] else [])
            continue
        patch.cells[instance.name] = instance
        for pin in instance.cell.inputs:
            stack.append(instance.pins[pin])
    log(f"taps: {len(patch.taps)}, {proved} of them found by simulation and proved on all input values")
    log(f"released nets whose layout driver computes another function, not taken: {len(rejected)}")
    patch.visited = visited
    return patch, registers


def write_patch(patch, registers, changed, new, folder):
    identifiers = {}
    inputs = []
    for index, net in enumerate(sorted(patch.taps, key=lambda net: (patch.taps[net]["net"], net))):
        existing = [other for other in identifiers if patch.taps.get(other, {}).get("net") == patch.taps[net]["net"]]
        if existing:
            identifiers[net] = identifiers[existing[0]]
            continue
        identifiers[net] = f"tap_{len(inputs)}"
        inputs.append(identifiers[net])
    for index, net in enumerate(sorted(patch.states, key=patch.states.get)):
        identifiers[net] = f"state_{index}"
        inputs.append(identifiers[net])
    wires = []
    for net in sorted(patch.forms):
        identifiers[net] = f"n{len(wires)}"
        wires.append(net)
    for instance in sorted(patch.cells.values(), key=lambda instance: instance.name):
        for pin in instance.cell.outputs:
            net = new.resolve(instance.pins.get(pin, ""))
            if net in patch.visited and net not in identifiers:
                identifiers[net] = f"n{len(wires)}"
                wires.append(net)

    def operand(net):
        net = new.resolve(net)
        if net in ("1'b0", "1'b1"):
            return net
        if net in patch.taps and patch.taps[net]["inverted"]:
            return f"~{identifiers[net]}"
        return identifiers[net]

    outputs = []
    lines = []
    for index, point in enumerate(changed):
        outputs.append(f"point_{index}")
        value = operand(point.net)
        lines.append(f"  assign point_{index} = {'~' if getattr(point, 'inverted', False) else ''}{value};")
    for index, register in enumerate(registers):
        outputs.append(f"next_{index}")
        data = operand(register["data"])
        if register["enables"]:
            enable = " & ".join(operand(net) for net in register["enables"])
            state = operand(next(net for net, name in patch.states.items() if name == register["name"]))
            data = f"(({enable}) ? {data} : ~{state})"
        lines.append(f"  assign next_{index} = {data};")
    for net, form in sorted(patch.forms.items()):
        released = identifiers[f"{net}:released"]
        pin = ("~" if form["pin_inverted"] else "") + operand(form["pin_net"])
        other = operand(form["other_net"]) if form["other_net"] else None
        expression = {"or": f"{released} | {pin}", "and": f"{released} & {pin}",
                      "or_and": f"{released} | ({pin} & {other})", "and_or": f"{released} & ({pin} | {other})"}
        lines.append(f"  assign {identifiers[net]} = {expression[form['form']]};")
    for instance in sorted(patch.cells.values(), key=lambda instance: instance.name):
        cell = instance.cell
        names = {pin: operand(instance.pins[pin]) for pin in cell.inputs}
        for pin in cell.outputs:
            net = new.resolve(instance.pins.get(pin, ""))
            if net in patch.visited and identifiers.get(net, "").startswith("n"):
                lines.append(f"  assign {identifiers[net]} = {verilog_source(cell.trees[pin], names)};")

    text = [f"module eco_patch ({', '.join(inputs + outputs)});"]
    text += [f"  input {name};" for name in inputs]
    text += [f"  output {name};" for name in outputs]
    text += [f"  wire n{index};" for index in range(len(wires))]
    text += lines + ["endmodule", ""]
    (folder / "patch.v").write_text("\n".join(text))
    return identifiers


# CUT COMMAND

def log_line(text):
    print(f"eco: {text}", flush=True)


def cell_counts(cells):
    counts = defaultdict(int)
    for cell in cells:
        counts[cell.name] += 1
    return ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "none"


def command_cut(arguments):
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("patch.v", "patch.json"):
        (folder / stale).unlink(missing_ok=True)
    library = platform_liberty(arguments.platform)
    views = platform_lef(arguments.platform)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    layout = Layout(arguments.layout, library, views)
    placed = Netlist(arguments.layout_netlist, library)
    shapes = Shapes()

    proof = read_proof(arguments.proof) if arguments.proof else None
    changed, added, removed = find_changed_points(old, new, shapes, proof, log_line)
    if not changed and not added:
        raise EcoStop("the change alters no register, clock gate, SRAM input or output")
    for point in changed:
        if point.kind == "port":
            continue
        if point.instance not in layout.components or (point.instance, point.pin) not in layout.pin_net:
            raise EcoStop(f"{point.name} has no connected pin in the layout")
        log_line(f"changed {point.kind} {point.name}")
    for point in added:
        log_line(f"new {point.kind} {point.name}")
    for name in removed:
        log_line(f"gone, left in place: {name}")

    # REWIRED PINS
    slacks = slack_table(arguments.slack)
    targets, at_point, forms = rewired_pins(old, new, placed, layout, slacks, changed, added, log_line)
    rewires = []
    for net, inverted in sorted(targets, key=lambda key: targets[key]):
        rewire = Point("rewire", None, net, net)
        rewire.pins = targets[(net, inverted)]
        rewire.inverted = inverted
        rewires.append(rewire)
        label = f"released {forms[net]['released']} {forms[net]['form']} the new register" if net in forms \
            else f"the new {net}"
        for instance, pin in rewire.pins:
            log_line(f"rewire {instance} {pin} onto {label}" + (", inverted" if inverted else ""))
    excluded = rewired_fanout(old, [pin for rewire in rewires for pin in rewire.pins])
    roots = rewires + at_point

    patch, registers = cut_patch(old, new, shapes, layout, placed, roots, added, log_line, excluded, forms)
    log_line(f"patch logic: {len(patch.cells)} cells ({cell_counts(instance.cell for instance in patch.cells.values())})")
    for net, tap in sorted(patch.taps.items(), key=lambda item: item[1]["net"]):
        owner, pin = tap["driver"]
        log_line(f"tap {tap['net']} at {owner or 'port'} {pin}" + (", inverted" if tap["inverted"] else ""))
    identifiers = write_patch(patch, registers, roots, new, folder)

    description = {
        "name": arguments.name,
        "points": [{"name": point.name, "kind": point.kind, "instance": point.instance, "pin": point.pin,
                    "port": f"point_{index}", "pins": [list(pin) for pin in getattr(point, "pins", [])]}
                   for index, point in enumerate(roots)],
        "registers": [{"name": register["name"], "clock": register["clock"], "gates": register["gates"],
                       "port": f"next_{index}",
                       "state": identifiers[next(net for net, name in patch.states.items()
                                                 if name == register["name"])]}
                      for index, register in enumerate(registers)],
        "taps": {identifiers[net]: {"net": tap["net"], "driver": tap["driver"]} for net, tap in sorted(patch.taps.items())},
        "removed": removed,
        "patch_cells": {instance.name: instance.cell.name for instance in patch.cells.values()},
    }
    (folder / "patch.json").write_text(json.dumps(description, indent=1, sort_keys=True) + "\n")
    log_line(f"wrote {folder / 'patch.v'} and {folder / 'patch.json'}")


# SPARES

class Spare:
    def __init__(self, name, kind, cluster, place):
        self.name = name
        self.kind = kind
        self.cluster = cluster
        self.place = place
        self.clock = None


def find_spares(layout):
    spares = []
    ties = {}
    for name in sorted(layout.components):
        match = SPARE_NAME.match(name)
        if not match:
            continue
        cluster = match.group(1)
        master = layout.components[name].master
        cell = layout.library.get(master)
        if master.startswith("TIELO"):
            ties[cluster] = layout.pin_net.get((name, cell.outputs[0]))
            continue
        kind = master[:-len(SPARE_FLAVOUR)] if master.endswith(SPARE_FLAVOUR) else master
        spares.append(Spare(name, kind, cluster, layout.centre(name)))
    free = []
    for spare in spares:
        tie = ties.get(spare.cluster)
        cell = layout.library[layout.components[spare.name].master]
        if spare.kind == SPARE_FLOP:
            if tie is None or layout.pin_net.get((spare.name, "D")) != tie:
                continue
            root, gates, inverted = layout.clock_root(layout.pin_net.get((spare.name, "CLK")))
            if root is None or gates or inverted:
                continue
            spare.clock = root
        elif spare.kind in SPARE_LOGIC:
            if (spare.name, cell.outputs[0]) in layout.pin_net:
                continue
        else:
            continue
        free.append(spare)
    return free, ties


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# MAPPED PATCH
# Elements are mapped cells, new registers and changed points. Those joined by a patch net form a group, and each
# group takes its spares round its own anchor.

class Groups:
    def __init__(self):
        self.parent = {}

    def find(self, element):
        self.parent.setdefault(element, element)
        while self.parent[element] != element:
            self.parent[element] = self.parent[self.parent[element]]
            element = self.parent[element]
        return element

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def command_assign(arguments):
    folder = Path(arguments.out)
    for stale in ("edits.txt", "summary.txt", "assignment.json", "paths.txt"):
        (folder / stale).unlink(missing_ok=True)
    description = json.loads((folder / "patch.json").read_text())
    library = platform_liberty(arguments.platform)
    views = platform_lef(arguments.platform)
    mapped = Netlist(arguments.mapped, library)
    layout = Layout(arguments.layout, library, views)
    taps = description["taps"]
    points = {point["port"]: point for point in description["points"]}
    registers = {register["port"]: register for register in description["registers"]}
    states = {register["state"]: register for register in description["registers"]}

    def source(net):
        net = mapped.resolve(net)
        if net == "1'b0":
            return ("const", 0)
        if net == "1'b1":
            raise EcoStop("the remap left a constant 1 without a tie cell")
        driver = mapped.driver.get(net)
        if driver is None:
            raise EcoStop(f"mapped net {net} has no driver")
        instance, pin = driver
        if instance is None:
            if pin in taps:
                return ("tap", pin)
            if pin in states:
                return ("state", pin)
            raise EcoStop(f"mapped input {pin} is neither tap nor register")
        if instance.cell.name.startswith("TIELO"):
            return ("const", 0)
        return ("cell", instance.name)

    # MAPPED CELLS
    # A constant 1 becomes an inverter on the cluster's tie net.
    cells = {}
    for instance in sorted(mapped.instances.values(), key=lambda instance: instance.name):
        kind = instance.cell.name[:-len(SPARE_FLAVOUR)]
        if not instance.cell.name.endswith(SPARE_FLAVOUR):
            raise EcoStop(f"the remap used {instance.cell.name}, which is no spare type")
        if kind.startswith("TIELO"):
            continue
        if kind.startswith("TIEHI"):
            cells[instance.name] = ("INVx1", [("A", ("const", 0))])
        elif kind in SPARE_LOGIC:
            cells[instance.name] = (kind, [(pin, source(instance.pins[pin])) for pin in instance.cell.inputs])
        else:
            raise EcoStop(f"the remap used {instance.cell.name}, which is no spare type")
    counts = defaultdict(int)
    for kind, _ in cells.values():
        counts[kind] += 1
    log_line(f"mapped patch: {len(cells)} spare cells ("
             + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) + ")")

    # CHANGED POINTS IN THE LAYOUT
    # An output is rewired at the input of its port buffer. Where the port net has no buffer, as for an output
    # that was constant, its driver is taken off and a spare drives the port net itself, a BUFx2 if no mapped
    # cell gives the value.
    point_pins = {}
    port_drivers = {}
    port_nets = {}
    for port, point in sorted(points.items(), key=lambda item: item[1]["name"]):
        if point["kind"] == "rewire":
            point_pins[port] = [tuple(pin) for pin in point["pins"]]
            continue
        if point["kind"] != "port":
            point_pins[port] = [(point["instance"], point["pin"])]
            continue
        net = layout.pin_net.get((None, point["pin"]))
        driver = layout.driver(net) if net else None
        if driver is None or driver[0] is None:
            raise EcoStop(f"output {point['pin']} has no driver in the layout")
        cell = layout.cell(driver[0])
        if cell.logic and len(cell.inputs) == 1 and cell.table(driver[1]) == 0b10:
            point_pins[port] = [(driver[0], cell.inputs[0])]
            continue
        others = [pin for pin in layout.net_pins[net] if pin not in ((None, point["pin"]), driver)]
        if others:
            raise EcoStop(f"output {point['pin']} shares its net with {len(others)} other pins in the layout")
        point_pins[port] = [(None, point["pin"])]
        origin = source(port)
        if origin[0] != "cell" or origin[1] in port_nets:
            name = f"port_buffer_{len(port_drivers)}"
            cells[name] = ("BUFx2", [("A", origin)])
            origin = ("cell", name)
        port_drivers[port] = driver
        port_nets[origin[1]] = net

    def output_source(port):
        if port in port_drivers:
            return next(("cell", name) for name, net in port_nets.items()
                        if net == layout.pin_net[(None, points[port]["pin"])])
        return source(port)

    # GROUPS AND ANCHORS
    # A new register's output ends a group, and so does the output of a cell that reads it, which the mapper may
    # share between the register's own logic and far loads. The logic behind can then take spares near its own
    # loads, far from the register, at the cost of one long wire.
    groups = Groups()
    pins = defaultdict(list)
    boundary = {name for name, (kind, reads) in cells.items() if any(origin[0] == "state" for _, origin in reads)}
    for name, (kind, reads) in cells.items():
        groups.find(("cell", name))
        for pin, origin in reads:
            if origin[0] == "cell" and origin[1] not in boundary:
                groups.join(("cell", name), ("cell", origin[1]))
            elif origin[0] == "tap":
                pins[("cell", name)].append(tuple(taps[origin[1]]["driver"]))
    for port in list(points) + list(registers):
        element = ("point" if port in points else "register", port)
        groups.find(element)
        origin = output_source(port)
        if origin[0] == "cell":
            groups.join(element, ("cell", origin[1]))
        elif origin[0] == "tap":
            pins[element].append(tuple(taps[origin[1]]["driver"]))
        if port in points:
            pins[element] += point_pins[port]

    members = defaultdict(list)
    for element in sorted(groups.parent):
        members[groups.find(element)].append(element)
    anchors = {}
    for root, elements in members.items():
        places = [layout.pin_place(*pin) for element in elements for pin in pins[element]]
        places = [place for place in places if place]
        if places:
            anchors[root] = (sum(place[0] for place in places) / len(places),
                             sum(place[1] for place in places) / len(places))

    # A group that reads only new registers and cells beyond a group boundary touches no pin of the layout. It
    # is anchored midway between the groups that it reads and those that read it, which are placed first.
    neighbours = defaultdict(set)
    for name, (kind, reads) in cells.items():
        for _, origin in reads:
            if origin[0] == "cell":
                other = groups.find(("cell", origin[1]))
            elif origin[0] == "state":
                other = groups.find(("register", states[origin[1]]["port"]))
            else:
                continue
            own = groups.find(("cell", name))
            if other != own:
                neighbours[own].add(other)
                neighbours[other].add(own)
    while len(anchors) < len(members):
        found = {}
        for root in members:
            if root in anchors:
                continue
            places = [anchors[other] for other in sorted(neighbours[root], key=str) if other in anchors]
            if places:
                found[root] = (sum(place[0] for place in places) / len(places),
                               sum(place[1] for place in places) / len(places))
        if not found:
            root = next(root for root in members if root not in anchors)
            raise EcoStop(f"patch group of {members[root][0][1]} touches no pin of the layout and no placed group")
        anchors.update(found)

    def group_label(root, longest=None):
        names = [points[port]["name"] if points[port]["kind"] != "rewire" else
                 f"pins onto {points[port]['pin']}" for kind, port in members[root] if kind == "point"]
        names += [registers[port]["name"] for kind, port in members[root] if kind == "register"]
        names = sorted(set(names)) or [members[root][0][1]]
        if longest and len(names) > longest:
            return f"{', '.join(names[:longest])} and {len(names) - longest} more points"
        return ", ".join(names)

    # ASSIGNMENT
    # Every shortfall is collected before the stage stops, so that the refusal names each spare type that the
    # change needs beyond what the layout has free, in the whole layout and round each group's anchor.
    free, ties = find_spares(layout)
    taken = {}
    distances = {}
    order = sorted(members, key=lambda root: group_label(root))
    wanted = {}
    totals = defaultdict(int)
    for root in order:
        wanted[root] = defaultdict(list)
        for kind, name in members[root]:
            if kind == "cell":
                wanted[root][cells[name][0]].append(("cell", name))
            elif kind == "register":
                wanted[root][(SPARE_FLOP, registers[name]["clock"])].append(("register", name))
        for need, elements in wanted[root].items():
            totals[need] += len(elements)

    def need_label(need):
        spare_kind, clock = need if isinstance(need, tuple) else (need, None)
        return spare_kind, clock, f"{spare_kind} on {clock}" if clock else spare_kind

    short = []
    whole = []
    for need in sorted(totals, key=str):
        spare_kind, clock, label = need_label(need)
        count = sum(1 for spare in free if spare.kind == spare_kind and spare.clock == clock)
        if totals[need] > count:
            whole.append(f"{totals[need]} {label} for {count} free")
    if whole:
        short.append("in the whole layout " + ", ".join(whole))
    for root in order:
        anchor = anchors[root]
        missing = []
        for need in sorted(wanted[root], key=str):
            spare_kind, clock, label = need_label(need)
            candidates = [spare for spare in free if spare.kind == spare_kind and spare.clock == clock
                          and spare.name not in taken.values() and distance(spare.place, anchor) <= arguments.reach]
            if len(candidates) < len(wanted[root][need]):
                missing.append(f"{len(wanted[root][need])} {label} for {len(candidates)} free")
            for element in wanted[root][need][:len(candidates)]:
                best = min(candidates, key=lambda spare: (distance(spare.place, anchor), spare.name))
                candidates.remove(best)
                taken[element] = best.name
                distances[element] = distance(best.place, anchor)
        if missing:
            short.append(f"within {arguments.reach:g} um of ({anchor[0]:.1f}, {anchor[1]:.1f}) um for "
                         f"{group_label(root, 2)}: " + ", ".join(missing))
    if arguments.count_only:
        for need in sorted(totals, key=str):
            spare_kind, clock, label = need_label(need)
            count = sum(1 for spare in free if spare.kind == spare_kind and spare.clock == clock)
            log_line(f"needs {totals[need]} {label}, {count} free in the layout")
        for root in order:
            log_line(f"group of {group_label(root, 2)}: anchor ({anchors[root][0]:.1f}, {anchors[root][1]:.1f}) um, "
                     + ", ".join(f"{len(wanted[root][need])} {need_label(need)[2]}"
                                 for need in sorted(wanted[root], key=str)))
    if short:
        raise EcoStop("the change needs more spares than are free: " + "; ".join(short))
    if arguments.count_only:
        log_line(f"every spare type that the patch needs is free within {arguments.reach:g} um of its group")
        return
    spare_by_name = {spare.name: spare for spare in free}

    # EDITS
    edits = []
    new_nets = {}
    prefix = re.sub(r"\W", "_", description["name"])

    def cell_net(name):
        if name not in new_nets:
            new_net = f"eco_{prefix}_{len(new_nets)}"
            if new_net in layout.net_spelling:
                raise EcoStop(f"net {new_net} exists in the layout already")
            new_nets[name] = new_net
            edits.append(f"net {new_net}")
        return new_nets[name]

    def net_for(origin, cluster_place):
        if origin[0] == "cell":
            return cell_net(origin[1])
        if origin[0] == "tap":
            return layout.net_name(taps[origin[1]]["net"])
        if origin[0] == "state":
            spare = taken[("register", states[origin[1]]["port"])]
            return layout.net_name(layout.pin_net[(spare, "QN")])
        nearest = min(ties, key=lambda cluster: (distance(layout.centre(f"spare_{cluster}_tie"), cluster_place),
                                                 cluster))
        return layout.net_name(ties[nearest])

    tap_pins = []

    def rewire(instance, pin, origin, place, own_tie=None):
        if origin[0] == "const" and own_tie is not None:
            if layout.pin_net.get((instance, pin)) != own_tie:
                raise EcoStop(f"spare {instance} pin {pin} is not on its tie net")
            return
        if origin[0] == "tap" and own_tie is not None:
            tap_pins.append(f"tap {layout.net_name(taps[origin[1]]['net'])} {layout.instance_name(instance)} {pin}")
        spelled = layout.instance_name(instance)
        edits.append(f"disconnect {spelled} {pin}")
        edits.append(f"connect {spelled} {pin} {net_for(origin, place)}")

    for port, driver in sorted(port_drivers.items(), key=lambda item: points[item[0]]["name"]):
        edits.append(f"disconnect {layout.instance_name(driver[0])} {driver[1]}")
    for name, net in port_nets.items():
        new_nets[name] = layout.net_name(net)
    for element in sorted(taken, key=lambda element: taken[element]):
        spare = spare_by_name[taken[element]]
        tie = ties[spare.cluster]
        if element[0] == "register":
            rewire(spare.name, "D", source(element[1]), spare.place, tie)
            continue
        kind, reads = cells[element[1]]
        edits.append(f"connect {layout.instance_name(spare.name)} Y {cell_net(element[1])}")
        for pin, origin in reads:
            rewire(spare.name, pin, origin, spare.place, tie)
    for port in sorted(points, key=lambda port: points[port]["name"]):
        if port in port_drivers:
            continue
        for instance, pin in point_pins[port]:
            rewire(instance, pin, source(port), layout.pin_place(instance, pin))

    # REPORT
    (folder / "edits.txt").write_text("\n".join(edits) + "\n")
    summary = ["Changed points"]
    summary += [f"  {point['kind']:10} {point['name']}" for point in description["points"]
                if point["kind"] != "rewire"]
    rewired = [(point, pin) for point in description["points"] if point["kind"] == "rewire" for pin in point["pins"]]
    if rewired:
        summary += [f"Pins rewired ({len(rewired)})"]
        summary += [f"  {pin[0]} {pin[1]} onto {point['port']} (new {point['pin']})" for point, pin in rewired]
    summary += [f"  new        {register['name']} on {register['clock']}"
                + (f" behind {', '.join(register['gates'])}" if register["gates"] else "")
                for register in description["registers"]]
    if description["removed"]:
        summary += ["Points gone from the design, left in place"] + [f"  {name}" for name in description["removed"]]
    summary += ["Taps"] + [f"  {taps[port]['net']} driven by {taps[port]['driver'][0] or 'port'} "
                           f"{taps[port]['driver'][1]}" for port in sorted(taps, key=lambda port: taps[port]["net"])]
    summary += ["Groups"]
    for root in order:
        summary.append(f"  {group_label(root)}: anchor ({anchors[root][0]:.2f}, {anchors[root][1]:.2f}) um")
    summary += ["Spares used", f"  {'type':8} {'cluster':8} {'spare':18} {'distance':>9}  for"]
    for element in sorted(taken, key=lambda element: (spare_by_name[taken[element]].kind, taken[element])):
        spare = spare_by_name[taken[element]]
        label = registers[element[1]]["name"] if element[0] == "register" else element[1]
        summary.append(f"  {spare.kind:8} {spare.cluster:8} {spare.name:18} {distances[element]:7.2f} um  {label}")
    counts = defaultdict(int)
    for name in taken.values():
        counts[spare_by_name[name].kind] += 1
    summary += ["Spares by type"] + [f"  {kind:8} {count}" for kind, count in sorted(counts.items())]
    created = [net for name, net in new_nets.items() if name not in port_nets]
    summary += ["New nets"] + [f"  {net}" for net in created]
    if port_drivers:
        summary += ["Port nets taken over"] + [f"  {points[port]['pin']} from {driver[0]} {driver[1]}"
                                               for port, driver in sorted(port_drivers.items())]
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    flops = {registers[element[1]]["name"]: taken[element] for element in taken if element[0] == "register"}
    (folder / "assignment.json").write_text(json.dumps({"registers": flops}, indent=1, sort_keys=True) + "\n")
    paths = [f"register {name} {layout.instance_name(spare)}" for name, spare in sorted(flops.items())]
    (folder / "paths.txt").write_text("\n".join(paths + sorted(set(tap_pins))) + "\n")
    for line in summary:
        print(line)
    log_line(f"{len(edits)} edits, {len(created)} new nets, {len(taken)} spares, reach {arguments.reach:g} um; "
             f"wrote {folder / 'edits.txt'}")


# CHECK OF THE EDITED LAYOUT NETLIST
# Before any routing, the layout netlist with the edit list applied must compute every compare point of the new
# netlist, changed or not, on the same draws. Registers, SRAMs and ports are leaves by name, a spare flop taken
# for a new register stands for it, and scan_en is held at 0. The scan outputs are not compared, since the new
# netlist has no chains.

CHECK_BITS = 8192
SCAN_OUTPUT = re.compile(r"^scan_out(\[\d+\])?$")


def command_check(arguments):
    library = platform_liberty(arguments.platform)
    new = Netlist(arguments.new, library)
    placed = Netlist(arguments.layout_netlist, library)
    flops = json.loads(Path(arguments.assignment).read_text())["registers"]

    # EDITS
    edits = 0
    for line in Path(arguments.edits).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] == "net":
            continue
        instance = placed.instances.get(unescape(words[1]))
        if instance is None:
            raise EcoStop(f"edit '{line}' names no instance of the layout netlist")
        if words[0] == "disconnect":
            instance.pins.pop(words[2], None)
        elif words[0] == "connect":
            instance.pins[words[2]] = unescape(words[3])
        edits += 1
    placed.driver = {}
    placed.readers = defaultdict(list)
    placed.connect()

    # POINTS
    spare_of = {spare: register for register, spare in flops.items()}
    new_points = compare_points(new)
    pairs = []
    missing = []
    for name, point in sorted(new_points.items()):
        instance_name = flops.get(point.instance, point.instance)
        if point.kind == "port" and SCAN_OUTPUT.match(point.pin):
            continue
        if point.kind == "port":
            if point.pin not in placed.outputs:
                missing.append(name)
                continue
            pairs.append((name, point.net, placed.resolve(point.pin)))
            continue
        instance = placed.instances.get(instance_name)
        if instance is None or point.pin not in instance.pins:
            missing.append(name)
            continue
        pairs.append((name, point.net, placed.resolve(instance.pins[point.pin])))
    if missing:
        raise EcoStop(f"{len(missing)} compare points of the new netlist have no pin in the layout netlist, "
                      f"such as {missing[0]}")

    # SIMULATION
    mask = (1 << CHECK_BITS) - 1
    draw = leaf_random(CHECK_BITS, biased=True)

    def new_leaf(key):
        return 0 if key == ("port", "scan_en") else draw(key)

    def placed_leaf(key):
        if key[0] == "box" and key[1] in spare_of:
            return draw(("box", spare_of[key[1]], key[2]))
        return new_leaf(key)

    new_values = new.simulate([new_net for _, new_net, _ in pairs], new_leaf, mask, {})
    placed_values = placed.simulate([placed_net for _, _, placed_net in pairs], placed_leaf, mask, {})
    wrong = [name for name, new_net, placed_net in pairs if new_values[new_net] != placed_values[placed_net]]
    log_line(f"edited layout netlist ({edits} edits) against the new netlist on {CHECK_BITS} draws: "
             f"{len(pairs) - len(wrong)} of {len(pairs)} compare points agree")
    if wrong:
        raise EcoStop(f"the edited layout differs from the new netlist at {len(wrong)} compare points: "
                      + ", ".join(wrong[:5]) + (" and more" if len(wrong) > 5 else ""))


def command_pair(arguments):
    library = platform_liberty(arguments.platform)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    added = [name for name in sorted(set(new.instances) - set(old.instances)) if not new.instances[name].cell.logic]
    lines = []
    for index, name in enumerate(added):
        instance = new.instances[name]
        cell = instance.cell
        if not cell.sequential or cell.clock_gate or len(cell.clocks) != 1 or len(cell.outputs) != 1:
            raise EcoStop(f"{name} is a new {cell.name}; only new registers can take spare cells")
        _, root, _ = clock_path(new, instance.pins[sorted(cell.clocks)[0]])
        if root[0] != "port":
            raise EcoStop(f"the clock of new register {name} comes from no port")
        data = [pin for pin in cell.inputs if pin not in cell.clocks]
        pins = [f".{sorted(cell.clocks)[0]}({root[1]})", f".{cell.outputs[0]}(eco_unread_{index})"]
        pins += [f".{pin}(1'b0)" for pin in data]
        lines.append(f"  wire eco_unread_{index};")
        lines.append(f"  {cell.name} \\{name} ({', '.join(pins)});")
    text = Path(arguments.old).read_text()
    end = text.rindex("endmodule")
    Path(arguments.out).write_text(text[:end] + "\n".join(lines + [""]) + text[end:])
    log_line(f"{len(added)} registers of the new netlist added, unread, to the released netlist for the proof")


def main():
    parser = argparse.ArgumentParser(prog="eco_patch.py")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut", help="changed points and the patch logic")
    cut.add_argument("--old", required=True, help="synthesized netlist of the released layout")
    cut.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    cut.add_argument("--proof", help="differing and undecided points from the proof of the new netlist; without it "
                     "the points that differ in simulation are taken, for the early count")
    cut.add_argument("--layout", required=True, help="DEF of the released layout")
    cut.add_argument("--layout-netlist", required=True, help="Verilog of the released layout")
    cut.add_argument("--name", default="eco")
    cut.add_argument("--slack", help="worst setup slack of every output pin of the released layout")
    cut.add_argument("--out", required=True)
    pair = commands.add_parser("pair", help="released netlist with the new registers added, for the proof")
    pair.add_argument("--old", required=True)
    pair.add_argument("--new", required=True)
    pair.add_argument("--out", required=True)
    assign = commands.add_parser("assign", help="spare cells for the mapped patch, and the edit list")
    assign.add_argument("--mapped", required=True, help="patch netlist in spare cell types")
    assign.add_argument("--layout", required=True)
    assign.add_argument("--reach", type=float, default=60.0, help="largest distance from anchor to spare, um")
    assign.add_argument("--out", required=True)
    assign.add_argument("--count-only", action="store_true", help="judge the spare counts and write no edits")
    check = commands.add_parser("check", help="the edited layout netlist against the new netlist, before routing")
    check.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    check.add_argument("--layout-netlist", required=True, help="Verilog of the released layout")
    check.add_argument("--edits", required=True)
    check.add_argument("--assignment", required=True, help="spare flops taken for new registers")
    arguments = parser.parse_args()
    if not arguments.platform:
        parser.error("PLATFORM_DIR is not set and --platform is not given")
    try:
        handlers = {"pair": command_pair, "cut": command_cut, "assign": command_assign, "check": command_check}
        handlers[arguments.command](arguments)
    except EcoStop as stop:
        print(f"eco: stop: {stop}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
