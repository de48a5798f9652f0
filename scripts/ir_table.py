#!/usr/bin/env python3
#------------------------------------------------------------------------------
# ir_table.py
# IR results by mode, scan group and rail
#------------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["dre_stripe", "dre_top"]
RAILS = ["VDD", "VSS"]
SUPPLY_MV = 1200.0
SCALE = 1.25
LIMIT_MV = 24.0
SHARES_MV = {"dre_stripe": 3.6, "dre_top": 15.6}
STRIPE_CASES = ["shift", "capture", "bist", "idle"]
TOP_CASES = [f"shift{g}" for g in range(5)] + [f"capture{g}" for g in range(5)] + [f"bist{s}" for s in range(4)]

# Squares of two cell rows, so that every square of placed cells holds a row
STEP_UM = 7.56

# Blue to red in ten steps
COLOURS = ["#30123b", "#4145ab", "#4675ed", "#39a2fc", "#1bcfd4",
           "#24eca6", "#61fc6c", "#a4fc3b", "#f3c63a", "#e4460a"]


def fail(message):
    print(f"ir_table FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing input {path}")
    return path


#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

def read_nodes(path, rail):
    """Drop in mV at each node of a solver's voltage file, as (x, y, drop, name)."""
    nodes = []
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unknown header")
        for row in rows:
            try:
                volts = float(row[5])
                nodes.append((float(row[3]), float(row[4]),
                              SUPPLY_MV - 1e3 * volts if rail == "VDD" else 1e3 * volts, row[0]))
            except (IndexError, ValueError):
                fail(f"{path}: unparsed line {','.join(row)}")
    if not nodes:
        fail(f"{path}: no nodes")
    return nodes


def read_signoff(folder, level):
    """Sign-off's functional drop of each rail and the layout it was run on."""
    report_path = need(folder / level / "report.json")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["ir"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError):
        fail(f"{report_path}: no ir check")
    layouts = [digest for path, digest in inputs.items() if re.search(rf"(^|/){level}/final/{level}\.def$", path)]
    if len(layouts) != 1:
        fail(f"{report_path}: {len(layouts)} final DEFs among the inputs")

    figures = {}
    for rail in RAILS:
        items = [item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"]
        match = re.search(r"([0-9.]+) mV at ", items[0].get("text", "")) if len(items) == 1 else None
        if not match:
            fail(f"{report_path}: no drop of {rail}")
        reported = float(match[1])

        # The voltage file gives the figure to more places, and must agree
        nodes = read_nodes(folder / level / "ir" / f"{rail}.voltage.csv", rail)
        worst = max(nodes, key=lambda node: node[2])
        if abs(worst[2] - reported) > max(0.01, 0.005 * reported):
            fail(f"{folder / level / 'ir'}: {rail} worst node {worst[2]:.3f} mV, the report {reported} mV")
        figures[rail] = (worst[2], items[0]["status"])
    return figures, layouts[0]


def read_groups(folder):
    """Group check figures by level, case and rail, and the layouts of its run."""
    figures = {}
    with open(need(folder / "rails.csv"), newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                figures[(row["level"], row["case"], row["rail"])] = float(row["drop_mv"])
            except (KeyError, ValueError):
                fail(f"{folder / 'rails.csv'}: unparsed row {row}")
    for level, cases in [("dre_stripe", STRIPE_CASES), ("dre_top", TOP_CASES)]:
        for case in cases:
            for rail in RAILS:
                if (level, case, rail) not in figures:
                    fail(f"{folder / 'rails.csv'}: no {rail} figure of {level} {case}")

    views = {}
    with open(need(folder / "inputs.csv"), newline="") as handle:
        for row in csv.DictReader(handle):
            views[(row["level"], row["view"])] = (row["path"], row["sha256"])
    for key in [("dre_stripe", "def"), ("dre_top", "def"), ("dre_stripe", "lef")]:
        if key not in views:
            fail(f"{folder / 'inputs.csv'}: no {key[0]} {key[1]}")
    return figures, views


def read_top_def(path, digest):
    """Die, partition boxes and supply taps of the top, in um."""
    if sha256(need(path)) != digest:
        fail(f"{path} changed since the group run")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path}: no units or die area")
    scale = float(units[1])
    partitions = [(name, int(x) / scale, int(y) / scale) for name, x, y in
                  re.findall(r"^\s+- (u_stripe\d) dre_stripe \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M)]
    taps = []
    for x0, y0, x1, y1, x, y in re.findall(r"- (?:VDD|VSS)_tap\d+ \+ NET .*?\n\s+\+ PORT\n"
                                           r"\s+\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n"
                                           r"\s+\+ FIXED \( (-?\d+) (-?\d+) \) N ;", text):
        taps.append([(int(x) + int(x0)) / scale, (int(y) + int(y0)) / scale,
                     (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale])
    if len(partitions) != 4 or len(taps) != 12:
        fail(f"{path}: {len(partitions)} partitions and {len(taps)} taps")
    return [int(value) / scale for value in die.groups()], partitions, taps


def read_block_size(path, digest):
    if sha256(need(path)) != digest:
        fail(f"{path} changed since the group run")
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", Path(path).read_text(), re.M)
    if not size:
        fail(f"{path}: no size")
    return float(size[1]), float(size[2])


#------------------------------------------------------------------------------
# Rows
#------------------------------------------------------------------------------

def build_rows(functional, groups):
    """Case, then per rail the partition's and the top's drop."""
    rows = [("Functional, workload power",
             {rail: (functional["dre_stripe"][rail][0], functional["dre_top"][rail][0]) for rail in RAILS})]
    for kind in ["shift", "capture"]:
        for group in range(5):
            # Group 4 is the top's own flops; the partitions' clocks are stopped in its slot
            rows.append((f"{kind.capitalize()}, group {group}",
                         {rail: (groups[("dre_stripe", kind, rail)] if group < 4 else 0.0,
                                 groups[("dre_top", f"{kind}{group}", rail)]) for rail in RAILS}))
    for stripe in range(4):
        rows.append((f"BIST, u_stripe{stripe} marched",
                     {rail: (max(groups[("dre_stripe", "bist", rail)], groups[("dre_stripe", "idle", rail)]),
                             groups[("dre_top", f"bist{stripe}", rail)]) for rail in RAILS}))
    return rows


def total(pair):
    return SCALE * (pair[0] + pair[1])


def passes(drops):
    return all(total(drops[rail]) <= LIMIT_MV for rail in RAILS)


def table_cells(rows):
    header = ["Case"]
    for rail in RAILS:
        header += [f"{rail} partition", f"{rail} top", f"{rail} x1.25 sum"]
    header += ["Limit", "Result"]
    body = []
    for case, drops in rows:
        cells = [case]
        for rail in RAILS:
            cells += [f"{drops[rail][0]:.2f}", f"{drops[rail][1]:.2f}", f"{total(drops[rail]):.2f}"]
        cells += [f"{LIMIT_MV:.0f}", "PASS" if passes(drops) else "FAIL"]
        body.append(cells)
    return header, body


def markdown(rows):
    header, body = table_cells(rows)
    header = [cell.replace("x1.25", "1.25 x") + (" (mV)" if index else "") for index, cell in enumerate(header)]
    header[-1] = "Result"
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(cells) + " |" for cells in body]
    return "\n".join(lines) + "\n"


#------------------------------------------------------------------------------
# Pictures
#------------------------------------------------------------------------------

def bins(nodes, step, origin, scale):
    """Worst drop in each square of the given step, placed at origin and scale."""
    # The squares start a quarter step off, since the rails' pins lie on
    # multiples of the row height and would fall on either side of an edge
    shift = step / 4
    worst = {}
    for x, y, drop, _ in nodes:
        key = (int((x - shift) // step), int((y - shift) // step))
        worst[key] = max(worst.get(key, 0.0), drop)
    boxes = []
    for (column, row), drop in worst.items():
        x0 = origin[0] + scale * (column * step + shift)
        y0 = origin[1] + scale * (row * step + shift)
        boxes.append((drop, [x0, y0, x0 + scale * step, y0 + scale * step]))
    return boxes


def panel(scene, nodes, step, origin, scale, size, title, outlines):
    """One map with its frame, outlines, worst node, colour bar and title."""
    top = max(node[2] for node in nodes)
    for drop, box in bins(nodes, step, origin, scale):
        colour = COLOURS[min(len(COLOURS) - 1, int(len(COLOURS) * drop / top))]
        scene["fills"].setdefault(colour, []).append(box)
    width, height = size
    scene["frames"].append([origin[0], origin[1], origin[0] + scale * width, origin[1] + scale * height])
    for x0, y0, x1, y1 in outlines:
        scene["frames"].append([origin[0] + scale * x0, origin[1] + scale * y0,
                                origin[0] + scale * x1, origin[1] + scale * y1])

    # Worst node, ringed
    x, y, drop, _ = max(nodes, key=lambda node: node[2])
    ring = 40.0
    scene["frames"].append([origin[0] + scale * x - ring, origin[1] + scale * y - ring,
                            origin[0] + scale * x + ring, origin[1] + scale * y + ring])

    # Colour bar beside the map
    bar_x = origin[0] + scale * width + 60
    bar_height = scale * height * 0.6
    step_height = bar_height / len(COLOURS)
    for index, colour in enumerate(COLOURS):
        y0 = origin[1] + index * step_height
        scene["fills"].setdefault(colour, []).append([bar_x, y0, bar_x + 80, y0 + step_height])
    for index in range(0, len(COLOURS) + 1, 2):
        scene["texts"].append([bar_x + 110, origin[1] + index * step_height - 25, 60,
                               f"{top * index / len(COLOURS):.2f}"])
    scene["texts"].append([bar_x, origin[1] + bar_height + 60, 60, "mV"])

    scene["texts"].append([origin[0], origin[1] + scale * height + 160, 90, title])
    scene["texts"].append([origin[0], origin[1] + scale * height + 50, 60,
                           f"worst pin {drop:.2f} mV at ({x:.0f}, {y:.0f}) um, ringed"])
    return origin[0] + scale * width + 500


def draw(scene_path, picture, maps, work):
    """Top and partition maps side by side, the partition at twice the scale."""
    scene = {"fills": {}, "frames": [], "texts": []}
    left = 0.0
    height = 0.0
    for nodes, step, scale, size, title, outlines in maps:
        left = panel(scene, nodes, step, (left, 0.0), scale, size, title, outlines)
        height = max(height, scale * size[1])
    scene["box"] = [-100.0, -100.0, left, height + 300.0]
    scene["width"] = 2000
    scene_path.write_text(json.dumps(scene))
    result = subprocess.run(["klayout", "-zz", "-r", str(ROOT / "scripts/ir_map.py"), "-rd", f"scene={scene_path}",
                             "-rd", f"out={picture}"], capture_output=True, text=True, timeout=600)
    if result.returncode or not Path(picture).is_file():
        (work / "ir_map.log").write_text(result.stdout + result.stderr)
        fail(f"no picture {picture}, see {work / 'ir_map.log'}")


#------------------------------------------------------------------------------
# Document
#------------------------------------------------------------------------------

def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def document(rows, functional, layouts, worst_func, worst_shift, share_low, stripe_power, leakage):
    header, body = table_cells(rows)
    header = [cell.replace(" x1.25 sum", ", 1.25 x sum") for cell in header]
    failed = [cells[0] for cells in body if cells[-1] != "PASS"]
    lines = [
        "===========================================",
        "Static IR Drop by Mode, Scan Group and Rail",
        "===========================================",
        "",
        "This file is generated by ``scripts/ir_table.py`` from sign-off's ``ir`` check at both levels and from the",
        "group IR check (``make shift-ir``). Do not edit it.",
        "",
        "The static IR limit is 2% of 1.2 V on each rail at 1.25 times the load, 24 mV, and the drops of the partition",
        "and of the top add (the Specification, section 9). Each row gives, for VDD and VSS, the worst drop inside a",
        "partition from its own pins, the worst drop at the top from its taps and 1.25 times their sum. The functional",
        "row is sign-off's, at the workload's power. The scan rows are the group check's, with one group's flops and",
        "clock tree switching within its own 10 ns slot, and the BIST rows march one partition's SRAMs at a time.",
        f"Both were run on the same layouts (DEF SHA-256 ``{layouts['dre_stripe'][:12]}`` for ``dre_stripe`` and",
        f"``{layouts['dre_top'][:12]}`` for ``dre_top``), typical corner.",
        "",
        "",
        "1 Results",
        "=========",
        "",
        "The drops in mV at each level and their scaled sums are listed below.",
        "",
    ]
    lines += list_table([22, 8, 8, 9, 8, 8, 9, 7, 7], header, body)
    lines += [""]
    if failed:
        lines += [f"Rows over the limit: {'; '.join(failed)}."]
    else:
        lines += [f"Every row is within the limit. The largest scaled sum is {worst_shift['all'][0]:.2f} mV "
                  f"({worst_shift['all'][1]}, {worst_shift['all'][2]})."]
    lines += [
        f"Each level's own drop is also held to its share at its own current, {SHARES_MV['dre_stripe']} mV at the",
        f"partition and {SHARES_MV['dre_top']} mV at the top, by sign-off and the group check. The least margin is "
        f"{share_low[0]:.2f} mV of {share_low[1]} ({share_low[2]}).",
        f"Sign-off's ``ir`` check reads {functional['dre_stripe']} at ``dre_stripe`` and {functional['dre_top']}"
        " at ``dre_top``.",
        "",
        "",
        "2 Drop Maps",
        "===========",
        "",
        "Each picture shows the top on the left and the partition's own run on the right at twice the scale. A",
        "square holds the worst node drop within it, and a square without a node is white. The top's nodes inside a",
        "partition are its strap segments in the group check and one node a partition in sign-off's run.",
        "",
        f".. figure:: ../doc/figures/ir_func.png",
        "   :width: 100%",
        "",
        f"   Functional mode at the workload's power, {worst_func[1]}, the worst functional case "
        f"({worst_func[0]:.2f} mV scaled).",
        "",
        f".. figure:: ../doc/figures/ir_shift.png",
        "   :width: 100%",
        "",
        f"   {worst_shift['shift'][1]}, {worst_shift['shift'][2]}, the worst shift group "
        f"({worst_shift['shift'][0]:.2f} mV scaled).",
        "",
        "",
        "3 Basis",
        "=======",
        "",
        "The worst node of a partition and the worst node of the top need not lie at one place, so their sum bounds",
        "the drop of any cell from above in this static model. The partition's shift and capture figures are those",
        "of one group in its slot, the same for every partition. In group 4's slot the partitions' clocks are",
        f"stopped, and their figure is taken as 0 (leakage {leakage:.3f} mW a partition). A BIST row takes the larger",
        "of the marched and the idle partition's figures.",
        "",
        "",
        "4 Not Covered",
        "=============",
        "",
        f"Sign-off's top-level run loads each partition's whole power ({stripe_power:.1f} mW) as one instance. The",
        "group check found that a partition drawn at one point reads far lower than one drawn along its pin straps",
        "(Static IR of the Scan Groups and BIST, section 4). The functional case was not run with the straps'",
        "model, so the functional top figure may read low. The group check leaves out glitches, the partition logic",
        "that group 4's outputs drive and the idle partitions' leakage. Every figure is static and at the typical",
        "corner.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the IR results table and drop maps.")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder of both levels")
    parser.add_argument("--groups", default="build/shift_ir", help="the group IR check's output folder")
    parser.add_argument("--out", default="runs/ir.rst")
    parser.add_argument("--figures", default="doc/figures")
    parser.add_argument("--readme", help="file for the table in Markdown")
    parser.add_argument("--work", default="build/ir", help="folder for the pictures' scene files")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Sign-off's functional figures and the group check's
    functional = {}
    layouts = {}
    for level in LEVELS:
        functional[level], layouts[level] = read_signoff(Path(arguments.signoff), level)
    groups, views = read_groups(Path(arguments.groups))
    for level in LEVELS:
        if views[(level, "def")][1] != layouts[level]:
            fail(f"the group check ran on {views[(level, 'def')][0]}, not on sign-off's {level} layout")

    rows = build_rows(functional, groups)

    # Worst functional rail, worst shift group and rail, least share margin
    worst_func = max((total(rows[0][1][rail]), rail) for rail in RAILS)
    shift_rows = [(total(drops[rail]), case, rail) for case, drops in rows if case.startswith("Shift")
                  for rail in RAILS]
    all_rows = [(total(drops[rail]), case, rail) for case, drops in rows for rail in RAILS]
    worst_shift = {"shift": max(shift_rows), "all": max(all_rows)}
    shares = []
    for case, drops in rows:
        for rail in RAILS:
            for level, drop in zip(LEVELS, drops[rail]):
                shares.append((SHARES_MV[level] - drop, drop, SHARES_MV[level], f"{case}, {rail}, {level}"))
    _, drop, share, where = min(shares)
    share_low = (drop, share, where)

    # Pictures
    die, partitions, taps = read_top_def(*views[("dre_top", "def")])
    block = read_block_size(*views[("dre_stripe", "lef")])
    outlines = [[x, y, x + block[0], y + block[1]] for _, x, y in partitions] + taps
    die_size = (die[2] - die[0], die[3] - die[1])
    signoff = Path(arguments.signoff)
    rail = worst_func[1]
    draw(work / "ir_func.json", Path(arguments.figures) / "ir_func.png", [
        (read_nodes(signoff / "dre_top" / "ir" / f"{rail}.voltage.csv", rail), STEP_UM, 1.0, die_size,
         f"dre_top, functional, {rail}", outlines),
        (read_nodes(signoff / "dre_stripe" / "ir" / f"{rail}.voltage.csv", rail), STEP_UM, 2.0, block,
         f"dre_stripe, functional, {rail}", []),
    ], work)
    _, case, rail = worst_shift["shift"]
    group = int(case[-1])
    maps = [(read_nodes(Path(arguments.groups) / "runs" / "dre_top" / f"shift{group}" / f"{rail}.voltage.csv", rail),
             STEP_UM, 1.0, die_size, f"dre_top, shift, group {group}, {rail}", outlines)]
    if group < 4:
        maps.append((read_nodes(Path(arguments.groups) / "runs" / "dre_stripe" / "shift" / f"{rail}.voltage.csv",
                                rail), STEP_UM, 2.0, block, f"dre_stripe, shift, {rail}", []))
    draw(work / "ir_shift.json", Path(arguments.figures) / "ir_shift.png", maps, work)

    # Documents
    reports = {level: ", ".join(f"{rail} {functional[level][rail][0]:.2f} mV ({functional[level][rail][1]})"
                                for rail in RAILS) for level in LEVELS}
    stripe_report = json.loads((signoff / "dre_stripe" / "report.json").read_text())
    try:
        stripe_power = float(stripe_report["figures"]["power_mw"])
        leakage = float(stripe_report["figures"]["leakage_power_mw"])
    except (KeyError, TypeError, ValueError):
        fail("the partition's sign-off report has no power figures")
    Path(arguments.out).write_text(document(rows, reports, layouts, worst_func, worst_shift, share_low,
                                            stripe_power, leakage))
    table = markdown(rows)
    if arguments.readme:
        Path(arguments.readme).write_text(table)
    print(table, end="")

    failed = [case for case, drops in rows if not passes(drops)]
    if failed:
        fail(f"over {LIMIT_MV:.0f} mV: {'; '.join(failed)}")
    print(f"ir_table PASS {len(rows)} rows within {LIMIT_MV:.0f} mV, worst {worst_shift['all'][0]:.2f} mV "
          f"({worst_shift['all'][1]}, {worst_shift['all'][2]}), written to {arguments.out}")


if __name__ == "__main__":
    main()
