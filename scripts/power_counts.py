#!/usr/bin/env python3
#------------------------------------------------------------------------------
# power_counts.py
# SRAM accesses and register activity from the power monitor
#------------------------------------------------------------------------------

import argparse
import re
import sys

PORTS = ("u_rowbuf.u_bank0_even", "u_rowbuf.u_bank0_odd", "u_rowbuf.u_bank1_even", "u_rowbuf.u_bank1_odd",
         "u_hist.u_bins port A", "u_hist.u_bins port B")
CLOCK_PINS = ("A_CLK", "A_CLK", "A_CLK", "A_CLK", "A_CLK", "B_CLK")
WORDS = ("u_rowbuf.row_word[0]", "u_rowbuf.row_word[1]", "u_rowbuf.row_word[2]", "u_rowbuf.row_word[3]",
         "u_hist.bin_word", "in_data_q", "u_rowbuf.macro_din",
         "entries 0 to 15", "entries 16 to 31", "entries 32 to 47", "entries 48 to 63")
ENTRIES_PER_GROUP = 16
PERIOD_NS = 7.005


def fail(message):
    print(f"power_counts: FAIL {message}")
    sys.exit(1)


def read_log(path):
    """Counts that the monitor printed at the end of one bench run."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    if "BENCH PASS" not in lines:
        fail(f"{path}: the bench run did not pass")
    run = {"enables": {}, "word": {}, "source": {}, "unknown": {}}
    for line in lines:
        if not line.startswith("POWER "):
            continue
        fields = line.split()[1:]
        try:
            values = [int(field) for field in fields[1:]]
        except ValueError:
            fail(f"{path}: unparsed line {line!r}")
        key = fields[0]
        if key == "enables" and len(values) == 6:
            port, bist, men, wen, ren, count = values
            run["enables"][(port, bist, men, wen, ren)] = count
        elif key == "word" and len(values) == 4:
            run["word"][values[0]] = values[1:]
        elif key == "source" and len(values) == 2:
            run["source"][values[0]] = values[1]
        elif key == "unknown" and len(values) == 2:
            run["unknown"][values[0]] = values[1]
        elif len(values) == 1:
            run[key] = values[0]
        else:
            fail(f"{path}: unparsed line {line!r}")
    for key in ("cycles", "beats", "steps", "updates", "skipped", "repeat_next", "repeat_second", "entry_writes"):
        if key not in run:
            fail(f"{path}: no count {key}")
    if len(run["enables"]) != 6 * 16 or len(run["word"]) != len(WORDS) or len(run["source"]) != 5:
        fail(f"{path}: counts missing")
    for port, count in run["unknown"].items():
        if count:
            fail(f"{path}: {count} edges of {PORTS[port]} with an unknown enable")
    return run


def clock_energies(path, pin):
    """Energy in pJ per rising edge of a macro clock pin, by its when
    condition, from the Liberty file."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    start = text.find(f"pin({pin})")
    if start < 0:
        fail(f"{path}: no pin {pin}")
    end = min(index for index in (text.find("pin(", start + 4), text.find("bus(", start + 4)) if index > 0)
    groups = re.findall(r'when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\{\s*values \(([-\d.]+)\);\s*\}\s*'
                        r'fall_power\("scalar"\)\{\s*values \(([-\d.]+)\);', text[start:end])
    if len(groups) != 8:
        fail(f"{path}: {len(groups)} power conditions on {pin}, not 8")
    energies = {}
    for when, rise, fall in groups:
        state = []
        for signal in ("MEN", "WEN", "REN"):
            match = re.search(r"(!?)\s*[AB]_" + signal + r"\b", when)
            if not match:
                fail(f"{path}: condition {when!r} of {pin} without {signal}")
            state.append(0 if match.group(1) else 1)
        energies[tuple(state)] = float(rise) + float(fall)
    return energies


def port_counts(run, port, bist):
    return {(men, wen, ren): run["enables"][(port, bist, men, wen, ren)]
            for men in (0, 1) for wen in (0, 1) for ren in (0, 1)}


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


def main():
    parser = argparse.ArgumentParser(description="Tables of the power monitor's counts of two releases.")
    parser.add_argument("--run", action="append", nargs=3, metavar=("RELEASE", "WORKLOAD_LOG", "BIST_LOG"), required=True)
    parser.add_argument("--liberty", nargs=2, metavar=("SINGLE_PORT", "TWO_PORT"), required=True,
                        help="typical Liberty files of the 256x64 and 256x32 macros")
    arguments = parser.parse_args()

    energies = [clock_energies(arguments.liberty[0], "A_CLK")] * 4 + \
        [clock_energies(arguments.liberty[1], "A_CLK"), clock_energies(arguments.liberty[1], "B_CLK")]
    runs = [(release, read_log(workload), read_log(bist)) for release, workload, bist in arguments.run]

    # Accesses on the workload
    rows = []
    for release, run, _ in runs:
        pixels = 2 * run["beats"]
        for port, name in enumerate(PORTS):
            counts = port_counts(run, port, 0)
            reads = counts[(1, 0, 1)]
            writes = counts[(1, 1, 0)]
            both = counts[(1, 1, 1)]
            neither = counts[(1, 0, 0)]
            idle = counts[(0, 1, 0)] + counts[(0, 0, 1)] + counts[(0, 1, 1)]
            if sum(port_counts(run, port, 1).values()):
                fail(f"{release}: BIST accesses on the workload at {name}")
            rows.append([release, name, reads, writes, both, neither, idle,
                         f"{reads / pixels:.4f}", f"{writes / pixels:.4f}", f"{neither / pixels:.4f}",
                         f"{reads / run['cycles']:.4f}", f"{writes / run['cycles']:.4f}"])
    table(["Release", "Macro", "Reads", "Writes", "Both", "Neither", "Idle, WEN or REN",
           "Reads per pixel", "Writes per pixel", "Neither per pixel", "Reads per cycle", "Writes per cycle"], rows,
          "SRAM accesses on the workload, counted at each clock edge of each macro port in function. Neither is "
          "an edge with the port enabled and neither enable asserted. Idle, WEN or REN is an edge with the port "
          "disabled and a read or write enable asserted.")
    print("Pixels taken and cycles of the workload: " +
          ", ".join(f"{release} {2 * run['beats']} pixels in {run['cycles']} cycles" for release, run, _ in runs) + ".")
    print()

    # BIST run
    rows = []
    for release, _, run in runs:
        for port, name in enumerate(PORTS):
            function = port_counts(run, port, 0)
            bist = port_counts(run, port, 1)
            rows.append([release, name, function[(1, 0, 1)], function[(1, 1, 0)], function[(1, 0, 0)],
                         bist[(1, 0, 1)], bist[(1, 1, 0)], bist[(1, 0, 0)] + bist[(1, 1, 1)], run["cycles"]])
    table(["Release", "Macro", "Reads", "Writes", "Neither", "BIST reads", "BIST writes", "BIST other", "Cycles"], rows,
          "SRAM accesses on the bench's BIST run, in function and in BIST (the collar's ports).")

    # Histogram updates
    rows = []
    for release, run, _ in runs:
        updates = run["updates"]
        rows.append([release, updates, run["skipped"], f"{100 * run['skipped'] / updates:.1f}",
                     run["repeat_next"], f"{100 * run['repeat_next'] / updates:.1f}",
                     run["repeat_second"], f"{100 * run['repeat_second'] / updates:.1f}"])
    table(["Release", "Updates", "Reads skipped", "%", "Same bin as the update before", "%",
           "Same bin as the one two before", "%"], rows,
          "Histogram updates on the workload: the reads that forwarding skips (an update in stage A without "
          "``a_read``), and the updates whose bin equals that of the update one ahead (``b_match_a``) or, "
          "failing that, two ahead (``b_match_b``).")

    # Registers
    rows = []
    for release, run, _ in runs:
        cycles = run["cycles"]
        for index, name in enumerate(WORDS):
            clocked, changed, toggles = run["word"][index]
            loads = ENTRIES_PER_GROUP if index >= 7 else 1
            rows.append([release, name, f"{clocked / cycles:.4f}", f"{changed / cycles:.4f}",
                         f"{loads * toggles / cycles:.2f}"])
    table(["Release", "Register or data input", "Clock edges per cycle", "Changes per cycle",
           "Bit toggles per cycle at the flops"], rows,
          "Registers that release 1.4 gates, on the workload: the edges of the clock that each one sees, and how "
          "often its value changes. For the window entries the value is the data input of each group of 16 "
          "entries (release 1.3's one write bus, release 1.4's bank copies), and the toggles count every entry "
          "flop's data pin.")
    print("Window entries written per cycle, over all 64: " +
          ", ".join(f"{release} {run['entry_writes'] / run['cycles']:.4f}" for release, run, _ in runs) + ".")
    print()
    for release, run, _ in runs:
        outputs = [run["source"][index] for index in range(5)]
        print(f"Macro output changes per cycle, {release}: " +
              ", ".join(f"{PORTS[index].split(' ')[0].split('.')[-1]} {outputs[index] / run['cycles']:.4f}"
                        for index in range(5)) + ".")
        print()

    # SRAM clock pin energy
    rows = []
    for release, run, _ in runs:
        cycles = run["cycles"]
        for port, name in enumerate(PORTS):
            counts = port_counts(run, port, 0)
            counted = sum(energies[port][state] * count for state, count in counts.items()) / cycles
            duty = [sum(count for state, count in counts.items() if state[bit]) / cycles for bit in range(3)]
            estimate = 0.0
            for state, energy in energies[port].items():
                probability = 1.0
                for bit, level in enumerate(state):
                    probability *= duty[bit] if level else 1.0 - duty[bit]
                estimate += energy * probability
            rows.append([release, name, f"{duty[0]:.4f}", f"{duty[1]:.4f}", f"{duty[2]:.4f}",
                         f"{counted:.3f}", f"{counted / PERIOD_NS:.3f}", f"{estimate:.3f}", f"{estimate / PERIOD_NS:.3f}"])
    table(["Release", "Macro", "MEN duty", "WEN duty", "REN duty", "Counted pJ per cycle", "Counted mW",
           "From duties pJ per cycle", "From duties mW"], rows,
          f"Energy of each macro's clock pin on the workload at {PERIOD_NS} ns, from the Liberty's access energies. "
          "Counted weighs each edge's actual enables. From duties multiplies the three enables' duty cycles as if "
          "they were independent, the way a power tool weighs the Liberty's conditions from per-pin activity.")
    print("power_counts: PASS")


if __name__ == "__main__":
    main()
