#!/usr/bin/env python3
#------------------------------------------------------------------------------
# worst_paths.py
# Worst setup and hold paths of a sign-off run
#------------------------------------------------------------------------------
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["dre_stripe", "dre_top"]

# The kit's corners as sign-off names them
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# Side, report and path type
SIDES = [("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min")]

# Data path lines kept at each end of a long path
HEAD_LINES = 3
TAIL_LINES = 4

# Capture lines kept before the required time
CAPTURE_LINES = 4

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

# Functional paths that can toggle: scan ports and pins stay out, since case
# analysis holds scan_en at 0 but still times the scan data inputs
FUNCTIONAL_MODE = "func"
SCAN_START = re.compile(r"^(scan_in\[\d+\]|scan_en|test_mode)$")
SCAN_END = re.compile(r"(^|/)(scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode|SCD|SCE)$")
HELD_LOW = ["scan_en", "test_mode"]


class Unread(Exception):
    pass


#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

def description(line):
    """Pin or event named at the end of a path line."""
    words = line.split()
    while words and NUMBER.match(words[0]):
        words.pop(0)
    if words and words[0] in ("^", "v"):
        words.pop(0)
    return " ".join(words)


def parse_path(text, path_type):
    lines = text.rstrip("\n").split("\n")
    head = "\n".join(lines[:4])
    start = re.search(r"^Startpoint: (\S+)(.*)$", head, re.M)
    end = re.search(r"^Endpoint: (\S+)\s*(\([^)]*\))?", head, re.M)
    group = re.search(r"^Path Group: (.+)$", text, re.M)
    kind = re.search(r"^Path Type: (\S+)$", text, re.M)
    slack = re.search(r"^[ \t]+(-?\d+\.\d+)[ \t]+slack \((MET|VIOLATED)\)[ \t]*$", text, re.M)
    if not (start and end and group and kind and slack):
        raise Unread(f"unparsed path: {lines[0]}")
    if kind.group(1) != path_type:
        raise Unread(f"path type {kind.group(1)} in a {path_type} report: {lines[0]}")
    check = end.group(2) or ""

    # Data path from the startpoint to the arrival time
    arrival = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    required = [index for index, line in enumerate(lines) if line.strip().endswith("data required time")]
    rules = [index for index, line in enumerate(lines) if line.startswith("-----")]
    if not arrival or not required or not rules:
        raise Unread(f"no arrival or required time: {lines[0]}")
    name = start.group(1)
    first = None
    for index in range(rules[0] + 1, arrival[0]):
        pin = description(lines[index])
        if pin.startswith(name + "/") or pin.startswith(name + " "):
            first = index
            break
    # Some input paths are printed without their port's line, so that the
    # data path can't be told from the launch clock's; their last lines stand
    if first is None:
        first = max(rules[0] + 1, arrival[0] - HEAD_LINES - TAIL_LINES)
        note = [f"    (no line for the startpoint {name} in the report; its last lines follow)"]
    else:
        note = []
        while first > rules[0] + 1 and ("external delay" in lines[first - 1]
                                         or "clock network delay" in lines[first - 1]):
            first -= 1
    data = note + lines[first:arrival[0] + 1]
    if len(data) > HEAD_LINES + TAIL_LINES + 2:
        left = len(data) - HEAD_LINES - TAIL_LINES
        data = data[:HEAD_LINES] + [f"    ... {left} lines left out ..."] + data[-TAIL_LINES:]
    capture = lines[max(arrival[0] + 1, required[0] - CAPTURE_LINES):required[0] + 1]
    excerpt = [line.rstrip() for line in data + capture + [slack.group(0)]]

    return {
        "start": name + start.group(2),
        "end": end.group(1),
        "check": check.strip("()"),
        "group": group.group(1).strip(),
        "slack": float(slack.group(1)),
        "lines": [line for line in excerpt if line.strip()],
    }


def read_report(path, path_type):
    """Every path of one report; the worst is the one with least slack."""
    text = path.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", "\n" + text)
    lead = blocks.pop(0)
    for line in lead.split("\n"):
        if line.strip() and not line.startswith("[WARNING"):
            raise Unread(f"unparsed line before the first path: {line.strip()}")
    if not blocks:
        raise Unread("no path")
    return [parse_path(block, path_type) for block in blocks]


def read_endpoints(path):
    """Worst setup path to every endpoint, from sign-off's endpoint table."""
    rows = []
    held = set()
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Unread(f"line {number}: unparsed slack row")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Unread(f"line {number}: slack {fields[4]} is no number") from None
            if fields[1] == "max":
                rows.append({"check": fields[2], "slack": slack, "end": fields[5], "start": fields[6]})
        elif fields[:2] == ["sdc", "set_case_analysis"] and len(fields) == 4 and fields[2] == "0":
            held.add(fields[3].removeprefix("ports:"))
        elif fields[:2] == ["worst", "max"]:
            worst = float(fields[2])
    if not rows:
        raise Unread("no setup slack rows")
    if worst is None or abs(min(row["slack"] for row in rows) - worst) > 1e-6:
        raise Unread(f"the slack rows do not reach the worst setup slack {worst}")
    missing = [port for port in HELD_LOW if port not in held]
    if missing:
        raise Unread(f"{', '.join(missing)} not held at 0 by case analysis, so paths through it can't be told")
    return rows


def toggling(rows):
    paths = [row for row in rows if not SCAN_START.match(row["start"]) and not SCAN_END.search(row["end"])]
    if not paths:
        raise Unread("no functional path left")
    return min(paths, key=lambda row: row["slack"])


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_build(folder, build, level):
    """The sign-off run read this build's final layout."""
    layout = build / level / "final" / f"{level}.def"
    with open(folder / "report.json") as report:
        recorded = json.load(report).get("inputs", {})
    keys = [key for key in recorded if key.endswith(f"{level}/final/{level}.def")]
    # An ECO's run also reads the layout it started from
    if str(layout) in keys:
        keys = [str(layout)]
    if len(keys) != 1:
        raise Unread(f"{folder / 'report.json'} names {len(keys)} final layouts of {level}")
    if not layout.is_file():
        raise Unread(f"no layout {layout}")
    if digest(layout) != recorded[keys[0]]:
        raise Unread(f"{layout} is not the layout that the run read ({keys[0]})")
    return keys[0]


#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------

def modes_of(level):
    with open(ROOT / "signoff" / f"{level}.toml", "rb") as config:
        modes = [mode["name"] for mode in tomllib.load(config).get("mode", [])]
    if not modes:
        raise Unread(f"signoff/{level}.toml lists no mode")
    return modes


def read_level(folder, level, failures):
    timing = folder / "timing"
    if not timing.is_dir():
        failures.append(f"{level}: no folder {timing}")
        return {}
    modes = modes_of(level)
    found = sorted(path.name for path in timing.iterdir() if path.is_dir())
    for extra in sorted(set(found) - set(modes)):
        failures.append(f"{level}: mode {extra} in the run is not in signoff/{level}.toml")
    worst = {}
    for mode in modes:
        if not (timing / mode).is_dir():
            failures.append(f"{level}: mode {mode} missing ({timing / mode})")
            continue
        for corner in CORNERS:
            folder = timing / mode / corner
            if not folder.is_dir():
                failures.append(f"{level}: corner {corner} of mode {mode} missing ({folder})")
                continue
            for side, report, path_type in SIDES:
                path = folder / report
                if not path.is_file():
                    failures.append(f"{level}: {side} report missing ({path})")
                    continue
                try:
                    paths = read_report(path, path_type)
                except (Unread, OSError, UnicodeDecodeError) as error:
                    failures.append(f"{level}: {path}: {error}")
                    continue
                worst[mode, corner, side] = min(paths, key=lambda entry: entry["slack"])
    return worst


def read_toggling(folder, level, failures):
    found = {}
    for corner in CORNERS:
        path = folder / "timing" / FUNCTIONAL_MODE / corner / "sta.tsv"
        if not path.is_file():
            failures.append(f"{level}: endpoint table missing ({path})")
            continue
        try:
            found[corner] = toggling(read_endpoints(path))
        except (Unread, OSError, UnicodeDecodeError) as error:
            failures.append(f"{level}: {path}: {error}")
    return found


#------------------------------------------------------------------------------
# Record
#------------------------------------------------------------------------------

def title(text, rule):
    return [text, rule * len(text), ""]


def table(rows):
    """Simple table, each column as wide as its widest entry."""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(entry.ljust(width) for entry, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, text[0], rule] + text[1:] + [rule]


def write_record(out, run_name, sources, commits, results, toggles):
    described = ", ".join(f"{level} in ``{folder}`` at commit ``{commits[level]}``"
                          for level, (folder, _) in sources.items())
    lines = title("Worst timing paths of a sign-off run", "=")
    lines += [
        f".. Generated by scripts/worst_paths.py; edits are lost when it runs again.",
        "",
        f"This record is generated by ``scripts/worst_paths.py`` from the timing reports of {run_name}, "
        f"{described}. Each level's final layout was checked against the one that the run read.",
        "It gives the worst setup and hold path of every mode and corner, with the lines of each path "
        "from the startpoint to the arrival time and the capture side's last lines. The setup side covers "
        "every maximum-delay check of the report (setup, recovery, clock gating, output ports and path "
        "delays), and the hold side every minimum-delay check. Slack is in ns.",
        "",
        f"In {FUNCTIONAL_MODE} mode case analysis holds scan_en and test_mode at 0, but the scan data pins "
        "(SCD) and the partitions' scan inputs are still timed, so the worst setup path can be one that never "
        "toggles in functional operation. Each level therefore also gives the worst setup path that can toggle, "
        "taken from sign-off's slack of every endpoint. Paths that start at a scan input, scan_en or test_mode, "
        "or end on a scan data or scan enable pin, a partition's scan input or a scan output, are left out. "
        "No timed path passes through scan_en or test_mode, which are held by case analysis.",
        "",
    ]
    for number, (level, worst) in enumerate(results.items(), 1):
        lines += title(f"{number}. {level}", "-")
        rows = [["Mode", "Corner", "Side", "Slack", "Startpoint", "Endpoint", "Group"]]
        for (mode, corner, side), entry in worst.items():
            rows.append([mode, corner, side, f"{entry['slack']:+.4f}", f"``{entry['start'].split(' (')[0]}``",
                         f"``{entry['end']}``", entry["group"]])
        lines += [f"The worst paths of {level} are listed below.", ""] + table(rows)
        lines.append("")
        rows = [["Corner", "Slack", "Worst setup", "Startpoint", "Endpoint", "Check"]]
        for corner, entry in toggles[level].items():
            rows.append([corner, f"{entry['slack']:+.4f}", f"{worst[FUNCTIONAL_MODE, corner, 'setup']['slack']:+.4f}",
                         f"``{entry['start']}``", f"``{entry['end']}``", entry["check"]])
        lines += [f"The worst {FUNCTIONAL_MODE} setup path of {level} that can toggle is listed below for each "
                  f"corner, beside the corner's worst setup slack.", ""] + table(rows)
        lines.append("")
        for section, ((mode, corner, side), entry) in enumerate(worst.items(), 1):
            lines += title(f"{number}.{section} {mode}, {corner}, {side}", "~")
            lines += [
                f"Startpoint ``{entry['start']}``, endpoint ``{entry['end']}`` ({entry['check']}), "
                f"group {entry['group']}, slack {entry['slack']:+.4f} ns.",
                "",
                "::",
                "",
            ]
            lines += ["    " + line for line in entry["lines"]]
            lines.append("")
    out.write_text("\n".join(lines))


def per_level(given, levels, default, failures, what):
    """Values given as VALUE for every level or LEVEL=VALUE for one."""
    values = {}
    for entry in given or []:
        level, _, value = entry.rpartition("=")
        if level and level not in levels:
            failures.append(f"{what} {entry} names no level of {' '.join(levels)}")
        for name in ([level] if level else levels):
            values[name] = value
    for level in levels:
        if not values.get(level):
            if default is None:
                failures.append(f"{level}: no {what} given")
            else:
                values[level] = default(level)
    return values


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of each level, mode and corner "
                                     "of a sign-off run, from SIGNOFF/timing/MODE/CORNER/{setup,hold}.rpt, and "
                                     "the worst functional setup path that can toggle, from sta.tsv")
    parser.add_argument("run", nargs="?", default="build/signoff",
                        help="sign-off output folder holding one folder for each level (build/signoff)")
    parser.add_argument("--signoff", action="append",
                        help="sign-off output folder of a level, LEVEL=DIR (build/signoff/dre_top_eco), "
                        "in place of RUN/LEVEL")
    parser.add_argument("--build", action="append",
                        help="build folder holding LEVEL/final/LEVEL.def, DIR for every level or LEVEL=DIR "
                        "(build/eco for dre_top); build by default")
    parser.add_argument("--commit", action="append", required=True,
                        help="commit of the run, or LEVEL=SHA for each level")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--run-name", default="a sign-off run",
                        help="what made the reports, for the record's first paragraph")
    parser.add_argument("--out", default=str(ROOT / "runs" / "worst_paths.rst"))
    arguments = parser.parse_args()

    failures = []
    commits = per_level(arguments.commit, arguments.levels, None, failures, "commit")
    folders = per_level(arguments.signoff, arguments.levels, lambda level: str(Path(arguments.run) / level),
                        failures, "sign-off folder")
    builds = per_level(arguments.build, arguments.levels, lambda level: "build", failures, "build folder")

    # Reports
    results = {}
    toggles = {}
    sources = {}
    for level in arguments.levels:
        if level not in folders or level not in builds:
            continue
        folder = Path(folders[level])
        sources[level] = (folders[level], builds[level])
        try:
            check_build(folder, Path(builds[level]), level)
            results[level] = read_level(folder, level, failures)
            toggles[level] = read_toggling(folder, level, failures)
        except (Unread, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{level}: {error}")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}", file=sys.stderr)
        print(f"worst_paths: {len(failures)} failures, {arguments.out} not written", file=sys.stderr)
        return 1

    write_record(Path(arguments.out), arguments.run_name, sources, commits, results, toggles)
    count = sum(len(worst) for worst in results.values())
    print(f"worst_paths: {count} paths of {len(results)} levels written to {arguments.out}")
    for level, found in toggles.items():
        for corner, entry in found.items():
            print(f"  {level} {FUNCTIONAL_MODE} {corner}: worst path that can toggle {entry['slack']:+.4f} ns, "
                  f"{entry['start']} -> {entry['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
