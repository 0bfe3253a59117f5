#!/usr/bin/env python3
# ============================================================================
# reset_crossings.py : reset assertion against running readers, gate level
# ============================================================================

import argparse
import concurrent.futures
import glob
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(ROOT, "tests", "reset", "reset_crossings_tb.sv")
FLOP_MODEL = os.path.join(ROOT, "tests", "reset", "crossing_cells.v")
KIT_CELLS = os.path.join(ROOT, "scripts", "sim", "kit_cells.v")
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# The one flop cell that the spread model covers
SPREAD_FLOP = "sg13g2_dfrbpq_1"

CASES = {
    "a": "cfg_rst_n during register writes",
    "b": "core_rst_n under held DMA and configuration valids",
    "c": "dma_rst_n in mid-burst of DMA writes",
}

# Trials of each case, each with its own reset time and spread seed
TRIALS = {"a": 64, "b": 12, "c": 16}

# A case still running after this long has hung
CASE_TIMEOUT_S = 900


class CheckFailed(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd or ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    if result.returncode != 0:
        print("\n".join(lines[-15:]))
        raise CheckFailed(f"{os.path.basename(command[0])} failed, see {log}")
    return lines


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckFailed(f"no {what} {path}")


# ----------------------------------------------------------------------------
# Netlist of the top, the partition as a black box
# ----------------------------------------------------------------------------
def synthesize(sources, libs, out, threads):
    """Netlist of issoire_l2c with one kit flop per register bit, written again when its inputs change."""
    netlist = os.path.join(out, "issoire_l2c_flops.v")
    script = os.path.join(out, "synth.ys")
    cell_lib = libs[0]
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    lines += [f"read_slang {' '.join(sources)} --top issoire_l2c --blackboxed-module l2c_bank",
              "hierarchy -top issoire_l2c",
              "proc",
              "flatten",
              "opt_clean",
              "memory -nomap",
              "memory_map",
              "opt -fast",
              "dffunmap",
              "simplemap t:$dff t:$adff t:$sdff t:$dffsr t:$aldff t:$adffe t:$sdffe t:$dffe",
              f"dfflibmap -liberty {cell_lib}",
              "opt_clean",
              "bwmuxmap",
              "demuxmap",
              "stat",
              f"write_verilog -noattr {netlist}"]
    text = "\n".join(lines) + "\n"
    digest = hashlib.sha256(text.encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = netlist + ".sha256"
    if os.path.isfile(netlist) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                print(f"netlist {netlist} up to date")
                return netlist
    for path in (netlist, stamp):
        if os.path.exists(path):
            os.remove(path)
    with open(script, "w") as handle:
        handle.write(text)
    print("mapping every register bit of issoire_l2c to a kit flop, l2c_bank a black box")
    env = dict(os.environ, YOSYS_MAX_THREADS=str(threads))
    log = os.path.join(out, "synth.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.DEVNULL, env=env, cwd=out)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckFailed(f"synthesis failed, see {log}")
    with open(netlist) as handle:
        leftovers = sorted(set(re.findall(r"^\s*\\?(\$\w+)\s", handle.read(), re.M)))
    if leftovers:
        raise CheckFailed(f"the netlist keeps Yosys cells that Icarus cannot simulate: {' '.join(leftovers)}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return netlist


def sequential_cells(liberty):
    """Cells with an ff or latch group, and the pins named in their clear and preset."""
    cells = {}
    name = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            if name and re.match(r"\s*(ff|latch)\s*\(", line):
                cells.setdefault(name, set())
            match = re.match(r"\s*(clear|preset)\s*:\s*\"?!?\s*(\w+)", line)
            if name and match:
                cells.setdefault(name, set()).add(match.group(2))
    return cells


# ----------------------------------------------------------------------------
# Spread rewrite
# ----------------------------------------------------------------------------
def spread_netlist(netlist, sequential, modeled, out):
    """Give every flop an index, so that its reset and D pins get delays of their own."""
    with open(netlist) as handle:
        text = handle.read()
    used = {}
    for cell in re.findall(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?\\?\S+\s*\(", text, re.M):
        used[cell] = used.get(cell, 0) + 1
    others = sorted(cell for cell in used if cell in sequential and cell != SPREAD_FLOP and cell not in modeled)
    if others:
        raise CheckFailed(f"sequential cells without a spread model: {' '.join(others)}")
    if not used.get(SPREAD_FLOP):
        raise CheckFailed(f"no {SPREAD_FLOP} in {netlist}")

    nets = {}
    count = 0

    def indexed(match):
        nonlocal count
        body = match.group(3)
        reset = re.search(r"\.RESET_B\(\s*([^()]*?)\s*\)", body)
        net = reset.group(1) if reset else "?"
        kind = "tied" if re.fullmatch(r"1'h1|1'b1", net) else net
        nets[kind] = nets.get(kind, 0) + 1
        text = f"{match.group(1)}{SPREAD_FLOP} #(.INDEX({count})) {match.group(2)} ({body});"
        count += 1
        return text

    # The partition's model is the flat RTL, which keeps no parameters
    text = re.sub(r"(\n *)l2c_bank #\(\n( *\.\w+\([^)]*\),?\n)* *\) ", r"\1l2c_bank ", text)

    pattern = re.compile(rf"^(\s*){SPREAD_FLOP}\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
    text = pattern.sub(indexed, text)
    path = os.path.join(out, "issoire_l2c_spread.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, count, nets


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckFailed("PDK_ROOT is not set")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    cell_lib = os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_libs = [os.path.join(kit, f"sg13g2_sram/lib/{sram}_typ_1p20V_25C.lib") for sram in SRAMS]
    sram_models = [os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sram_models += [os.path.join(kit, f"sg13g2_sram/verilog/{sram}.v") for sram in SRAMS]
    for path in [cell_lib] + sram_libs + sram_models:
        need_file(path, "kit file")
    for path in (BENCH, FLOP_MODEL, KIT_CELLS):
        need_file(path, "bench file")
    for tool in ("yosys", "iverilog", "vvp"):
        if subprocess.run(["which", tool], stdout=subprocess.DEVNULL).returncode != 0:
            raise CheckFailed(f"{tool} not found")

    rtl = os.path.abspath(args.rtl)
    sources = [os.path.join(rtl, "l2c_pkg.sv")]
    sources += sorted(path for path in glob.glob(os.path.join(rtl, "*.sv")) if not path.endswith("l2c_pkg.sv"))
    if len(sources) < 2 or not os.path.isfile(sources[0]):
        raise CheckFailed(f"no RTL in {rtl}")

    # ------------------------------------------------------------------------
    # Netlists and models
    # ------------------------------------------------------------------------
    netlist = synthesize(sources, [cell_lib] + sram_libs, out, args.threads)
    sequential = sequential_cells(cell_lib)
    with open(KIT_CELLS) as handle:
        kit_text = handle.read()
    kit_text = re.sub(rf"module\s+{SPREAD_FLOP}\b.*?endmodule\s*", "", kit_text, flags=re.S)
    own = re.findall(r"^module\s+(\w+)", kit_text, re.M)
    spread, flops, nets = spread_netlist(netlist, sequential, set(own), out)
    print(f"spread netlist: {flops} flops, each with its own reset and capture delay")
    for net, number in sorted(nets.items(), key=lambda item: -item[1]):
        print(f"  {number:6d} reset pins on {net}")

    # The partition keeps its RTL, elaborated flat, with the kit's SRAM models
    bank = os.path.join(out, "l2c_bank_model.v")
    script = "; ".join(
        [f"read_liberty -lib {lib}" for lib in [cell_lib] + sram_libs]
        + [f"read_slang {' '.join(sources)} --top l2c_bank",
           "hierarchy -top l2c_bank", "proc", "flatten", "bwmuxmap", "demuxmap", "opt_clean",
           f"write_verilog -noattr {bank}"])
    run(["yosys", "-q", "-p", script], os.path.join(out, "bank_model.log"))

    # Combinational cells from Liberty; the clock gate, multiplexer and buffer
    # from kit_cells.v; the flop from the spread model
    kit_copy = os.path.join(out, "kit_cells.v")
    with open(kit_copy, "w") as handle:
        handle.write(kit_text)
    cells = os.path.join(out, "cells.v")
    skip = sorted(set(own) | set(sequential))
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_lib}; delete {' '.join(skip)}; "
         f"write_verilog -noattr {cells}"], os.path.join(out, "cells.log"))

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------
    binary = os.path.join(out, "reset_crossings.vvp")
    lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_crossings_tb", "-o", binary,
                 FLOP_MODEL, cells, kit_copy, *sram_models, bank, spread, BENCH],
                os.path.join(out, "iverilog.log"))
    unexpected = [line for line in lines if line.strip()]
    if unexpected:
        print("\n".join(unexpected[:10]))
        raise CheckFailed(f"Icarus reported {len(unexpected)} unexpected lines, see {out}/iverilog.log")

    def simulate(case):
        log = os.path.join(out, f"case_{case}.log")
        command = ["vvp", "-n", binary, f"+case={case}", f"+trials={trials[case]}", f"+seed={args.seed}"]
        try:
            return case, run(command, log, timeout=CASE_TIMEOUT_S), None
        except CheckFailed as error:
            with open(log) as handle:
                return case, [line.rstrip() for line in handle], str(error)

    cases = args.cases.split(",")
    unknown = [case for case in cases if case not in CASES]
    if unknown:
        raise CheckFailed(f"no case {' '.join(unknown)}")
    trials = {case: args.trials or TRIALS[case] for case in cases}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for case, lines, error in pool.map(simulate, cases):
            results[case] = (lines, error)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    problems = []
    for case in cases:
        lines, error = results[case]
        if error:
            problems.append(f"case {case}: {error}")
        done = [line for line in lines if line.startswith(f"CROSSING DONE case={case} ")]
        faults = [line for line in lines if line.startswith(f"CROSSING FAULT case={case} ")]
        setup = [line for line in lines if line.startswith("CROSSING SETUP")]
        for line in setup[:1]:
            print(line[len("CROSSING "):])
        if not done:
            for line in faults:
                print("  " + line[len("CROSSING FAULT "):])
            problems += [line[len("CROSSING FAULT "):] for line in faults[:1]]
            if not error:
                problems.append(f"case {case}: the bench did not finish, see {out}/case_{case}.log")
            continue
        fields = dict(re.findall(r"(\w+)=(\S+)", done[-1]))
        print(f"case {case} ({CASES.get(case, '?')}): {fields.get('trials', '?')} trials run, {len(faults)} faults")
        for line in faults:
            print("  " + line[len("CROSSING FAULT "):])
        if faults:
            problems.append(faults[0][len("CROSSING FAULT "):] + (f" (+{len(faults) - 1} more)" if len(faults) > 1 else ""))
        elif int(fields.get("trials", 0)) < trials[case]:
            problems.append(f"case {case}: {fields.get('trials')} of {trials[case]} trials ran")
    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        raise CheckFailed(problems[0] + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else ""))
    counts = ", ".join(f"{case} {trials[case]}" for case in cases)
    return f"trials {counts}, no fault"


def main():
    parser = argparse.ArgumentParser(description="Reset assertion against running readers, gate level.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", default="a,b,c")
    parser.add_argument("--trials", type=int, default=0, help="trials of every case (default: each its own)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    try:
        figure = check(args)
    except CheckFailed as error:
        print(f"reset-crossings: FAIL {error}")
        return 1
    except Exception as error:  # a crash is a failure, never a pass
        print(f"reset-crossings: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"reset-crossings: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
