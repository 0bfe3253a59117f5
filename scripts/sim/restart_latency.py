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

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT_CELLS = os.path.join(ROOT, "scripts", "sim", "kit_cells.v")
MONITOR = os.path.join(ROOT, "tests", "restart", "restart_monitor.sv")
BIND_RTL = os.path.join(ROOT, "tests", "restart", "restart_bind_rtl.sv")
BIND_NETLIST = os.path.join(ROOT, "tests", "restart", "restart_bind_netlist.sv")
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


def build(name, top, files, out, threads, defines=()):
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(sram_dir, f"{sram}.v") for sram in SRAMS]
    for path in models + files:
        if not os.path.isfile(path):
            raise CheckFailed(f"no file {path}")
    obj = os.path.join(out, f"obj_{name}")
    log = os.path.join(out, f"build_{name}.log")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", *defines, "--top-module", top,
               "-Mdir", obj, KIT_CELLS, *models, *files]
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


def design_sources(args, out):
    """The RTL, or the final netlists with cell models from Liberty."""
    if args.top_netlist:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckFailed("PDK_ROOT is not set")
        liberty = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
        for path, what in ((liberty, "kit Liberty"), (args.top_netlist, "top netlist"),
                           (args.bank_netlist, "partition netlist")):
            if not path or not os.path.isfile(path):
                raise CheckFailed(f"no {what} {path}")
        cells, _ = scan_shift.cell_models(out, liberty)
        print(f"final netlists {args.top_netlist} and {args.bank_netlist}")
        return [cells, scan_shift.top_copy(args.top_netlist, out), args.bank_netlist], True
    with open(os.path.join(ROOT, "designs", "issoire_l2c.json")) as handle:
        design = json.load(handle)
    print(f"RTL of {args.rtl}")
    return [os.path.join(args.rtl, os.path.basename(path)) if path.startswith("rtl/") else os.path.join(ROOT, path)
            for path in design["files"]], False


def check(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(ROOT, "designs", "issoire_l2c.json")) as handle:
        design = json.load(handle)
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]

    # ------------------------------------------------------------------------
    # Design: the RTL, or the final netlists
    # ------------------------------------------------------------------------
    # The netlists keep no wake net, so there the wake is the request at the
    # partition pins, and both figures are taken from the request register.
    design_files, netlist = design_sources(args, out)
    binding = BIND_NETLIST if netlist else BIND_RTL
    defines = ["-DRESTART_NETLIST"] if netlist else []

    # ------------------------------------------------------------------------
    # Runs: the own bench, then the top bench's stopped-bank run
    # ------------------------------------------------------------------------
    own = build("restart_tb", "restart_tb", design_files + [OWN_BENCH, MONITOR, binding], out, args.threads,
                defines)
    top = build("issoire_l2c_tb", "issoire_l2c_tb", design_files + bench + [MONITOR, binding], out, args.threads,
                defines)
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
    # Requests reach the partition pins only on falling edges of bank_clk_div,
    # so in the netlists the requester's phase is not seen at the wake, and
    # the restarts of each bank are taken together. The own bench issues its
    # reads at both levels of the divider.
    phases = ("any",) if netlist else PHASES
    problems = []
    worst = {}
    skipped = {"sram": 0, "no_request": 0}
    for event in found:
        if netlist:
            event["phase"] = "any"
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
        for phase in phases:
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
    basis = "4 banks, final netlists, wake taken at the request" if netlist else "4 banks, both phases, RTL"
    return (f"worst {worst_wake:.1f} bank cycles from the wake ({worst_request:.1f} from the request register), "
            f"limit {LIMIT:g}, {count} restarts, {basis}")


def main():
    parser = argparse.ArgumentParser(description="Restart latency of stopped banks.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL")
    parser.add_argument("--top-netlist", help="final netlist of the top, instead of the RTL")
    parser.add_argument("--bank-netlist", help="final netlist of the partition, with --top-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    return report("restart-latency", check, args, CheckFailed)


def report(name, run, args, failure):
    """Run a check and print its verdict line; the exit code follows it."""
    try:
        figure = run(args)
    except failure as error:
        print(f"{name}: FAIL {error}")
        return 1
    except Exception as error:  # a crash is a failure, never a pass
        print(f"{name}: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"{name}: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
