#!/usr/bin/env python3
#------------------------------------------------------------------------------
# group_ir.py
# Scan group and BIST IR drop runs and report
#------------------------------------------------------------------------------
# Inputs may be replaced through the environment, so that a damaged copy can
# be checked in place of a build output. STRIPE_FINAL, STRIPE_VIEWS and
# TOP_FINAL name another release's folders, and SPARES_USED the top's spare
# use table after a metal-only change.

import concurrent.futures
import csv
import hashlib
import os
import re
import subprocess
import sys
import time

SUPPLY_MV = 1200.0
SCALE = 1.25
LIMITS_MV = {"dre_stripe": 3.6, "dre_top": 15.6}
SHARES = {"dre_stripe": "0.3%", "dre_top": "1.3%"}
JOBS = 4
TIMEOUT_S = 1800
PIX_PERIOD = os.environ.get("PIX_PERIOD") or "7.005"

STRIPE_CASES = ["shift", "capture", "bist", "idle"]
TOP_CASES = [f"shift{g}" for g in range(5)] + [f"capture{g}" for g in range(5)] + [f"bist{s}" for s in range(4)]

# Cases that the report judges, with their description
DESCRIPTIONS = {
    "shift": "scan shift, one partition group",
    "capture": "scan capture, one partition group",
    "bist": "BIST, marched partition",
    "idle": "BIST, partition not marched",
}


def fail(message):
    print(f"shift_ir FAIL {message}")
    sys.exit(1)


def describe(level, case):
    if level == "dre_stripe":
        return DESCRIPTIONS[case]
    kind, number = case[:-1], case[-1]
    if kind == "bist":
        return f"BIST, u_stripe{number} marched"
    return f"scan {kind}, group {number}"


def run_case(level, case, out, environment):
    folder = os.path.join(out, "runs", level, case)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(out, "runs", f"{level}_{case}.log")
    env = dict(environment, LEVEL=level, CASE=case, OUT=folder)
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(
                ["openroad", "-no_init", "-no_splash", "-exit", "scripts/group_ir.tcl"],
                stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return level, case, log, status, time.time() - start


def parse(level, case, log, status):
    """Figures of one run, or the reason it can't be judged."""
    text = open(log).read()
    if status != 0 or "RESULT DONE" not in text:
        reason = re.findall(r"^RESULT FAIL (.*)$", text, re.M)
        return None, f"{level} {case}: " + (reason[0] if reason else f"run ended with {status}, see {log}")

    load = re.findall(r"^LOAD \S+ \S+ current_ma (\S+) cells_mw (\S+) partitions_mw (\S+)$", text, re.M)
    nets = re.findall(r"^NET \S+ \S+ (VDD|VSS) sources (\d+) drop_mv (\S+) at (.*)$", text, re.M)
    solver = re.findall(r"^Worstcase IR drop: (\S+) V$", text, re.M)
    if len(load) != 1 or len(nets) != 2 or len(solver) != 2:
        return None, f"{level} {case}: unparsed result lines in {log}"

    figures = {"current_ma": float(load[0][0]), "nets": {}}
    for (net, sources, drop, place), reported in zip(nets, solver):
        # The solver's worst node may lie on a wire rather than a pin
        drop_mv = max(float(drop), 1e3 * float(reported))
        figures["nets"][net] = (drop_mv, f"{net} {place}", int(sources))
    return figures, None


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    out = os.environ.get("OUT", "build/shift_ir")
    stripe_views = os.environ.get("STRIPE_VIEWS", "build/dre_stripe/views")
    stripe_lef = os.environ.get("BLOCK_LEF", os.path.join(stripe_views, "dre_stripe.lef"))
    stripe_lib = os.environ.get("BLOCK_LIB", os.path.join(stripe_views, "dre_stripe_typ.lib"))
    stripe_final = os.environ.get("STRIPE_FINAL", "build/dre_stripe/final")
    top_final = os.environ.get("TOP_FINAL", "build/dre_top/final")
    inputs = {
        "dre_stripe": (os.environ.get("STRIPE_DEF", os.path.join(stripe_final, "dre_stripe.def")),
                       os.environ.get("STRIPE_SPEF", os.path.join(stripe_final, "dre_stripe.spef"))),
        "dre_top": (os.environ.get("TOP_DEF", os.path.join(top_final, "dre_top.def")),
                    os.environ.get("TOP_SPEF", os.path.join(top_final, "dre_top.spef"))),
    }
    spares_used = os.environ.get("SPARES_USED", "")
    for path in [*inputs["dre_stripe"], *inputs["dre_top"], stripe_lef, stripe_lib, "scripts/group_ir.tcl",
                 *([spares_used] if spares_used else [])]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing input {path}")

    # Layouts and views of this run, so that its figures can be matched to sign-off's
    used = [["level", "view", "path", "sha256"]]
    for level, (def_file, spef_file) in inputs.items():
        used.append([level, "def", def_file, hashlib.sha256(open(def_file, "rb").read()).hexdigest()])
        used.append([level, "spef", spef_file, hashlib.sha256(open(spef_file, "rb").read()).hexdigest()])
    for view, path in [("lef", stripe_lef), ("lib", stripe_lib)]:
        used.append(["dre_stripe", view, path, hashlib.sha256(open(path, "rb").read()).hexdigest()])
    if spares_used:
        used.append(["dre_top", "spares_used", spares_used, hashlib.sha256(open(spares_used, "rb").read()).hexdigest()])

    selected = os.environ.get("CASES", "").split()
    plan = {"dre_stripe": STRIPE_CASES, "dre_top": TOP_CASES}
    if selected:
        plan = {level: [c for c in cases if f"{level}:{c}" in selected] for level, cases in plan.items()}
        if plan["dre_top"] and not plan["dre_stripe"]:
            plan["dre_stripe"] = STRIPE_CASES
    os.makedirs(os.path.join(out, "runs"), exist_ok=True)

    # Partition first, since the top draws the partitions' loads
    results = {}
    problems = []
    times = {}
    for level in ["dre_stripe", "dre_top"]:
        if not plan[level]:
            continue
        def_file, spef_file = inputs[level]
        environment = dict(os.environ, DEF=def_file, SPEF=spef_file, BLOCK_LEF=stripe_lef,
                           BLOCK_LIB=stripe_lib, LOADS=os.path.join(out, "runs", "dre_stripe"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
            runs = [pool.submit(run_case, level, case, out, environment) for case in plan[level]]
            for run in concurrent.futures.as_completed(runs):
                level_name, case, log, status, seconds = run.result()
                times[(level_name, case)] = seconds
                figures, problem = parse(level_name, case, log, status)
                if problem:
                    problems.append(problem)
                else:
                    results[(level_name, case)] = figures

    # Table
    lines = []
    lines.append("Static IR drop of each scan group in its 10 ns slot and of memory BIST")
    lines.append("Each level's share of 1.2 V per rail holds at the slot's own current, as the functional shares")
    lines.append(f"hold at the workload's power. Scaled by {SCALE}, a drop is held to the same share of 2% in place")
    lines.append("of 1.6%, which is the same bound.")
    lines.append("")
    header = f"{'case':<12} {'level':<11} {'current mA':>10} {'VDD mV':>8} {'VSS mV':>8} {'drop %':>7} " \
             f"{'x1.25 mV':>9} {'limit mV':>8}  {'verdict':<7} {'run s':>6}  worst place (rail, pin, x, y um)"
    lines.append(header)
    lines.append("-" * len(header))
    verdicts = {}
    rails = [["level", "case", "rail", "current_ma", "drop_mv", "limit_mv", "verdict", "place"]]
    for level in ["dre_stripe", "dre_top"]:
        for case in plan[level]:
            key = (level, case)
            if key not in results:
                lines.append(f"{case:<12} {level:<11} {'-':>10} {'-':>8} {'-':>8} {'-':>7} {'-':>9} "
                             f"{LIMITS_MV[level]:>8.1f}  {'FAIL':<7} {times.get(key, 0):>6.0f}  not judged")
                verdicts[key] = (False, None)
                continue
            figures = results[key]
            drop_mv, place, _ = max(figures["nets"].values())
            scaled = SCALE * drop_mv
            passed = drop_mv <= LIMITS_MV[level]
            verdicts[key] = (passed, drop_mv)
            vdd_mv = figures["nets"]["VDD"][0]
            vss_mv = figures["nets"]["VSS"][0]
            lines.append(f"{case:<12} {level:<11} {figures['current_ma']:>10.2f} {vdd_mv:>8.3f} {vss_mv:>8.3f} "
                         f"{100 * drop_mv / SUPPLY_MV:>7.3f} {scaled:>9.3f} {LIMITS_MV[level]:>8.1f}  "
                         f"{'PASS' if passed else 'FAIL':<7} {times[key]:>6.0f}  {place}")
            for net, (net_mv, net_place, _) in sorted(figures["nets"].items()):
                rails.append([level, case, net, f"{figures['current_ma']:.4f}", f"{net_mv:.4f}",
                              f"{LIMITS_MV[level]:.1f}", "PASS" if net_mv <= LIMITS_MV[level] else "FAIL",
                              net_place.split(" ", 1)[1]])
    lines.append("")
    lines.append("Cases: shift and capture at dre_stripe are one partition group, idle a partition that BIST")
    lines.append("does not march. At dre_top, shiftN and captureN are group N (0 to 3 the partitions, 4 the")
    lines.append("top's own flops) and bistN marches u_stripeN while the other partitions idle.")
    lines.append("Activity: one clock edge pair of the group per 10 ns slot, every register output of the")
    lines.append("group 0.5 transitions per edge, logic propagated. Shift holds the SRAM enables off through")
    lines.append("scan_en. Capture adds each SRAM's costliest access on its functional ports. BIST writes the")
    lines.append(f"marched partition's five SRAMs every {PIX_PERIOD} ns cycle, and every clock gate is taken as open.")
    lines.append("Feed: the partition along its TopMetal1 pin shapes, the top at its TopMetal2 taps. At the")
    lines.append("top each partition draws its current along its pin straps in segments of")
    lines.append("about 40 um, as its own run places the cells' power.")
    if problems:
        lines.append("")
        lines.append("Runs that could not be judged:")
        lines.extend(f"  {problem}" for problem in sorted(problems))

    # Worst scan group and BIST at each level
    summary = []
    for level in ["dre_stripe", "dre_top"]:
        for kind, pattern in [("scan", r"^(shift|capture)"), ("BIST", r"^(bist|idle)")]:
            judged = [(verdicts[(level, c)][1], c) for c in plan[level]
                      if re.match(pattern, c) and verdicts[(level, c)][1] is not None]
            if judged:
                worst, case = max(judged)
                summary.append(f"{level} {kind} worst {case} {worst:.2f} mV of {LIMITS_MV[level]:.1f}")
    passed = bool(verdicts) and all(v[0] for v in verdicts.values()) and not problems
    failed = [f"{level}:{case}" for (level, case), (ok, _) in verdicts.items() if not ok]
    line = f"shift_ir {'PASS' if passed else 'FAIL'} " + "; ".join(summary)
    if failed:
        line += f"; failing {' '.join(failed)}"
    lines.append("")
    lines.append(line)

    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Each rail of each judged case, for the IR results table
    with open(os.path.join(out, "rails.csv"), "w", newline="") as handle:
        csv.writer(handle).writerows(rails)
    with open(os.path.join(out, "inputs.csv"), "w", newline="") as handle:
        csv.writer(handle).writerows(used)
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
