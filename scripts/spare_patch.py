#!/usr/bin/env python3
#------------------------------------------------------------------------------
# spare_patch.py
# Scene-cut interrupt mapped onto the top's spare cells
#------------------------------------------------------------------------------
"""Maps release 1.3's interrupt change onto spare cells of release 1.2's routed
top, and checks the mapping against the new RTL's synthesized netlist.

Each signal that the change reads is given by its meaning, as a function of
registers and ports, and is found in the routed netlist by simulation on random
values. The gates go to the nearest clusters that hold them. The patched
netlist must equal the new netlist at every endpoint on the same values; the
proof of the mapping is sign-off's equivalence check of the routed netlist.
"""

import argparse
import random
import re
import sys
from pathlib import Path

import eco_cones
from def_reader import ReadError, kit_lefs, plain, read_def, read_lef

SPARE_NAME = re.compile(r"spare_(\d{2})_([a-z0-9]+)_(\d+)")
KIND_OF = {
    "sg13g2_and2_1": "and2",
    "sg13g2_or2_1": "or2",
    "sg13g2_nand2_1": "nand2",
    "sg13g2_inv_1": "inv",
    "sg13g2_mux2_1": "mux2",
    "sg13g2_a21oi_1": "aoi21",
    "sg13g2_sdfrbpq_1": "dff",
    "sg13g2_buf_1": "buf",
    "sg13g2_buf_4": "buf",
}
OUTPUT_PIN = {"and2": "X", "or2": "X", "nand2": "Y", "inv": "Y", "mux2": "X", "aoi21": "Y", "dff": "Q", "buf": "X"}
NET_PREFIX = "cut_irq_"

#------------------------------------------------------------------------------
# Change
#------------------------------------------------------------------------------

# Gates by group: name, cell, inputs. An input is a routed signal (below), a
# new gate's output, or the old net at a moved endpoint ("old:...").
GATES = [
    ("status", "set",             "sg13g2_and2_1",  {"A": "solve_done", "B": "cut_level"}),
    ("status", "clear_n",         "sg13g2_nand2_1", {"A": "status_write", "B": "write_data_4"}),
    ("status", "status_next_n",   "sg13g2_a21oi_1", {"A1": "status", "A2": "clear_n", "B1": "set"}),
    ("status", "status_next",     "sg13g2_inv_1",   {"A": "status_next_n"}),
    ("status", "enable_next",     "sg13g2_mux2_1",  {"A0": "enable", "A1": "write_data_4", "S": "enable_write"}),
    ("status", "irq_term_n",      "sg13g2_nand2_1", {"A": "status", "B": "enable"}),
    ("status", "status_far",      "sg13g2_buf_4",   {"A": "status_next"}),
    ("status", "enable_far",      "sg13g2_buf_1",   {"A": "enable_next"}),
    ("irq",    "irq_term",        "sg13g2_inv_1",   {"A": "irq_term_n"}),
    ("irq",    "irq_next",        "sg13g2_or2_1",   {"A": "old:irq", "B": "irq_term"}),
    ("read",   "read_status_n",   "sg13g2_a21oi_1", {"A1": "read_status", "A2": "status_far", "B1": "old:read"}),
    ("read",   "read_enable_n",   "sg13g2_nand2_1", {"A": "read_enable", "B": "enable_far"}),
    ("read",   "read_next",       "sg13g2_nand2_1", {"A": "read_status_n", "B": "read_enable_n"}),
]

# Registers: name, the new netlist's register, its data, and a routed
# register whose reset it shares. Each takes its next state in every cycle,
# the hold term included, so it runs on a free leaf of the AHB branch beside
# its cluster rather than on its bank's gated leaf far away.
REGISTERS = [
    ("status", "status", "u_regs.irq_status[4]$_DFF_PN0_", "status_next", "u_regs.irq_status[0]$_DFF_PN0_"),
    ("status", "enable", "u_regs.irq_enable[4]$_DFF_PN0_", "enable_next", "u_regs.irq_enable[0]$_DFF_PN0_"),
]

# Endpoints that move: register, pin, new source
ENDPOINTS = {
    "irq": ("u_regs.irq$_DFF_PN0_", "D", "irq_next"),
    "read": ("u_regs.ahb_hrdata[4]$_DFF_PN0_", "D", "read_next"),
}


def routed_signals(value_of, mask):
    """Each signal the change reads, from register outputs and ports."""
    q = value_of["q"]
    port = value_of["port"]

    def word(bits, number):
        value = mask
        for index, bit in enumerate(bits):
            value &= bit if (number >> index) & 1 else ~bit & mask
        return value

    strobe = q("u_regs.write_active$_DFFE_PN0P_") & port("ahb_hready")
    written = [q(f"u_regs.write_word[{i}]$_DFFE_PN0P_") for i in range(10)]
    address = [port(f"ahb_haddr[{i + 2}]") for i in range(10)]
    return {
        # event_fire of the solve-done toggle
        "solve_done": (q("u_regs.event_delayed[0]$_DFF_PN0_") ^ q("u_regs.event_seen[0]$_DFF_PN0_"))
                      & q("u_regs.u_pix_reset_sync.q$_DFF_PN0_") & q("u_regs.settle[3]$_DFF_PN0_"),
        "cut_level": q("u_regs.u_cut_sync.q$_DFF_PN0_"),
        "status_write": strobe & word(written, 0x003),
        "enable_write": strobe & word(written, 0x004),
        "write_data_4": port("ahb_hwdata[4]"),
        "read_status": word(address, 0x003),
        "read_enable": word(address, 0x004),
    }


#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------


def read_chains(path):
    """Chains of the chain list: scan input bit and flops in order."""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain scan_in\[(\d+)\] to scan_out\[\d+\] flops (\d+)$", line)
        if match:
            current = int(match.group(1))
            chains[current] = {"flops": [], "declared": int(match.group(2))}
            continue
        match = re.match(r"\s+(\d+) (\S+)( chain \d+ \(\d+ flops\))?$", line)
        if match and current is not None:
            if match.group(3):
                chains[current]["partition"] = True
            chains[current]["flops"].append(match.group(2))
        elif line.strip() and not line.startswith("#"):
            raise SystemExit(f"spare_patch: unparsed chain list line: {line[:80]}")
    for bit, chain in chains.items():
        if not chain.get("partition") and len(chain["flops"]) != chain["declared"]:
            raise SystemExit(f"spare_patch: chain {bit} lists {len(chain['flops'])} flops, declares {chain['declared']}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of release 1.2's top")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same top")
    parser.add_argument("--lef", action="append", default=[], help="partition LEF")
    parser.add_argument("--new", required=True, help="synthesized netlist of release 1.3's RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="NAME=LIBERTY of hardened blocks")
    parser.add_argument("--chains", required=True, help="chain list of the routed top")
    parser.add_argument("--group", default="16 17 18 19", help="scan input bits of the top's group")
    parser.add_argument("--table", required=True, help="spare use table")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    mask = eco_cones.MASK
    cells = eco_cones.read_liberty(arguments.liberty)
    for item in arguments.macro:
        name, path = item.split("=", 1)
        eco_cones.Design.macro_pins[name] = eco_cones.read_liberty([path])[name]["pins"]

    # Both netlists on the same leaf values
    routed = eco_cones.Design(arguments.netlist, cells)
    new = eco_cones.Design(arguments.new, cells)
    leaves = {}
    for net in list(new.driver) + list(new.loads):
        new.value(net, leaves)
    for net in list(routed.driver) + list(routed.loads):
        routed.value(net, leaves)

    def q(instance):
        if instance not in routed.instances:
            raise SystemExit(f"spare_patch: register {instance} not in the routed netlist")
        return routed.values[routed.instances[instance][1]["Q"]]

    def port(name):
        if name not in routed.values:
            raise SystemExit(f"spare_patch: port {name} not in the routed netlist")
        return routed.values[name]

    signals = routed_signals({"q": q, "port": port}, mask)

    # Routed nets that carry each signal, the tree's root first
    by_value = {}
    for net, value in routed.values.items():
        if routed.driver.get(net) is not None:
            by_value.setdefault(value, []).append(net)
    found = {}
    for name, value in signals.items():
        nets = by_value.get(value, [])
        if not nets:
            raise SystemExit(f"spare_patch: no routed net carries {name}")
        roots = [n for n in nets if routed.driver[n][0] == "port" or
                 not re.fullmatch(r"sg13g2_buf_\d+", routed.instances[routed.driver[n][0]][0])]
        found[name] = sorted(roots or nets)[0]

    # Old nets at the moved endpoints
    for group, (instance, pin, _) in ENDPOINTS.items():
        found[f"old:{group}"] = routed.instances[instance][1][pin]

    #--------------------------------------------------------------------------
    # Check against the new netlist
    #--------------------------------------------------------------------------

    values = {name: routed.values[net] for name, net in found.items()}
    for group, name, register, data, sibling in REGISTERS:
        if register not in new.instances:
            raise SystemExit(f"spare_patch: {register} not in the new netlist")
        values[name] = new.values[new.instances[register][1]["Q"]]
    for group, name, master, pins in GATES:
        function = cells[master]["functions"][OUTPUT_PIN[KIND_OF[master]]]
        names, code = eco_cones.compiled(function)
        values[name] = eval(code, {}, {pin: values[pins[pin]] for pin in names}) & mask

    # A register of the new netlist behind a clock gate loads its data when
    # the gate's enable or test enable is on, and holds otherwise. Out of
    # reset and with the test enable off, the spare register's data must be
    # that next state.
    failures = []
    gates = {}
    for group, name, register, data, sibling in REGISTERS:
        pins = new.instances[register][1]
        gate_name, _ = new.driver.get(pins["CLK"], (None, None))
        if gate_name is None or "lgcp" not in new.instances.get(gate_name, ("",))[0]:
            failures.append(f"{register}/CLK is not behind a clock gate in the new netlist")
            continue
        if new.instances[sibling][1]["CLK"] != pins["CLK"]:
            failures.append(f"{register}/CLK is not on {sibling}'s clock")
        gate = new.instances[gate_name][1]
        gates[name] = gate_name
        load = new.values[gate["GATE"]]
        checked = new.values[pins["RESET_B"]] & ~new.values[gate["SCE"]] & mask
        expected = (load & new.values[pins["D"]]) | (~load & mask & values[name])
        if (values[data] ^ expected) & checked:
            failures.append(f"{register}/D")
        if new.values[pins["RESET_B"]] != new.values[new.instances[sibling][1]["RESET_B"]]:
            failures.append(f"{register}/RESET_B differs from {sibling}'s")
    for group, (instance, pin, source) in ENDPOINTS.items():
        if values[source] != new.values[new.instances[instance][1][pin]]:
            failures.append(f"{instance}/{pin}")

    # Every other endpoint keeps its value
    expected = {instance for instance, _, _ in ENDPOINTS.values()} | {r[2] for r in REGISTERS}
    others = []
    for name, pin, net in eco_cones.endpoints(new):
        if name in expected or (name == "port" and pin.startswith("scan_out")):
            continue
        if name != "port" and name not in routed.instances:
            others.append(f"{name} added")
            continue
        old_net = pin if name == "port" else routed.instances[name][1].get(pin)
        if old_net is None or routed.values.get(old_net) != new.values[net]:
            others.append(f"{name}/{pin}")
    if others:
        failures.append(f"other endpoints differ: {', '.join(others[:6])}")
    if failures:
        for item in failures:
            print(f"spare_patch: FAIL  {item}")
        return 1

    #--------------------------------------------------------------------------
    # Spares
    #--------------------------------------------------------------------------

    masters = {}
    sites = {}
    try:
        for path in kit_lefs() + arguments.lef:
            read_lef(path, masters, sites)
        layout = read_def(arguments.def_file)
    except ReadError as error:
        raise SystemExit(f"spare_patch: {error}")
    um = 1.0 / layout.dbu

    def place(instance):
        component = layout.components.get(instance)
        if component is None:
            component = layout.components.get(instance.replace("[", "\\[").replace("]", "\\]"))
        if component is None:
            raise SystemExit(f"spare_patch: {instance} not in the DEF")
        return component.x * um, component.y * um

    free = {}
    centres = {}
    for component in layout.components.values():
        match = SPARE_NAME.fullmatch(component.name)
        if not match:
            continue
        cluster, kind, index = match.groups()
        free.setdefault(cluster, {}).setdefault(component.master, []).append((int(index), component.name))
        centres.setdefault(cluster, []).append((component.x * um, component.y * um))
    centres = {c: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for c, points in centres.items()}
    for cluster in free.values():
        for items in cluster.values():
            items.sort()

    # Each group goes to the nearest cluster that holds all its cells, as
    # seen from the routed cells that it reads and drives
    def net_place(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return place(driver[0])

    chosen = {}
    for group in dict.fromkeys(g for g, *_ in GATES + REGISTERS):
        needed = {}
        points = []
        for g, name, master, pins in GATES:
            if g != group:
                continue
            needed[master] = needed.get(master, 0) + 1
            for source in pins.values():
                if source in found:
                    point = net_place(found[source])
                    if point:
                        points.append(point)
        for g, name, register, data, sibling in REGISTERS:
            if g == group:
                needed["sg13g2_sdfrbpq_1"] = needed.get("sg13g2_sdfrbpq_1", 0) + 1
                points.append(place(sibling))
        if group in ENDPOINTS:
            points.append(place(ENDPOINTS[group][0]))
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        options = sorted((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items()
                         if all(len(free[cluster].get(m, [])) >= n for m, n in needed.items()))
        if not options:
            raise SystemExit(f"spare_patch: no cluster holds the cells of group {group}")
        chosen[group] = (options[0][1], x, y, options[0][0])

    spare_of = {}
    for g, name, master, pins in GATES:
        spare_of[name] = free[chosen[g][0]][master].pop(0)[1]
    for g, name, register, data, sibling in REGISTERS:
        spare_of[name] = free[chosen[g][0]]["sg13g2_sdfrbpq_1"].pop(0)[1]

    #--------------------------------------------------------------------------
    # Scan
    #--------------------------------------------------------------------------

    # Each register joins a different chain of the group, the shortest first,
    # after the chain's flop nearest to it; never after a chain's last flop
    chains = read_chains(arguments.chains)
    group_bits = [int(b) for b in arguments.group.split()]
    lengths = {bit: len(chains[bit]["flops"]) for bit in group_bits}
    insertions = []
    for g, name, register, data, sibling in REGISTERS:
        x, y = place(spare_of[name])
        shortest = min(lengths[b] for b in lengths if b not in [i[1] for i in insertions])
        best = None
        for bit in group_bits:
            if lengths[bit] != shortest or bit in [i[1] for i in insertions]:
                continue
            flops = chains[bit]["flops"]
            for index, flop in enumerate(flops[:-1]):
                fx, fy = place(flop)
                distance = abs(fx - x) + abs(fy - y)
                if best is None or distance < best[0]:
                    best = (distance, bit, flop, flops[index + 1])
        if best is None:
            raise SystemExit(f"spare_patch: no chain takes {name}")
        insertions.append((name, best[1], best[2], best[3], best[0]))
        lengths[best[1]] += 1
    if max(lengths.values()) - min(lengths.values()) > 1:
        raise SystemExit(f"spare_patch: chain lengths {lengths} differ by more than one flop")

    #--------------------------------------------------------------------------
    # Tables
    #--------------------------------------------------------------------------

    # A moved endpoint's old net is taken as it is, so that its driver keeps
    # a load
    def reference(source):
        if source in spare_of:
            return ("new", NET_PREFIX + source)
        if source.startswith("old:"):
            return ("net", found[source])
        return ("routed", found[source])

    uses = []
    for g, name, master, pins in GATES:
        connections = {pin: reference(source) for pin, source in pins.items()}
        connections[OUTPUT_PIN[KIND_OF[master]]] = ("new", NET_PREFIX + name)
        uses.append((spare_of[name], master, chosen[g][0], name, connections))
    for g, name, register, data, sibling in REGISTERS:
        connections = {
            "D": reference(data),
            "CLK": ("free_clock_of", gates[name]),
            "RESET_B": ("reset_of", sibling),
            "SCE": ("scan_enable", sibling),
            "SCD": ("scan", ""),
            "Q": ("new", NET_PREFIX + name),
        }
        uses.append((spare_of[name], "sg13g2_sdfrbpq_1", chosen[g][0], register.split("$")[0], connections))

    source_note = f"{arguments.netlist}, {arguments.def_file} and {arguments.new}"
    lines = [f"# dre_top release 1.3 spare use, generated by scripts/spare_patch.py from {source_note}; do not edit.",
             "# instance, cell, cluster, function, connections (pin=net; clock, reset and scan as the layout stage finds them)"]
    for instance, master, cluster, function, connections in uses:
        text = " ".join(f"{pin}={value if kind in ('new', 'routed', 'net') else kind + (':' + value if value else '')}"
                        for pin, (kind, value) in connections.items())
        lines.append(f"{instance:18s} {master:18s} {cluster}  {function:22s} {text}")
    lines.append("# endpoints moved: instance/pin, old net, new net")
    for group, (instance, pin, source) in ENDPOINTS.items():
        lines.append(f"endpoint {instance}/{pin} {found['old:' + group]} {NET_PREFIX + source}")
    lines.append("# scan: register, chain, after, before, distance from the flop it follows (um)")
    for name, bit, after, before, distance in insertions:
        lines.append(f"scan {spare_of[name]} scan_in[{bit}] {after} {before} {distance:.1f}")
    lines.append("# clusters: group, cluster, distance of its centre from the group's routed cells (um)")
    for group, (cluster, x, y, distance) in chosen.items():
        lines.append(f"cluster {group} {cluster} {distance:.1f}")
    lines.append("# chain lengths after the change: " + ", ".join(f"scan_in[{b}] {n}" for b, n in sorted(lengths.items())))
    Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.table).write_text("\n".join(lines) + "\n")

    def tcl_item(text):
        return "{" + text + "}"

    tcl = [f"# Spare use of the scene-cut interrupt, generated by scripts/spare_patch.py from {source_note}; do not edit.", "",
           "set spare_uses {"]
    for instance, master, cluster, function, connections in uses:
        pins = " ".join(f"{pin} {{{kind} {tcl_item(value)}}}" for pin, (kind, value) in connections.items())
        tcl.append(f"    {{{instance} {master} {tcl_item(function)} {{{pins}}}}}")
    tcl += ["}", "", "set spare_endpoints {"]
    for group, (instance, pin, source) in ENDPOINTS.items():
        tcl.append(f"    {{{tcl_item(instance)} {pin} {NET_PREFIX + source}}}")
    tcl += ["}", "", "set spare_scan {"]
    for name, bit, after, before, distance in insertions:
        tcl.append(f"    {{{spare_of[name]} {bit} {tcl_item(after)} {tcl_item(before)}}}")
    tcl += ["}", ""]
    Path(arguments.tcl).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.tcl).write_text("\n".join(tcl))

    print(f"spare_patch: {len(uses)} spares in clusters {', '.join(sorted({c for _, _, c, _, _ in uses}))}, "
          f"{len(ENDPOINTS)} endpoints moved, equal to {arguments.new} at every endpoint")
    for name, net in sorted(found.items()):
        print(f"spare_patch: {name:14s} {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
