#!/usr/bin/env python3
#------------------------------------------------------------------------------
# spare_check.py
# Spare clusters of a level against their rules
#------------------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

from def_reader import ReadError, kit_lefs, plain, read_def, read_lef

DISTANCE_UM = 300.0
TIE_LOADS = 8
SHARE_PERCENT = (1.0, 4.0)

# Each cluster's cells and their least counts
CONTENTS = {
    "sg13g2_sdfrbpq_1": 2,
    "sg13g2_slgcp_1": 1,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_inv_1": 2,
    "sg13g2_and2_1": 1,
    "sg13g2_or2_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_a21oi_1": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_buf_1": 1,
    "sg13g2_buf_4": 1,
    "sg13g2_dlygate4sd3_1": 2,
    "sg13g2_tiehi": 1,
}

# Cells that a kind in the name may stand for
KINDS = {
    "dff": {"sg13g2_sdfrbpq_1"},
    "icg": {"sg13g2_slgcp_1"},
    "nand2": {"sg13g2_nand2_1"},
    "nor2": {"sg13g2_nor2_1"},
    "inv": {"sg13g2_inv_1"},
    "and2": {"sg13g2_and2_1"},
    "or2": {"sg13g2_or2_1"},
    "mux2": {"sg13g2_mux2_1"},
    "xor2": {"sg13g2_xor2_1"},
    "aoi21": {"sg13g2_a21oi_1"},
    "oai21": {"sg13g2_o21ai_1"},
    "buf": {"sg13g2_buf_1", "sg13g2_buf_4"},
    "dly": {"sg13g2_dlygate4sd3_1"},
    "tie": {"sg13g2_tielo"},
    "tiehi": {"sg13g2_tiehi"},
}
SPARE_NAME = re.compile(r"spare_(\d{2})_([a-z0-9]+)_(\d+)")
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")


class Check:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL':5s} {name:22s} {detail}")
        if not passed:
            self.failed += 1


def listed(items, count=4):
    items = list(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


def read_inputs(def_file, block_lefs):
    """Masters, sites, the partitions' masters and the layout, or ReadError."""
    masters = {}
    sites = {}
    for path in kit_lefs():
        read_lef(path, masters, sites)
    kit = set(masters)
    for path in block_lefs:
        read_lef(path, masters, sites)
    partitions = set(masters) - kit
    layout = read_def(def_file)

    used = {c.master for c in layout.components.values()}
    unknown = sorted(used - set(masters))
    if unknown:
        raise ReadError(f"masters in no LEF: {listed(unknown)}")
    odd = sorted(m for m in used if not masters[m].is_core and not masters[m].is_block)
    if odd:
        raise ReadError(f"masters neither standard cells nor blocks: {listed(odd)}")
    for (instance, pin), net in layout.pins_of.items():
        if pin not in masters[layout.components[instance].master].pins:
            raise ReadError(f"net {net} names pin {pin}, which {instance} lacks")
    for row in layout.rows:
        if row["site"] not in sites:
            raise ReadError(f"row {row['name']} on site {row['site']}, which no LEF gives")
    return masters, sites, partitions, layout


def read_used(path):
    """Cell of each spare that a change's use table names, or ReadError."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    used = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("spare_"):
            continue
        words = line.split()
        match = SPARE_NAME.fullmatch(words[0])
        if len(words) < 4 or not match or words[2] != match.group(1):
            raise ReadError(f"{path}:{number}: unparsed spare line {line[:60]}")
        if words[0] in used:
            raise ReadError(f"{path}:{number}: {words[0]} given twice")
        used[words[0]] = words[1]
    if not used:
        raise ReadError(f"{path}: no used spare")
    return used


def main():
    parser = argparse.ArgumentParser(description="Spare clusters of a level against their rules")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="block LEF, such as the partition's at the top")
    parser.add_argument("--used", metavar="TABLE", help="spare use table of a metal-only change")
    arguments = parser.parse_args()
    try:
        used = read_used(arguments.used) if arguments.used else {}
        masters, sites, partitions, layout = read_inputs(arguments.def_file, arguments.lef)
    except ReadError as error:
        print(f"spare_check: {error}")
        print("spare_check: FAIL, input not read")
        return 2

    um = 1.0 / layout.dbu
    check = Check()

    #--------------------------------------------------------------------------
    # Spares and clusters
    #--------------------------------------------------------------------------

    spares = {}
    misnamed = []
    clusters = {}
    for component in layout.components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(component.name)
        if not match or match.group(2) not in KINDS:
            misnamed.append(f"{component.name} (name)")
            continue
        cluster, kind, _ = match.groups()
        if component.master not in KINDS[kind]:
            misnamed.append(f"{component.name} ({component.master})")
        spares[component.name] = (cluster, kind)
        clusters.setdefault(cluster, []).append(component)

    unplaced_spares = [c.name for group in clusters.values() for c in group if not c.placed]
    centres = {}
    spread = 0.0
    for cluster, group in sorted(clusters.items()):
        placed = [c for c in group if c.placed]
        if not placed:
            continue
        x = sum(c.x for c in placed) / len(placed) * um
        y = sum(c.y for c in placed) / len(placed) * um
        centres[cluster] = (x, y)
        spread = max([spread] + [abs(c.x * um - x) + abs(c.y * um - y) for c in placed])

    spare_area = sum(masters[layout.components[name].master].area for name in spares)
    print(f"spare_check {layout.design}: {len(clusters)} clusters, {len(spares)} spares of {spare_area:.0f} um2 "
          f"({len(used)} used), cells within {spread:.1f} um of their cluster's centre")

    # The table's spares must be the layout's, cell for cell
    if used:
        absent = sorted(name for name in used if name not in spares)
        recast = sorted(f"{name} ({used[name]} in the table, {layout.components[name].master} placed)"
                        for name in used if name in spares and layout.components[name].master != used[name])
        detail = f"{len(used)} of {len(spares)} spares used by {arguments.used}"
        if absent:
            detail += f"; not in the layout: {listed(absent)}"
        if recast:
            detail += f"; other cell: {listed(recast, 2)}"
        check.rule("used", not absent and not recast, detail)

    #--------------------------------------------------------------------------
    # Distance
    #--------------------------------------------------------------------------

    worst = None
    measured = 0
    unplaced = []
    for component in layout.components.values():
        master = masters[component.master]
        if component.name in spares or master.is_block:
            continue
        if not component.placed:
            unplaced.append(component.name)
            continue
        measured += 1
        if not centres:
            continue
        x = component.x * um
        y = component.y * um
        distance, cluster = min((abs(x - cx) + abs(y - cy), name) for name, (cx, cy) in centres.items())
        if worst is None or distance > worst[0]:
            worst = (distance, component, cluster)
    if worst is None:
        check.rule("distance", False, f"no cluster centre, so no distance for {measured + len(unplaced)} cells")
    else:
        distance, component, cluster = worst
        detail = (f"{measured} cells, worst {plain(component.name)} ({component.master}) at "
                  f"({component.x * um:.2f} {component.y * um:.2f}) {distance:.1f} um from cluster {cluster} "
                  f"(at most {DISTANCE_UM:.0f} um)")
        if unplaced or unplaced_spares:
            detail += f"; unplaced: {listed(plain(name) for name in unplaced + unplaced_spares)}"
        check.rule("distance", distance <= DISTANCE_UM and not unplaced and not unplaced_spares, detail)

    #--------------------------------------------------------------------------
    # Contents
    #--------------------------------------------------------------------------

    lacking = []
    for cluster, group in sorted(clusters.items()):
        counts = {}
        for component in group:
            counts[component.master] = counts.get(component.master, 0) + 1
        short = [f"{master} {counts.get(master, 0)} of {least}" for master, least in CONTENTS.items()
                 if counts.get(master, 0) < least]
        if short:
            lacking.append(f"cluster {cluster}: {', '.join(short)}")
    passed = bool(clusters) and not lacking and not misnamed
    detail = f"{len(clusters)} clusters against the list of {sum(CONTENTS.values())} cells"
    if not clusters:
        detail = "no spare cluster"
    if lacking:
        detail += f"; lacking: {listed(lacking, 3)}"
    if misnamed:
        detail += f"; names that break the pattern or its kind: {listed(misnamed)}"
    check.rule("contents", passed, detail)

    #--------------------------------------------------------------------------
    # Inputs and outputs
    #--------------------------------------------------------------------------

    def drivers(net):
        return [(instance, pin) for instance, pin in layout.nets[net]
                if instance != "PIN" and masters[layout.components[instance].master].pins[pin] == "OUTPUT"]

    # A used spare's input is driven by the design: a cell other than a tie
    # cell, or a port. The one tie cell allowed is a tie-high that the table
    # uses too, for a constant 1.
    def design_driven(net):
        sources = drivers(net)
        if not sources:
            return any(instance == "PIN" for instance, _ in layout.nets[net])
        if len(sources) > 1:
            return False
        instance = sources[0][0]
        if not layout.components[instance].master.startswith("sg13g2_tie"):
            return True
        return instance in used and layout.components[instance].master == "sg13g2_tiehi"

    inputs = 0
    used_inputs = 0
    loose = []
    tied_used = []
    outputs = 0
    used_outputs = 0
    connected = []
    idle = []
    for name, (cluster, kind) in sorted(spares.items()):
        master = masters[layout.components[name].master]
        for pin, direction in sorted(master.pins.items()):
            net = layout.net_of(name, pin)
            if direction == "INPUT" and kind != "tie":
                inputs += 1
                if name in used:
                    used_inputs += 1
                    if net is None or not design_driven(net):
                        tied_used.append(f"{name}/{pin} " + ("open" if net is None else f"on {plain(net)}"))
                    continue
                if net is None:
                    loose.append(f"{name}/{pin} open")
                    continue
                sources = drivers(net)
                tied = (len(sources) == 1 and sources[0][0] in spares and spares[sources[0][0]] == (cluster, "tie")
                        and not any(instance == "PIN" for instance, _ in layout.nets[net]))
                if not tied:
                    loose.append(f"{name}/{pin} on {plain(net)}")
            elif direction == "OUTPUT" and kind != "tie":
                outputs += 1
                if name in used:
                    used_outputs += 1
                    if net is None or len(layout.nets[net]) < 2:
                        idle.append(f"{name}/{pin}")
                    continue
                if net is not None and len(layout.nets[net]) > 1:
                    connected.append(f"{name}/{pin} on {plain(net)}")

    parts = [f"{inputs} spare inputs"]
    if loose:
        parts.append(f"unused spares off their cluster's tie nets: {listed(loose)}")
    else:
        parts.append(f"{inputs - used_inputs} of unused spares, each on a tie net of its cluster")
    if tied_used:
        parts.append(f"used spares not driven by the design: {listed(tied_used)}")
    elif used:
        parts.append(f"{used_inputs} of used spares, each driven by the design")
    check.rule("inputs", inputs > 0 and not loose and not tied_used, "; ".join(parts))

    parts = [f"{outputs} spare outputs"]
    if connected:
        parts.append(f"unused spares driving a net: {listed(connected)}")
    else:
        parts.append(f"{outputs - used_outputs} of unused spares, all open")
    if idle:
        parts.append(f"used spares driving nothing: {listed(idle)}")
    elif used:
        parts.append(f"{used_outputs} of used spares, each driving a load")
    check.rule("outputs", outputs > 0 and not connected and not idle, "; ".join(parts))

    #--------------------------------------------------------------------------
    # Tie loads
    #--------------------------------------------------------------------------

    ties = 0
    largest = 0
    heavy = []
    for name, (cluster, kind) in sorted(spares.items()):
        if kind != "tie":
            continue
        ties += 1
        master = masters[layout.components[name].master]
        for pin, direction in master.pins.items():
            net = layout.net_of(name, pin)
            if direction != "OUTPUT" or net is None:
                continue
            loads = [(instance, load) for instance, load in layout.nets[net] if instance != name]
            largest = max(largest, len(loads))
            foreign = [f"{plain(instance)}/{load}" for instance, load in loads
                       if instance not in spares or spares[instance][1] == "tie" or spares[instance][0] != cluster]
            if len(loads) > TIE_LOADS or foreign:
                heavy.append(f"{name} {len(loads)} loads" + (f" with {listed(foreign, 2)}" if foreign else ""))
    check.rule("tie-loads", ties > 0 and not heavy,
               f"{ties} tie cells, at most {largest} loads each (limit {TIE_LOADS})" +
               (f"; too many or foreign loads: {listed(heavy)}" if heavy else ", every load a spare input of the cluster"))

    #--------------------------------------------------------------------------
    # Area share and utilization
    #--------------------------------------------------------------------------

    cells = 0.0
    macros = 0.0
    blocks = 0.0
    for component in layout.components.values():
        master = masters[component.master]
        if component.master in partitions:
            blocks += master.area
        elif master.is_block:
            macros += master.area
        elif not component.master.startswith(FILLERS) and component.name not in spares:
            cells += master.area
    low, high = SHARE_PERCENT
    share = 100.0 * spare_area / cells if cells else math.inf
    check.rule("share", low <= share <= high,
               f"{spare_area:.0f} um2 of spares{', used ones included' if used else ''}, {share:.2f} % of "
               f"{cells:.0f} um2 of cells without spares (goal {low:g} to {high:g} %)")

    # The macros count as placed area, and the partitions' area is taken off
    # the top's core
    core = core_box(layout, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) * um * um - blocks
    with_spares = 100.0 * (cells + spare_area + macros) / core_area
    without = 100.0 * (cells + macros) / core_area
    basis = "of the core outside the partitions" if blocks else "of the core"
    print(f"{'NOTE':5s} {'utilization':22s} {with_spares:.1f} % with spares, {without:.1f} % without "
          f"(cells and macros {basis}, {core_area:.0f} um2)")

    if check.failed:
        print(f"spare_check {layout.design}: FAIL, {check.failed} rules failed")
        return 1
    print(f"spare_check {layout.design}: PASS")
    return 0


def core_box(layout, sites):
    """The rows' bounding box in database units."""
    boxes = []
    for row in layout.rows:
        width, height = sites[row["site"]]
        dx = row["step_x"] or round(width * layout.dbu)
        dy = row["step_y"] or round(height * layout.dbu)
        x1 = row["x"] + (row["across"] - 1) * dx + round(width * layout.dbu)
        y1 = row["y"] + (row["along"] - 1) * dy + round(height * layout.dbu)
        boxes.append((row["x"], row["y"], x1, y1))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


if __name__ == "__main__":
    sys.exit(main())
