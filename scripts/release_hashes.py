#!/usr/bin/env python3
#------------------------------------------------------------------------------
# release_hashes.py
# Built hand-off views against the releases' tables
#------------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = ["dre_stripe", "dre_top"]

# Table and hand-off folder of each release
RELEASES = [
    ("doc/handoff.rst",     "build/handoff"),
    ("doc/handoff_1.1.rst", "build/handoff_1.1"),
]

VIEW_HEADER = ["View", "File", "Bytes", "SHA-256"]
TOOL_HEADER = ["Tool", "Version", "Use"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

def list_tables(lines):
    """Each list-table as (line number, section heading, header, rows, stray lines)."""
    tables = []
    section = None
    index = 0
    while index < len(lines):
        line = lines[index]
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"=+", following) and len(following) == len(line):
            section = line
            index += 2
            continue
        if line.strip() != ".. list-table::":
            index += 1
            continue

        # Options, then rows of cells until the indented block ends
        start = index + 1
        index += 1
        rows = []
        stray = []
        while index < len(lines) and (lines[index].startswith("   ") or not lines[index].strip()):
            body = lines[index]
            if re.match(r"   :\w[\w-]*:", body) or not body.strip():
                pass
            elif body.startswith("   * - "):
                rows.append((index + 1, [body[7:]]))
            elif body.startswith("     - ") and rows:
                rows[-1][1].append(body[7:])
            else:
                stray.append((index + 1, body))
            index += 1
        header = rows.pop(0)[1] if rows else []
        tables.append((start, section, header, rows, stray))
    return tables


def read_table(doc):
    """Expected views as {level: [(file, bytes, digest)]}, and the faults."""
    faults = []
    levels = {}
    text = doc.read_text()
    lines = text.splitlines()
    for start, section, header, rows, stray in list_tables(lines):
        for number, body in stray:
            faults.append(f"{doc}:{number}: unparsed table line: {body.strip()}")
        if header == TOOL_HEADER:
            continue
        if header != VIEW_HEADER:
            faults.append(f"{doc}:{start}: table with columns {header}")
            continue
        heading = re.fullmatch(r"\d+ (\w+)", section or "")
        if not heading:
            faults.append(f"{doc}:{start}: view table under no level heading")
            continue
        level = heading[1]
        if level in levels:
            faults.append(f"{doc}:{start}: second view table of {level}")
            continue
        levels[level] = []
        for number, row in rows:
            match = len(row) == 4 and re.fullmatch(r"``([\w.]+)``", row[1])
            size = len(row) == 4 and re.fullmatch(r"\d{1,3}(,\d{3})*", row[2])
            digest = len(row) == 4 and re.fullmatch(r"``([0-9a-f]{64})``", row[3])
            if not (match and size and digest):
                faults.append(f"{doc}:{number}: unparsed row {row}")
                continue
            levels[level].append((match[1], int(row[2].replace(",", "")), digest[1]))

        # The count and total above the table must agree with its rows
        summary = re.search(rf"The views of ``{level}`` are listed below, (\d+) files of ([\d,]+) bytes in all\.", text)
        if not summary:
            faults.append(f"{doc}: no file count for {level}")
        elif (int(summary[1]), int(summary[2].replace(",", ""))) != (len(levels[level]), sum(row[1] for row in levels[level])):
            faults.append(f"{doc}: {level} has {summary[1]} files of {summary[2]} bytes in its text, "
                          f"not the table's {len(levels[level])} files")
    for level in LEVELS:
        if level not in levels:
            faults.append(f"{doc}: no view table of {level}")
    return levels, faults


#------------------------------------------------------------------------------
# Manifests
#------------------------------------------------------------------------------

def check_manifest(doc, views, rows):
    """Faults of a level's manifest.txt against the table's rows."""
    manifest = views / "manifest.txt"
    if not manifest.is_file():
        return [f"{manifest}: missing"]
    faults = []
    listed = {}
    for number, line in enumerate(manifest.read_text(errors="replace").splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64})  ([\w.]+)", line)
        if not match:
            faults.append(f"{manifest}:{number}: unparsed line: {line.strip()}")
        elif match[2] in listed:
            faults.append(f"{manifest}:{number}: {match[2]} listed twice")
        else:
            listed[match[2]] = match[1]

    for name, _, digest in rows:
        if name not in listed:
            faults.append(f"{manifest}: {name} not listed")
        elif listed[name] != digest:
            faults.append(f"{manifest}: {name} has SHA-256 {listed[name]}, {doc} has {digest}")
    for name in sorted(set(listed) - {name for name, _, _ in rows}):
        faults.append(f"{manifest}: lists {name}, which is not in {doc}")
    return faults


def same_manifests(tables):
    """Manifests of levels whose tables list the same views must be equal byte for byte."""
    failures = 0
    seen = {}
    for doc, folder, levels in tables:
        for level, rows in levels.items():
            manifest = folder / level / "manifest.txt"
            key = (level, tuple(rows))
            if key not in seen:
                seen[key] = (doc, manifest)
                continue
            first_doc, first = seen[key]
            if not (manifest.is_file() and first.is_file()):
                continue
            if manifest.read_bytes() == first.read_bytes():
                print(f"PASS  {manifest}  equal to {first}")
            else:
                print(f"FAIL  {manifest}: differs from {first}, though {doc} and {first_doc} list the same views")
                failures += 1
    return failures


#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

def compare(doc, folder):
    """One line per view and manifest; the counts of views and of failures, and the table."""
    failures = 0
    count = 0
    if not doc.is_file():
        print(f"FAIL  {doc}: missing")
        return 0, 1, {}
    levels, faults = read_table(doc)
    for fault in faults:
        print(f"FAIL  {fault}")
    failures += len(faults)

    for level, rows in levels.items():
        views = folder / level
        for name, size, digest in rows:
            count += 1
            path = views / name
            if not path.is_file():
                print(f"FAIL  {path}: missing")
                failures += 1
                continue
            built = sha256(path)
            if built != digest:
                print(f"FAIL  {path}: SHA-256 {built} differs from {doc}, which has {digest}")
                failures += 1
            elif path.stat().st_size != size:
                print(f"FAIL  {path}: {path.stat().st_size:,} bytes, {doc} has {size:,}")
                failures += 1
            else:
                print(f"PASS  {path}  {digest}")

        # A view in the folder that the table lacks
        listed = {name for name, _, _ in rows} | {"manifest.txt"}
        if views.is_dir():
            for path in sorted(views.iterdir()):
                if path.name not in listed:
                    print(f"FAIL  {path}: not in {doc}")
                    failures += 1

        faults = check_manifest(doc, views, rows)
        for fault in faults:
            print(f"FAIL  {fault}")
        if not faults:
            print(f"PASS  {views / 'manifest.txt'}  {len(rows)} files as in {doc}")
        failures += len(faults)
    return count, failures, levels


def main():
    parser = argparse.ArgumentParser(description="Compares the built hand-off views with the releases' tables.")
    parser.add_argument("release", nargs="*", metavar="TABLE=FOLDER",
                        help="a release's table and hand-off folder (default: releases 1.0 and 1.1)")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    releases = RELEASES
    if arguments.release:
        if not all(text.count("=") == 1 for text in arguments.release):
            parser.error("each release is given as TABLE=FOLDER")
        releases = [tuple(text.split("=")) for text in arguments.release]

    count = 0
    failures = 0
    tables = []
    for doc, folder in releases:
        views, faults, levels = compare(Path(doc), Path(folder))
        count += views
        failures += faults
        tables.append((Path(doc), Path(folder), levels))
    failures += same_manifests(tables)

    manifests = sum(len(levels) for _, _, levels in tables)
    if failures or not count:
        print(f"release_hashes FAIL {failures} faults, {count} views and {manifests} manifests of {len(releases)} releases")
        sys.exit(1)
    print(f"release_hashes PASS {count} views and {manifests} manifests of {len(releases)} releases")


if __name__ == "__main__":
    main()
