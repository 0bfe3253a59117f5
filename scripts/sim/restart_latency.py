#!/usr/bin/env python3
# ============================================================================
# restart_latency.py : stopped-bank restart latency at the tag macro pins
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT_CELLS = os.path.join(ROOT, "scripts", "sim", "kit_cells.v")
MONITOR = os.path.join(ROOT, "tests", "restart", "restart_monitor.sv")
OWN_BENCH = os.path.join(ROOT, "tests", "restart", "restart_tb.sv")
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# The specification's limit, in bank cycles from the wake to the first tag read
LIMIT = 3.0
PHASES = ("rise", "fall")


class CheckFailed(Exception):
    pass


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def build(name, top, files, out, threads):
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram_dir, f"{sram}.v") for sram in SRAMS]
    for path in models + files:
        if not os.path.isfile(path):
            raise CheckFailed(f"no file {path}")
    obj = os.path.join(out, f"obj_{name}")
    log = os.path.join(out, f"build_{name}.log")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", top,
               "-Mdir", obj, KIT_CELLS, *models, *files, MONITOR]
    if run(command, log) != 0:
        raise CheckFailed(f"Verilator could not build {name}, see {log}")
    return os.path.join(obj, f"V{top}")


def simulate(name, binary, plusargs, out, last_line):
    log = os.path.join(out, f"run_{name}.log")
    code = run([binary, *plusargs], log)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    printed = [line for line in lines if line and not line.startswith("- ")]
    passed = code == 0 and bool(printed) and printed[-1] == last_line
    return lines, passed, log


def events(name, lines):
    found = []
    for line in lines:
        if not line.startswith("RESTART bank"):
            continue
        fields = line.split()
        event = {"run": name, "bank": int(fields[2]), "phase": fields[4],
                 "wake": float(fields[6]), "request": float(fields[8])}
        if fields[9] == "tag_ns":
            event["tag"] = float(fields[10])
            event["period"] = float(fields[14])
        else:
            event["kind"] = fields[9]
        found.append(event)
    return found


def check(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(ROOT, "designs", "issoire_l2c.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(args.rtl, os.path.basename(path)) if path.startswith("rtl/") else os.path.join(ROOT, path)
           for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]

    # ------------------------------------------------------------------------
    # Runs: the own bench, then the top bench's stopped-bank run
    # ------------------------------------------------------------------------
    own = build("restart_tb", "restart_tb", rtl + [OWN_BENCH], out, args.threads)
    top = build("issoire_l2c_tb", "issoire_l2c_tb", rtl + bench, out, args.threads)
    runs = [("restart_tb", own, [], "RESTART TB PASS"),
            ("stopped_bank", top, ["+test=stopped_bank", "+period_ns=5.714"], "BENCH PASS")]
    found = []
    bench_problems = []
    for name, binary, plusargs, last_line in runs:
        lines, passed, log = simulate(name, binary, plusargs, out, last_line)
        found += events(name, lines)
        if not passed:
            bench_problems.append(f"run {name} did not pass, see {log}")

    # ------------------------------------------------------------------------
    # Latency of every wake that was followed by a cacheable request
    # ------------------------------------------------------------------------
    problems = []
    worst = {}
    skipped = {"sram": 0, "no_request": 0}
    for event in found:
        key = (event["bank"], event["phase"])
        where = f"bank {event['bank']} {event['phase']} phase, wake at {event['wake']:.3f} ns ({event['run']})"
        if "tag" not in event:
            if event["kind"] in skipped:
                skipped[event["kind"]] += 1
            else:
                problems.append(f"{where}: no tag read within 16 bank cycles, limit {LIMIT:g}")
            continue
        from_wake = (event["tag"] - event["wake"]) / event["period"]
        from_request = (event["tag"] - event["request"]) / event["period"]
        if from_wake > LIMIT + 1e-6:
            problems.append(f"{where}: first tag read after {from_wake:.1f} bank cycles, limit {LIMIT:g}")
        best = worst.get(key, (0.0, 0.0, 0))
        worst[key] = (max(best[0], from_wake), max(best[1], from_request), best[2] + 1)

    print(f"{'bank':5s} {'phase':6s} {'wakes':>6s} {'from wake':>10s} {'from request':>13s}  (bank cycles)")
    for bank in range(4):
        for phase in PHASES:
            if (bank, phase) in worst:
                from_wake, from_request, count = worst[(bank, phase)]
                print(f"{bank:<5d} {phase:6s} {count:6d} {from_wake:10.1f} {from_request:13.1f}")
            else:
                print(f"{bank:<5d} {phase:6s} {0:6d} {'-':>10s} {'-':>13s}")
                problems.append(f"bank {bank} {phase} phase: no restart measured")
    print(f"wakes without a tag read: {skipped['sram']} SRAM window accesses, "
          f"{skipped['no_request']} with no request (refill or credit)")

    problems += bench_problems
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        raise CheckFailed(problems[0] + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else ""))
    worst_wake = max(value[0] for value in worst.values())
    worst_request = max(value[1] for value in worst.values())
    count = sum(value[2] for value in worst.values())
    return (f"worst {worst_wake:.1f} bank cycles from the wake ({worst_request:.1f} from the request register), "
            f"limit {LIMIT:g}, {count} restarts, 4 banks x 2 phases")


def main():
    parser = argparse.ArgumentParser(description="Restart latency of stopped banks.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        figure = check(args)
    except CheckFailed as error:
        print(f"restart-latency: FAIL {error}")
        return 1
    except Exception as error:  # a crash is a failure, never a pass
        print(f"restart-latency: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"restart-latency: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
