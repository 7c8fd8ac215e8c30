#!/usr/bin/env python3
# Power split of a sign-off run

import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib
from collections import defaultdict


class InputFault(Exception):
    pass


class Missing(Exception):
    pass


def progress(text):
    print(f"power_split: {text}", flush=True)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<space>(?:\s|\\[ \t]*\r?\n|/\*.*?\*/)+)|(?P<string>"(?:[^"\\]|\\.)*")'
    r"|(?P<mark>[(){}:;,])|(?P<word>[^\s(){}:;,\"\\]+)|(?P<bad>.)", re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path, text):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "bad":
            raise InputFault(f"{path}:{line_of(text, match.start())}: unexpected character {match.group()!r}")
        word = match.group()
        if kind == "string":
            word = re.sub(r"\\\r?\n", "", word[1:-1])
        tokens.append((kind, word, match.start()))
    return tokens


def read_liberty(path):
    text = read_text(path)
    tokens = liberty_tokens(path, text)
    root = Group("file", [])
    stack = [root]
    index = 0

    def fault(position, reason):
        raise InputFault(f"{path}:{line_of(text, position)}: {reason}")

    def token(at):
        if at >= len(tokens):
            fault(len(text), "file ends inside a statement")
        return tokens[at]

    # Read statements: simple attributes, complex attributes and groups
    while index < len(tokens):
        kind, word, position = tokens[index]
        if kind == "mark" and word == "}":
            if len(stack) == 1:
                fault(position, "closing brace without a group")
            stack.pop()
            index += 1
            if index < len(tokens) and tokens[index][1] == ";" and tokens[index][0] == "mark":
                index += 1
            continue
        if kind != "word":
            fault(position, f"statement starts with {word!r}")
        following = token(index + 1)
        if following[:2] == ("mark", ":"):
            value = token(index + 2)
            if value[0] not in ("word", "string"):
                fault(value[2], f"attribute {word} has no value")
            stack[-1].attributes[word] = value[1]
            index += 3
            end = token(index)
            if end[:2] == ("mark", ";"):
                index += 1
            elif end[:2] != ("mark", "}") and end[0] != "word":
                fault(end[2], f"attribute {word} ends with {end[1]!r}")
            continue
        if following[:2] != ("mark", "("):
            fault(following[2], f"{word} is followed by {following[1]!r}")
        arguments = []
        index += 2
        while True:
            kind_, value, position_ = token(index)
            if kind_ == "mark" and value == ")":
                index += 1
                break
            if kind_ not in ("word", "string"):
                fault(position_, f"argument of {word} is {value!r}")
            index += 1

            # Keep an unquoted bus range such as din0[31:0] as one argument
            while kind_ == "word" and token(index)[:2] == ("mark", ":") and token(index + 1)[0] == "word":
                value += ":" + token(index + 1)[1]
                index += 2
            arguments.append(value)
            separator = token(index)
            if separator[:2] == ("mark", ","):
                index += 1
            elif separator[:2] != ("mark", ")"):
                fault(separator[2], f"arguments of {word} are separated by {separator[1]!r}")
        opening = tokens[index] if index < len(tokens) else ("end", "", len(text))
        if opening[:2] == ("mark", "{"):
            group = Group(word, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(word, arguments)
            if opening[:2] == ("mark", ";"):
                index += 1
    if len(stack) != 1:
        fault(len(text), f"file ends inside group {stack[-1].kind}")
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        fault(0, "a Liberty file must hold exactly one library group")
    return libraries[0]


def bit_range(name):
    match = re.fullmatch(r"([^\[\]]+)\[(\d+):(\d+)\]", name)
    if not match:
        return name, None
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return base, list(range(first, last + step, step))


def true(value):
    return str(value).strip('"').lower() == "true"


# Cells of one library: pins, clock pins, kind and per-pin internal energy
def library_cells(path, library):
    cells = {}
    for cell in library.children("cell"):
        name = cell.arguments[0]
        pins = {}
        buses = {}
        clock_pins = set()
        energy = {}

        def add_pin(pin, bus_direction=None, bits=None):
            direction = pin.value("direction", bus_direction)
            base, indices = bit_range(pin.arguments[0])
            if indices is None and bits is not None:
                indices = bits
            if indices is None:
                pins[base] = direction
            else:
                buses[base] = indices
                for bit in indices:
                    pins[f"{base}[{bit}]"] = direction
            if true(pin.value("clock", "false")) or true(pin.value("clock_gate_clock_pin", "false")):
                clock_pins.add(base)

            # Per-edge energy of this pin, by the state condition given with it
            groups = pin.children("internal_power")
            if groups and indices is None:
                table = {}
                for group in groups:
                    edges = []
                    for edge in ("rise_power", "fall_power"):
                        found = group.children(edge)
                        if len(found) != 1:
                            raise InputFault(f"{path}: {name}/{base}: internal power without one {edge}")
                        values = found[0].value("values")
                        if not isinstance(values, list) or len(values) != 1:
                            edges.append(None)
                            continue
                        try:
                            edges.append([float(item) for item in values[0].split(",")])
                        except ValueError:
                            raise InputFault(f"{path}: {name}/{base}: {edge} values {values[0]!r}")
                    table[(group.value("related_pin", ""), group.value("when", ""))] = edges
                energy[base] = table

        for pin in cell.children("pin"):
            add_pin(pin)
        for bus in cell.children("bus"):
            bus_type = bus.value("bus_type")
            bits = None
            for type_group in library.children("type"):
                if type_group.arguments[0] == bus_type:
                    first = int(type_group.value("bit_from"))
                    last = int(type_group.value("bit_to"))
                    bits = list(range(first, last - 1, -1)) if first >= last else list(range(first, last + 1))
            inner = bus.children("pin")
            if not inner:
                raise InputFault(f"{path}: {name}: bus {bus.arguments[0]} has no pin group")
            for pin in inner:
                add_pin(pin, bus.value("direction"), bits)
        for base, indices in buses.items():
            if not indices:
                raise InputFault(f"{path}: {name}: bus {base} has no width")

        # Sequential clock pins come from the flop and latch groups too
        sequential = cell.children("ff") + cell.children("latch") + cell.children("ff_bank") + cell.children("latch_bank")
        for group in sequential:
            for attribute in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                expression = group.value(attribute)
                if expression:
                    clock_pins.update(word for word in re.findall(r"[A-Za-z_]\w*", expression) if word in pins)
        unknown = [pin for pin, direction in pins.items() if direction not in ("input", "output", "inout", "internal")]
        if unknown:
            raise InputFault(f"{path}: {name}: pins without a direction: {' '.join(sorted(unknown)[:4])}")
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        functions = {pin.arguments[0]: pin.value("function") for pin in cell.children("pin")}
        if cell.children("memory"):
            kind = "sram"
        elif cell.value("clock_gating_integrated_cell"):
            kind = "gate"
        elif sequential or cell.children("statetable"):
            kind = "flop"
        elif not outputs or all(str(functions.get(pin, "")).strip('"') in ("0", "1") for pin in outputs):
            kind = "other"
        else:
            kind = "logic"
        cells[name] = {"pins": pins, "clock_pins": clock_pins, "kind": kind, "energy": energy,
                       "buses": buses, "library": path,
                       "functions": {pin: str(value).strip('"') for pin, value in functions.items() if value}}
    if not cells:
        raise InputFault(f"{path}: no cell groups")
    return cells


# Netlist

VERILOG_TOKEN = re.compile(
    r"(?P<space>(?:\s|//[^\n]*|/\*.*?\*/)+)|(?P<name>\\\S+|[A-Za-z_][\w$]*)"
    r"|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(?P<number>\d+)|(?P<mark>[()\[\]{}.,;:=])|(?P<bad>.)", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


def verilog_tokens(path, text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "bad":
            raise InputFault(f"{path}:{line_of(text, match.start())}: unexpected character {match.group()!r}")
        word = match.group()
        if kind == "name" and word.startswith("\\"):
            word = word[1:]
        tokens.append((kind, word, match.start()))
    return tokens


def constant_bits(path, text, position, word):
    width, _, digits = word.partition("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
    digits = digits[1:].replace("_", "")
    if not width or re.search(r"[xXzZ]", digits):
        raise InputFault(f"{path}:{line_of(text, position)}: constant {word} needs a width and known bits")
    value = int(digits, base)
    return [f"1'b{value >> bit & 1}" for bit in range(int(width) - 1, -1, -1)]


def read_netlist(path):
    text = read_text(path)
    tokens = verilog_tokens(path, text)
    index = 0

    def fault(position, reason):
        raise InputFault(f"{path}:{line_of(text, position)}: {reason}")

    def take(expected=None, kind=None):
        nonlocal index
        if index >= len(tokens):
            fault(len(text), "file ends inside a statement")
        token = tokens[index]
        if expected is not None and token[1] != expected:
            fault(token[2], f"expected {expected!r}, found {token[1]!r}")
        if kind is not None and token[0] != kind:
            fault(token[2], f"expected a {kind}, found {token[1]!r}")
        index += 1
        return token

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def number():
        return int(take(kind="number")[1])

    vectors = {}
    ports = {}
    instances = {}
    aliases = {}

    # Expand one connection into its bits, most significant first
    def bits():
        if peek() == "{":
            take("{")
            found = bits()
            while peek() == ",":
                take(",")
                found += bits()
            take("}")
            return found
        kind, word, position = take()
        if kind == "constant":
            return constant_bits(path, text, position, word)
        if kind != "name":
            fault(position, f"connection to {word!r}")
        if peek() == "[":
            take("[")
            bit = number()
            if peek() == ":":
                take(":")
                last = number()
                take("]")
                step = -1 if bit > last else 1
                return [f"{word}[{item}]" for item in range(bit, last + step, step)]
            take("]")
            return [f"{word}[{bit}]"]
        if word in vectors:
            first, last = vectors[word]
            step = -1 if first > last else 1
            return [f"{word}[{item}]" for item in range(first, last + step, step)]
        return [word]

    take("module")
    module = take(kind="name")[1]
    take("(")
    while peek() != ")":
        take(kind="name")
        if peek() == ",":
            take(",")
    take(")")
    take(";")
    while True:
        kind, word, position = take()
        if word == "endmodule" and kind == "name":
            break
        if kind != "name":
            fault(position, f"statement starts with {word!r}")
        if word in DECLARATIONS:
            width = None
            if peek() == "[":
                take("[")
                first = number()
                take(":")
                last = number()
                take("]")
                width = (first, last)
            while True:
                declared = take(kind="name")[1]
                if width:
                    vectors[declared] = width
                if word != "wire":
                    ports[declared] = word
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if word == "assign":
            left = bits()
            take("=")
            right = bits()
            take(";")
            if len(left) != len(right):
                fault(position, "assign with sides of different widths")
            aliases.update(zip(left, right))
            continue
        cell = word
        instance = take(kind="name")[1]
        if instance in instances:
            fault(position, f"instance {instance} appears twice")
        take("(")
        connections = {}
        while peek() != ")":
            take(".")
            pin = take(kind="name")[1]
            take("(")
            connections[pin] = [] if peek() == ")" else bits()
            take(")")
            if peek() == ",":
                take(",")
            elif peek() != ")":
                fault(tokens[index][2], f"pin {pin} of {instance} is followed by {peek()!r}")
        take(")")
        take(";")
        instances[instance] = (cell, connections, position)
    if index != len(tokens):
        fault(tokens[index][2], "text after endmodule")

    # Resolve assigned names to the net that they follow
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    port_bits = {}
    for port, direction in ports.items():
        if port in vectors:
            first, last = vectors[port]
            step = -1 if first > last else 1
            for item in range(first, last + step, step):
                port_bits[f"{port}[{item}]"] = direction
        else:
            port_bits[port] = direction
    return {"module": module, "instances": instances, "ports": port_bits, "resolve": resolve,
            "text": text, "path": path}


# Pin-level connectivity: driver and loads of every net, inputs of every instance
def connect(netlist, cells):
    graph = {"drivers": {}, "loads": defaultdict(list), "pins": {}, "inputs": defaultdict(list)}
    drivers = graph["drivers"]
    path, text, resolve = netlist["path"], netlist["text"], netlist["resolve"]
    for port, direction in netlist["ports"].items():
        net = resolve(port)
        if direction == "input":
            drivers[net] = ("port", port)
        elif direction == "output":
            graph["loads"][net].append(("port", port))
        else:
            raise InputFault(f"{path}: port {port} is {direction}, which the split does not follow")
    for instance, (cell, connections, position) in netlist["instances"].items():
        library = cells.get(cell)
        if library is None:
            if connections:
                raise InputFault(f"{path}:{line_of(text, position)}: cell {cell} of {instance} is in no Liberty file")
            continue
        for pin, nets in connections.items():
            names = [f"{pin}[{bit}]" for bit in library["buses"][pin]] if pin in library["buses"] else [pin]
            if len(names) != len(nets) and nets:
                raise InputFault(f"{path}:{line_of(text, position)}: {instance}.{pin} takes {len(names)} bits, "
                                 f"given {len(nets)}")
            for name, net in zip(names, nets):
                direction = library["pins"].get(name)
                if direction is None:
                    raise InputFault(f"{path}:{line_of(text, position)}: {cell} has no pin {name}")
                net = resolve(net)
                graph["pins"][(instance, name)] = net
                if direction != "output":
                    graph["inputs"][instance].append((name, net))
                if net.startswith("1'b"):
                    continue
                if direction == "output":
                    if net in drivers:
                        raise InputFault(f"{path}: net {net} has two drivers, {drivers[net]} and {instance}.{name}")
                    drivers[net] = (instance, name)
                else:
                    graph["loads"][net].append((instance, name))
    return graph


# Clock cells: every gate, and every cell on the way from a clock root to a clock pin
# A root is a port, a gate's output or a flop's output. A cell on the way that joins two
# roots is refused, since its power could not be given to either tree.
def trace_clocks(netlist, cells, graph):
    instances = netlist["instances"]
    drivers = graph["drivers"]
    clock_cells = {}
    roots = {}

    def root_of(net, seen):
        if net in roots:
            return roots[net]
        if net.startswith("1'b"):
            return net
        driver = drivers.get(net)
        if driver is None:
            raise InputFault(f"{netlist['path']}: clock net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            root = pin
        else:
            cell = instances[instance][0]
            library = cells[cell]
            if library["kind"] == "gate":
                root = instance
                clock_cells[instance] = root
                for name, upstream in graph["inputs"][instance]:
                    if name in library["clock_pins"]:
                        root_of(upstream, seen)
            elif library["kind"] == "logic":
                if instance in seen:
                    raise InputFault(f"{netlist['path']}: clock loop through {instance}")
                seen.add(instance)
                upstream = [net for _, net in graph["inputs"][instance] if not net.startswith("1'b")]
                found = {root_of(item, seen) for item in upstream}
                if len(found) != 1:
                    raise InputFault(f"{netlist['path']}: clock cell {instance} ({cell}) joins "
                                     f"{len(found)} roots: {' '.join(sorted(found))}")
                root = found.pop()
                clock_cells[instance] = root
            else:
                root = instance
        roots[net] = root
        return root

    count = 0
    for (instance, pin), net in graph["pins"].items():
        library = cells[instances[instance][0]]
        if pin in library["clock_pins"] and library["pins"][pin] == "input":
            count += 1
            root_of(net, set())
    return clock_cells, roots, count


# Power table of the run

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    text = read_text(path)
    rows = {}
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise InputFault(f"{path}:{len(lines)}: last line has no end, so the table was cut off")
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise InputFault(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_HEADER):
            raise InputFault(f"{path}:{number}: {len(fields)} fields, not {len(POWER_HEADER)}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputFault(f"{path}:{number}: a power figure is not a number: {line!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            raise InputFault(f"{path}:{number}: total is not internal plus switching plus leakage")
        if fields[0] in rows:
            raise InputFault(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], *values)
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((?P<name>(?:[^"\\]|\\.)+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}')


def tcl_unescape(path, number, name):
    def replace(match):
        character = match.group(1)
        if character not in '[]$\\"{}':
            raise InputFault(f"{path}:{number}: escape \\{character} in {name}")
        return character
    return re.sub(r"\\(.)", replace, name)


# Activity: the loop that applies the array must follow the entries, whole
def read_activity(path):
    text = read_text(path)
    activity = {}
    lines = text.split("\n")
    if lines[-1] != "":
        raise InputFault(f"{path}:{len(lines)}: last line has no end, so the file was cut off")
    lines.pop()
    applying = None
    depth = 0
    for number, line in enumerate(lines, 1):
        if applying is None:
            match = ACTIVITY_LINE.fullmatch(line)
            if match:
                name = tcl_unescape(path, number, match.group("name"))
                try:
                    rate, duty = float(match.group("rate")), float(match.group("duty"))
                except ValueError:
                    raise InputFault(f"{path}:{number}: rate or duty is not a number: {line!r}")
                if rate < 0 or not 0 <= duty <= 1:
                    raise InputFault(f"{path}:{number}: rate {rate} or duty {duty} out of range")
                if name in activity:
                    raise InputFault(f"{path}:{number}: {name} is set twice")
                activity[name] = (rate, duty)
                continue
            if not line.startswith("foreach "):
                raise InputFault(f"{path}:{number}: not an activity entry: {line[:100]!r}")
            applying = number
        elif depth == 0:
            raise InputFault(f"{path}:{number}: text after the block that applies the entries: {line[:100]!r}")
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise InputFault(f"{path}:{number}: unbalanced braces")
    if not activity:
        raise InputFault(f"{path}: no activity entries")
    if applying is None or depth != 0 or "::so::activity" not in "\n".join(lines[applying - 1:]):
        raise InputFault(f"{path}: no whole block that applies the entries")
    return activity, len(lines) - applying + 1


def read_libraries(power_tcl):
    text = read_text(power_tcl)
    found = re.findall(r"^set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]$", text, re.M)
    if len(found) != 1:
        raise InputFault(f"{power_tcl}: no single 'set ::so::libs' line naming the Liberty files")
    return re.findall(r'"([^"]+)"', found[0])


# Sign-off figure of the run, from its report or else from the run table
def signed_figure(run, record):
    report = run / "report.json"
    if report.is_file():
        try:
            data = json.loads(report.read_text())
            figures = data["figures"]
            return data["name"], figures["power_mw"], figures, str(report)
        except (ValueError, KeyError, TypeError) as error:
            raise InputFault(f"{report}: no figures.power_mw ({error})")
    name = run.name
    for row in csv.DictReader(read_text(record).splitlines()):
        if row.get("name") == name and row.get("figure") == "power_mw":
            return name, float(row["value"]), {}, str(record)
    raise InputFault(f"{record}: no power_mw row for {name}")


# Units by instance name

CHANNEL_UNIT = re.compile(r"g_channel\[(\d+)\]\.u_channel\.(u_[A-Za-z0-9_]+)?")
SHARED_UNIT = re.compile(r"(u_[A-Za-z0-9_]+)\.")
UNNAMED_FORMS = [
    (re.compile(r"(FILLER|TAP|PHY|ANTENNA)_"), "fill, taps and diodes"),
    (re.compile(r"(rebuffer|load_slew|max_cap|split|antbuf|antload|antenna_buffer|remap)\d+$"), "repair buffers"),
    (re.compile(r"hold\d+$"), "hold buffers"),
    (re.compile(r"(input|output)\d+$"), "port buffers"),
    (re.compile(r"eco_[a-z_]+\d+$"), "ECO cells"),
    (re.compile(r"_\d+_$"), "top-level logic"),
]
KIND_LABELS = {"sram": "SRAM macros (own Liberty power)", "flop": "flip-flops and latches",
               "clock": "clock buffers and clock gates", "logic": "combinational cells",
               "other": "ties, diodes, taps and fill"}


def unit_of(instance):
    match = CHANNEL_UNIT.match(instance)
    if match:
        return f"channel {match.group(1)}", match.group(2) or "channel logic"
    match = SHARED_UNIT.match(instance)
    if match:
        return "shared", match.group(1)
    return None


def unit_order(key):
    group, unit = key
    rank = {"shared": 1, "clock tree": 2, "unnamed": 3}.get(group, 0)
    return rank, group, unit


# Unit of the named cells that drive an unnamed cell, through other unnamed cells
def driving_units(instance, graph, clock_cells):
    found = set()
    seen = {instance}
    waiting = [instance]
    while waiting:
        current = waiting.pop()
        for _, net in graph["inputs"][current]:
            driver = graph["drivers"].get(net)
            if driver is None:
                continue
            name = driver[0]
            if name == "port":
                found.add(("ports", "input ports"))
            elif unit_of(name):
                found.add(unit_of(name))
            elif name in clock_cells:
                found.add(("clock tree", clock_cells[name]))
            elif name not in seen:
                seen.add(name)
                waiting.append(name)
    return found


def pin_activity(activity, instance, pin, net, drivers):
    if net in ("1'b0", "1'b1"):
        return 0.0, float(net[-1])
    found = activity.get(f"{instance}.{pin}")
    driver = drivers.get(net)
    source = None
    if driver:
        source = activity.get(driver[1] if driver[0] == "port" else f"{driver[0]}.{driver[1]}")
    if found and source and (abs(found[0] - source[0]) > 1e-6 * max(found[0], 1) or abs(found[1] - source[1]) > 1e-6):
        raise InputFault(f"activity of {instance}.{pin} {found} differs from that of its driver {driver} {source}")
    if found or source:
        return found or source
    raise InputFault(f"no activity for {instance}.{pin} or for the driver of net {net}")


# Register banks: flops loaded under one enable, and the clock power of each unit

UNIT_NAMES = {"u_aligner": "aligner", "u_decoder": "decoder", "u_framer": "framer", "u_ranging": "ranging",
              "u_payload": "payload", "u_scheduler": "scheduler", "u_regs": "register unit", "u_trigger": "trigger"}
UNITS = list(UNIT_NAMES.values()) + ["other"]
PLAIN_FLOP = re.compile(r"(sky130_fd_sc_hd__s?)edfxtp(_\d+)$")


def unit_name(instance):
    found = unit_of(instance)
    return UNIT_NAMES.get(found[1], "other") if found else "other"


# Energy of one clock cycle at a pin, rise plus fall, at the middle slew of the table (pJ)
def cycle_energy(cells, cell, pin):
    table = cells[cell]["energy"].get(pin, {}).get(("", ""))
    if not table or None in table:
        raise InputFault(f"{cells[cell]['library']}: {cell}/{pin} has no scalar internal power by slew")
    return sum(edge[len(edge) // 2] for edge in table)


# Input pin and inversion of a buffer or an inverter, else None
def single_input(library):
    inputs = [pin for pin, direction in library["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in library["pins"].items() if direction == "output"]
    if library["kind"] != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = library["functions"].get(outputs[0], "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return inputs[0], False
    if function == f"!{inputs[0]}":
        return inputs[0], True
    return None


# Liberty function as a Python expression on bit masks, one bit for each input combination
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<constant>[01])|(?P<mark>[!'&*|+^()]))")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputFault(f"Liberty function {text!r} at {text[position:]!r}")
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
        position = match.end()
    index = 0

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def primary():
        nonlocal index
        if index >= len(tokens):
            raise InputFault(f"Liberty function {text!r} ends early")
        kind, word = tokens[index]
        index += 1
        if word == "!":
            result = f"(m^{primary()})"
        elif word == "(":
            result = either()
            if peek() != ")":
                raise InputFault(f"Liberty function {text!r} has no closing parenthesis")
            index += 1
        elif kind in ("name", "constant"):
            result = f"v[{word!r}]" if kind == "name" else ("m" if word == "1" else "0")
        else:
            raise InputFault(f"Liberty function {text!r} has {word!r} in place of an operand")
        while peek() == "'":
            index += 1
            result = f"(m^{result})"
        return result

    def exclusive():
        nonlocal index
        result = primary()
        while peek() == "^":
            index += 1
            result = f"({result}^{primary()})"
        return result

    def both():
        nonlocal index
        result = exclusive()
        while peek() in ("&", "*") or (index < len(tokens) and (tokens[index][0] != "mark" or peek() in ("!", "("))):
            if peek() in ("&", "*"):
                index += 1
            result = f"({result}&{exclusive()})"
        return result

    def either():
        nonlocal index
        result = both()
        while peek() in ("|", "+"):
            index += 1
            result = f"({result}|{both()})"
        return result

    expression = either()
    if index != len(tokens):
        raise InputFault(f"Liberty function {text!r} has {peek()!r} left over")
    return eval(f"lambda v, m: {expression}")


def bank_split(arguments, rows, cells, netlist, graph, clock_cells, roots, kinds, activity, signed_mw):
    instances = netlist["instances"]
    drivers, loads, pins = graph["drivers"], graph["loads"], graph["pins"]

    def cell_of(instance):
        return cells[instances[instance][0]]

    # Follow a net back through buffers and inverters
    def source_of(net):
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                return net, inverted
            single = single_input(cell_of(driver[0]))
            if single is None:
                return net, inverted
            net = pins[(driver[0], single[0])]
            inverted ^= single[1]
        raise InputFault(f"{arguments.netlist}: net {net} is behind more than 64 buffers")

    def net_activity(net):
        if net.startswith("1'b"):
            return 0.0, float(net[-1])
        driver = drivers.get(net)
        if driver is None:
            raise InputFault(f"{arguments.netlist}: enable net {net} has no driver")
        key = driver[1] if driver[0] == "port" else f"{driver[0]}.{driver[1]}"
        if key not in activity:
            raise InputFault(f"no activity for {key}, the driver of enable net {net}")
        return activity[key]

    # Logic levels of a net's cone, buffers and inverters not counted
    levels = {}

    def level_of(net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in levels:
                pending.pop()
                continue
            driver = drivers.get(current)
            if current.startswith("1'b") or driver is None or driver[0] == "port" \
                    or cell_of(driver[0])["kind"] != "logic":
                levels[current] = (0, frozenset())
                pending.pop()
                continue
            inputs = [upstream for _, upstream in graph["inputs"][driver[0]]]
            waiting = [upstream for upstream in inputs if upstream not in levels]
            if waiting:
                if len(pending) > 10000:
                    raise InputFault(f"{arguments.netlist}: the cone of {net} does not end")
                pending.extend(waiting)
                continue
            step = 0 if single_input(cell_of(driver[0])) else 1
            depth = max((levels[upstream][0] for upstream in inputs), default=0) + step
            members = frozenset({driver[0]}).union(*(levels[upstream][1] for upstream in inputs)) \
                if sum(len(levels[upstream][1]) for upstream in inputs) < 400 else frozenset({driver[0]})
            levels[current] = (depth, members)
            pending.pop()
        return levels[net]

    # Hold conditions of a flop: a net of its data cone that, at one value, gives D equal to Q
    functions = {}

    def output_function(instance, pin):
        key = (instances[instance][0], pin)
        if key not in functions:
            text = cell_of(instance)["functions"].get(pin)
            functions[key] = compile_function(text) if text else None
        return functions[key]

    def hold_conditions(instance):
        output = pins[(instance, "Q")]
        data = pins[(instance, "D")]
        cone = {}
        leaves = []

        def visit(net, depth):
            if net in cone or net in leaves:
                return
            driver = drivers.get(net)
            if net == output or net.startswith("1'b") or driver is None or driver[0] == "port" \
                    or cell_of(driver[0])["kind"] != "logic" or output_function(*driver) is None:
                leaves.append(net)
                return
            step = 0 if single_input(cell_of(driver[0])) else 1
            if depth + step > arguments.hold_levels:
                leaves.append(net)
                return
            for _, upstream in graph["inputs"][driver[0]]:
                visit(upstream, depth + step)
            cone[net] = driver

        visit(data, 0)
        variables = [net for net in leaves if not net.startswith("1'b")]
        if output not in leaves or len(variables) > 12:
            return []
        width = 1 << len(variables)
        every = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": every}
        for position, net in enumerate(variables):
            pattern = 0
            for combination in range(width):
                if combination >> position & 1:
                    pattern |= 1 << combination
            values[net] = pattern
        for net, (driver, pin) in cone.items():
            inputs = {name: values[upstream] for name, upstream in graph["inputs"][driver]}
            values[net] = output_function(driver, pin)(inputs, every) & every
        differs = values[data] ^ values[output]
        found = []
        for net, value in values.items():
            if net in (output, data) or net.startswith("1'b"):
                continue
            for level, mask in ((1, value), (0, every ^ value)):
                if mask and not mask & differs and (every ^ mask) & differs:
                    root, inverted = source_of(net)
                    found.append((root, (level == 1) ^ inverted))
        return found

    # Find the enable flops: flops with DE, and flops whose data cone holds Q under one net
    candidates = {}
    for instance, (cell, *_rest) in instances.items():
        library = cells.get(cell)
        if library is None or library["kind"] != "flop":
            continue
        if "DE" in library["pins"]:
            root, inverted = source_of(pins[(instance, "DE")])
            candidates[instance] = ("DE", [(root, inverted)])
        elif "D" in library["pins"] and "Q" in library["pins"]:
            found = hold_conditions(instance)
            if found:
                candidates[instance] = ("hold", found)
    popularity = defaultdict(int)
    for form, found in candidates.values():
        for condition in set(found):
            popularity[condition] += 1
    banks = defaultdict(list)
    named = [instance for instance in instances if "$_DFFE_" in instance or "$_SDFFE_" in instance]
    for instance, (form, found) in candidates.items():
        enable, inverted = max(set(found), key=lambda condition: (popularity[condition], condition))
        root = roots.get(pins[(instance, "CLK")], pins[(instance, "CLK")])
        banks[(unit_name(instance), root, enable, inverted)].append((instance, form))
    if not banks:
        raise InputFault(f"{arguments.netlist}: no enable flops found")
    missed = [instance for instance in named if instance not in candidates]
    unnamed = [instance for instance in candidates if instance not in named]
    print()
    print(f"enable flops: {sum(form == 'DE' for form, _ in candidates.values())} with an enable pin, "
          f"{sum(form == 'hold' for form, _ in candidates.values())} holding through their data logic; "
          f"{len(named)} carry an enable register name from synthesis, {len(missed)} of them not found, "
          f"and {len(unnamed)} found without that name")
    for instance in missed[:20]:
        print(f"  not found: {instance} ({instances[instance][0]})")

    # Clock power by unit: a clock cell's power goes to the units of the clock pins below it
    sinks_below = {}

    def sinks_of(instance):
        if instance in sinks_below:
            return sinks_below[instance]
        found = defaultdict(int)
        direct = 0
        outputs = [net for (name, pin), net in pins.items() if name == instance
                   and cell_of(instance)["pins"][pin] == "output"]
        for net in outputs:
            for load, pin in loads.get(net, []):
                if load == "port":
                    continue
                library = cell_of(load)
                if load in clock_cells and library["kind"] == "logic":
                    for unit, count in sinks_of(load)[0].items():
                        found[unit] += count
                elif pin in library["clock_pins"]:
                    found[unit_name(load)] += 1
                    direct += 1
        sinks_below[instance] = (found, direct)
        return sinks_below[instance]

    output_pins = defaultdict(list)
    for (name, pin), net in pins.items():
        if name in clock_cells and cell_of(name)["pins"][pin] == "output":
            output_pins[name].append(net)
    unit_power = defaultdict(lambda: defaultdict(float))
    leaf = defaultdict(lambda: [0.0, 0])
    for instance in rows:
        if kinds[instance] == "flop":
            unit_power[unit_name(instance)]["flop"] += rows[instance][4] * 1e3
            unit_power[unit_name(instance)]["flops"] += 1
    for instance, root in clock_cells.items():
        power = rows[instance][4] * 1e3
        if cell_of(instance)["kind"] == "gate":
            unit_power[unit_name(instance)]["gate"] += power
            continue
        found, direct = sinks_of(instance)
        total = sum(found.values())
        if not total:
            raise InputFault(f"clock cell {instance} drives no clock pin")
        for unit, count in found.items():
            unit_power[unit]["clock"] += power * count / total
        if direct:
            leaf[root][0] += power
            leaf[root][1] += direct
    print()
    print("flip-flop and clock power by unit (mW); a clock buffer's power is shared by the clock pins below it")
    print(f"  {'unit':14} {'flops':>6} {'flop':>8} {'buffers':>8} {'gates':>7} {'total':>8}")
    for unit in UNITS:
        figures = unit_power[unit]
        print(f"  {unit:14} {int(figures['flops']):6} {figures['flop']:8.3f} {figures['clock']:8.3f} "
              f"{figures['gate']:7.3f} {figures['flop'] + figures['clock'] + figures['gate']:8.3f}")
    summed = {column: sum(unit_power[unit][column] for unit in UNITS) for column in ("flops", "flop", "clock", "gate")}
    print(f"  {'total':14} {int(summed['flops']):6} {summed['flop']:8.3f} {summed['clock']:8.3f} {summed['gate']:7.3f} "
          f"{summed['flop'] + summed['clock'] + summed['gate']:8.3f}")
    print("  leaf clock buffers by root: " + ", ".join(
        f"{root} {power:.3f} mW over {count} clock pins" for root, (power, count) in sorted(leaf.items())))

    # Read the setup slack at every register pin of the slow corner
    timing = arguments.timing or arguments.run / "timing/func/ss_100C_1v60/sta.tsv"
    progress(f"reading {timing}")
    slack = {}
    for number, line in enumerate(read_text(timing).splitlines(), 1):
        if line.startswith("slack\tmax\tsetup\t"):
            fields = line.split("\t")
            try:
                slack[fields[5]] = min(float(fields[4]), slack.get(fields[5], float("inf")))
            except (IndexError, ValueError):
                raise InputFault(f"{timing}:{number}: not a slack row: {line[:100]!r}")
    if not slack:
        raise InputFault(f"{timing}: no setup slack rows")

    # Judge each bank and estimate it gated
    line_cycles = activity["clk_line"][0] / 2 if "clk_line" in activity else None
    if not line_cycles:
        raise InputFault("no activity for clk_line")
    gates = [instance for instance in rows if cells.get(rows[instance][0], {}).get("kind") == "gate"]
    gate_mw = sum(rows[instance][4] for instance in gates) * 1e3 / max(len(gates), 1)
    print()
    print(f"register banks: enable flops by unit, clock root and enable net; a bank is gated with at least "
          f"{arguments.bank_flops} flops, a duty under {arguments.bank_duty:.0%} and at least {arguments.bank_slack} ns "
          f"of setup slack at the slow corner on every enable pin (D for a hold)")
    print(f"  {'unit':14} {'clock root':44} {'enable net':44} {'active':6} {'driver':56} {'flops':>5} {'form':4} "
          f"{'mW':>7} {'duty':>7} {'levels':>6} {'cone':>5} {'slack':>6} {'gated mW':>8} {'tree mW':>8} decision")
    totals = defaultdict(lambda: defaultdict(float))
    for key in sorted(banks, key=lambda item: (UNITS.index(item[0]), -len(banks[item]), item[2])):
        unit, root, enable, inverted = key
        members = banks[key]
        rate, high = net_activity(enable)
        duty = 1.0 - high if inverted else high
        depth, cone = level_of(enable)
        driver = drivers.get(enable, ("constant", enable))
        power_mw = sum(rows[instance][4] for instance, _ in members) * 1e3
        enable_pins = [f"{instance}/{'DE' if form == 'DE' else 'D'}" for instance, form in members]
        unknown = [pin for pin in enable_pins if pin not in slack]
        if unknown:
            raise InputFault(f"{timing}: no setup slack for {unknown[0]}")
        worst = min(slack[pin] for pin in enable_pins)
        if len(members) < arguments.bank_flops:
            decision = "left: under 8 flops" if arguments.bank_flops == 8 else f"left: under {arguments.bank_flops} flops"
        elif duty >= arguments.bank_duty:
            decision = "left: duty too high"
        elif worst < arguments.bank_slack:
            decision = "left: long cone"
        else:
            decision = "gated"

        # Gated flops keep their data and output power; the clock pin runs on the loaded cycles
        gated_mw = 0.0
        kept_fraction = 0.0
        for instance, form in members:
            cell = instances[instance][0]
            plain = PLAIN_FLOP.sub(r"\1dfxtp\2", cell)
            if plain not in cells:
                raise InputFault(f"no plain flop {plain} for {cell} in the run's Liberty files")
            cycles = pin_activity(activity, instance, "CLK", pins[(instance, "CLK")], drivers)[0] / 2
            loaded = min(cycles, line_cycles * duty)
            kept_fraction += loaded / cycles if cycles else 0.0
            now_w = rows[instance][4] - cycle_energy(cells, cell, "CLK") * 1e-12 * cycles
            gated_mw += (now_w + cycle_energy(cells, plain, "CLK") * 1e-12 * loaded) * 1e3
        kept_fraction /= len(members)
        share = leaf[root][0] / leaf[root][1] if leaf[root][1] else 0.0
        tree_mw = share * (len(members) * (1.0 - kept_fraction) - 1)
        form = "DE" if all(item[1] == "DE" for item in members) else (
            "hold" if all(item[1] == "hold" for item in members) else "both")
        gated = decision == "gated"
        print(f"  {unit:14} {root:44} {enable:44} {'low' if inverted else 'high':6} {driver[0]:56} {len(members):5} "
              f"{form:4} {power_mw:7.3f} {duty:7.2%} {depth:6} {len(cone):5} {worst:6.2f} "
              f"{gated_mw if gated else power_mw:8.3f} {tree_mw if gated else 0.0:8.3f} {decision}")
        for group in (unit, "total"):
            figures = totals[group]
            figures["banks"] += 1
            figures["flops"] += len(members)
            figures["mW"] += power_mw
            if gated:
                figures["gated banks"] += 1
                figures["gated flops"] += len(members)
                figures["gated mW now"] += power_mw
                figures["gated mW"] += gated_mw
                figures["tree saving"] += tree_mw
            else:
                figures[decision] += len(members)
    print()
    print("register banks by unit (flops left are counted by reason)")
    reasons = sorted({name for figures in totals.values() for name in figures if name.startswith("left")})
    print(f"  {'unit':14} {'banks':>5} {'flops':>6} {'mW':>7} {'gated':>5} {'flops':>6} {'mW now':>7} {'gated':>7} "
          f"{'tree':>6} " + " ".join(f"{reason.removeprefix('left: '):>19}" for reason in reasons))
    for group in [unit for unit in UNITS if unit in totals] + ["total"]:
        figures = totals[group]
        print(f"  {group:14} {int(figures['banks']):5} {int(figures['flops']):6} {figures['mW']:7.3f} "
              f"{int(figures['gated banks']):5} {int(figures['gated flops']):6} {figures['gated mW now']:7.3f} "
              f"{figures['gated mW']:7.3f} {figures['tree saving']:6.3f} "
              + " ".join(f"{int(figures[reason]):19}" for reason in reasons))

    # Compose the estimate against the sign-off figure
    figures = totals["total"]
    flop_saving = figures["gated mW now"] - figures["gated mW"]
    gate_cost = figures["gated banks"] * gate_mw
    print()
    print("banks gated (estimate: the SRAM power stays the run's own Liberty figure and allowance)")
    print(f"  power_mw of the run                {signed_mw:9.3f} mW")
    print(f"  flops                              {-flop_saving:9.3f} mW  ({int(figures['gated flops'])} flops in "
          f"{int(figures['gated banks'])} banks at their duty)")
    print(f"  leaf clock buffers                 {-figures['tree saving']:9.3f} mW  (each root's leaf power per clock pin)")
    print(f"  clock gates                        {gate_cost:+9.3f} mW  ({int(figures['gated banks'])} at this run's mean "
          f"gate power, {gate_mw * 1e3:.1f} uW)")
    print(f"  power_mw estimate                  {signed_mw - flop_saving - figures['tree saving'] + gate_cost:9.3f} mW")
    return 0


def main():
    parser = argparse.ArgumentParser(description="power split of a sign-off run")
    parser.add_argument("--run", required=True, type=pathlib.Path, help="sign-off run folder with power/ and activity/")
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="netlist of the routed database")
    parser.add_argument("--limits", default="signoff/euraquilo_olt.limits.toml", type=pathlib.Path)
    parser.add_argument("--record", default="runs/signoff.csv", type=pathlib.Path)
    parser.add_argument("--tolerance-mw", type=float, default=0.01,
                        help="largest difference allowed between the composed total and the sign-off figure")
    parser.add_argument("--banks", action="store_true", help="also split flop and clock power by unit and register bank")
    parser.add_argument("--bank-flops", type=int, default=8, help="fewest flops in a bank that is gated")
    parser.add_argument("--bank-duty", type=float, default=0.5, help="share of cycles at which a bank is not gated")
    parser.add_argument("--bank-slack", type=float, default=1.0,
                        help="least setup slack (ns) at the enable pins of a gated bank, slow corner")
    parser.add_argument("--timing", type=pathlib.Path,
                        help="endpoint slack table of the slow corner, by default the run's own")
    parser.add_argument("--hold-levels", type=int, default=3, help="logic levels of a flop's data cone searched for its hold")
    arguments = parser.parse_args()
    try:
        return split(arguments)
    except InputFault as fault:
        print(f"power_split: FAIL {fault}")
        return 1
    except Missing as fault:
        print(f"power_split: {fault}")
        return 2


def split(arguments):
    run = arguments.run

    # Read the run's power table and activity
    progress(f"reading {run / 'power/instances.tsv'}")
    rows = read_instances(run / "power/instances.tsv")
    progress(f"{len(rows)} instances in the power table")
    progress(f"reading {run / 'activity/activity.tcl'}")
    activity, applying_lines = read_activity(run / "activity/activity.tcl")
    progress(f"{len(activity)} pins and ports with activity, then {applying_lines} lines that apply them")

    # Read the Liberty files that the power check read
    cells = {}
    for path in read_libraries(run / "power/power.tcl"):
        progress(f"reading {path}")
        found = library_cells(path, read_liberty(path))
        cells.update(found)
        progress(f"{len(found)} cells")

    # Match the netlist to the table
    progress(f"reading {arguments.netlist}")
    netlist = read_netlist(arguments.netlist)
    instances = netlist["instances"]
    progress(f"{len(instances)} instances and {len(netlist['ports'])} port bits in module {netlist['module']}")
    for name, (cell, *_rest) in instances.items():
        if name not in rows:
            raise InputFault(f"{arguments.netlist}: instance {name} is not in the power table")
        if rows[name][0] != cell:
            raise InputFault(f"{arguments.netlist}: instance {name} is {cell}, the power table has {rows[name][0]}")
    physical = [name for name in rows if name not in instances]
    for name in physical:
        if rows[name][0] in cells or rows[name][4] != 0:
            raise InputFault(f"{run / 'power/instances.tsv'}: instance {name} ({rows[name][0]}) is not in the netlist")
    progress(f"{len(physical)} cells of the table without Liberty or power are not in the netlist, "
             f"and every other instance matches")
    graph = connect(netlist, cells)
    clock_cells, roots, clock_pin_count = trace_clocks(netlist, cells, graph)
    progress(f"{clock_pin_count} clock pins, {len(clock_cells)} cells on their clock paths")

    # Compose the sign-off figure
    total_w = [sum(row[index] for row in rows.values()) for index in range(1, 5)]
    limits = tomllib.loads(read_text(arguments.limits))
    allowance = limits.get("power", {}).get("macro_mw")
    if not allowance:
        raise InputFault(f"{arguments.limits}: no [power.macro_mw] table")
    macros = sorted(name for name, row in rows.items() if cells.get(row[0], {}).get("kind") == "sram")
    missing = sorted({rows[name][0] for name in macros} - set(allowance))
    if missing:
        raise InputFault(f"{arguments.limits}: no allowance for {' '.join(missing)}")
    allowance_mw = sum(allowance[rows[name][0]] for name in macros)
    name, signed_mw, figures, source = signed_figure(run, arguments.record)
    table_mw = total_w[3] * 1e3
    composed_mw = table_mw + allowance_mw
    print()
    print(f"run {name}: {len(rows)} instances, {len(macros)} SRAM macros")
    print(f"  power table     {table_mw:9.3f} mW  (internal {total_w[0] * 1e3:.3f}, switching {total_w[1] * 1e3:.3f}, "
          f"leakage {total_w[2] * 1e3:.3f})")
    print(f"  SRAM allowance  {allowance_mw:9.3f} mW  ({len(macros)} macros, {arguments.limits})")
    print(f"  composed        {composed_mw:9.3f} mW")
    print(f"  power_mw        {signed_mw:9.3f} mW  ({source})")
    if abs(composed_mw - signed_mw) > arguments.tolerance_mw:
        raise InputFault(f"the table and the allowance give {composed_mw:.3f} mW, not the signed {signed_mw:.3f} mW")

    # Split by kind
    def kind_of(instance):
        if instance in clock_cells:
            return "clock"
        library = cells.get(rows[instance][0])
        if library is None:
            return "other"
        return {"gate": "clock"}.get(library["kind"], library["kind"])

    kinds = {instance: kind_of(instance) for instance in rows}
    print()
    print("split by kind")
    print(f"  {'kind':34} {'cells':>7} {'mW':>9} {'share':>7}")
    for kind, label in KIND_LABELS.items():
        members = [instance for instance in rows if kinds[instance] == kind]
        power = sum(rows[instance][4] for instance in members) * 1e3
        print(f"  {label:34} {len(members):7} {power:9.3f} {power / table_mw:7.1%}")
    print(f"  {'total':34} {len(rows):7} {table_mw:9.3f}")
    if figures:
        print("  the sign-off report's groups: " + ", ".join(
            f"{key.removesuffix('_power_mw')} {figures[key]:.3f}" for key in
            ("macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw") if key in figures)
            + " mW, its macro group with the allowance")
    off_tree = [instance for instance in rows if kinds[instance] == "logic"
                and re.search(r"__(clkbuf|clkinv|clkdlybuf)", rows[instance][0])]
    print(f"  clock buffer cells off the clock paths, counted as combinational: {len(off_tree)} cells, "
          f"{sum(rows[instance][4] for instance in off_tree) * 1e3:.3f} mW")

    # Split by unit: named units, clock trees by root, unnamed cells by name form
    units = defaultdict(lambda: defaultdict(float))
    unnamed = {}
    for instance, row in rows.items():
        unit = unit_of(instance)
        if unit is None and instance in clock_cells:
            unit = ("clock tree", clock_cells[instance])
        if unit is None:
            form = next((label for pattern, label in UNNAMED_FORMS if pattern.match(instance)), "other names")
            unit = ("unnamed", form)
            unnamed[instance] = form
        units[unit]["cells"] += 1
        units[unit][kinds[instance]] += row[4] * 1e3
        units[unit]["total"] += row[4] * 1e3
    columns = ["sram", "flop", "clock", "logic", "total"]
    print()
    print("split by unit (mW)")
    print(f"  {'group':12} {'unit':42} {'cells':>6} " + " ".join(f"{column:>7}" for column in columns))
    for key in sorted(units, key=unit_order):
        figures_of = units[key]
        print(f"  {key[0]:12} {key[1]:42} {int(figures_of['cells']):6} "
              + " ".join(f"{figures_of[column]:7.3f}" for column in columns))
    summed = defaultdict(lambda: defaultdict(float))
    for (group, unit), figures_of in units.items():
        if group.startswith("channel "):
            for column in ["cells"] + columns:
                summed[unit][column] += figures_of[column]
    print("  summed over the channels")
    for unit in sorted(summed, key=lambda item: -summed[item]["total"]):
        print(f"  {'channels':12} {unit:42} {int(summed[unit]['cells']):6} "
              + " ".join(f"{summed[unit][column]:7.3f}" for column in columns))

    # Give unnamed cells to the unit that drives them, where there is exactly one
    attributed = defaultdict(float)
    left = defaultdict(lambda: [0, 0.0])
    for instance, form in unnamed.items():
        if kinds[instance] == "other":
            continue
        found = driving_units(instance, graph, clock_cells)
        if len(found) == 1:
            attributed[found.pop()] += rows[instance][4] * 1e3
        else:
            reason = "driven by no named cell" if not found else "driven from more than one unit"
            left[(form, reason)][0] += 1
            left[(form, reason)][1] += rows[instance][4] * 1e3
    print("  unnamed cells by the unit that drives them: " + ", ".join(
        f"{group} {unit} {power:.3f}" for (group, unit), power in
        sorted(attributed.items(), key=lambda item: -item[1]) if power >= 0.0005) + " mW")
    for (form, reason), (count, power) in sorted(left.items()):
        print(f"  not attributed: {count} {form}, {reason}, {power:.3f} mW")

    # Ports of each macro
    print()
    print("SRAM ports (select is the share of time that csb is low)")
    print(f"  {'macro':50} {'port':4} {'clock net':44} {'root':42} {'edges/s':>10} {'select net':44} "
          f"{'select':>7} {'runs/s':>10} {'mW':>7}")
    ports = []
    energies_seen = set()
    for instance in macros:
        cell = rows[instance][0]
        library = cells[cell]
        attributed_w = 0.0
        for clock_pin in sorted(library["clock_pins"]):
            port = clock_pin.removeprefix("clk")
            select_pin = f"csb{port}"
            if select_pin not in library["pins"]:
                raise InputFault(f"{library['library']}: {cell} has clock pin {clock_pin} but no {select_pin}")
            clock_net = graph["pins"].get((instance, clock_pin))
            select_net = graph["pins"].get((instance, select_pin))
            if clock_net is None or select_net is None:
                raise InputFault(f"{arguments.netlist}: {instance} leaves {clock_pin} or {select_pin} open")
            edges, _ = pin_activity(activity, instance, clock_pin, clock_net, graph["drivers"])
            select_edges, select_high = pin_activity(activity, instance, select_pin, select_net, graph["drivers"])
            select_driver = graph["drivers"].get(select_net, ("constant", select_net))

            # Energy per edge of the clock pin, where the view gives one figure for every state
            energies = set()
            for values in library["energy"].get(clock_pin, {}).values():
                for edge in values:
                    energies.update(edge or [None])
            energy = energies.pop() if len(energies) == 1 and None not in energies else None
            energies_seen.add((cell, energy))
            port_mw = edges * energy * 1e-9 if energy is not None else None
            attributed_w += (port_mw or 0.0) * 1e-3
            ports.append({"macro": instance, "cell": cell, "port": port, "clock_net": clock_net,
                          "root": roots.get(clock_net, clock_net), "edges": edges, "select_net": select_net,
                          "select_driver": select_driver, "select": 1.0 - select_high,
                          "runs": select_edges / 2, "energy": energy, "mw": port_mw})
            shown = f"{port_mw:7.3f}" if port_mw is not None else "      -"
            print(f"  {instance:50} {port:4} {clock_net:44} {ports[-1]['root']:42} {edges:10.4g} "
                  f"{select_net:44} {1.0 - select_high:7.2%} {select_edges / 2:10.4g} {shown}")
        rest_mw = (rows[instance][4] - attributed_w) * 1e3
        if attributed_w and abs(attributed_w - rows[instance][1]) > 1e-3 * rows[instance][1]:
            raise InputFault(f"the ports of {instance} give {attributed_w * 1e3:.4f} mW of internal power, "
                             f"the table {rows[instance][1] * 1e3:.4f} mW")
        print(f"  {instance:50} rest   switching and leakage {rest_mw:.4f} mW")
    for cell, energy in sorted(energies_seen, key=str):
        if energy is None:
            print(f"  {cell}: the view gives no single energy per clock edge, so its ports are not attributed")
        else:
            print(f"  {cell}: {energy:.3f} pJ on each clock edge, rising or falling, selected or not")
    for entry in ports:
        driver = entry["select_driver"]
        cell = instances[driver[0]][0] if driver[0] in instances else driver[0]
        print(f"  {entry['macro']}.csb{entry['port']} is driven by {driver[0]} ({cell})")

    # Estimate with each used port clocked on its selected cycles and one cycle after each run
    now_mw = sum(rows[instance][4] for instance in macros) * 1e3
    if any(entry["energy"] is None for entry in ports):
        raise InputFault("a port without energy per edge leaves the gated estimate open")
    used = [entry for entry in ports if entry["select"] > 0]
    unused = [entry for entry in ports if entry["select"] == 0]
    estimate_mw = now_mw - sum(entry["mw"] for entry in ports)
    parts = {"selected cycles": 0.0, "one cycle after each run": 0.0, "switching and leakage": estimate_mw}
    print()
    print("SRAM clock gating (estimate: the SRAM views are typical-only and the limits add a fixed allowance)")
    print(f"  {len(used)} used ports clocked on their selected cycles and one cycle after each run of them, "
          f"{len(unused)} unused ports with the clock held high")
    print(f"  {'macro':50} {'port':4} {'cycles/s':>10} {'runs/s':>10} {'mW now':>8} {'gated':>8}")
    for entry in ports:
        cycles = entry["select"] * entry["edges"] / 2
        gated_mw = 0.0
        if entry["select"] > 0:
            parts["selected cycles"] += 2 * cycles * entry["energy"] * 1e-9
            parts["one cycle after each run"] += 2 * entry["runs"] * entry["energy"] * 1e-9
            gated_mw = 2 * (cycles + entry["runs"]) * entry["energy"] * 1e-9
        estimate_mw += gated_mw
        print(f"  {entry['macro']:50} {entry['port']:4} {cycles:10.4g} {entry['runs']:10.4g} {entry['mw']:8.3f} "
              f"{gated_mw:8.3f}")
    expected_mw = signed_mw - now_mw + estimate_mw
    print(f"  SRAM Liberty power now    {now_mw:9.3f} mW")
    parts["other cycles"] = 0.0
    other_mw = sum(entry["mw"] for entry in ports) - parts["selected cycles"] - parts["one cycle after each run"]
    for part, power in parts.items():
        before = other_mw if part == "other cycles" else power
        print(f"    {part:24} {before:9.3f} mW now, {power:9.3f} mW gated")
    print(f"  SRAM Liberty power gated  {estimate_mw:9.3f} mW")
    print(f"  power_mw                  {expected_mw:9.3f} mW, SRAM change alone")

    # Cells that the change adds and removes, at this run's own figures
    unused_pins = {(entry["macro"], f"clk{entry['port']}") for entry in unused}
    orphaned = sorted({graph["drivers"][entry["clock_net"]][0] for entry in unused
                       if graph["drivers"].get(entry["clock_net"], ("port",))[0] in clock_cells
                       and set(graph["loads"][entry["clock_net"]]) <= unused_pins})
    orphaned_mw = sum(rows[buffer][4] for buffer in orphaned) * 1e3
    gates = [instance for instance in rows if cells.get(rows[instance][0], {}).get("kind") == "gate"]
    flops = [instance for instance in rows if kinds[instance] == "flop"]
    gate_mw = sum(rows[instance][4] for instance in gates) * 1e3 / max(len(gates), 1)
    flop_mw = sum(rows[instance][4] for instance in flops) * 1e3 / max(len(flops), 1)
    added_mw = len(used) * (gate_mw + flop_mw)
    print(f"  {len(orphaned)} leaf buffers that drive only unused port clocks    -{orphaned_mw:.3f} mW")
    print(f"  {len(used)} gates at this run's mean gate power ({gate_mw * 1e3:.1f} uW) "
          f"and at most {len(used)} late flags at its mean flop power ({flop_mw * 1e3:.1f} uW)    +{added_mw:.3f} mW")
    print(f"  power_mw                  {expected_mw - orphaned_mw + added_mw:9.3f} mW, with those cells "
          f"(repair cells not estimated)")
    for buffer in orphaned:
        print(f"  leaf buffer {buffer} ({rows[buffer][0]}) drives only an unused port clock")
    if arguments.banks:
        return bank_split(arguments, rows, cells, netlist, graph, clock_cells, roots, kinds, activity, signed_mw)
    return 0


if __name__ == "__main__":
    sys.exit(main())
