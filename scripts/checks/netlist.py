# Liberty and gate-level netlist readers

import re
from dataclasses import dataclass, field
from pathlib import Path

LIBERTY_TOKEN = re.compile(
    r'"(?:[^"\\]|\\.)*"|[A-Za-z_!](?:[\w.!+*^&|\'-]|\[[^\]]*\])*|-?[0-9][\w.+-]*|[{}();:,]|\\\n', re.S)


@dataclass
class Cell:
    name: str
    outputs: set = field(default_factory=set)
    inputs: set = field(default_factory=set)
    functions: dict = field(default_factory=dict)
    flop: bool = False
    latch: bool = False
    clock_gate: bool = False
    gate_clock_pin: str = ""
    gate_output_pin: str = ""
    clock_pin: str = ""

    @property
    def buffer(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        pin = next(iter(self.inputs))
        function = self.functions.get(next(iter(self.outputs)), "")
        return function.replace("(", "").replace(")", "").strip() == pin


class LibertyError(Exception):
    pass


# Read the cells of Liberty files: pin directions, functions, and the kind of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
        read_groups(tokens, cells, path)
    if not cells:
        raise LibertyError(f"no cells in {', '.join(map(str, paths))}")
    return cells


def read_groups(tokens, cells, path):
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if position + 1 < count and tokens[position + 1] == "(":
            close = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            if close + 1 < count and tokens[close + 1] == "{":
                stack.append((token, arguments))
                group_opened(token, arguments, stack, cells)
                position = close + 2
            else:
                position = close + 1
                if position < count and tokens[position] == ";":
                    position += 1
            continue
        # A simple attribute holds one token, and some files leave out its semicolon
        if position + 2 < count and tokens[position + 1] == ":":
            attribute_read(token, tokens[position + 2].strip('"'), stack, cells)
            position += 3
            if position < count and tokens[position] == ";":
                position += 1
            continue
        position += 1
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")


def current_cell(stack, cells):
    for kind, arguments in reversed(stack):
        if kind == "cell":
            return cells[arguments[0]]
    return None


def current_pins(stack):
    for kind, arguments in reversed(stack):
        if kind in ("pin", "bus", "bundle"):
            return kind, arguments
        if kind == "cell":
            return None
    return None


def group_opened(kind, arguments, stack, cells):
    if kind == "cell":
        cells[arguments[0]] = Cell(arguments[0])
        return
    cell = current_cell(stack[:-1], cells)
    if cell is None:
        return
    if kind == "ff" and not any(k == "test_cell" for k, _ in stack):
        cell.flop = True
    if kind == "latch" and not any(k == "test_cell" for k, _ in stack):
        cell.latch = True


def attribute_read(name, value, stack, cells):
    cell = current_cell(stack, cells)
    if cell is None:
        return
    if any(kind == "test_cell" for kind, _ in stack):
        return
    if name == "clocked_on" and stack[-1][0] == "ff":
        cell.clock_pin = value.strip("!() ")
        return
    if name == "clock_gating_integrated_cell":
        cell.clock_gate = True
        return
    pins = current_pins(stack)
    if pins is None or stack[-1][0] not in ("pin", "bus", "bundle"):
        return
    kind, pin_names = pins
    for pin in pin_names:
        if name == "direction":
            if value == "output":
                cell.outputs.add(pin)
            elif value == "input":
                cell.inputs.add(pin)
            elif value == "inout":
                cell.outputs.add(pin)
                cell.inputs.add(pin)
        elif name == "function":
            cell.functions[pin] = value
        elif name == "clock_gate_clock_pin" and value == "true":
            cell.gate_clock_pin = pin
        elif name == "clock_gate_out_pin" and value == "true":
            cell.gate_output_pin = pin


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict


@dataclass
class Netlist:
    module: str
    inputs: set
    outputs: set
    instances: list
    aliases: dict


class NetlistError(Exception):
    pass


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
NET_REFERENCE = re.compile(r"(\\\S+\s?|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?")


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def net_name(reference):
    reference = reference.strip()
    match = NET_REFERENCE.fullmatch(reference)
    if not match:
        return None
    base = plain_name(match.group(1))
    if match.group(2):
        return f"{base}[{match.group(2).strip('[] ')}]"
    return base


def expand_ports(declarations):
    names = set()
    for width, listing in declarations:
        for port in listing.split(","):
            port = plain_name(port)
            if not port:
                continue
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    names.add(f"{port}[{bit}]")
            else:
                names.add(port)
    return names


# Read a flat gate-level netlist: ports, cell instances with their pin nets, and assigns
def read_netlist(path, cells):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")", text)
    if len(modules) != 1:
        raise NetlistError(f"{path} holds {len(modules)} modules; only a flat netlist of one module is read")
    module = plain_name(modules[0])
    body = text[text.index("module"):]
    inputs = expand_ports(re.findall(r"\binput\s+(?:wire\s+)?(\[[^\]]+\])?\s*([^;]+);", body))
    outputs = expand_ports(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(\[[^\]]+\])?\s*([^;]+);", body))
    aliases = {}
    for left, right in re.findall(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", body):
        target = net_name(left)
        source = net_name(right)
        if target is None:
            raise NetlistError(f"{path}: cannot read the assign of {left.strip()}")
        aliases[target] = source
    instances = []
    statement = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    for match in statement.finditer(body):
        cell = plain_name(match.group(1))
        if cell in keywords or cell == module:
            continue
        if cell not in cells:
            raise NetlistError(f"{path}: instance {plain_name(match.group(2))} of {cell}, which no Liberty file defines")
        pins = {}
        for pin, reference in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", match.group(3)):
            if reference and not reference.startswith("{"):
                pins[pin] = net_name(reference)
        instances.append(Instance(plain_name(match.group(2)), cell, pins))
    if not instances:
        raise NetlistError(f"{path}: no cell instances found")
    return Netlist(module, inputs, outputs, instances, aliases)
