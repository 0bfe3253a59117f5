#!/usr/bin/env python3
# ============================================================================
# throughput.py : bank rate and bank bubbles by cause on the RTL
# ============================================================================

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT_CELLS = os.path.join(ROOT, "scripts", "sim", "kit_cells.v")
BREAKDOWN = os.path.join(ROOT, "tests", "throughput", "l2c_bank_breakdown.sv")
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
PERIOD = "+period_ns=5.714"
NAMES = {"workload": "throughput", "bubbles": "bubbles"}


class CheckFailed(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode


def build(rtl_dir, out, threads):
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram_dir, f"{sram}.v") for sram in SRAMS]
    with open(os.path.join(ROOT, "designs", "issoire_l2c.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(rtl_dir, os.path.basename(path)) if path.startswith("rtl/") else os.path.join(ROOT, path)
           for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    files = [KIT_CELLS, *models, *rtl, *bench, BREAKDOWN]
    for path in files:
        if not os.path.isfile(path):
            raise CheckFailed(f"no file {path}")
    obj = os.path.join(out, "obj")
    log = os.path.join(out, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", "issoire_l2c_tb",
               "-Mdir", obj, *files]
    if run(command, log) != 0:
        raise CheckFailed(f"Verilator could not build the bench, see {log}")
    return os.path.join(obj, "Vissoire_l2c_tb")


def simulate(binary, test, out):
    log = os.path.join(out, f"run_{test}.log")
    code = run([binary, f"+test={test}", PERIOD], log)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    printed = [line for line in lines if line and not line.startswith("- ")]
    passed = code == 0 and bool(printed) and printed[-1] == "BENCH PASS"
    problem = next((line for line in printed if "ERROR" in line or "Error" in line), "no BENCH PASS")
    return lines, passed, f"run {test} did not pass, see {log}: {problem}"


def workload(binary, out):
    lines, passed, problem = simulate(binary, "workload", out)
    if not passed:
        raise CheckFailed(problem)
    first = next((i for i, line in enumerate(lines) if line.startswith("bank rate window")), None)
    last = next((i for i, line in enumerate(lines) if line.startswith("FIGURE port_mbyte_per_s")), None)
    if first is None or last is None:
        raise CheckFailed("the workload printed no window table")
    for line in lines[first:last + 1] + [line for line in lines if line.startswith("BREAKDOWN")]:
        print(line)
    figures = {line.split()[1]: int(line.split()[2]) for line in lines if line.startswith("FIGURE")}
    for name in ("bank_mbyte_per_s", "port_mbyte_per_s"):
        if name not in figures:
            raise CheckFailed(f"the workload printed no FIGURE {name}")
    causes = [line for line in lines if line.startswith("BREAKDOWN") and line.split()[-1].isdigit()]
    if len(causes) < 10:
        raise CheckFailed(f"the workload printed {len(causes)} breakdown rows, 10 expected")
    return f"bank_mbyte_per_s {figures['bank_mbyte_per_s']}, port_mbyte_per_s {figures['port_mbyte_per_s']}"


def bubbles(binary, out):
    lines, passed, problem = simulate(binary, "bubbles", out)
    shown = [line for line in lines if line.startswith(("BUBBLES", "BREAKDOWN"))]
    for line in shown:
        print(line)
    if not passed:
        raise CheckFailed(problem)
    cases = [line for line in shown if line.startswith("BUBBLES")]
    if len(cases) < 6:
        raise CheckFailed(f"the run printed {len(cases)} cases, 6 expected")
    return f"{len(cases)} streams, no bubble where none is allowed"


def check(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    binary = build(os.path.abspath(args.rtl), out, args.threads)
    return workload(binary, out) if args.run == "workload" else bubbles(binary, out)


def main():
    parser = argparse.ArgumentParser(description="Bank rate and bank bubbles by cause on the RTL.")
    parser.add_argument("--run", choices=["workload", "bubbles"], default="workload")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    try:
        result = check(args)
    except CheckFailed as error:
        print(f"{NAMES[args.run]}: FAIL {error}")
        return 1
    except Exception as error:  # a crash is a failure, never a pass
        print(f"{NAMES[args.run]}: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"{NAMES[args.run]}: PASS {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
