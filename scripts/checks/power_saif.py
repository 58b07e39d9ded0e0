# Switching activity files

import re
from dataclasses import dataclass
from pathlib import Path

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
HEADER_GROUPS = {"SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION", "DIVIDER",
                 "TIMESCALE", "DURATION"}
STATES = ("T0", "T1", "TX", "TC")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class ActivityError(Exception):
    pass


@dataclass
class Activity:
    path: Path
    tick_s: float
    duration: int
    nets: dict

    @property
    def duration_ns(self):
        return self.duration * self.tick_s * 1e9

    def toggle_rate(self, net):
        return self.nets[net][3] / (self.duration * self.tick_s)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the nets of one scope, given as a path of instance names, with their state times and toggle counts
def read_activity(path, scope):
    path = Path(path)
    if not path.is_file():
        raise ActivityError(f"no activity file {path}")
    tokens = TOKEN.findall(path.read_text())
    header = {}
    nets = {}
    stack = []
    found = False
    position = 0
    count = len(tokens)

    def take():
        nonlocal position
        if position >= count:
            raise ActivityError(f"{path}: ends inside a group")
        token = tokens[position]
        position += 1
        return token

    while position < count:
        token = take()
        if token == ")":
            if not stack:
                raise ActivityError(f"{path}: unbalanced parentheses")
            stack.pop()
            continue
        if token != "(":
            raise ActivityError(f"{path}: unexpected {token[:40]}")
        keyword = take()
        if keyword in HEADER_GROUPS:
            values = []
            while (word := take()) != ")":
                values.append(word)
            header[keyword] = values
        elif keyword == "INSTANCE":
            stack.append(("INSTANCE", unescape(take())))
        elif stack and stack[-1][0] == "NET":
            durations = read_states(take, path)
            instances = [name for kind, name in stack if kind == "INSTANCE"]
            if instances == scope:
                found = True
                nets[unescape(keyword)] = durations
        else:
            stack.append((keyword, None))
    if stack:
        raise ActivityError(f"{path}: {len(stack)} groups left open")
    if not found:
        raise ActivityError(f"{path}: no nets in scope {'/'.join(scope)}")
    return Activity(path, read_timescale(header, path), read_duration(header, path), nets)


def read_states(take, path):
    values = dict.fromkeys(STATES, 0)
    while (token := take()) != ")":
        if token != "(":
            raise ActivityError(f"{path}: unexpected {token[:40]} in a net")
        state = take()
        value = take()
        if take() != ")":
            raise ActivityError(f"{path}: state {state} holds more than one value")
        if state in values:
            try:
                values[state] = int(value)
            except ValueError:
                raise ActivityError(f"{path}: {state} value {value} is not a count") from None
    return tuple(values[state] for state in STATES)


def read_timescale(header, path):
    words = "".join(header.get("TIMESCALE", []))
    match = re.fullmatch(r"(\d+)([a-z]+)", words)
    if not match or match.group(2) not in TIME_UNITS:
        raise ActivityError(f"{path}: unreadable TIMESCALE {words!r}")
    return int(match.group(1)) * TIME_UNITS[match.group(2)]


def read_duration(header, path):
    words = header.get("DURATION", [])
    if len(words) != 1 or not words[0].isdigit() or int(words[0]) == 0:
        raise ActivityError(f"{path}: no DURATION, or a zero one")
    return int(words[0])


# Write the activity of every cell pin from the activity of its net
# The names go in unescaped, because the reader looks them up as written. A name that holds a
# divider, a space or a parenthesis cannot be written at all.
def write_pin_activity(activity, netlist, path):
    def checked(name):
        if re.search(r"[\s()/]", name):
            raise ActivityError(f"the name {name} cannot stand in an activity file")
        return name

    def entry(pin, net):
        values = activity.nets[net]
        return f"({checked(pin)} " + " ".join(f"({state} {value})" for state, value in zip(STATES, values)) + ")\n"

    missing = set()
    pins = 0
    lines = ['(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n',
             f"(TIMESCALE {round(activity.tick_s * 1e12)} ps)\n(DURATION {activity.duration})\n",
             f"(INSTANCE {checked(netlist.module)}\n(NET\n"]
    for port in sorted(netlist.inputs | netlist.outputs):
        if port in activity.nets:
            lines.append(entry(port, port))
            pins += 1
        else:
            missing.add(port)
    lines.append(")\n")
    for instance in netlist.instances:
        rows = []
        for pin, net in sorted(instance.pins.items()):
            if net is None:
                continue
            if net not in activity.nets:
                missing.add(net)
                continue
            rows.append(entry(pin, net))
        if rows:
            lines.append(f"(INSTANCE {checked(instance.name)}\n(NET\n")
            lines.extend(rows)
            lines.append(")\n)\n")
            pins += len(rows)
    lines.append(")\n)\n")
    if missing:
        example = sorted(missing)[0]
        raise ActivityError(f"{activity.path}: {len(missing)} nets of the netlist have no activity, {example} first")
    Path(path).write_text("".join(lines))
    return pins
