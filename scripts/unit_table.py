#!/usr/bin/env python3
# ============================================================================
# unit_table.py : cells, flip-flops and area of each unit
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = "ihp-sg13g2"
TOP = "issoire_l2c"
PARTITION = "l2c_bank"

# Units in the order of the column, north to south
UNIT_NAMES = {
    "u_l1_port": "L1 ports and miss pipeline",
    "u_wmb": "write-merge buffer",
    "u_xbar": "crossbar",
    "u_cru": "clock and reset unit",
    "u_dma_port": "DMA port",
    "u_mem_port": "memory-side port",
    "u_cfg_port": "configuration port",
}

# Parts of a unit by module; a module not named here is shown by its name
PART_NAMES = {
    "l2c_l1_beats": "line buffers and beats",
    "l2c_async_fifo": "asynchronous FIFO",
    "l2c_dma_slave": "AXI4 slave, burst records",
    "l2c_dma_snoop": "snoop control",
    "l2c_dma_history": "snoop history",
    "l2c_dma_issue": "row requests to the banks",
    "l2c_dma_track": "burst tracker",
    "l2c_cfg_slave": "AXI4-Lite slave",
    "l2c_cfg_regs": "registers",
    "l2c_cfg_sweep": "way changes, cache operations",
}

# Wrappers of single kit cells and synchronizers are counted in the unit
# that holds them, not given rows of their own.
WRAPPERS = ("l2c_bit_sync", "l2c_reset_sync", "l2c_reset_sync_clocked", "l2c_reset_catch", "l2c_clock_buf", "l2c_clock_gate",
            "l2c_clock_mux", "l2c_data_sram", "l2c_tag_sram")

# The floorplan stage removes the synthesis buffers, and sign-off counts
# cells with buffers and ties aside, so the table does the same.
SET_ASIDE = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+|tiehi|tielo)$")


class GeneratorFailed(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        raise GeneratorFailed(f"{command[0]} failed, see {log}")


def orfs_command(level, work, threads, hierarchical):
    config = os.path.join(ROOT, "flow", level, "config.mk")
    return ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
            f"DESIGN_CONFIG={config}", f"WORK_HOME={work}", f"SYNTH_HIERARCHICAL={int(hierarchical)}",
            f"NUM_CORES={threads}", f"FLOW_THREADS={threads}", f"YOSYS_EXE={shutil.which('yosys')}",
            f"OPENROAD_EXE={shutil.which('openroad')}"]


def orfs_variables(level, work, names):
    command = orfs_command(level, work, 1, True) + ["-s"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(":")
        if key in names:
            values[key] = value.split()
    missing = [name for name in names if name not in values]
    if result.returncode != 0 or missing:
        raise GeneratorFailed(f"ORFS did not print {', '.join(missing) or names} for {level}")
    return values


# The flow keeps the same hash of its synthesis inputs beside its netlist,
# so the table can be matched to a flow run.
def source_state(files):
    digest = hashlib.sha256()
    for name in files:
        with open(name, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()[:12]


# ----------------------------------------------------------------------------
# Liberty: area of every cell and whether it is a flip-flop
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    area_pattern = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    flop_pattern = re.compile(r"^\s*ff\s*\(")
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    current = match.group(1)
                    cells[current] = {"area": None, "flop": False}
                    continue
                if current is None:
                    continue
                match = area_pattern.match(line)
                if match and cells[current]["area"] is None:
                    cells[current]["area"] = float(match.group(1))
                elif flop_pattern.match(line):
                    cells[current]["flop"] = True
    if not cells:
        raise GeneratorFailed("no cell read from the Liberty files")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise GeneratorFailed(f"Liberty cell {name} has no area")
    return cells


# ----------------------------------------------------------------------------
# Synthesis, with the unit hierarchy kept or flat as in the flow
# ----------------------------------------------------------------------------
def synthesize(level, build, threads, hierarchical):
    kind = "hierarchical" if hierarchical else "flat"
    work = os.path.join(build, level, kind)
    variables = orfs_variables(level, work, ["LIB_FILES", "VERILOG_FILES", "SDC_FILE"])
    netlist = os.path.join(work, "results", PLATFORM, level, "base", "1_2_yosys.v")
    os.makedirs(work, exist_ok=True)
    if os.path.exists(netlist):
        os.remove(netlist)
    run(orfs_command(level, work, threads, hierarchical) + ["-B", netlist],
        os.path.join(build, f"{level}_{kind}_synth.log"))
    if not os.path.exists(netlist):
        raise GeneratorFailed(f"synthesis of {level} wrote no netlist")

    libs = variables["LIB_FILES"]
    stat = os.path.join(work, "stat.json")
    script = "; ".join([f"read_liberty -lib {lib}" for lib in libs] +
                       [f"read_verilog {netlist}", f"hierarchy -top {level}",
                        f"tee -q -o {stat} stat -json"])
    run(["yosys", "-q", "-p", script], os.path.join(build, f"{level}_{kind}_stat.log"))
    with open(stat) as handle:
        modules = json.load(handle)["modules"]

    config = os.path.join(ROOT, "flow", level, "config.mk")
    state = source_state(variables["VERILOG_FILES"] + variables["SDC_FILE"] + [config])
    return modules, libs, state


# Each kept module is named after the one instance it serves
# (l2c_dma_track$issoire_l2c.u_dma_port.u_track), the top after itself.
def instance_path(name, level):
    name = name.lstrip("\\")
    module, _, path = name.partition("$")
    if not path:
        if module != level:
            raise GeneratorFailed(f"module {module} has no instance path")
        return module, level
    return module, path


def count_modules(modules, level, liberty, partitions):
    counts = {}
    for name, stats in modules.items():
        module, path = instance_path(name, level)
        cells = flops = 0
        area = 0.0
        for cell_type, number in stats["num_cells_by_type"].items():
            cell_type = cell_type.lstrip("\\")
            if "$" in cell_type or cell_type in partitions:
                continue
            if cell_type not in liberty:
                raise GeneratorFailed(f"cell {cell_type} in {path} has no Liberty entry")
            if not cell_type.startswith("sg13g2_") or SET_ASIDE.match(cell_type):
                continue
            cells += number
            flops += number if liberty[cell_type]["flop"] else 0
            area += number * liberty[cell_type]["area"]
        counts[path] = {"module": module, "cells": cells, "flops": flops, "area": area}
    return counts


def total_below(counts, path):
    total = {"cells": 0, "flops": 0, "area": 0.0}
    for other, figures in counts.items():
        if other == path or other.startswith(path + "."):
            for key in total:
                total[key] += figures[key]
    return total


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def rows_of(counts, level):
    rows = []
    units = [path.split(".", 1)[1] for path in counts if path.count(".") == 1]
    missing = [unit for unit in UNIT_NAMES if unit not in units]
    unnamed = [unit for unit in units if unit not in UNIT_NAMES]
    if missing or unnamed:
        raise GeneratorFailed(f"units in the netlist ({', '.join(sorted(units))}) differ from "
                              f"the table's ({', '.join(UNIT_NAMES)})")
    for instance, name in UNIT_NAMES.items():
        unit = f"{level}.{instance}"
        rows.append((instance, name, total_below(counts, unit)))
        inner = sorted(path for path in counts
                       if path.startswith(unit + ".") and counts[path]["module"] not in WRAPPERS)
        for path in inner:
            module = counts[path]["module"]
            rows.append((path.split(".", 1)[1], PART_NAMES.get(module, module),
                         total_below(counts, path)))
    own = counts[level]
    if own["cells"] > 0:
        rows.append((level, "top wiring", {key: own[key] for key in ("cells", "flops", "area")}))
    return rows


def format_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines.append("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    for row in rows:
        cells = [str(row[0]).ljust(widths[0]), str(row[1]).ljust(widths[1])]
        cells += [str(row[i]).rjust(widths[i]) for i in range(2, len(row))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def figures(total):
    return (f"{total['cells']:,}", f"{total['flops']:,}", f"{round(total['area']):,}")


def write_table(out, top_rows, top_total, bank_total, flat, states):
    header = ("Instance", "Unit", "Cells", "Flip-flops", "Area (um2)")
    rows = [(instance, name, *figures(total)) for instance, name, total in top_rows]
    rows.append((TOP, "top, every unit", *figures(top_total)))
    rows.append((PARTITION, "bank partition, each copy", *figures(bank_total)))
    block = {key: top_total[key] + 4 * bank_total[key] for key in top_total}
    rows.append((TOP, "block, with four partitions", *figures(block)))
    rows.append((TOP, "top, flat as in the flow", *figures(flat[TOP])))
    rows.append((PARTITION, "partition, flat as in the flow", *figures(flat[PARTITION])))

    lines = [
        ".. " + "=" * 76,
        ".. unit_table.rst : cells, flip-flops and area of each unit",
        ".. " + "=" * 76,
        "",
        ".. Generated by scripts/unit_table.py (make unit-table) from the RTL of",
        f".. source state {states[TOP]} (top) and {states[PARTITION]} (partition). Do not edit.",
        "",
    ]
    lines += format_table(header, rows)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Cells, flip-flops and area of each unit")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit_table"))
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "unit_table.rst"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        print("unit-table: FAIL FLOW_HOME is not set")
        return 1
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    try:
        counts = {}
        flat = {}
        states = {}
        for level in (TOP, PARTITION):
            partitions = {PARTITION} if level == TOP else set()
            modules, libs, states[level] = synthesize(level, build, args.threads, True)
            liberty = read_liberty(libs)
            counts[level] = count_modules(modules, level, liberty, partitions)

            # The flow's own synthesis, for comparison
            modules, libs, _ = synthesize(level, build, args.threads, False)
            flat[level] = total_below(count_modules(modules, level, liberty, partitions), level)
        top_rows = rows_of(counts[TOP], TOP)
        top_total = total_below(counts[TOP], TOP)
        bank_total = total_below(counts[PARTITION], PARTITION)
        if top_total["cells"] == 0 or bank_total["cells"] == 0:
            raise GeneratorFailed("a level has no cells")
        write_table(args.out, top_rows, top_total, bank_total, flat, states)
    except GeneratorFailed as error:
        print(f"unit-table: FAIL {error}")
        return 1

    print(f"unit-table: wrote {os.path.relpath(args.out, ROOT)} "
          f"(top {top_total['cells']:,} cells, partition {bank_total['cells']:,} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
