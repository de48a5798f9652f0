#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gate_reset.py
# Judges the four-state reset simulations
#------------------------------------------------------------------------------
import re
import sys

CONTROLS = ("vout_tvalid", "vout_tuser", "vout_tlast", "ahb_hreadyout", "ahb_hresp", "irq", "mbist_done",
            "mbist_fail", "scan_out", "ahb_hrdata_read")
MOMENT = r"(- -|[\d.]+ [\d.]+)"

PATTERNS = {
    "run": r"XCHECK RUN seed (\d+) start (unknown|random:\d+) pix_phase ([\d.]+) bus_phase ([\d.]+)$",
    "start": r"XCHECK START unknown (\d+) of (\d+)$",
    "episode": rf"XCHECK EPISODE (\d+) (pixel|bus|both) during (\w+) pixel {MOMENT} bus {MOMENT}$",
    "note": r"XCHECK NOTE (.*)$",
    "samples": r"XCHECK SAMPLES (\d+) reads (\d+) reset_mismatch (\d+) ahb_errors (\d+)$",
    "control": r"XCHECK CONTROL (\w+) unknown (\d+) first ([\d.]+) reset_wrong (\d+)$",
    "video": r"XCHECK VIDEO (\d) beats (\d+) data_unknown (\d+)$",
    "scan": r"XCHECK SCAN_OUT (\d+) unknown (\d+) last ([\d.]+)$",
    "register": r"XCHECK REGISTER (\w+) read (\w+) reset value (\w+)$",
    "end": r"XCHECK END time ([\d.]+) cycles (\d+) episodes (\d+)$",
}


def fail(text):
    print(f"reset-xcheck FAIL {text}")
    sys.exit(1)


def read_log(path):
    found = {name: [] for name in PATTERNS}
    try:
        with open(path) as lines:
            for line in lines:
                if not line.startswith("XCHECK"):
                    continue
                for name, pattern in PATTERNS.items():
                    match = re.match(pattern, line.strip())
                    if match:
                        found[name].append(match.groups())
                        break
                else:
                    fail(f"{path}: unparsed line '{line.strip()[:60]}'")
    except OSError as error:
        fail(str(error))
    if len(found["run"]) != 1 or len(found["start"]) != 1:
        fail(f"{path}: no run header")
    seed = found["run"][0][0]
    if len(found["end"]) != 1 or len(found["samples"]) != 1:
        fail(f"seed {seed}: simulation did not reach its end ({path})")
    controls = tuple(row[0] for row in found["control"])
    episodes = int(found["end"][0][2])
    if controls != CONTROLS or len(found["video"]) != 4 or len(found["scan"]) != 20:
        fail(f"seed {seed}: incomplete result lines ({path})")
    if episodes == 0 or len(found["episode"]) != episodes:
        fail(f"seed {seed}: {len(found['episode'])} episode lines of {episodes} ({path})")
    return found


def moment(text):
    if text == "- -":
        return "-"
    at, offset = text.split()
    return f"{at} (+{offset})"


def judge(found):
    seed, start, pix_phase, bus_phase = found["run"][0]
    start_unknown, start_bits = map(int, found["start"][0])
    samples, reads, mismatches, bus_errors = map(int, found["samples"][0])
    simulated = float(found["end"][0][0]) / 1000
    faults = []

    print(f"seed {seed}: start {start}, clock phases pix_clk {pix_phase} ns, hclk {bus_phase} ns, {samples} samples, "
          f"{reads} register reads, {simulated:.1f} us")
    print("  episode  reset  during  pix_rst_n low at ns (after pix_clk edge)  hresetn low at ns (after hclk edge)")
    for number, kind, during, pixel, bus in found["episode"]:
        print(f"  {int(number):7d}  {kind:5s}  {during:6s}  {moment(pixel):40s}  {moment(bus)}")
    for note in found["note"]:
        print(f"  note: {note[0]}")

    # The start state must be the one asked for: unknown flops drive
    # unknown outputs, drawn ones known outputs
    if start == "unknown" and start_unknown == 0:
        faults.append("no control bit unknown before the first reset from an unknown start")
    if start != "unknown" and start_unknown:
        faults.append(f"{start_unknown} of {start_bits} control bits unknown before the first reset from a drawn "
                      f"start")

    for name, unknown, first, wrong in found["control"]:
        if int(unknown) and name == "scan_out":
            bits = [row for row in found["scan"] if int(row[1])]
            last = max(float(row[2]) for row in bits)
            names = ",".join(row[0] for row in bits)
            faults.append(f"scan_out unknown in {unknown} of {samples} samples (bits {names}, last at {last:.0f} ns)")
        elif int(unknown) and name == "ahb_hrdata_read":
            faults.append(f"ahb_hrdata unknown in {unknown} of {reads} reads (first at {first} ns)")
        elif int(unknown):
            faults.append(f"{name} unknown in {unknown} of {samples} samples (first at {first} ns)")
        if int(wrong):
            faults.append(f"{name} wrong in reset in {wrong} samples")
    for output, beats, unknown in found["video"]:
        if int(unknown):
            faults.append(f"vout{output}_tdata unknown in {unknown} valid samples")
        if int(beats) == 0:
            faults.append(f"vout{output} gave no valid beat, so its data went unchecked")
    for address, value, expected in found["register"]:
        print(f"  register {address}: read {value}, reset value {expected}")
    if mismatches:
        faults.append(f"{mismatches} register reads differ from the reset values")
    if bus_errors:
        faults.append(f"{bus_errors} bus errors")
    if reads == 0:
        faults.append("no register read")
    return [f"seed {seed}: {text}" for text in faults]


def pair(first, second):
    return f"{int(first):>8d} {'(' + str(int(second)) + ')':>7s}"


def main():
    if len(sys.argv) < 2:
        fail("usage: gate_reset.py LOG...")
    runs = [read_log(path) for path in sys.argv[1:]]

    faults = []
    for found in runs:
        faults += judge(found)

    # Unknown samples of each output by seed, with the samples wrong in
    # reset, or for the streams their valid beats
    seeds = [found["run"][0][0] for found in runs]
    print("unknown samples by seed: controls (wrong in reset), stream data (valid beats)")
    print("  output          " + "".join(f"{seed:>16s}" for seed in seeds))
    for index, name in enumerate(CONTROLS):
        cells = "".join(pair(found["control"][index][1], found["control"][index][3]) for found in runs)
        print(f"  {name:16s}{cells}")
    for output in range(4):
        cells = "".join(pair(found["video"][output][2], found["video"][output][1]) for found in runs)
        print(f"  {'vout' + str(output) + '_tdata':16s}{cells}")

    if faults:
        fail("; ".join(faults))
    episodes = sum(len(found["episode"]) for found in runs)
    samples = sum(int(found["samples"][0][0]) for found in runs)
    drawn = [seed for seed, found in zip(seeds, runs) if found["run"][0][1] != "unknown"]
    unknown = [seed for seed, found in zip(seeds, runs) if found["run"][0][1] == "unknown"]
    print(f"reset-xcheck PASS {len(CONTROLS)} control outputs known in {samples} samples of {len(runs)} runs, "
          f"{episodes} reset episodes at the minimum length (unknown start: seeds {' '.join(unknown) or 'none'}; "
          f"drawn start: seeds {' '.join(drawn) or 'none'}; seed 0 has the fixed offsets)")


if __name__ == "__main__":
    main()
