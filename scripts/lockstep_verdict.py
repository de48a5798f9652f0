#!/usr/bin/env python3
#------------------------------------------------------------------------------
# lockstep_verdict.py
# Verdict of each lockstep run from its log
#------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^lockstep (\w+): (\d+) clock samples \((.*)\), (\d+) samples after a change, (\d+) outputs each, (\d+) mismatches$")
TOGGLED = re.compile(r"^lockstep toggled bits: (.*)$")
LABEL = re.compile(r"(\w+)\s*:\s*assert\b")


def assertion_name(path, line, cache={}):
    """The label of the assertion at a file's line, as the simulator names only the line."""
    if path not in cache:
        try:
            cache[path] = Path(path).read_text().splitlines()
        except OSError:
            cache[path] = []
    lines = cache[path]
    text = lines[line - 1] if 0 < line <= len(lines) else ""
    match = LABEL.search(text)
    label = match.group(1) if match else f"line {line}"
    return f"{label} ({Path(path).name})"


def read_run(folder, run, assertion):
    result = {"run": run, "problems": [], "assertions": {}, "toggled": {}, "summary": None,
              "verdict": None, "bench": None, "seconds": None}
    log = folder / f"{run}.log"
    if not log.is_file():
        result["problems"].append("no log")
        return result
    rc = folder / f"{run}.rc"
    if not rc.is_file():
        result["problems"].append("no exit code")
    elif rc.read_text().strip() != "0":
        result["problems"].append(f"simulator exit {rc.read_text().strip()}")
    seconds = folder / f"{run}.seconds"
    if seconds.is_file():
        result["seconds"] = float(seconds.read_text())

    benches = []
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = assertion.search(line)
            if match:
                name = assertion_name(match.group(1), int(match.group(2)))
                result["assertions"][name] = result["assertions"].get(name, 0) + 1
            elif line.startswith("BENCH "):
                benches.append(line)
            elif line.startswith("LOCKSTEP"):
                result["verdict"] = line
            elif SUMMARY.match(line):
                result["summary"] = SUMMARY.match(line).groups()
            elif TOGGLED.match(line):
                words = TOGGLED.match(line).group(1).split()
                result["toggled"] = dict(zip(words[0::2], words[1::2]))
    result["bench"] = benches[-1] if benches else None
    return result


def judge(result):
    """Problems of a run that must match: bench verdict, lockstep verdict, assertions."""
    problems = list(result["problems"])
    if result["bench"] is None:
        problems.append("no bench verdict")
    elif result["bench"] != "BENCH PASS":
        problems.append(result["bench"])
    if result["summary"] is None:
        problems.append("no lockstep summary")
    elif int(result["summary"][1]) == 0:
        problems.append("no clock sample")
    if result["verdict"] != "LOCKSTEP PASS":
        problems.append(result["verdict"] or "no lockstep verdict")
    for name, count in sorted(result["assertions"].items()):
        problems.append(f"assertion {name} failed {count} times")
    return problems


def caught(result, expect):
    """Whether a mutant's run shows what it must: a mismatch or the named assertion."""
    if result["problems"] and "no log" in result["problems"]:
        return False, "no log"
    if expect == "mismatch":
        verdict = result["verdict"] or ""
        return verdict.startswith("LOCKSTEP MISMATCH"), verdict or "no lockstep verdict"
    count = sum(number for name, number in result["assertions"].items() if name.split()[0] == expect)
    return count > 0, f"{expect} failed {count} times"


def main():
    parser = argparse.ArgumentParser(description="Judges the lockstep runs in a folder and prints one line a run.")
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--assertion", required=True,
                        help="regular expression of the simulator's line for a failed assertion, file and line as groups")
    parser.add_argument("--expect", help="a mutant's evidence: 'mismatch' or an assertion's label")
    options = parser.parse_args()
    folder = Path(options.folder)
    assertion = re.compile(options.assertion)
    if assertion.groups < 2:
        sys.exit("lockstep_verdict: the assertion pattern needs the file and the line as groups")

    failed = 0
    toggled = {}
    for run in options.runs:
        result = read_run(folder, run, assertion)
        seconds = f"{result['seconds']:6.1f} s" if result["seconds"] is not None else "     - s"
        summary = result["summary"]
        figures = (f"{int(summary[1]):7d} clock samples ({summary[2]}), {int(summary[3]):6d} after a change, "
                   f"{int(summary[4])} outputs" if summary else "no lockstep summary")
        if options.expect:
            ok, evidence = caught(result, options.expect)
            print(f"{'CAUGHT' if ok else 'MISSED'}  {run:<15} {seconds}  {evidence}")
        else:
            problems = judge(result)
            ok = not problems
            print(f"{'PASS' if ok else 'FAIL'}  {run:<15} {seconds}  {figures}")
            for problem in problems:
                print(f"      {problem}")
            for name, bits in result["toggled"].items():
                seen = [bit == "1" for bit in bits]
                toggled[name] = [a or b for a, b in zip(toggled[name], seen)] if name in toggled else seen
        failed += not ok

    # Bits that no run moved between 0 and 1, for the record
    idle = []
    for name, seen in toggled.items():
        width = len(seen)
        quiet = [width - 1 - index for index, bit in enumerate(seen) if not bit]
        if len(quiet) == width:
            idle.append(name)
        elif quiet:
            idle.append(f"{name}[{','.join(map(str, quiet))}]")
    if idle:
        print(f"never toggled in these runs: {' '.join(idle)}")
    print(f"lockstep verdict: {len(options.runs) - failed} of {len(options.runs)} "
          f"{'caught' if options.expect else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
