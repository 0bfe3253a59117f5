#!/usr/bin/env python3
# ============================================================================
# reset_sim.py : four-state reset check of the top RTL in Icarus
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(ROOT, "tests", "reset", "reset_sim_tb.sv")
SRAMS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
PHASES = ["all", "core_rst_n", "cfg_rst_n", "dma_rst_n"]

# Outputs left unchecked: payload that is defined only while its valid is 1,
# and scan data, which is defined only in shift mode
EXEMPT = ("l1p_rsp_data l1p_rsp_id l1d_rsp_data l1d_rsp_id snp_req_addr mem_req_addr mem_req_wdata "
          "dma_bid dma_rid dma_rdata cfg_rdata scan_out u_bank*.rsp_id u_bank*.rsp_data")

# Icarus warns on the timing checks of the kit's cell models, which it ignores
# anyway in a simulation without delays.
KNOWN_NOTES = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


class CheckFailed(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    if result.returncode != 0:
        print("\n".join(lines[-15:]))
        raise CheckFailed(f"{os.path.basename(command[0])} failed, see {log}")
    return lines


def check(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckFailed("PDK_ROOT is not set")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    cell_lib = os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_libs = [os.path.join(kit, f"sg13g2_sram/lib/{sram}_typ_1p20V_25C.lib") for sram in SRAMS]
    models = [os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
              os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(kit, f"sg13g2_sram/verilog/{sram}.v") for sram in SRAMS]
    for path in [cell_lib] + sram_libs + models:
        if not os.path.isfile(path):
            raise CheckFailed(f"no kit file {path}")

    # ------------------------------------------------------------------------
    # Four-state model of the RTL
    # ------------------------------------------------------------------------
    # Icarus cannot read every construct of the RTL, so Yosys elaborates it
    # with read_slang and writes it back as flat Verilog. Kit cells and SRAMs
    # stay instances and are simulated from the kit's own models.
    rtl = os.path.abspath(args.rtl)
    sources = [os.path.join(rtl, "l2c_pkg.sv")]
    sources += sorted(path for path in glob.glob(os.path.join(rtl, "*.sv")) if not path.endswith("l2c_pkg.sv"))
    if len(sources) < 2 or not os.path.isfile(sources[0]):
        raise CheckFailed(f"no RTL in {rtl}")
    model = os.path.join(out, "issoire_l2c_model.v")
    script = "; ".join(
        [f"read_liberty -lib {lib}" for lib in [cell_lib] + sram_libs]
        + [f"read_slang {' '.join(sources)} --top issoire_l2c",
           "hierarchy -top issoire_l2c", "proc", "bwmuxmap", "demuxmap", "opt_clean",
           f"write_verilog -noattr {model}"])
    run(["yosys", "-q", "-p", script], os.path.join(out, "yosys.log"))
    with open(model) as handle:
        leftovers = sorted(set(re.findall(r"^\s*\\?(\$\w+)\s", handle.read(), re.M)))
    if leftovers:
        raise CheckFailed(f"the model keeps Yosys cells that Icarus cannot simulate: {' '.join(leftovers)}")

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------
    binary = os.path.join(out, "reset_sim.vvp")
    lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_sim_tb", "-o", binary, model, BENCH, *models],
                os.path.join(out, "iverilog.log"))
    unexpected = [line for line in lines if line and not KNOWN_NOTES.search(line)]
    if unexpected:
        print("\n".join(unexpected[:10]))
        raise CheckFailed(f"Icarus reported {len(unexpected)} unexpected lines, see {out}/iverilog.log")
    lines = run(["vvp", "-n", binary], os.path.join(out, "vvp.log"))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    poweron = None
    phases = {}
    unknown = {}
    settle = None
    verdict = None
    names = []
    for line in lines:
        if line.startswith("RESET CHECKED"):
            names = line.split()[2:]
        elif line.startswith("RESET POWERON"):
            poweron = [int(value) for value in re.findall(r"\d+", line)]
        elif line.startswith("RESET PHASE"):
            fields = line.split()
            phases[fields[2]] = {fields[i]: int(fields[i + 1]) for i in range(3, len(fields) - 1, 2)}
        elif line.startswith("RESET UNKNOWN"):
            fields = line.split(None, 3)
            unknown[fields[2]] = fields[3]
        elif line.startswith("RESET SETTLE"):
            settle = [int(value) for value in re.findall(r"\d+", line)]
        elif line.startswith("RESET PASS") or line.startswith("RESET FAIL"):
            verdict = line
    if verdict is None or settle is None or poweron is None:
        raise CheckFailed(f"the bench did not finish, see {out}/vvp.log")

    outputs, before = poweron
    print(f"control outputs checked: {outputs} (top ports and partition ports)")
    for start in range(0, len(names), 6):
        print("  " + " ".join(names[start:start + 6]))
    print(f"exempt: {EXEMPT}")
    if len(names) != outputs:
        raise CheckFailed(f"the bench listed {len(names)} outputs and sampled {outputs}")
    print(f"unknown before reset: {before} of {outputs}")
    print(f"checked from {settle[0]} to {settle[1]} core cycles after release, reset held {settle[2]} core cycles")
    print(f"{'reset':12s} {'known from':>10s} {'X in reset':>10s} {'X after':>8s}")
    problems = []
    if before == 0:
        problems.append("no output is unknown before reset, so the model does not carry X")
    for name in PHASES:
        phase = phases.get(name)
        if phase is None:
            problems.append(f"phase {name} not reported")
            continue
        print(f"{name:12s} {phase['known_from']:10d} {phase['unknown_during_reset']:10d} "
              f"{phase['unknown_after_settle']:8d}")
        if phase["unknown_after_settle"]:
            problems.append(f"{name}: control output unknown after release at {unknown.get(name, '?')}")
        elif phase["unknown_during_reset"]:
            problems.append(f"{name}: {phase['unknown_during_reset']} unknown control samples while in reset")
    if verdict.startswith("RESET FAIL") and not problems:
        problems.append(verdict)

    if problems:
        for problem in problems:
            print(f"problem: {problem}")
        raise CheckFailed(problems[0] + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else ""))
    latest = max(phases[name]["known_from"] for name in PHASES)
    return (f"{outputs} control outputs known by core cycle {latest} after release "
            f"(checked {settle[0]} to {settle[1]}), for all resets and each alone")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the top RTL.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        figure = check(args)
    except CheckFailed as error:
        print(f"reset-sim: FAIL {error}")
        return 1
    except Exception as error:  # a crash is a failure, never a pass
        print(f"reset-sim: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"reset-sim: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
