# ------------------------------------------------------------------
# pin_supplies.py  Port supplies from the layout, Liberty groups
# ------------------------------------------------------------------
"""Reads the port supply table of the final layout, the power states of
the UPF and the group structure of a Liberty file, for
liberty_supplies.py and check_views.py."""

import re

ANTENNA_CLASS = "CORE_ANTENNACELL"


class SupplyError(Exception):
    pass


# ==================================================================
# Layout table
# ==================================================================

def read_table(path):
    """Supply nets with their use, and the cells found behind each port."""
    supplies = {}
    ports = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t") if line.strip() else []
            if not fields:
                continue
            if fields[0] == "supply" and len(fields) == 3:
                supplies[fields[1]] = fields[2]
            elif fields[0] == "pin" and len(fields) == 9:
                name, direction, basis, instance, master, kind, power, ground = fields[1:]
                port = ports.setdefault(name, {"direction": direction, "cells": []})
                port["cells"].append({"basis": basis, "instance": instance, "master": master,
                                      "class": kind, "power": power, "ground": ground})
            else:
                raise SupplyError("%s:%d: unreadable row: %s" % (path, number, line.strip()))
    if not supplies or not ports:
        raise SupplyError("%s holds no supply nets or no ports" % path)
    return supplies, ports


# ==================================================================
# Power states
# ==================================================================

def _braced(text):
    return text.strip("{}").split()


def read_power_states(path):
    """Supply net -> {state: on}, from create_pst, add_pst_state and
    add_port_state. A port state whose value is off turns its net off."""
    text = open(path).read().replace("\\\n", " ")
    nets_of_ports = {}
    port_states = {}
    tables = {}
    states = {}
    for line in text.splitlines():
        words = line.split("#")[0].strip()
        if not words:
            continue
        command = words.split()[0]
        if command == "connect_supply_net":
            match = re.match(r"connect_supply_net\s+(\S+)\s+-ports\s+(\{[^}]*\}|\S+)", words)
            for port in _braced(match.group(2)):
                nets_of_ports[port] = match.group(1)
        elif command == "add_port_state":
            port = words.split()[1]
            for name, value in re.findall(r"-state\s+\{\s*(\S+)\s+(\S+)\s*\}", words):
                port_states.setdefault(port, {})[name] = value.lower() != "off"
        elif command == "create_pst":
            match = re.match(r"create_pst\s+(\S+)\s+-supplies\s+\{([^}]*)\}", words)
            tables[match.group(1)] = match.group(2).split()
        elif command == "add_pst_state":
            match = re.match(r"add_pst_state\s+(\S+)\s+-pst\s+(\S+)\s+-state\s+\{([^}]*)\}", words)
            states[match.group(1)] = (match.group(2), match.group(3).split())
    if not states:
        raise SupplyError("%s has no power state table" % path)

    power = {}
    for state, (table, values) in states.items():
        columns = tables.get(table)
        if columns is None or len(columns) != len(values):
            raise SupplyError("%s: state %s does not fit table %s" % (path, state, table))
        for port, value in zip(columns, values):
            if value not in port_states.get(port, {}):
                raise SupplyError("%s: state %s gives %s the unknown value %s" % (path, state, port, value))
            net = nets_of_ports.get(port, port)
            power.setdefault(net, {})[state] = port_states[port][value]
    return power


def always_on(power):
    return {net for net, states in power.items() if all(states.values())}


# ==================================================================
# Relation of each port
# ==================================================================

def resolve(supplies, ports, power):
    """Port -> (power net, ground net, how it was found). Where the cells
    on a port disagree, the supply that is on in every power state is
    taken, since the port must stay driven while any of its loads is
    powered. Anything else that cannot be decided raises SupplyError."""
    kept_on = always_on(power)
    faults = []
    relations = {}
    for name, port in sorted(ports.items()):
        cells = port["cells"]
        logic = [cell for cell in cells if cell["class"] != ANTENNA_CLASS]
        if logic:
            cells = logic
        choice = []
        for use, field in (("POWER", "power"), ("GROUND", "ground")):
            nets = sorted({cell[field] for cell in cells})
            wrong = [net for net in nets if supplies.get(net) != use]
            if wrong:
                faults.append("port %s meets %s on %s pins of its cells" % (name, ", ".join(wrong), use.lower()))
                break
            if len(nets) > 1:
                nets = sorted(set(nets) & kept_on)
            if len(nets) != 1:
                faults.append("port %s has no single %s supply among %s"
                              % (name, use.lower(), ", ".join(sorted({cell[field] for cell in cells}))))
                break
            choice.append(nets[0])
        else:
            basis = cells[0]["basis"]
            if basis == "nearest":
                how = "no cell, nearest %s" % cells[0]["instance"]
            elif len(cells) == 1:
                how = "%s (%s)" % (cells[0]["instance"], cells[0]["master"])
            else:
                how = "%d cells" % len(cells)
            relations[name] = (choice[0], choice[1], how)
    if faults:
        raise SupplyError("\n".join(faults))
    return relations


# ==================================================================
# Liberty groups
# ==================================================================

class Group:
    """One Liberty group: its opening line, its lines and subgroups in
    order, and its closing line."""

    def __init__(self, head, kind, name):
        self.head = head
        self.kind = kind
        self.name = name
        self.items = []
        self.tail = "}\n"

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and kind in (None, item.kind)]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"\s*%s\s*:\s*(.*?)\s*;\s*$" % re.escape(key), item)
                if match:
                    return match.group(1).strip('"')
        return None

    def text(self):
        return self.head + "".join(item if isinstance(item, str) else item.text() for item in self.items) + self.tail


GROUP_HEAD = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')


def read_liberty(path):
    """The library group. Every brace must stand at the end of a group's
    opening line or alone on its closing line."""
    root = Group("", "file", path)
    root.tail = ""
    stack = [root]
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            bare = re.sub(r'"[^"]*"', '""', line)
            head = GROUP_HEAD.match(line)
            if head:
                group = Group(line, head.group(1), head.group(2))
                stack[-1].items.append(group)
                stack.append(group)
            elif bare.strip() == "}":
                if len(stack) == 1:
                    raise SupplyError("%s:%d: closing brace without a group" % (path, number))
                stack.pop().tail = line
            elif "{" in bare or "}" in bare:
                raise SupplyError("%s:%d: brace in a form this reader does not take" % (path, number))
            else:
                stack[-1].items.append(line)
    if len(stack) != 1:
        raise SupplyError("%s: %d groups left open" % (path, len(stack) - 1))
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise SupplyError("%s holds %d library groups" % (path, len(libraries)))
    return root, libraries[0]


def signal_pins(cell):
    """Every pin group of the cell, the bits of its buses included."""
    pins = list(cell.groups("pin"))
    for bus in cell.groups("bus"):
        pins.extend(bus.groups("pin"))
    return pins


def voltage_maps(library):
    found = {}
    for item in library.items:
        if isinstance(item, str):
            match = re.match(r'\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-\d.eE+]+)\s*\)\s*;', item)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found
