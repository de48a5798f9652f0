#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# verdict.py
# One PASS or FAIL line from a CEA-861 run
#-------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TIMEOUT_STATUS = 124


def main():
    parser = argparse.ArgumentParser(description="Judges a run of the CEA-861 bench from its log and status.")
    parser.add_argument("run", help="run folder with sim.log, status and seconds")
    parser.add_argument("--name", required=True)
    parser.add_argument("--expect-fail", action="append", default=[], metavar="PATTERN",
                        help="the run must fail, with a line matching each pattern")
    parser.add_argument("--errors", type=int, help="with --expect-fail, the bench's exact error count")
    options = parser.parse_args()

    folder = Path(options.run)

    def verdict(passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {options.name}: {text}")
        sys.exit(0 if passed else 1)

    try:
        status = int((folder / "status").read_text())
        seconds = int((folder / "seconds").read_text())
        lines = (folder / "sim.log").read_text(errors="replace").splitlines()
    except (OSError, ValueError) as error:
        verdict(False, f"the run left no status or log ({error})")

    if status == TIMEOUT_STATUS:
        verdict(False, f"timed out after {seconds} s")
    endings = [line for line in lines if re.match(r"^CEA861 (PASS|FAIL)", line)]
    if len(endings) != 1:
        verdict(False, f"{len(endings)} verdict lines in the bench's log, exit status {status}")
    summary = next((line for line in lines if re.match(r"^run cea861: \d+ beats compared", line)), None)

    # A good run
    if not options.expect_fail:
        if status != 0 or endings[0] != "CEA861 PASS" or summary is None:
            first = next((line for line in lines if "ERROR" in line or "MISMATCH" in line), endings[0])
            verdict(False, f"{first.strip()} (exit status {status}, {seconds} s)")
        verdict(True, f"{summary[len('run cea861: '):]}, {seconds} s")

    # A run that must fail, and fail for the expected reason
    if not endings[0].startswith("CEA861 FAIL"):
        verdict(False, f"the run passed ({seconds} s)")
    if options.errors is not None and endings[0] != f"CEA861 FAIL ({options.errors} errors)":
        verdict(False, f"'{endings[0]}', expected {options.errors} errors")
    for pattern in options.expect_fail:
        if not any(re.search(pattern, line) for line in lines):
            verdict(False, f"no line matches '{pattern}' ({endings[0]})")
    verdict(True, f"the run failed as it must ({endings[0]}, {seconds} s)")


if __name__ == "__main__":
    main()
