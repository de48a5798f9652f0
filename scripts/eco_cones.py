#!/usr/bin/env python3
#------------------------------------------------------------------------------
# eco_cones.py
# Logic patch from a new netlist onto a routed netlist
#------------------------------------------------------------------------------
"""Finds the endpoints whose logic differs between a routed netlist and a new
synthesized netlist, and writes the gates that the routed design lacks.

Both netlists are simulated on the same random values at their leaves (register
and clock-gate outputs, macro outputs and input ports, matched by name). An
endpoint (a register's data, reset or gate input, a macro input or an output
port) whose value differs is changed. Its new cone is copied back to leaves or to
routed nets that carry the same value, so that only the missing logic is added.
"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

WORDS = 1024
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1

#------------------------------------------------------------------------------
# Liberty
#------------------------------------------------------------------------------


def read_liberty(paths):
    """Pin directions, output functions and kinds of every cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = {"pins": {}, "functions": {}, "sequential": False}
                cells[match.group(1)] = cell
                pin = None
                depth = 0
            if cell is None:
                continue
            match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                depth = 0
            if re.match(r'(ff|latch|statetable)\s*\(', text) or 'clock_gating_integrated_cell' in text:
                cell["sequential"] = True
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin is not None:
                cell["functions"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over masked integers."""
    if text in ("0", "1"):
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


#------------------------------------------------------------------------------
# Verilog
#------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\(|\)|\.|,|;|\[|\]|:|\d+'[bh][0-9a-fA-F]+|\d+")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Ports by direction and instances with their pin connections."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
        if match:
            direction, high, low, name = match.groups()
            name = net_name(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith(("wire", "reg", "assign")):
            if statement.startswith("assign"):
                raise SystemExit(f"eco_cones: assign statements are not read: {statement[:60]}")
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco_cones: unparsed statement in {path}: {statement[:80]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            if value.startswith("{"):
                bits = [net_name(b) for b in re.findall(r"\\\S+\s|[^\s,{}]+", value[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif value.strip():
                connections[pin] = net_name(value)
        instances[net_name(name)] = (master, connections)
    return ports, instances


#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                direction = cell["pins"].get(pin, "input") if cell else self.macro_direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    macro_pins = {}

    def macro_direction(self, master, pin):
        return self.macro_pins.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin), "input")

    def is_leaf_cell(self, master):
        cell = self.cells.get(master)
        return cell is None or cell["sequential"]

    def leaf_key(self, net):
        """The name under which a leaf net gets its random value, or None."""
        source = self.driver.get(net)
        if source is None:
            return "undriven"
        name, pin = source
        if name == "port":
            return "port:" + pin
        master = self.instances[name][0]
        if self.is_leaf_cell(master):
            return f"cell:{name}/{pin}"
        return None

    def value(self, net, leaves):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key not in leaves:
                    leaves[key] = leaf_value() if key != "undriven" else 0
                self.values[current] = leaves[key]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.instances[name]
            function = self.cells[master]["functions"].get(pin)
            if function in ("0", "1"):
                self.values[current] = 0 if function == "0" else MASK
                stack.pop()
                continue
            names, code = compiled(function)
            missing = [connections[n] for n in names if connections.get(n) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {n: self.values[connections[n]] for n in names}
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]


def leaf_value():
    """Random bits, uniform in half the words and biased to 0 or 1 in the rest,
    so that wide ANDs and equality tests are exercised as well."""
    value = random.getrandbits(WIDTH // 2)
    for shift in range(WIDTH // 2, WIDTH, 64):
        word = random.getrandbits(64)
        for _ in range((shift // 64) % 4):
            word &= random.getrandbits(64)
        if (shift // 256) % 2:
            word = ~word & ((1 << 64) - 1)
        value |= word << shift
    return value


FUNCTIONS = {}


def compiled(text):
    if text not in FUNCTIONS:
        FUNCTIONS[text] = compile_function(text)
    return FUNCTIONS[text]


def endpoints(design):
    """Data inputs of leaf cells and macros, and output ports; clock pins left out."""
    result = []
    for name, (master, connections) in design.instances.items():
        if not design.is_leaf_cell(master):
            continue
        cell = design.cells.get(master)
        for pin, net in connections.items():
            direction = cell["pins"].get(pin) if cell else design.macro_direction(master, pin)
            if direction != "input" or pin in ("CLK", "clk"):
                continue
            result.append((name, pin, net))
    for name, direction in design.ports.items():
        if direction == "output":
            result.append(("port", name, name))
    return result


#------------------------------------------------------------------------------
# Patch
#------------------------------------------------------------------------------


def tcl_reference(reference):
    kind, value = next(iter(reference.items()))
    if isinstance(value, list):
        return "{%s {%s}}" % (kind, " ".join("{%s}" % v for v in value))
    return "{%s {%s}}" % (kind, value)


def tcl_patch(patch, arguments):
    lines = ["# Logic patch for the ECO stage",
             f"# Generated by scripts/eco_cones.py from {arguments.routed} and {arguments.new}; do not edit.",
             "", "set eco_changed {"]
    for item in patch["changed"]:
        lines.append("    {{%s} %s %s}" % (item["inst"], item["pin"], tcl_reference(item["net"])))
    lines += ["}", "", "set eco_cells {"]
    for cell in patch["cells"]:
        pins = " ".join("%s %s" % (pin, tcl_reference(ref)) for pin, ref in cell["pins"].items())
        lines.append("    {{%s} %s %d {%s}}" % (cell["name"], cell["master"], int(cell["register"]), pins))
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="NAME=LIBERTY of hardened blocks")
    parser.add_argument("--ignore-port", nargs="*", default=[], help="output ports not compared (glob)")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", help="patch as Tcl lists for the layout stage")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    for item in arguments.macro:
        name, path = item.split("=", 1)
        Design.macro_pins[name] = read_liberty([path])[name]["pins"]

    routed = Design(arguments.routed, cells)
    new = Design(arguments.new, cells)
    for design in (routed, new):
        unknown = {m for m, _ in design.instances.values() if m not in cells and m not in Design.macro_pins}
        if unknown:
            raise SystemExit(f"eco_cones: cells without Liberty: {sorted(unknown)}")

    leaves = {}
    for net in list(new.driver) + list(new.loads):
        new.value(net, leaves)
    for net in list(routed.driver) + list(routed.loads):
        routed.value(net, leaves)

    # Routed nets by value, for reuse; constants are taken from new tie cells
    by_value = {}
    for net, value in routed.values.items():
        if value in (0, MASK) or routed.driver.get(net) is None:
            continue
        by_value.setdefault(value, net)

    # Changed endpoints
    ignored = [re.compile(pattern.replace("*", ".*") + "$") for pattern in arguments.ignore_port]
    changed = []
    added_cells = []
    for name, pin, net in endpoints(new):
        if name == "port" and any(p.match(pin) for p in ignored):
            continue
        if name != "port" and name not in routed.instances:
            if name not in added_cells:
                added_cells.append(name)
            continue
        if name == "port":
            old_net = pin
        else:
            old_net = routed.instances[name][1].get(pin)
        old_value = routed.values.get(old_net) if old_net is not None else None
        if old_value != new.values[net]:
            changed.append((name, pin, net))

    # Cones, back to leaves or to routed nets of equal value
    created = {}
    reference = {}

    def resolve(net):
        if net in reference:
            return reference[net]
        key = new.leaf_key(net)
        value = new.values[net]
        if key is not None and key.startswith("cell:"):
            inst, pin = key[5:].rsplit("/", 1)
            if inst in routed.instances:
                reference[net] = {"pin": [inst, pin]}
            else:
                reference[net] = {"new": net}
            return reference[net]
        if key is not None and key.startswith("port:"):
            reference[net] = {"port": key[5:]}
            return reference[net]
        if value in by_value:
            reference[net] = {"routed": by_value[value]}
            return reference[net]
        reference[net] = {"new": net}
        name, pin = new.driver[net]
        master, connections = new.instances[name]
        created[name] = None
        for input_pin, input_net in connections.items():
            if cells[master]["pins"].get(input_pin) == "input":
                resolve(input_net)
        return reference[net]

    for name, pin, net in changed:
        resolve(net)
    for name in added_cells:
        master, connections = new.instances[name]
        for pin, net in connections.items():
            direction = cells[master]["pins"].get(pin)
            if direction == "input" and pin not in ("CLK",):
                resolve(net)
            elif direction == "output":
                reference[net] = {"new": net}

    # Clock pins of added cells: the net of a routed cell on the same clock
    clocks = {}
    for name in added_cells:
        master, connections = new.instances[name]
        net = connections.get("CLK")
        if net is None:
            raise SystemExit(f"eco_cones: {name} has no clock pin")
        if net in reference and "new" in reference[net]:
            clocks[name] = {"new": net}
            continue
        # A routed cell of the same kind in the same unit, where there is one
        candidates = [(inst, pin) for inst, pin in new.loads.get(net, [])
                      if inst in routed.instances and pin in ("CLK", "clk")]
        unit = name.split(".")[0]
        candidates.sort(key=lambda item: (new.instances[item[0]][0] != master, item[0].split(".")[0] != unit))
        sibling = candidates[0] if candidates else None
        if sibling is None:
            raise SystemExit(f"eco_cones: no routed cell shares the clock of {name}")
        clocks[name] = {"clock_of": list(sibling)}

    patch = {
        "changed": [{"inst": n, "pin": p, "net": reference[net] if net in reference else resolve(net)}
                    for n, p, net in changed],
        "cells": [],
    }
    for name in list(added_cells) + list(created):
        master, connections = new.instances[name]
        pins = {}
        for pin, net in connections.items():
            if pin == "CLK" and name in clocks:
                pins[pin] = clocks[name]
            elif cells[master]["pins"].get(pin) == "output":
                pins[pin] = {"new": net}
            else:
                pins[pin] = reference.get(net) or resolve(net)
        patch["cells"].append({"name": name, "master": master, "register": name in added_cells, "pins": pins})

    Path(arguments.out).write_text(json.dumps(patch, indent=1) + "\n")
    if arguments.tcl:
        Path(arguments.tcl).write_text(tcl_patch(patch, arguments))
    registers = sum(1 for c in patch["cells"] if c["register"])
    print(f"eco_cones: {len(changed)} changed endpoints, {registers} added registers and gates, "
          f"{len(created)} cone gates, {len(leaves)} leaves")
    for item in changed:
        print(f"changed {item[0]}/{item[1]}")


if __name__ == "__main__":
    main()
