#!/usr/bin/env python3
#------------------------------------------------------------------------------
# power_breakdown.py
# Sign-off power by class, unit and kind
#------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

CLASSES = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")

# Power sums are compared in mW, after the rounding of the table's digits
TOLERANCE_MW = 0.001

# Cell families of the kit, with the pins that drive a net
KIT_CELL = re.compile(r"^sg13g2_\w+$")
SRAM_CELL = re.compile(r"^RM_IHPSG13_\w+$")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SRAM_OUTPUTS = {"A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}

FILL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
FLOP = re.compile(r"^sg13g2_(s?dfr|s?dfbb|dl[hl]|edf)")
GATE = re.compile(r"^sg13g2_\w*lgcp")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
BUFFER = re.compile(r"^sg13g2_(buf_|inv_|dlygate)")
MUX = re.compile(r"^sg13g2_mux2_")

# Names that the router's repair gives its buffers
REPAIR = (
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("setup repair buffers", re.compile(r"^(rebuffer|split)\d+$")),
    ("slew, capacitance and fanout buffers", re.compile(r"^(load_slew|fanout|wire|max_length|max_cap)\d+$")),
    ("port buffers", re.compile(r"^(input|output)(\d+|_\w+)$")),
)
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|sram_clock_)")


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
        figures = report["figures"]
        top = report["top"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: {error}")
    for key in ["power_mw"] + [f"{name}_power_mw" for name in CLASSES + GROUPS]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    return report["name"], top, figures


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unknown header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    # The file ends with the loop that applies the values
    for number, line in enumerate(open(path), 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line.rstrip("\n"))
        if not match:
            fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


class Netlist:
    """Flat netlist: each instance's cell and pins, each net's driver and loads."""

    def __init__(self, path, partitions):
        text = open(need(path)).read()
        match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if not match:
            fail(f"{path}: no module")
        self.top = match.group(1)
        self.partitions = partitions
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.directions = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                self.declare(word, statement, path)
            elif word == "wire":
                continue
            else:
                self.instance(statement, path, partitions)
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    if self.is_output(name, pin):
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def declare(self, word, statement, path):
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)$", statement)
        if not match:
            fail(f"{path}: unparsed declaration {statement!r}")
        name = match.group(5).lstrip("\\")
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        self.directions[name] = word
        for bit in bits:
            (self.inputs if word == "input" else self.outputs).add(bit)
            if word == "input":
                self.driver[bit] = (None, bit)

    def instance(self, statement, path, partitions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        self.cells[name] = cell
        pins = {}
        connection = re.compile(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)")
        if connection.sub("", body).replace(",", "").strip():
            fail(f"{path}: unparsed connections of {name}")
        for pin, expression in connection.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                parts = [part.strip() for part in expression.strip("{}").split(",")]
            else:
                parts = [expression] if expression else []
            pins[pin] = [part.lstrip("\\").strip() for part in parts if part]
        self.pins[name] = pins
        if not (KIT_CELL.match(cell) or SRAM_CELL.match(cell) or cell in partitions):
            fail(f"{path}: instance {name} of unknown cell {cell}")

    def is_output(self, name, pin):
        cell = self.cells[name]
        if KIT_CELL.match(cell):
            return pin in CELL_OUTPUTS
        if SRAM_CELL.match(cell):
            return pin in SRAM_OUTPUTS
        return self.partitions[cell].get(pin) == "output"

    def output_nets(self, name):
        return [net for pin, nets in self.pins[name].items() if self.is_output(name, pin) for net in nets]

    def input_net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        return nets[0] if nets else None


#------------------------------------------------------------------------------
# Names
#------------------------------------------------------------------------------

def unit_of(name):
    if "." in name and not name.startswith("\\"):
        return name.split(".")[0]
    return None


def bank_of(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def gate_group(name):
    return re.sub(r"\d+", "*", name) if name.startswith("clockgate$") else bank_of(name)


#------------------------------------------------------------------------------
# Clock network
#------------------------------------------------------------------------------

def clock_network(netlist):
    """Clock nets found back from every clock pin through buffers, inverters
    and clock multiplexers, with the root of each: a port, a clock gate or a
    multiplexer."""
    sinks = []
    for name, pins in netlist.pins.items():
        cell = netlist.cells[name]
        for pin, nets in pins.items():
            partition_clock = cell in netlist.partitions and re.search(r"(^|_)clk$", pin)
            if nets and (pin in CLOCK_PINS and not netlist.is_output(name, pin) or partition_clock):
                sinks.append(nets[0])
    clock = set()
    work = list(sinks)
    while work:
        net = work.pop()
        if net in clock:
            continue
        clock.add(net)
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            continue
        cell = netlist.cells[name]
        if BUFFER.match(cell):
            work.append(netlist.input_net(name, "A"))
        elif MUX.match(cell):
            work.extend(net for net in (netlist.input_net(name, "A0"), netlist.input_net(name, "A1")) if net)
    clock.discard(None)

    def root(net):
        for _ in range(256):
            name, pin = netlist.driver.get(net, (None, net))
            if name is None:
                return ("port", pin)
            cell = netlist.cells[name]
            if BUFFER.match(cell):
                net = netlist.input_net(name, "A")
            elif GATE.match(cell):
                return ("gate", name)
            elif MUX.match(cell):
                return ("mux", name)
            else:
                return ("cell", name)
        fail(f"clock net {net} loops")

    return clock, root


#------------------------------------------------------------------------------
# Kinds
#------------------------------------------------------------------------------

class Breakdown:

    def __init__(self, folder, partition_folders):
        self.name, self.top, self.figures = read_report(folder)
        self.rows = read_instances(folder)
        self.activity = read_activity(folder)
        self.partitions = {}
        self.partition_ports = {}
        for other in partition_folders:
            name, top, figures = read_report(other)
            ports = Netlist(os.path.join(other, "layout", "final.v"), {}).directions
            self.partitions[top] = (name, figures)
            self.partition_ports[top] = ports
        self.netlist = Netlist(os.path.join(folder, "layout", "final.v"), self.partition_ports)
        if self.netlist.top != self.top:
            fail(f"the netlist is of {self.netlist.top}, the report of {self.top}")
        self.check_lists()
        self.clock, self.root = clock_network(self.netlist)
        self.classify()

    def check_lists(self):
        for name, (cell, _) in self.rows.items():
            if not (KIT_CELL.match(cell) or SRAM_CELL.match(cell) or cell in self.partitions):
                fail(f"instance {name} of unknown cell {cell} (a partition needs its sign-off folder, --partition)")
        listed = {name for name, (cell, _) in self.rows.items() if not FILL.match(cell)}
        placed = {name for name, cell in self.netlist.cells.items() if not FILL.match(cell)}
        for name in sorted(listed - placed)[:1]:
            fail(f"instance {name} of the power table is not in the netlist")
        for name in sorted(placed - listed)[:1]:
            fail(f"instance {name} of the netlist is not in the power table")
        for name, (cell, _) in self.rows.items():
            if name in self.netlist.cells and self.netlist.cells[name] != cell:
                fail(f"instance {name} is {cell} in the power table and {self.netlist.cells[name]} in the netlist")

    def own_label(self):
        return f"{self.top}'s own"

    def clock_kind(self, name):
        out = self.netlist.output_nets(name) if name in self.netlist.cells else []
        if name.startswith("sram_clock_"):
            return "clock tree: SRAM branch (sram_clock_*)"
        kind, root = self.root(out[0]) if out else ("port", "none")
        if kind == "port":
            return f"clock tree of {root}"
        if kind == "gate":
            return "clock trees behind clock gates"
        if kind == "mux":
            return f"clock tree behind {root}"
        return f"clock trees behind {self.netlist.cells[root]}"

    def classify(self):
        self.kind = {}
        self.unit = {}
        netlist = self.netlist
        for name, (cell, _) in self.rows.items():
            out = netlist.output_nets(name) if name in netlist.cells else []
            on_clock = bool(out) and all(net in self.clock for net in out)
            if FILL.match(cell):
                kind = "fill, tap and antenna"
            elif name.startswith("spare_"):
                kind = "spare cells"
            elif SRAM_CELL.match(cell):
                kind = f"SRAM {name}"
            elif cell in self.partitions:
                kind = f"partition {name}"
            elif GATE.match(cell):
                kind = "clock gates"
            elif (BUFFER.match(cell) and (on_clock or CLOCK_NAME.match(name))):
                kind = self.clock_kind(name)
            elif MUX.match(cell) and on_clock:
                kind = "clock multiplexers"
            elif FLOP.match(cell):
                kind = "flops"
                self.unit[name] = unit_of(name) or self.own_label()
            elif TIE.match(cell):
                kind = "tie cells"
            else:
                kind = next((label for label, pattern in REPAIR if pattern.match(name)), "logic")
                if kind != "logic" and not BUFFER.match(cell):
                    kind = "logic"
            self.kind[name] = kind
        self.gate_banks()
        self.logic_units()

    def gate_banks(self):
        """Banks behind each clock gate, through the buffers of its tree. A
        clock multiplexer ends the walk, since the gate behind it runs only in
        test."""
        netlist = self.netlist
        self.banks = {}
        for name, kind in self.kind.items():
            if kind != "clock gates":
                continue
            flops = []
            work = netlist.output_nets(name)
            seen = set()
            while work:
                net = work.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in netlist.loads.get(net, []):
                    cell = netlist.cells[load]
                    if FLOP.match(cell) or SRAM_CELL.match(cell) or GATE.match(cell):
                        flops.append(load)
                    elif BUFFER.match(cell):
                        work.extend(netlist.output_nets(load))
            self.banks[name] = flops
            units = Counter(unit_of(flop) or self.own_label() for flop in flops)
            self.unit[name] = units.most_common(1)[0][0] if units else self.own_label()

    def logic_units(self):
        """Unit of each logic cell: from its name, or else the unit that most
        of the registers, macros and ports in its fan-out cone belong to."""
        netlist = self.netlist
        memo = {}
        sys.setrecursionlimit(100000)

        def passing(name):
            return self.kind.get(name) == "logic" and unit_of(name) is None or \
                self.kind.get(name, "").endswith("buffers")

        def endpoints(name):
            if name in memo:
                return memo[name]
            memo[name] = Counter()
            found = Counter()
            for net in netlist.output_nets(name):
                if net in netlist.outputs:
                    found["output ports"] += 1
                for load, pin in netlist.loads.get(net, []):
                    kind = self.kind.get(load, "")
                    if passing(load):
                        found.update(endpoints(load))
                    elif kind.startswith("partition "):
                        found["the partitions' inputs"] += 1
                    elif kind in ("fill, tap and antenna", "spare cells") or kind.startswith("clock t"):
                        continue
                    else:
                        found[self.unit.get(load) or unit_of(load) or self.own_label()] += 1
            memo[name] = found
            return found

        for name, kind in self.kind.items():
            if kind != "logic":
                continue
            if unit_of(name):
                self.unit[name] = unit_of(name)
            elif name not in netlist.cells:
                fail(f"logic cell {name} is not in the netlist")
            else:
                found = endpoints(name)
                self.unit[name] = sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0] if found else "no load"

    #--------------------------------------------------------------------------
    # Sums
    #--------------------------------------------------------------------------

    def power(self, name):
        return self.rows[name][1]

    def partition_mw(self, name):
        return self.partitions[self.rows[name][0]][1]["power_mw"]

    def total_mw(self, name):
        if self.kind[name].startswith("partition "):
            return self.partition_mw(name)
        return self.power(name)[3] * 1e3

    def density(self, name, pin):
        return self.activity.get(f"{name}.{pin}", (None, None))[0]


#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

def table(header, rows, intro):
    print(intro)
    print()
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def mw(value):
    return f"{value:.3f}"


def report(breakdown, banks_shown):
    figures = breakdown.figures
    rows = breakdown.rows
    name = breakdown.name
    block = bool(breakdown.partitions)

    # Sums against the report
    listed = {part: sum(values[index] for _, values in rows.values()) * 1e3 for index, part in enumerate(CLASSES)}
    listed_total = sum(values[3] for _, values in rows.values()) * 1e3
    partitions = sum(breakdown.total_mw(instance) for instance in rows if breakdown.kind[instance].startswith("partition "))
    for part in CLASSES:
        if abs(listed[part] - figures[f"{part}_power_mw"]) > TOLERANCE_MW:
            fail(f"{part} power of the instances {listed[part]:.4f} mW against the report's {figures[f'{part}_power_mw']:.4f} mW")
    if abs(listed_total + partitions - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"instances and partitions sum to {listed_total + partitions:.4f} mW against the report's power_mw {figures['power_mw']:.4f}")

    # Class figures
    share = figures["power_mw"]
    class_rows = [[part, mw(figures[f"{part}_power_mw"]), f"{100 * figures[f'{part}_power_mw'] / share:.1f}"] for part in CLASSES]
    group_rows = [[group, mw(figures[f"{group}_power_mw"]), f"{100 * figures[f'{group}_power_mw'] / share:.1f}"] for group in GROUPS]
    note = (" The internal, switching and leakage figures are those of the top's own cells. The macro group holds"
            f" the {len(breakdown.partitions and [i for i in rows if breakdown.kind[i].startswith('partition ')])} partitions"
            " at their own sign-off figure.") if block else ""
    table(["Class", "mW", "%"], class_rows + [["total", mw(figures["power_mw"]), "100.0"]],
          f"Sign-off's class figures of ``{name}`` (report.json), in mW and as a share of ``power_mw``.{note}")
    table(["Group", "mW", "%"], group_rows,
          f"Sign-off's groups of ``{name}``, from the same run.")

    # By unit, from the names
    by_unit = defaultdict(lambda: [0, 0.0])
    for instance, (cell, values) in rows.items():
        kind = breakdown.kind[instance]
        if kind.startswith("partition "):
            key = f"{instance} (partition)"
        elif kind == "fill, tap and antenna":
            key = "fill, tap and antenna"
        else:
            key = unit_of(instance) or (breakdown.own_label() + " registers" if kind == "flops" else "no unit in the name")
        by_unit[key][0] += 1
        by_unit[key][1] += breakdown.total_mw(instance)
    unit_rows = sorted(by_unit.items(), key=lambda item: -item[1][1])
    total = sum(value[1] for value in by_unit.values())
    table(["Unit (first level of the name)", "Cells", "mW", "%"],
          [[unit, count, mw(power), f"{100 * power / total:.1f}"] for unit, (count, power) in unit_rows] +
          [["total", sum(value[0] for value in by_unit.values()), mw(total), "100.0"]],
          f"Power of ``{name}`` by unit, summed over the instances whose names begin with the unit. Clock tree, "
          "repair buffers and synthesized logic carry no unit in their names.")

    # By kind
    by_kind = defaultdict(lambda: [0, 0.0])
    for instance in rows:
        kind = breakdown.kind[instance]
        if kind in ("flops", "logic"):
            kind = f"{kind}: {breakdown.unit[instance]}"
        by_kind[kind][0] += 1
        by_kind[kind][1] += breakdown.total_mw(instance)

    def order(item):
        kind = item[0]
        rank = next(index for index, prefix in enumerate(
            ("partition ", "SRAM ", "clock tree", "clock trees", "clock gates", "clock multiplexers", "flops:",
             "logic:", "setup", "slew", "hold", "port", "tie", "spare", "fill")) if kind.startswith(prefix))
        return (rank, -item[1][1], kind)

    kind_rows = sorted(by_kind.items(), key=order)
    if sum(value[0] for value in by_kind.values()) != len(rows):
        fail("an instance landed in no kind or in two")
    kind_total = sum(value[1] for value in by_kind.values())
    if abs(kind_total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"kinds sum to {kind_total:.4f} mW against the report's {figures['power_mw']:.4f} mW")
    clock = sum(power for kind, (_, power) in by_kind.items()
                if kind.startswith(("clock tree", "clock gates", "clock multiplexers")))
    table(["Kind", "Cells", "mW", "%"],
          [[kind, count, mw(power), f"{100 * power / kind_total:.1f}"] for kind, (count, power) in kind_rows] +
          [["total", len(rows), mw(kind_total), "100.0"]],
          f"Power of ``{name}`` by kind. Each instance is in exactly one kind. Logic carries the unit of its name or, "
          "without one, the unit of most of the registers, macros and ports that its fan-out cone reaches. "
          f"The clock kinds sum to {clock:.3f} mW, against sign-off's clock group of "
          f"{figures['clock_power_mw']:.3f} mW.")

    # SRAMs
    srams = sorted(instance for instance in rows if breakdown.kind[instance].startswith("SRAM "))
    if srams:
        table(["SRAM", "Cell", "Internal mW", "Switching mW", "Leakage mW", "Total mW"],
              [[instance, rows[instance][0]] + [f"{value * 1e3:.4f}" for value in rows[instance][1]] for instance in srams],
              f"Each SRAM macro of ``{name}``.")

    # Partitions
    parts = sorted(instance for instance in rows if breakdown.kind[instance].startswith("partition "))
    if parts:
        table(["Partition", "Cell", "Sign-off run", "mW"],
              [[instance, rows[instance][0], breakdown.partitions[rows[instance][0]][0], mw(breakdown.partition_mw(instance))]
               for instance in parts],
              "Each partition, at the ``power_mw`` of its own sign-off run, which the top's run takes as it stands.")

    clock_table(breakdown)
    gate_table(breakdown)
    flop_tables(breakdown, banks_shown)


def clock_table(breakdown):
    netlist = breakdown.netlist
    groups = defaultdict(lambda: {"cells": 0, "mw": 0.0, "leaves": 0, "sinks": 0, "most": 0})
    for instance, kind in breakdown.kind.items():
        if not kind.startswith("clock t"):
            continue
        group = groups[kind]
        group["cells"] += 1
        group["mw"] += breakdown.total_mw(instance)
        if instance not in netlist.cells:
            continue
        sinks = 0
        leaf = True
        for net in netlist.output_nets(instance):
            for load, pin in netlist.loads.get(net, []):
                if breakdown.kind.get(load, "").startswith("clock t"):
                    leaf = False
                else:
                    sinks += 1
        if leaf and sinks:
            group["leaves"] += 1
            group["sinks"] += sinks
            group["most"] = max(group["most"], sinks)
    rows = []
    for kind, group in sorted(groups.items(), key=lambda item: -item[1]["mw"]):
        mean = f"{group['sinks'] / group['leaves']:.1f}" if group["leaves"] else "-"
        rows.append([kind, group["cells"], mw(group["mw"]), group["leaves"], group["sinks"], mean, group["most"] or "-"])
    if rows:
        table(["Clock tree", "Buffers", "mW", "Leaf buffers", "Sinks", "Sinks per leaf", "Most"], rows,
              "The clock tree's buffers and inverters by root. A leaf buffer drives sinks alone (register, clock "
              "gate or macro clock pins).")


def gate_table(breakdown):
    groups = defaultdict(lambda: {"gates": 0, "mw": 0.0, "flops": 0, "banks": Counter(), "open": []})
    clock_density = None
    for instance, kind in breakdown.kind.items():
        if kind != "clock gates" or instance.startswith("spare_"):
            continue
        banks = Counter(bank_of(flop) for flop in breakdown.banks[instance])
        key = (gate_group(instance), tuple(sorted(banks)))
        group = groups[key]
        group["gates"] += 1
        group["mw"] += breakdown.total_mw(instance)
        group["flops"] += len(breakdown.banks[instance])
        group["banks"].update(banks)
        gated = breakdown.density(instance, "GCLK")
        clock = breakdown.density(instance, "CLK")
        if gated is not None and clock:
            group["open"].append(gated / clock)
    rows = []
    for (gate, banks), group in sorted(groups.items(), key=lambda item: -item[1]["mw"]):
        shown = ", ".join(f"``{bank}``" for bank in banks[:3]) + (f" and {len(banks) - 3} more" if len(banks) > 3 else "")
        opened = f"{100 * sum(group['open']) / len(group['open']):.1f}" if group["open"] else "-"
        rows.append([f"``{gate}``", group["gates"], f"{group['mw'] * 1e3:.1f}", group["flops"], opened, shown or "none"])
    if rows:
        table(["Clock gates", "Gates", "uW", "Loads", "Edges passed %", "Banks driven"], rows,
              "Clock gates by name, with the register banks that each group drives through its tree and the share "
              "of clock edges that the gates pass on the workload (gated clock against the clock, from the activity).")


def flop_tables(breakdown, banks_shown):
    netlist = breakdown.netlist
    by_unit = defaultdict(lambda: [0, 0, 0.0])
    banks = defaultdict(lambda: {"flops": 0, "mw": 0.0, "gated": 0, "edges": 0.0, "changes": 0.0, "known": 0})
    for instance, kind in breakdown.kind.items():
        if kind != "flops":
            continue
        unit = breakdown.unit[instance]
        net = netlist.input_net(instance, "CLK")
        gated = net is not None and breakdown.root(net)[0] == "gate"
        by_unit[unit][0] += 1
        by_unit[unit][1] += gated
        by_unit[unit][2] += breakdown.total_mw(instance)
        bank = banks[bank_of(instance)]
        bank["flops"] += 1
        bank["mw"] += breakdown.total_mw(instance)
        bank["gated"] += gated
        clock = breakdown.density(instance, "CLK")
        output = breakdown.density(instance, "Q")
        reference = clock
        if gated:
            reference = breakdown.density(breakdown.root(net)[1], "CLK")
        if clock is not None and output is not None and reference:
            bank["edges"] += clock / reference
            bank["changes"] += 2 * output / reference
            bank["known"] += 1
    total = sum(value[2] for value in by_unit.values())
    table(["Unit", "Flops", "Behind clock gates", "mW", "uW per flop"],
          [[unit, count, gated, mw(power), f"{1e3 * power / count:.2f}"]
           for unit, (count, gated, power) in sorted(by_unit.items(), key=lambda item: -item[1][2])] +
          [["total", sum(v[0] for v in by_unit.values()), sum(v[1] for v in by_unit.values()), mw(total), ""]],
          "Flops by unit.")
    rows = []
    for bank, value in sorted(banks.items(), key=lambda item: -item[1]["mw"])[:banks_shown]:
        edges = f"{value['edges'] / value['known']:.3f}" if value["known"] else "-"
        changes = f"{value['changes'] / value['known']:.3f}" if value["known"] else "-"
        clock = "gated" if value["gated"] == value["flops"] else ("clock" if value["gated"] == 0 else "part gated")
        rows.append([f"``{bank}``", value["flops"], f"{value['mw'] * 1e3:.1f}", f"{1e6 * value['mw'] / value['flops'] / 1e3:.2f}",
                     clock, edges, changes])
    table(["Register bank", "Flops", "uW", "uW per flop", "Clock", "Edges per cycle", "Q changes per cycle"], rows,
          f"The {len(rows)} register banks of most power. Edges and changes are per cycle of the bank's root clock, "
          "from the activity of its clock pins and outputs.")


def main():
    parser = argparse.ArgumentParser(description="Power of one sign-off run by class, unit and kind, in RST tables.")
    parser.add_argument("folder", help="sign-off output folder (report.json, power/, activity/, layout/)")
    parser.add_argument("--partition", action="append", default=[],
                        help="sign-off output folder of a partition that the level instantiates")
    parser.add_argument("--banks", type=int, default=16, help="register banks listed")
    arguments = parser.parse_args()
    breakdown = Breakdown(arguments.folder, arguments.partition)
    report(breakdown, arguments.banks)
    print(f"power_breakdown: PASS {breakdown.name}, {len(breakdown.rows)} instances, "
          f"{breakdown.figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
