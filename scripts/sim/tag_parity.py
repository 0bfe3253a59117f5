#!/usr/bin/env python3
# ============================================================================
# tag_parity.py : tag upset by fault injection in the RTL bench
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import restart_latency  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT_CELLS = os.path.join(ROOT, "scripts", "sim", "kit_cells.v")
INJECTOR = os.path.join(ROOT, "tests", "parity", "tag_upset.sv")
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
SEEDS = (1, 2, 3)


class CheckFailed(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def check(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram_dir, f"{sram}.v") for sram in SRAMS]
    with open(os.path.join(ROOT, "designs", "issoire_l2c.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(args.rtl, os.path.basename(path)) if path.startswith("rtl/") else os.path.join(ROOT, path)
           for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    for path in models + rtl + bench + [KIT_CELLS, INJECTOR]:
        if not os.path.isfile(path):
            raise CheckFailed(f"no file {path}")

    # ------------------------------------------------------------------------
    # Bench with the injector bound into it
    # ------------------------------------------------------------------------
    obj = os.path.join(out, "obj")
    log = os.path.join(out, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", "issoire_l2c_tb",
               "-Mdir", obj, KIT_CELLS, *models, *rtl, *bench, INJECTOR]
    if run(command, log) != 0:
        raise CheckFailed(f"Verilator could not build the bench, see {log}")

    # ------------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------------
    problems = []
    upsets = []
    for seed in SEEDS:
        log = os.path.join(out, f"run_seed{seed}.log")
        code = run([os.path.join(obj, "Vissoire_l2c_tb"), "+test=tag_parity", f"+seed={seed}",
                    "+period_ns=5.714"], log)
        with open(log) as handle:
            lines = [line.rstrip() for line in handle]
        printed = [line for line in lines if line and not line.startswith("- ")]
        upset = [line for line in lines if line.startswith("tag upset:")]
        errors = [line for line in lines if line.startswith("ERROR")]
        if code != 0 or not printed or printed[-1] != "BENCH PASS":
            first = errors[0] if errors else (printed[-1] if printed else "no output")
            problems.append(f"seed {seed}: {re.sub(r'^ERROR [0-9]+ ns: ', '', first)}")
        if upset:
            upsets.append(f"seed {seed}: {upset[0][len('tag upset: '):]}")
        print(f"seed {seed}: {printed[-1] if printed else 'no output'} ({log})")
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        raise CheckFailed(problems[0] + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else ""))
    return (f"{len(SEEDS)} seeds: error response, no refill or write-back, way written invalid, "
            f"ERR_LOG with bank, set and way, also beside a refill of the neighbouring way ({upsets[0]})")


def main():
    parser = argparse.ArgumentParser(description="Tag parity error by fault injection.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    return restart_latency.report("tag-parity", check, args, CheckFailed)


if __name__ == "__main__":
    sys.exit(main())
