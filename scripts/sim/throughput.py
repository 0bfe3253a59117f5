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
PROBES = [os.path.join(ROOT, "tests", "throughput", name)
          for name in ("l2c_bank_probe.sv", "l2c_bank_breakdown.sv", "l2c_bubbles.sv")]
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
PERIOD = "+period_ns=5.714"
SEEDS = [1, 2, 3, 4]
NAMES = {"workload": "throughput", "bubbles": "bubbles"}

# Lines of the bubbles run: request_credit, response_credit, two ports, eight
# refills and dma
BUBBLE_CASES = 13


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
    includes = [f"-I{os.path.join(ROOT, path)}" for path in design["bench"]["inc"]]
    files = [KIT_CELLS, *models, *rtl, *bench, *PROBES]
    for path in files:
        if not os.path.isfile(path):
            raise CheckFailed(f"no file {path}")
    obj = os.path.join(out, "obj")
    log = os.path.join(out, "build.log")
    # Verilator 5.046 drops a conditional copy of a local variable that is
    # then given a new function result (x = f(); if (x > m) m = x; x = g();),
    # so its assignment elimination is turned off for the probes
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-life", "-DFUNCTIONAL", *includes,
               "--top-module", "issoire_l2c_tb", "-Mdir", obj, *files]
    if run(command, log) != 0:
        raise CheckFailed(f"Verilator could not build the bench, see {log}")
    return os.path.join(obj, "Vissoire_l2c_tb")


def simulate(binary, plusargs, name, out):
    log = os.path.join(out, f"run_{name}.log")
    code = run([binary, *plusargs, PERIOD], log)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    printed = [line for line in lines if line and not line.startswith(("- ", "PROBE STATUS"))]
    passed = code == 0 and bool(printed) and printed[-1] == "BENCH PASS"
    problem = next((line for line in printed if "ERROR" in line or "Error" in line), "no BENCH PASS")
    return lines, passed, f"run {name} did not pass, see {log}: {problem}"


def numbers(line, count):
    values = [int(word) for word in line.split() if word.isdigit()]
    if len(values) != count:
        raise CheckFailed(f"cannot read {count} numbers from: {line}")
    return values


# The bench's counters against the probe's own count of the same window
def workload_seed(binary, seed, out):
    name = f"workload_seed{seed}"
    lines, passed, problem = simulate(binary, ["+test=workload", f"+seed={seed}"], name, out)
    if not passed:
        raise CheckFailed(problem)
    first = next((i for i, line in enumerate(lines) if line.startswith("bank access counters:")), None)
    last = next((i for i, line in enumerate(lines) if line.startswith("FIGURE port_mbyte_per_s")), None)
    if first is None or last is None:
        raise CheckFailed(f"seed {seed}: the workload printed no window table")
    print(f"--- workload +seed={seed}")
    for line in lines[first:last + 1]:
        print(line)
    for line in lines:
        if line.startswith(("PROBE", "BREAKDOWN")):
            print(line)
    figures = {line.split()[1]: int(line.split()[2]) for line in lines if line.startswith("FIGURE")}
    for figure in ("bank_mbyte_per_s", "port_mbyte_per_s"):
        if figure not in figures:
            raise CheckFailed(f"seed {seed}: the workload printed no FIGURE {figure}")
    counters = [line for line in lines if line.startswith("RATE_ROWS")]
    probes = [line for line in lines if line.startswith("PROBE_ROWS")]
    if len(counters) != 1 or len(probes) != 1:
        raise CheckFailed(f"seed {seed}: {len(counters)} counter and {len(probes)} probe windows, one of each expected")
    counted = numbers(counters[0], 5)
    probed = numbers(probes[0], 4)
    for bank in range(4):
        if counted[bank] != probed[bank]:
            raise CheckFailed(f"seed {seed}: bank {bank}: the probe counted {probed[bank]} row accesses in the window, "
                              f"the counters {counted[bank]}")
    checked = next((line for line in lines if line.startswith("PROBE STATUS")), None)
    if checked is None or numbers(checked, 1)[0] == 0:
        raise CheckFailed(f"seed {seed}: the probe checked no STATUS read")
    figure = 1400 * sum(probed) // counted[4] if counted[4] else -1
    if figure != figures["bank_mbyte_per_s"]:
        raise CheckFailed(f"seed {seed}: the probe's rows give {figure} MB/s, the bench printed "
                          f"{figures['bank_mbyte_per_s']}")
    causes = [line for line in lines if line.startswith("BREAKDOWN") and line.split()[-1].isdigit()]
    if len(causes) < 15:
        raise CheckFailed(f"seed {seed}: the workload printed {len(causes)} breakdown rows, 15 expected")
    return figures["bank_mbyte_per_s"], figures["port_mbyte_per_s"], numbers(checked, 1)[0]


def workload(binary, out):
    results = [workload_seed(binary, seed, out) for seed in SEEDS]
    banks = ", ".join(str(bank) for bank, _, _ in results)
    ports = ", ".join(str(port) for _, port, _ in results)
    reads = sum(status for _, _, status in results)
    return (f"seeds 1 to 4, counters and probe agree, STATUS[12:9] as the bank clocks in {reads} reads; "
            f"bank_mbyte_per_s {banks}; port_mbyte_per_s {ports}")


def bubbles(binary, out):
    lines, passed, problem = simulate(binary, ["+test=bubbles"], "bubbles", out)
    shown = [line for line in lines if line.startswith(("BUBBLES", "BREAKDOWN", "dma stream"))]
    for line in shown:
        print(line)
    if not passed:
        raise CheckFailed(problem)
    misses = [line for line in shown if line.startswith("BUBBLES MISS")]
    cases = [line for line in shown if line.startswith("BUBBLES") and line not in misses]
    if misses:
        raise CheckFailed(f"{len(misses)} of the streams broke their rule, first: {misses[0][len('BUBBLES MISS '):]}")
    if len(cases) != BUBBLE_CASES:
        raise CheckFailed(f"the run printed {len(cases)} cases, {BUBBLE_CASES} expected")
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
