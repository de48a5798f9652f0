#!/usr/bin/env python3
#------------------------------------------------------------------------------
# flat_timing.py
# Flat timing across the hierarchy in every mode and corner
#------------------------------------------------------------------------------

import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
os.chdir(ROOT)


def setting(name, default):
    value = os.environ.get(name, "")
    return value if value else default


#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------

OUT = Path(setting("FLAT_OUT", "build/flat"))
JOBS = int(setting("FLAT_JOBS", "4"))
TIMEOUT = int(setting("FLAT_TIMEOUT", "1800"))
MODES = setting("FLAT_MODES", "func shift capture mbist").split()
CORNERS = setting("FLAT_CORNERS", "slow fast").split()

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
# The cells' Liberty is the platform's, which the flow and sign-off read; the
# kit's own copy is a later revision with other delays.
STDCELL_DIR = setting("FLAT_STDCELL_DIR", f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/lib")
SRAM_DIR = setting("FLAT_SRAM_DIR", f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib")
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
INSTANCES = ["u_stripe0", "u_stripe1", "u_stripe2", "u_stripe3"]

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
CORNER_NAMES = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Sign-off's corner parasitics are one extraction with every capacitance
# scaled (the C_UNIT of its SPEFs). A flow SPEF, which is nominal, gets the
# same scale.
CAP_SCALE = {"slow": 1.12, "fast": 0.88}

# Endpoints whose slack is worse than this count as violating
LIMIT_NS = 0.0

# Sign-off's on-chip variation: 5% early and late, on cells and nets
DERATE = 0.05
LIMITS = ["signoff/dre_top.limits.toml", "signoff/dre_stripe.limits.toml"]

# Unconstrained endpoints that are right, by mode, with the reason. Any other
# fails, at either level and flat.
RING_STOPPED = "test_clk is held at 0 by case analysis and test_mode at 0 holds the ring in reset"
EXPECTED_UNCONSTRAINED = {
    "func": [(r"u_testclk\.ring\[[0-4]\]\$_DFF_PN[01]_/D", RING_STOPPED),
             (r"u_testclk\.g_group\[[0-4]\]\.u_gate\.u_cell/GATE", RING_STOPPED)],
    "mbist": [(r"u_testclk\.ring\[[0-4]\]\$_DFF_PN[01]_/D", RING_STOPPED),
              (r"u_testclk\.g_group\[[0-4]\]\.u_gate\.u_cell/GATE", RING_STOPPED)],
}


#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

failures = []
inputs = []


def fail(text):
    failures.append(text)


def level_inputs(level):
    """Netlist and SPEF of each corner, from sign-off's run or the flow."""
    prefix = "FLAT_PARTITION" if level == "dre_stripe" else "FLAT_TOP"
    # The flow's files by default, since a sign-off run's copies can be older
    # than the layout
    source = setting(f"{prefix}_SOURCE", "flow")
    signoff = Path(setting(f"{prefix}_SIGNOFF", f"build/signoff/{level}"))
    if source == "signoff":
        netlist = signoff / "layout/final.v"
        spefs = {corner: signoff / f"parasitics/{CORNER_NAMES[corner][0]}.spef" for corner in CORNERS}
    elif source == "flow":
        folder = Path(setting(f"{prefix}_DIR", f"build/{level}/final"))
        netlist = folder / f"{level}.v"
        spefs = {corner: folder / f"{level}.spef" for corner in CORNERS}
    else:
        fail(f"{prefix}_SOURCE is {source}, not signoff or flow")
        return source, None, {}
    netlist = Path(setting(f"{prefix}_NETLIST", str(netlist)))
    for corner in CORNERS:
        spefs[corner] = Path(setting(f"{prefix}_SPEF_{corner.upper()}", str(spefs[corner])))
    for path in [netlist, *spefs.values()]:
        if not path.is_file():
            fail(f"cannot read {path}")
    return source, netlist, spefs


def scaled_spef(level, corner, spef):
    """A copy of a nominal SPEF with sign-off's capacitance scale."""
    copy = OUT / "parasitics" / f"{level}_{corner}.spef"
    copy.parent.mkdir(parents=True, exist_ok=True)
    scale = CAP_SCALE[corner]
    with open(spef) as source, open(copy, "w") as target:
        for number, line in enumerate(source):
            match = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)", line)
            if match:
                line = f"*C_UNIT {float(match.group(1)) * scale:g} {match.group(2)}\n"
                target.write(line)
                target.writelines(source)
                return copy
            if number > 100:
                break
            target.write(line)
    fail(f"no C_UNIT in the header of {spef}")
    return copy


def frozen(path, name):
    """A copy of an input that a rebuild can't change while sta reads it."""
    copy = OUT / "inputs" / name
    copy.parent.mkdir(parents=True, exist_ok=True)
    before = digest(path)
    shutil.copyfile(path, copy)
    if not before == digest(copy) == digest(path):
        fail(f"{path} changed while it was copied")
    return copy


def libraries(corner):
    cells, memories = CORNER_NAMES[corner]
    paths = [Path(STDCELL_DIR) / f"sg13g2_stdcell_{cells}.lib"]
    paths += [Path(SRAM_DIR) / f"{macro}_{memories}.lib" for macro in MACROS]
    for path in paths:
        if not path.is_file():
            fail(f"cannot read {path}")
    return [str(path) for path in paths]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------

def sta_run(name, variables):
    folder = (OUT / name).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        stale.unlink()
    environment = dict(os.environ, FLAT_OUT=str(folder), **variables)
    start = time.monotonic()
    with open(folder / "sta.log", "w") as log:
        try:
            process = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", "scripts/flat_timing.tcl"],
                                     stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=TIMEOUT)
            code = process.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        except OSError as error:
            code = f"not started ({error})"
    return name, code, time.monotonic() - start


def parse(name):
    folder = OUT / name
    result = {"slack": {}, "unconstrained": None, "references": [], "cases": [], "reads": [], "drivers": [],
              "ended": False}
    path = folder / "result.tsv"
    if not path.is_file():
        fail(f"{name}: no result.tsv")
        return result
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "read":
            result["reads"].append(fields[1:])
        elif kind == "annotation":
            result["annotation"] = [int(field) for field in fields[1:4]]
        elif kind == "unconstrained":
            result["unconstrained"] = fields[2:]
            if int(fields[1]) != len(fields) - 2:
                fail(f"{name}: unconstrained list does not match its count")
        elif kind == "reference":
            result["references"].append(fields[1:])
        elif kind == "case":
            result["cases"].append(fields[1:])
        elif kind == "slack":
            side, area, count, slack, failing, tns, role, start, end = fields[1:10]
            result["slack"][(side, area)] = {
                "count": int(count), "slack": None if slack == "-" else float(slack), "failing": int(failing),
                "tns": float(tns), "role": role, "start": start, "end": end}
        elif kind == "pulse_width":
            result["pulse_width"] = int(fields[1])
        elif kind == "unannotated" and len(fields) == 3 and fields[2] in {"open", "connected", "partial"}:
            result["drivers"].append((fields[1], fields[2]))
        elif kind == "end":
            result["ended"] = True
        elif kind != "error":
            fail(f"{name}: unparsed line in result.tsv: {line}")
    if not result["ended"]:
        fail(f"{name}: sta did not finish")
    return result


# Any other warning fails, so that an SDC object matching nothing is seen.
# This one is printed for every pair of clocks without a common period.
EXPECTED_WARNINGS = [r"^Warning 1010: No common period was found between clocks \S+ and \S+\.$"]


def log_faults(name):
    lines = (OUT / name / "sta.log").read_text(errors="replace").splitlines()
    errors = [line for line in lines if re.search(r"\berror\b", line, re.IGNORECASE)]
    warnings = sorted({line for line in lines if line.startswith("Warning")
                       and not any(re.match(pattern, line) for pattern in EXPECTED_WARNINGS)})
    return errors, warnings


def main():
    started = time.monotonic()
    OUT.mkdir(parents=True, exist_ok=True)

    partition_source, partition_netlist, partition_spefs = level_inputs("dre_stripe")
    top_source, top_netlist, top_spefs = level_inputs("dre_top")
    views_dir = setting("FLAT_PARTITION_VIEWS", "build/dre_stripe/views")
    views = {corner: Path(setting(f"FLAT_PARTITION_VIEW_{corner.upper()}",
                                  f"{views_dir}/dre_stripe_{corner}.lib")) for corner in CORNERS}
    for path in views.values():
        if not path.is_file():
            fail(f"cannot read {path}")
    libs = {corner: libraries(corner) for corner in CORNERS}
    top_sdc = Path(setting("FLAT_TOP_SDC_DIR", "constraints/dre_top"))
    partition_sdc = Path(setting("FLAT_PARTITION_SDC_DIR", "constraints/dre_stripe"))
    for mode in MODES:
        for folder in [top_sdc, partition_sdc]:
            if not (folder / f"{mode}.sdc").is_file():
                fail(f"cannot read {folder / mode}.sdc")
    if failures:
        return finish(started, {}, partition_source, top_source)

    # Copies of the layouts, which the flow or a sign-off run may be rewriting,
    # and of nominal SPEFs at sign-off's capacitance scale
    originals = [partition_netlist, top_netlist, *partition_spefs.values(), *top_spefs.values(), *views.values()]
    partition_netlist = frozen(partition_netlist, "dre_stripe.v")
    top_netlist = frozen(top_netlist, "dre_top.v")
    views = {corner: frozen(path, f"dre_stripe_{corner}.lib") for corner, path in views.items()}
    for level, source, spefs in [("dre_stripe", partition_source, partition_spefs), ("dre_top", top_source, top_spefs)]:
        for corner in CORNERS:
            spefs[corner] = frozen(spefs[corner], f"{level}_{corner}.spef")
            if source == "flow":
                spefs[corner] = scaled_spef(level, corner, spefs[corner])
    recorded = {path: digest(path) for path in originals}
    for path, value in recorded.items():
        inputs.append(f"input {path} ({value})")
    if failures:
        return finish(started, {}, partition_source, top_source)

    inputs.append(f"partition from {partition_source}, top from {top_source}")
    for corner in CORNERS:
        inputs.append(f"{corner}: {' '.join(libs[corner])}")
    print("\n".join(inputs))

    runs = []
    for mode in MODES:
        for corner in CORNERS:
            common = {"FLAT_LIBS": " ".join(libs[corner])}
            runs.append((f"flat/{mode}_{corner}", dict(common,
                FLAT_LEVEL="flat", FLAT_TOP_CELL="dre_top", FLAT_INSTANCES=" ".join(INSTANCES),
                FLAT_NETLISTS=f"{partition_netlist} {top_netlist}",
                FLAT_TOP_SPEF=str(top_spefs[corner]), FLAT_PARTITION_SPEF=str(partition_spefs[corner]),
                FLAT_SDC=str(top_sdc / f"{mode}.sdc"))))
            runs.append((f"dre_top/{mode}_{corner}", dict(common,
                FLAT_LIBS=" ".join(libs[corner] + [str(views[corner])]),
                FLAT_LEVEL="dre_top", FLAT_TOP_CELL="dre_top", FLAT_INSTANCES=" ".join(INSTANCES),
                FLAT_NETLISTS=str(top_netlist), FLAT_TOP_SPEF=str(top_spefs[corner]),
                FLAT_SDC=str(top_sdc / f"{mode}.sdc"))))
            runs.append((f"dre_stripe/{mode}_{corner}", dict(common,
                FLAT_LEVEL="dre_stripe", FLAT_TOP_CELL="dre_stripe", FLAT_INSTANCES="none",
                FLAT_NETLISTS=str(partition_netlist), FLAT_TOP_SPEF=str(partition_spefs[corner]),
                FLAT_SDC=str(partition_sdc / f"{mode}.sdc"))))

    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        finished = list(pool.map(lambda run: sta_run(*run), runs))

    results = {}
    for name, code, seconds in finished:
        inputs.append(f"{name:24s} exit {code}  {seconds:6.1f} s")
        print(inputs[-1])
        if code != 0:
            fail(f"{name}: sta exit {code} (see {OUT / name / 'sta.log'})")
        results[name] = parse(name)
        errors, warnings = log_faults(name)
        for line in errors[:3]:
            fail(f"{name}: {line.strip()}")
        for line in warnings[:3]:
            fail(f"{name}: {line.strip()}")
        results[name]["warnings"] = warnings
    for path, value in recorded.items():
        if digest(path) != value:
            inputs.append(f"note: {path} was rewritten during the runs, which read the copy taken before")
    return finish(started, results, partition_source, top_source)


#------------------------------------------------------------------------------
# Judgement and summary
#------------------------------------------------------------------------------

def finish(started, results, partition_source, top_source):
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"flat/{mode}_{corner}"
            if name not in results:
                continue
            result = results[name]
            judge(mode, corner, result, results)
            for side, word in [("max", "setup"), ("min", "hold")]:
                for area in ["partition", "edge", "top"]:
                    entry = result["slack"].get((side, area))
                    if entry is None:
                        fail(f"{name}: no {word} figures for {area}")
                        continue
                    slack = "-" if entry["slack"] is None else f"{entry['slack']:+.3f}"
                    levels = level_figure(results, mode, corner, side, area)
                    basis = "estimate" if estimated(results, mode, corner, area) else "extracted"
                    lines.append(f"{mode:8s} {corner:5s} {word:6s} {area:10s} {slack:>8s} {entry['tns']:9.3f} "
                                 f"{entry['failing']:5d} {entry['count']:6d} {levels:>8s} {basis:9s}  "
                                 f"{entry['start']} -> {entry['end']}")

    header = (f"{'mode':8s} {'corner':5s} {'check':6s} {'paths':10s} {'worst':>8s} {'TNS':>9s} "
              f"{'viol':>5s} {'ends':>6s} {'level':>8s} {'wires':9s}  worst path")
    table = "\n".join([header, "-" * len(header)] + lines)
    notes = notes_text(results) + "\n\n" + listings(results)
    seconds = time.monotonic() - started
    verdict = "PASS" if not failures else "FAIL"
    reasons = "; ".join(failures[:6]) + (f"; and {len(failures) - 6} more" if len(failures) > 6 else "")
    summary = (f"flat_timing {verdict}: {len(results)} sta runs in {seconds:.0f} s, partition from "
               f"{partition_source}, top from {top_source}" + (f": {reasons}" if failures else ""))
    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / "summary.txt").write_text("\n".join(inputs) + "\n\n" + table + "\n\n" + notes + "\n"
                                     + "\n".join(failures) + "\n" + summary + "\n")
    print(table)
    print(notes)
    print(summary)
    return 0 if verdict == "PASS" else 1


def level_figure(results, mode, corner, side, area):
    """The same paths' worst slack in the level runs, for comparison."""
    sources = {"partition": [("dre_stripe", "partition")], "top": [("dre_top", "top")],
               "edge": [("dre_top", "edge"), ("dre_stripe", "edge")]}[area]
    values = []
    for level, key in sources:
        entry = results.get(f"{level}/{mode}_{corner}", {"slack": {}})["slack"].get((side, key))
        if entry and entry["slack"] is not None:
            values.append(entry["slack"])
    return f"{min(values):+.3f}" if values else "-"


def estimated(results, mode, corner, area):
    """A figure rests on unannotated wires where a run behind it has connected
    drivers without parasitics, or with partial ones."""
    levels = {"partition": ["dre_stripe"], "top": ["dre_top"], "edge": ["dre_top", "dre_stripe"]}[area]
    for name in [f"flat/{mode}_{corner}"] + [f"{level}/{mode}_{corner}" for level in levels]:
        result = results.get(name)
        if result and any(kind != "open" for _, kind in result["drivers"]):
            return True
    return False


def explained(mode, endpoint):
    for pattern, reason in EXPECTED_UNCONSTRAINED.get(mode, []):
        if re.fullmatch(pattern, endpoint):
            return reason
    return None


def grouped(results, key):
    """Runs that share one list, so that each list is printed once."""
    groups = {}
    for name, result in sorted(results.items()):
        entries = tuple(key(name, result))
        if entries:
            groups.setdefault(entries, []).append(name)
    return groups


def listings(results):
    lines = ["Unconstrained endpoints"]
    groups = grouped(results, lambda name, result: result["unconstrained"] or [])
    for endpoints, names in groups.items():
        modes = {name.split("/")[1].rsplit("_", 1)[0] for name in names}
        lines.append(f"  {len(endpoints)} in {', '.join(names)}")
        for endpoint in endpoints:
            reasons = {explained(mode, endpoint) for mode in modes}
            reason = reasons.pop() if len(reasons) == 1 else None
            lines.append(f"    {endpoint}: {reason or 'not explained'}")
    if not groups:
        lines.append("  none")
    lines += ["", "Unannotated drivers (open: no net or no load, so no wire to annotate)"]
    groups = grouped(results, lambda name, result: result["drivers"])
    for drivers, names in groups.items():
        kinds = sorted({kind for _, kind in drivers})
        lines.append(f"  {len(drivers)} ({', '.join(kinds)}) in {', '.join(names)}")
        for driver, kind in drivers:
            lines.append(f"    {driver} {kind}")
    if not groups:
        lines.append("  none")
    return "\n".join(lines)


def required_uncertainty():
    """The largest hold and setup uncertainty that either level's limits ask."""
    hold = setup = 0.0
    for path in LIMITS:
        with open(path, "rb") as file:
            limits = tomllib.load(file)
        for clock in limits.get("timing", {}).get("clock", []):
            if "uncertainty_ns" in clock:
                hold = max(hold, clock["uncertainty_ns"][0])
                setup = max(setup, clock["uncertainty_ns"][1])
    return hold, setup


def margins(name):
    """Uncertainty of every clock and the derates, as the timer holds them."""
    path = OUT / name / "effective.sdc"
    if not path.is_file():
        fail(f"{name}: no effective.sdc")
        return
    try:
        hold_limit, setup_limit = required_uncertainty()
    except (OSError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the limits: {error}")
        return
    clocks = {}
    derates = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in {"create_clock", "create_generated_clock"}:
            clocks[words[words.index("-name") + 1]] = {"setup": 0.0, "hold": 0.0}
        elif words[0] == "set_clock_uncertainty" and words[-1] in clocks:
            value = float(words[-2])
            for side in ["setup", "hold"]:
                if f"-{side}" in words or not {"-setup", "-hold"} & set(words):
                    clocks[words[-1]][side] = max(clocks[words[-1]][side], value)
        elif words[0] == "set_timing_derate" and not any(word.startswith("[") for word in words):
            kinds = [kind for kind in ["cell_delay", "net_delay"] if f"-{kind}" in words] or ["cell_delay", "net_delay"]
            for side in ["early", "late"]:
                if f"-{side}" in words:
                    for kind in kinds:
                        derates[(side, kind)] = float(words[-1])
    if not clocks:
        fail(f"{name}: no clocks in effective.sdc")
    for clock, values in clocks.items():
        if values["setup"] < setup_limit - 1e-9 or values["hold"] < hold_limit - 1e-9:
            fail(f"{name}: clock {clock} has uncertainty {values['hold']:g} hold, {values['setup']:g} setup, "
                 f"below the limits' {hold_limit:g} and {setup_limit:g}")
    for kind in ["cell_delay", "net_delay"]:
        early = derates.get(("early", kind), 1.0)
        late = derates.get(("late", kind), 1.0)
        if early > 1 - DERATE + 1e-9 or late < 1 + DERATE - 1e-9:
            fail(f"{name}: {kind} derates {early:g} early and {late:g} late, less than {DERATE:.0%}")


def judge(mode, corner, result, results):
    name = f"flat/{mode}_{corner}"
    margins(name)
    for (side, area), entry in result["slack"].items():
        if entry["failing"] > 0 or (entry["slack"] is not None and entry["slack"] < LIMIT_NS):
            word = "setup" if side == "max" else "hold"
            fail(f"{name}: {word} slack {entry['slack']:+.3f} ns in {area} paths, {entry['failing']} endpoints, "
                 f"TNS {entry['tns']:.3f} ns")
    if result.get("pulse_width", 0) > 0:
        fail(f"{name}: {result['pulse_width']} pulse width violations")
    annotation = result.get("annotation")
    if annotation is None:
        fail(f"{name}: no parasitic annotation figures")
    elif annotation[1] or annotation[2]:
        fail(f"{name}: {annotation[1]} connected drivers without and {annotation[2]} with partial parasitics")
    for run in [name, f"dre_top/{mode}_{corner}", f"dre_stripe/{mode}_{corner}"]:
        drivers_listed(run, results.get(run))
        unexplained = [endpoint for endpoint in (results.get(run) or {}).get("unconstrained") or []
                       if explained(mode, endpoint) is None]
        if unexplained:
            fail(f"{run}: {len(unexplained)} unconstrained endpoints not explained: {' '.join(unexplained[:4])}")
    if result["unconstrained"] is None:
        fail(f"{name}: no unconstrained endpoint count")
        return
    allowed = set()
    counted = 0
    for level, prefixes in [("dre_top", [""]), ("dre_stripe", [f"{instance}/" for instance in INSTANCES])]:
        level_result = results.get(f"{level}/{mode}_{corner}")
        if level_result is None or level_result["unconstrained"] is None:
            fail(f"{name}: no unconstrained endpoint count of the {level} run")
            continue
        counted += len(level_result["unconstrained"]) * len(prefixes)
        allowed |= {prefix + endpoint for prefix in prefixes for endpoint in level_result["unconstrained"]}
    new = [endpoint for endpoint in result["unconstrained"] if endpoint not in allowed]
    if len(result["unconstrained"]) > counted or new:
        fail(f"{name}: {len(result['unconstrained'])} unconstrained endpoints against {counted} in the level runs"
             + (f", new: {' '.join(new[:4])}" if new else ""))


def drivers_listed(name, result):
    """The listed drivers agree with the timer's counts."""
    if result is None or result.get("annotation") is None:
        return
    listed, connected, partial = result["annotation"]
    kinds = [kind for _, kind in result["drivers"]]
    if (len(kinds) - kinds.count("partial"), kinds.count("connected"), kinds.count("partial")) != (
            listed, connected, partial):
        fail(f"{name}: unannotated driver list does not match the counts {listed}, {connected}, {partial}")


def notes_text(results):
    lines = []
    for name, result in sorted(results.items()):
        unconstrained = "-" if result["unconstrained"] is None else len(result["unconstrained"])
        annotation = result.get("annotation", ["-", "-", "-"])
        lines.append(f"{name:24s} unconstrained {unconstrained}, unannotated drivers {annotation[0]} "
                     f"({annotation[1]} connected, {annotation[2]} partial), pulse width violations "
                     f"{result.get('pulse_width', '-')}, warnings {len(result.get('warnings', []))}")
        for clock, pin, latency, *means in result["references"]:
            lines.append(f"    reference {clock}: {pin} at {latency} ns, mean {' '.join(means)}")
        held = {}
        for pin, value in result["cases"]:
            held.setdefault(pin.split("/", 1)[1], set()).add(value)
        if held:
            lines.append("    partition mode pins: " + ", ".join(f"{port} {'/'.join(sorted(values))}"
                                                          for port, values in sorted(held.items())))
        for warning in result.get("warnings", [])[:5]:
            lines.append(f"    {warning}")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
