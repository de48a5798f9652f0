#!/usr/bin/env python3
#------------------------------------------------------------------------------
# handoff_table.py
# Hand-off view table with checksums and tool versions
#------------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["dre_stripe", "dre_top"]

# View, file name after the level's name, source in the build folder
VIEWS = [
    ("GDS",                       ".gds",         "final"),
    ("DEF",                       ".def",         "final"),
    ("LEF",                       ".lef",         "views"),
    ("Liberty, slow corner",      "_slow.lib",    "views"),
    ("Liberty, typical corner",   "_typ.lib",     "views"),
    ("Liberty, fast corner",      "_fast.lib",    "views"),
    ("netlist",                   ".v",           "final"),
    ("netlist with supply pins",  "_power.v",     "final"),
    ("SPEF, slow corner",         "_slow.spef",   "final"),
    ("SPEF, typical corner",      "_typ.spef",    "final"),
    ("SPEF, fast corner",         "_fast.spef",   "final"),
    ("SDC, func",                 "_func.sdc",    None),
    ("SDC, shift",                "_shift.sdc",   None),
    ("SDC, capture",              "_capture.sdc", None),
    ("SDC, mbist",                "_mbist.sdc",   None),
    ("chain list",                "_chains.txt",  "final"),
]

# Tools by their use in the tools notes' version table, so that this script
# names none of them
ROLES = [
    ("Synthesis",           r"\bsynthesis\b"),
    ("Router",              r"floorplan to GDS"),
    ("Simulator",           r"simulation"),
    ("Equivalence checker", r"\bequivalence\b"),
    ("Sign-off",            r"\bsign-off\b"),
]


def fail(message):
    print(f"handoff_table FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

def read_level(folder, level, build, views):
    """Rows of one level's views, or the list of faults."""
    faults = []
    expected = {level + suffix: (view, source) for view, suffix, source in views}
    manifest = folder / "manifest.txt"
    if not manifest.is_file():
        return None, [f"{manifest} missing"]

    listed = {}
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            faults.append(f"{manifest}:{number}: unparsed line")
            continue
        listed[match[2]] = match[1]

    present = {path.name for path in folder.iterdir() if path.name != "manifest.txt"}
    for name in sorted(present - set(expected)):
        faults.append(f"{folder / name}: not a hand-off view")
    for name in sorted(set(listed) - set(expected)):
        faults.append(f"{manifest}: lists {name}, which is not a hand-off view")

    rows = []
    for name, (view, source) in expected.items():
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path}: missing or empty")
            continue
        digest = sha256(path)
        if name not in listed:
            faults.append(f"{manifest}: {name} not listed")
        elif listed[name] != digest:
            faults.append(f"{path}: checksum differs from the manifest")

        # A copy older than its build output is a stale hand-off
        if build is not None and source is not None:
            original = build / level / source / name
            if not original.is_file():
                faults.append(f"{original}: missing, so {path} can't be compared")
            elif sha256(original) != digest:
                faults.append(f"{path}: differs from {original}")
        rows.append((view, name, path.stat().st_size, digest))
    return rows, faults


#------------------------------------------------------------------------------
# Tool versions
#------------------------------------------------------------------------------

def read_versions(notes):
    """Rows of the first simple table after the Versions heading."""
    lines = notes.read_text().splitlines()
    heading = [index for index, line in enumerate(lines) if re.fullmatch(r"\d+ Versions", line.strip())]
    if not heading:
        fail(f"{notes}: no Versions section")
    borders = [index for index in range(heading[0], len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(borders) < 3:
        fail(f"{notes}: no version table")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        ends = [start for start, _ in spans[1:]] + [len(line)]
        return [line[start:end].strip() for (start, _), end in zip(spans, ends)]

    header = cells(lines[borders[0] + 1])
    if header[:3] != ["Tool", "Version", "Use"]:
        fail(f"{notes}: version table columns {header}")
    return [cells(line) for line in lines[borders[1] + 1:borders[2]] if line.strip()]


def tool_rows(notes):
    rows = read_versions(notes)
    named = {}
    for role, pattern in ROLES:
        found = [row for row in rows if re.search(pattern, row[2])]
        if len(found) != 1:
            fail(f"{notes}: {len(found)} version rows for the {role.lower()}")
        if id(found[0]) in named:
            fail(f"{notes}: one version row for the {named[id(found[0])].lower()} and the {role.lower()}")
        named[id(found[0])] = role
    return [(named.get(id(row), row[0]), row[1], row[2]) for row in rows]


#------------------------------------------------------------------------------
# Document
#------------------------------------------------------------------------------

def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def document(commit, tools, levels, compared, handoff, release=None, target="make"):
    title = "Hand-off Views" + (f", Release {release}" if release else "")
    lines = [
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"This file is generated by ``scripts/handoff_table.py`` from ``{handoff}/`` after ``{target}``. Do not edit it.",
        "",
        "The disparity retargeting engine is handed over as the views of the top ``dre_top`` and of its partition",
        "``dre_stripe``. The chip uses the top's views, and the partition's are given for reference. How the views are",
        "used is given in the Disparity Retargeting Engine Integration Notes.",
        "",
        "",
        "1 Build",
        "=======",
        "",
        f"Every view below was built from commit ``{commit}`` by ``{target}``, which also wrote each level's",
        "``manifest.txt``. Every checksum was read again from the file and matches that manifest.",
    ]
    if not compared:
        lines += ["The views were not compared with the build folder's outputs."]
    lines += [
        "",
        "The tools are listed below with the versions of the tools notes, section 1.",
        "",
    ]
    lines += list_table([22, 34, 44], ["Tool", "Version", "Use"], [list(row) for row in tools])

    for number, (level, rows) in enumerate(levels, 2):
        title = f"{number} {level}"
        lines += ["", "", title, "=" * len(title), ""]
        total = sum(size for _, _, size, _ in rows)
        lines += [f"The views of ``{level}`` are listed below, {len(rows)} files of {total:,} bytes in all.", ""]
        table = [[view, f"``{name}``", f"{size:,}", f"``{digest}``"] for view, name, size, digest in rows]
        lines += list_table([20, 24, 12, 44], ["View", "File", "Bytes", "SHA-256"], table)

        same = {}
        for _, name, _, digest in rows:
            same.setdefault(digest, []).append(f"``{name}``")
        for names in same.values():
            if len(names) > 1:
                lines += ["", f"{' and '.join(names)} are identical."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off view table.")
    parser.add_argument("--handoff", default="build/handoff", help="folder with one folder of views a level")
    parser.add_argument("--build", default="build", help="build folder to compare the copies with, or none")
    parser.add_argument("--commit", help="commit that built the views (default: HEAD of a clean tree)")
    parser.add_argument("--tools", default="tools/README.rst", help="tools notes with the version table")
    parser.add_argument("--out", default="doc/handoff.rst")
    parser.add_argument("--release", help="release that the views make up, for the title")
    parser.add_argument("--target", default="make", help="make command that wrote the views")
    parser.add_argument("--spares", action="store_true", help="the levels also hand off a spare list")
    parser.add_argument("--used", nargs="*", default=[], help="levels that also hand off a metal-only change's spare use table")
    arguments = parser.parse_args()
    views = VIEWS + ([("spare list", "_spares.txt", "final")] if arguments.spares else [])
    os.chdir(ROOT)

    # Commit
    commit = arguments.commit
    if commit is None:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True)
        if head.returncode or changes.returncode:
            fail("git can't name the commit")
        if changes.stdout.strip():
            fail(f"the tree has {len(changes.stdout.splitlines())} changed files, so HEAD did not build "
                 "the views; pass --commit")
        commit = head.stdout.strip()
    if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
        fail(f"commit {commit} is not a hash")

    # Views
    build = None if arguments.build == "none" else Path(arguments.build)
    levels = []
    faults = []
    for level in LEVELS:
        folder = Path(arguments.handoff) / level
        if not folder.is_dir():
            faults.append(f"{folder} missing")
            continue
        level_views = views + ([("spare use table", "_spares_used.txt", "final")] if level in arguments.used else [])
        rows, found = read_level(folder, level, build, level_views)
        faults += found
        levels.append((level, rows))
    if faults:
        for fault in faults:
            print(f"  {fault}")
        fail(f"{len(faults)} faults in the hand-off views")

    text = document(commit, tool_rows(Path(arguments.tools)), levels, build is not None, arguments.handoff.rstrip("/"),
                    arguments.release, arguments.target)
    Path(arguments.out).write_text(text)
    count = sum(len(rows) for _, rows in levels)
    print(f"handoff_table PASS {count} views of {len(levels)} levels, commit {commit}, written to {arguments.out}")


if __name__ == "__main__":
    main()
