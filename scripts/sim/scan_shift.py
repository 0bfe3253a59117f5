#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : gate-level scan shift check of every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# No bytecode cache is left in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
KIT_CELLS = os.path.join(ROOT, "scripts", "sim", "kit_cells.v")
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# Chains of each level, and those that run through the partitions
LEVELS = {
    "l2c_bank": {"chains": 2, "partition_chains": 0},
    "issoire_l2c": {"chains": 12, "partition_chains": 8},
}


class CheckFailed(Exception):
    pass


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = [line.rstrip() for line in handle][-15:]
        print("\n".join(tail))
        raise CheckFailed(f"{os.path.basename(command[0])} failed, see {log}")


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckFailed(f"no {what} at {path}")


def stitch_lengths(log):
    lengths = {}
    with open(log) as handle:
        for line in handle:
            match = re.search(r"chain \S+: (\d+) flops on .*scan_in\[(\d+)\] to", line)
            if match:
                lengths[int(match.group(2))] = int(match.group(1))
    return lengths


# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------
def top_copy(top_netlist, out):
    """Copy the top netlist without any stand-in module of the partition."""
    with open(top_netlist) as handle:
        text = handle.read()
    text = re.sub(r"\bmodule\s+l2c_bank\b.*?\bendmodule\b", "", text, flags=re.S)
    path = os.path.join(out, "issoire_l2c.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def cell_models(out, liberty):
    """Cell models from Liberty, without the cells that kit_cells.v models."""
    with open(KIT_CELLS) as handle:
        own = re.findall(r"^module\s+(\w+)", handle.read(), re.M)
    path = os.path.join(out, "cells.v")
    script = f"read_liberty -ignore_miss_func {liberty}; delete {' '.join(own)}; write_verilog -noattr {path}"
    run(["yosys", "-q", "-p", script], os.path.join(out, "cells.log"))
    with open(path) as handle:
        models = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    if "sg13g2_slgcp_1" not in own:
        raise CheckFailed("kit_cells.v has no model of the clock gate")
    return path, models | set(own)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckFailed("PDK_ROOT is not set")
    liberty = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_dir = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    sram_models = [os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sram_models += [os.path.join(sram_dir, f"{sram}.v") for sram in SRAMS]
    for path in [liberty] + sram_models:
        need_file(path, "kit file")
    need_file(args.bank, "partition netlist")
    netlists = [args.bank]
    if args.level == "issoire_l2c":
        need_file(args.top, "top netlist")
        netlists.append(top_copy(args.top, out))

    # ------------------------------------------------------------------------
    # Chains traced through the netlists
    # ------------------------------------------------------------------------
    try:
        traced = scan_chains.trace(netlists, args.level)
    except scan_chains.NetlistError as error:
        raise CheckFailed(f"netlist not read: {error}")
    problems = []
    for module, result in traced.items():
        print(f"{module}: {result['scan_flops']} scan flops, {result['orphans']} on no chain")
        if result["orphans"]:
            problems.append(f"{module}: {result['orphans']} scan flops on no chain "
                            f"({', '.join(result['orphan_examples'])})")
    chains = traced[args.level]["chains"]
    expected = LEVELS[args.level]["chains"]
    if len(chains) != expected:
        problems.append(f"{len(chains)} scan inputs instead of {expected}")
    for index, chain in enumerate(chains):
        if chain["error"]:
            problems.append(chain["error"])
        elif chain["scan_out"] != f"scan_out[{index}]":
            problems.append(f"chain from {chain['scan_in']} ends at {chain['scan_out']}")
        elif chain["inverted"]:
            problems.append(f"chain from {chain['scan_in']} inverts its data")

    # Lengths that the stitch stage reported, where its logs are given
    logged = {}
    for level, log in ((args.level, args.log), ("l2c_bank", args.bank_log)):
        if level in logged:
            continue
        if log and os.path.isfile(log):
            logged[level] = stitch_lengths(log)
            print(f"stitch log {log}: {logged[level]}")
        elif log:
            print(f"stitch log {log} not found, lengths from the netlist only")

    # ------------------------------------------------------------------------
    # Cell models and simulation
    # ------------------------------------------------------------------------
    cells, modeled = cell_models(out, liberty)
    used = set()
    for path in netlists:
        for module in scan_chains.read_netlist(path).values():
            used |= {cell for cell, _ in module.instances.values()}
    missing = sorted(used - modeled - set(SRAMS) - set(traced))
    if missing:
        raise CheckFailed(f"no model for cells {' '.join(missing[:8])}")

    build = os.path.join(out, "obj")
    defines = ["-DFUNCTIONAL"] + (["-DSCAN_TOP"] if args.level == "issoire_l2c" else [])
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb", "-Mdir", build,
               *defines, cells, KIT_CELLS, *sram_models, *netlists, BENCH]
    print("building the bench with Verilator")
    run(command, os.path.join(out, "verilator_build.log"))

    longest = max([c["flops"] for c in chains] + [0])
    max_length = longest + 64
    sim_log = os.path.join(out, "sim.log")
    run([os.path.join(build, "Vscan_shift_tb"), f"+max_length={max_length}",
         "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], sim_log)

    measured = {}
    with open(sim_log) as handle:
        sim_lines = [line.strip() for line in handle]
    for line in sim_lines:
        match = re.match(r"SCAN CHAIN (\d+) (.*)", line)
        if match:
            measured[int(match.group(1))] = match.group(2)
    if not any(line.startswith("SCAN DONE") for line in sim_lines):
        raise CheckFailed(f"simulation did not finish, see {sim_log}")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    through = LEVELS[args.level]["partition_chains"]
    print(f"{'chain':6s} {'traced':>7s} {'logged':>7s} {'shifted':>8s}  result")
    lengths = []
    shift_problems = []
    for index in range(expected):
        chain = chains[index] if index < len(chains) else None
        traced_length = chain["flops"] if chain and not chain["error"] else None
        if index < through:
            logged_length = logged.get("l2c_bank", {}).get(index % 2)
        else:
            logged_length = logged.get(args.level, {}).get(index)
        result = measured.get(index, "not reported")
        shift = re.match(r"LENGTH (\d+) BITS (\d+)$", result)
        shifted = int(shift.group(1)) if shift else None
        if shifted is None:
            shift_problems.append(f"chain {index}: pattern not reproduced ({result.lower()})")
        elif traced_length is not None and shifted != traced_length:
            shift_problems.append(f"chain {index}: shifted length {shifted}, netlist has {traced_length} flops")
        if logged_length is not None and traced_length is not None and logged_length != traced_length:
            problems.append(f"chain {index}: netlist has {traced_length} flops, stitch log {logged_length}")
        state = f"{shift.group(2)} bits unchanged" if shift else result
        print(f"{index:<6d} {traced_length if traced_length is not None else '-':>7} "
              f"{logged_length if logged_length is not None else '-':>7} "
              f"{shifted if shifted is not None else '-':>8}  {state}")
        lengths.append(str(shifted) if shifted is not None else "?")

    # Failures seen in the simulation come first
    problems = shift_problems + problems
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        raise CheckFailed(problems[0] + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else ""))
    return f"{expected} chains of {args.level}, lengths {' '.join(lengths)}"


def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift check.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--top", help="netlist of issoire_l2c")
    parser.add_argument("--bank", required=True, help="netlist of l2c_bank")
    parser.add_argument("--log", help="stitch log of the level")
    parser.add_argument("--bank-log", help="stitch log of the partition")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        figure = check(args)
    except CheckFailed as error:
        print(f"scan-shift: FAIL {error}")
        return 1
    except Exception as error:  # a crash is a failure, never a pass
        print(f"scan-shift: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"scan-shift: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
