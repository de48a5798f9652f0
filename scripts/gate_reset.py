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
    "probe": r"XCHECK PROBE (\S+) resets (\d+) unknown (\d+)$",
}

# Flop instances of a netlist, with their reset and set pins
FLOP = r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+ |\S+)\s*\((.*?)\);"
RESET_PINS = ("RESET_B", "SET_B")


def fail(text):
    print(f"reset-xcheck FAIL {text}")
    sys.exit(1)


#------------------------------------------------------------------------------
# Probe of the registers added to the reference netlist
#------------------------------------------------------------------------------

def net_name(text):
    return text.strip().lstrip("\\")


def tie_nets(text, cell, pin):
    pattern = rf"{cell}\s+\S+\s*\(\s*\.{pin}\((\\\S+\s|[^)\s]+)\s*\)"
    return set(net_name(net) for net in re.findall(pattern, text))


def flops(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(str(error))
    # A reset pin on a tie-high net is tied off. One on a tie-low net holds
    # the register in reset for good, as on a spare register.
    high = tie_nets(text, "sg13g2_tiehi", "L_HI")
    low = tie_nets(text, "sg13g2_tielo", "L_LO")
    found = {}
    held = set()
    for _, name, pins in re.findall(FLOP, text, re.S | re.M):
        connected = dict((pin, net_name(net)) for pin, net in re.findall(r"\.(\w+)\s*\((\\\S+\s|[^)\s]*)\s*\)", pins))
        name = name.strip().lstrip("\\")
        found[name] = [pin for pin in RESET_PINS if pin in connected and connected[pin] not in high]
        if any(connected[pin] in low for pin in found[name]):
            held.add(name)
    if not found:
        fail(f"{path}: no flops")
    return found, held


def used_registers(table):
    """Spare registers that a metal-only change uses, with their function."""
    try:
        with open(table) as file:
            rows = [line.split() for line in file if line.startswith("spare_")]
    except OSError as error:
        fail(str(error))
    registers = {row[0]: row[3] for row in rows if len(row) > 3 and re.fullmatch(r"sg13g2_\w*df\w*", row[1])}
    if not rows:
        fail(f"{table}: no used spare")
    return registers


def write_probe(top_netlist, reference_netlist, target, listing, table=None):
    added, held = flops(top_netlist)
    for name in flops(reference_netlist)[0]:
        added.pop(name, None)
    # Registers without a reset in the RTL have their reset pins tied off,
    # and spare registers are held in reset; both are named, and left out of
    # the probe, since a release from reset never comes
    unreset = sorted(name for name, pins in added.items() if not pins)
    spares = sorted(name for name in added if name in held)
    names = sorted(name for name, pins in added.items() if pins and name not in held)
    with open(listing, "w") as file:
        file.writelines(f"{name}\n" for name in names)
    print(f"{len(names)} registers of {top_netlist} not in {reference_netlist}, each watched at its reset pins")
    if unreset:
        print(f"{len(unreset)} added registers have no reset (reset pin tied off), not watched: {', '.join(unreset)}")
    if spares:
        print(f"{len(spares)} added registers are held in reset (reset pin tied low), not watched: {', '.join(spares)}")

    # A spare register that the change uses is no longer held, so it must be
    # among the watched, unless the change ties its reset off
    if table:
        registers = used_registers(table)
        missing = [f"{name} ({function})" for name, function in registers.items()
                   if name not in names and name not in unreset]
        if missing:
            fail(f"used spare registers not watched: {', '.join(missing)}")
        watched = [f"{name} ({function})" for name, function in registers.items() if name in names]
        print(f"{len(watched)} used spare registers watched: {', '.join(watched) or 'none'}")
        for name, function in registers.items():
            if name in unreset:
                print(f"used spare register {name} ({function}) has its reset tied off, so it is not watched")
    if not names:
        return

    # A register's reset is its reset and set pins together; one with neither
    # is never reset
    def pins(name):
        terms = [f"\\{name} .{pin}" for pin in added[name]]
        return " & ".join(terms) if terms else "1'b1"

    count = len(names)
    lines = [
        "//------------------------------------------------------------------------------",
        "// dre_gate_reset_probe.sv",
        "// Generated by scripts/gate_reset.py from the netlists",
        "//------------------------------------------------------------------------------",
        "",
        "// Each register must be known whenever its reset is released",
        "module dre_gate_reset_probe #(parameter int COUNT = 1) (",
        "    input logic [COUNT-1:0] reset_n,",
        "    input logic [COUNT-1:0] state",
        ");",
        "",
        "    int resets  [COUNT];",
        "    int unknown [COUNT];",
        "    bit low     [COUNT];",
        "",
        "    for (genvar i = 0; i < COUNT; i++) begin : g_register",
        "        // Only a release from 0 counts, not one from the unknown start",
        "        always @(reset_n[i]) begin",
        "            if (reset_n[i] === 1'b1 && low[i]) begin",
        "                resets[i]++;",
        "                if ($isunknown(state[i]))",
        "                    unknown[i]++;",
        "            end",
        "            low[i] = reset_n[i] === 1'b0;",
        "        end",
        "    end",
        "",
        "    final begin",
    ]
    lines += [f'        $display("XCHECK PROBE %s resets %0d unknown %0d", "{name}", resets[{index}], unknown[{index}]);'
              for index, name in enumerate(names)]
    lines += [
        "    end",
        "",
        "endmodule",
        "",
        f"bind dre_top dre_gate_reset_probe #(.COUNT({count})) u_reset_probe (",
        "    .reset_n ({" + ",\n               ".join(pins(name) for name in reversed(names)) + "}),",
        "    .state   ({" + ",\n               ".join(f"\\{name} .Q" for name in reversed(names)) + "})",
        ");",
    ]
    with open(target, "w") as file:
        file.write("\n".join(lines) + "\n")


#------------------------------------------------------------------------------
# Judge
#------------------------------------------------------------------------------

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
    probed = [row[0] for row in found["probe"]]
    if probed != sorted(set(probed)):
        fail(f"seed {seed}: repeated or unordered probe lines ({path})")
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


def judge_probe(found, probed):
    seed = found["run"][0][0]
    rows = {name: (int(resets), int(unknown)) for name, resets, unknown in found["probe"]}
    if sorted(rows) != probed:
        fail(f"seed {seed}: probe lines for {len(rows)} of {len(probed)} added registers")
    faults = []
    never = [name for name in probed if rows[name][0] == 0]
    unknown = [name for name in probed if rows[name][1]]
    if never:
        faults.append(f"{len(never)} added registers never reset ({', '.join(never[:4])})")
    if unknown:
        faults.append(f"{len(unknown)} added registers unknown at a reset release ({', '.join(unknown[:4])})")
    return [f"seed {seed}: {text}" for text in faults], min(resets for resets, _ in rows.values())


def pair(first, second):
    return f"{int(first):>8d} {'(' + str(int(second)) + ')':>7s}"


def main():
    arguments = sys.argv[1:]
    if len(arguments) in (5, 6) and arguments[0] == "probe":
        write_probe(*arguments[1:])
        return
    probed = None
    if arguments[:1] == ["--probed"] and len(arguments) >= 2:
        try:
            with open(arguments[1]) as file:
                probed = sorted(line.strip() for line in file if line.strip())
        except OSError as error:
            fail(str(error))
        arguments = arguments[2:]
    registers = {}
    if arguments[:1] == ["--used"] and len(arguments) >= 2:
        registers = used_registers(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        fail("usage: gate_reset.py [--probed LIST] [--used TABLE] LOG... | "
             "gate_reset.py probe TOP_NETLIST REFERENCE TARGET LIST [TABLE]")
    # The probe has already failed on a used register that is neither watched
    # nor without a reset
    if registers and not probed:
        fail("used spare registers without probe lines")
    registers = {name: function for name, function in registers.items() if name in (probed or [])}
    runs = [read_log(path) for path in arguments]

    faults = []
    fewest = []
    for found in runs:
        faults += judge(found)
        if probed:
            problems, resets = judge_probe(found, probed)
            faults += problems
            fewest.append(resets)
        elif found["probe"]:
            fail(f"seed {found['run'][0][0]}: probe lines without a list of added registers")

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

    if probed:
        print(f"added registers: {len(probed)} watched at their reset pins, fewest resets of one in a run "
              f"{min(fewest)}")
    for name, function in registers.items():
        rows = [next(row for row in found["probe"] if row[0] == name) for found in runs]
        print(f"used spare register {name} ({function}): {sum(int(row[1]) for row in rows)} reset releases "
              f"in {len(runs)} runs, {sum(int(row[2]) for row in rows)} with the register unknown")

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
