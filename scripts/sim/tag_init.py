#!/usr/bin/env python3
# ============================================================================
# tag_init.py : tag initialization from random and stale macro contents
# ============================================================================

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import restart_latency  # noqa: E402

ROOT = restart_latency.ROOT
FILL = os.path.join(ROOT, "tests", "tag_init", "tag_fill.sv")

# Runs whose first accesses follow a reset: the hit run reads every bank from
# an empty cache, and the core reset run empties it twice under traffic
RUNS = ("hit_latency", "core_reset")

# Every tag valid, dirty and matching, then random contents from three seeds.
# Only the tag macros are filled, and every other register starts at zero.
STARTS = (("stale", ["+tag_fill=stale"]),
          ("seed1", ["+tag_fill=random", "+tag_seed=1"]),
          ("seed2", ["+tag_fill=random", "+tag_seed=2"]),
          ("seed3", ["+tag_fill=random", "+tag_seed=3"]))


class CheckFailed(Exception):
    pass


def check(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(ROOT, "designs", "issoire_l2c.json")) as handle:
        design = json.load(handle)
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    try:
        design_files, netlist = restart_latency.design_sources(args, out)
        defines = ["-DTAG_FILL_NETLIST"] if netlist else []
        binary = restart_latency.build("issoire_l2c_tb", "issoire_l2c_tb", design_files + bench + [FILL], out,
                                       args.threads, defines)
    except restart_latency.CheckFailed as error:
        raise CheckFailed(str(error))

    # ------------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------------
    problems = []
    print(f"{'run':12s} {'start':6s} result")
    for run in RUNS:
        for start, plusargs in STARTS:
            name = f"{run}.{start}"
            lines, passed, log = restart_latency.simulate(name, binary, [f"+test={run}", *plusargs,
                                                                          "+period_ns=5.714"],
                                                          out, "BENCH PASS")
            errors = [line for line in lines if line.startswith("ERROR")]
            filled = any(line.startswith("tag fill:") for line in lines)
            if not filled:
                problems.append(f"{name}: the tag macros were not filled")
            if not passed:
                problems.append(f"{name}: {errors[0] if errors else 'no BENCH PASS'} (see {log})")
            print(f"{run:12s} {start:6s} {'pass' if passed else 'FAIL'}")
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        raise CheckFailed(problems[0] + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else ""))
    basis = "final netlists" if netlist else "RTL"
    return f"{len(RUNS)} runs from {len(STARTS)} starts of the macro contents each, {basis}"


def main():
    parser = argparse.ArgumentParser(description="Tag initialization whatever the macros held.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--top-netlist", help="final netlist of the top, instead of the RTL")
    parser.add_argument("--bank-netlist", help="final netlist of the partition, with --top-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    return restart_latency.report("tag-init", check, args, CheckFailed)


if __name__ == "__main__":
    sys.exit(main())
