#!/usr/bin/env python3
# ============================================================================
# tree_reports.py : clock and reset tree reports from the sessions
# ============================================================================

import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "fast")


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Session results
# ----------------------------------------------------------------------------
def read_results(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing session result {path}")
    records = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        record = {"kind": fields[0]}
        for field in fields[1:]:
            if "=" not in field:
                raise Missing(f"{path}:{number}: unparsed field '{field}'")
            key, value = field.split("=", 1)
            record[key] = value
        records.append(record)
    if not records or records[-1] != {"kind": "end", "status": "complete"}:
        raise Missing(f"{path}: incomplete, the session stopped early")
    heads = [r for r in records if r["kind"] == "session"]
    if len(heads) != 1:
        raise Missing(f"{path}: no session line")
    return heads[0]["mode"], heads[0]["corner"], records


def select(records, kind, **keys):
    return [r for r in records if r["kind"] == kind and all(r.get(k) == v for k, v in keys.items())]


def one(records, kind, what, **keys):
    found = select(records, kind, **keys)
    if len(found) != 1:
        raise Missing(f"{what}: {'no' if not found else len(found)} '{kind}' section")
    return found[0]


def span(record, what):
    """Early to late arrival; an early arrival of none has no hold relation."""
    late = f"{number(record, 'arrival_late', what):.3f}"
    if record.get("arrival_early") == "none":
        return f"{late} (late only)"
    return f"{number(record, 'arrival_early', what):.3f} to {late}"


def number(record, key, what):
    try:
        return float(record[key])
    except (KeyError, ValueError):
        raise Missing(f"{what}: no figure for {key} (read '{record.get(key, '')}')")


# ----------------------------------------------------------------------------
# Text tables
# ----------------------------------------------------------------------------
def table(heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(heads, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def heading(number, title):
    return ["", f"{number}. {title}", ""]


def place_order(place):
    return (place != "top", place)


# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
SINK_KINDS = {
    "flop": "flops and latches",
    "macro": "macro clock pins",
    "gate": "clock gates",
    "divider": "clock divider register",
    "generated": "sources of generated clocks",
    "port": "output ports",
    "data": "data pins",
}


def clock_report(name, mode, sessions, run):
    what = f"clock {name} ({mode})"
    by_corner = {}
    for corner in CORNERS:
        records = sessions.get((mode, corner))
        if records is None:
            raise Missing(f"{what}: no {mode} session at the {corner} corner")
        head = select(records, "clock", name=name)
        if not head:
            raise Missing(f"{what}: not defined at the {corner} corner")
        by_corner[corner] = records
    slow = by_corner["slow"]
    head = one(slow, "clock", what, name=name)
    tree = one(slow, "tree", what, clock=name)
    cells = select(slow, "tree_cells", clock=name)
    sinks = select(slow, "sinks", clock=name)
    if int(tree["cells"]) == 0 or not cells:
        raise Missing(f"{what}: no buffers section, the tree has no cells")
    if not sinks:
        raise Missing(f"{what}: no sinks section")

    lines = [f"Clock tree report: {name}", ""]
    lines.append(f"Run: {run}, mode {mode}. The flat netlists and parasitics of both levels' hand-off views")
    lines.append("were read in sta, one session for each corner. Times are in ns from the clock's edge at its")
    lines.append("source port, and a generated clock counts from its master's port.")

    lines += heading(1, "Source")
    generated = "generated" if head["generated"] == "1" else "primary"
    lines.append(f"{generated} clock on {head['source']}, period {float(head['period']):.3f} ns")
    source_times = []
    for corner in CORNERS:
        record = one(by_corner[corner], "clock", what, name=name)
        source_times.append(f"{corner} {float(record['source_arrival']):.3f}")
    if head["generated"] == "1":
        lines.append("arrival at the source: " + ", ".join(source_times))

    lines += heading(2, "Buffers and levels")
    rows = []
    for record in sorted(cells, key=lambda r: (place_order(r["place"]), r["master"])):
        rows.append([record["place"], record["master"], record["count"]])
    lines += table(["place", "cell", "count"], rows)
    lines.append("")
    lines.append(f"{tree['cells']} cells on the tree in all.")

    lines += heading(3, "Sinks")
    rows = []
    for record in sorted(sinks, key=lambda r: (r["type"], place_order(r["place"]))):
        rows.append([SINK_KINDS.get(record["type"], record["type"]), record["place"], record["count"],
                     f"{record['levels_min']} to {record['levels_max']}"])
    lines += table(["kind", "place", "count", "levels"], rows)
    crossings = select(slow, "partition_pin", clock=name)
    if crossings:
        lines.append("")
        lines.append("Partition pins, with the arrival at the first cells inside:")
        lines.append("")
        rows = []
        for record in sorted(crossings, key=lambda r: r["pin"]):
            row = [record["pin"], record["levels"]]
            for corner in CORNERS:
                match = one(by_corner[corner], "partition_pin", f"{what} at {record['pin']}",
                            clock=name, pin=record["pin"])
                row.append(f"{number(match, 'arrival_early', what):.3f} to {number(match, 'arrival_late', what):.3f}")
            rows.append(row)
        lines += table(["pin", "levels", "slow", "fast"], rows)
    generated_clocks = select(slow, "generated", clock=name)
    if generated_clocks:
        lines.append("")
        lines.append("Generated clocks defined on this tree:")
        lines.append("")
        rows = [[r["clock_there"], r["pin"], r["levels"]] for r in sorted(generated_clocks, key=lambda r: r["clock_there"])]
        lines += table(["clock", "pin", "levels"], rows)

    lines += heading(4, "Insertion delay and skew")
    lines.append("Over every flop and macro clock pin that the clock reaches, through generated clocks too,")
    lines.append("without clock gates and the divider. Minimum is the earliest early arrival, maximum the latest")
    lines.append("late arrival, and skew the spread of the late arrivals.")
    lines.append("")
    rows = []
    sinks_named = []
    figures = {}
    for corner in CORNERS:
        record = one(by_corner[corner], "insertion", what, clock=name)
        if int(record["sinks"]) == 0:
            raise Missing(f"{what}: no insertion at the {corner} corner, the clock reaches no flop or macro")
        minimum = number(record, "minimum", what)
        maximum = number(record, "maximum", what)
        skew = number(record, "skew", what)
        figures[corner] = (minimum, maximum, skew)
        rows.append([corner, record["sinks"], f"{minimum:.3f}", f"{maximum:.3f}", f"{skew:.3f}"])
        sinks_named.append([corner, record["earliest"], record["latest"]])
    lines += table(["corner", "sinks", "minimum", "maximum", "skew"], rows)
    lines.append("")
    lines += table(["corner", "earliest sink", "latest sink"], sinks_named)

    # Sink groups per corner, for the clock gates and partitions
    lines.append("")
    lines.append("Arrival by sink group:")
    lines.append("")
    rows = []
    for record in sorted(sinks, key=lambda r: (r["type"], place_order(r["place"]))):
        if record["type"] in ("data", "port"):
            continue
        row = [SINK_KINDS.get(record["type"], record["type"]), record["place"]]
        for corner in CORNERS:
            match = one(by_corner[corner], "sinks", f"{what}, {record['type']} in {record['place']}",
                        clock=name, type=record["type"], place=record["place"])
            row.append(f"{number(match, 'early_min', what):.3f} to {number(match, 'late_max', what):.3f}")
        rows.append(row)
    lines += table(["kind", "place", "slow", "fast"], rows)
    return lines, figures


# ----------------------------------------------------------------------------
# Reset report
# ----------------------------------------------------------------------------
def reset_report(name, modes, sessions, run):
    what = f"reset {name}"
    for key, records in sessions.items():
        head = select(records, "reset", name=name)
        if not head or head[0].get("found") != "1":
            raise Missing(f"{what}: not found in the {key[0]} session at the {key[1]} corner")
    base = sessions[(modes[0], "slow")]
    head = one(base, "reset", what, name=name)
    loads = one(base, "reset_loads", what, reset=name)
    synchronizers = select(base, "synchronizer", reset=name)
    if not synchronizers:
        raise Missing(f"{what}: no synchronizer section")

    lines = [f"Reset tree report: {name}", ""]
    lines.append(f"Run: {run}. The flat netlists and parasitics of both levels' hand-off views were read in sta,")
    lines.append("one session for each mode and corner. Arrivals are of the release (the rising edge at the")
    lines.append("flops' reset pins) in ns from the launching clock's edge. The raw input has no early arrival in")
    lines.append("the functional mode, where its hold paths are false. Endpoints behind an AND or NAND gate that")
    lines.append("joins two released resets count under both synchronizers.")

    lines += heading(1, "Synchronizers")
    rows = []
    for record in sorted(synchronizers, key=lambda r: r["name"]):
        rows.append([record["name"], record["domain"], record["stage1"], record["stage2"]])
    lines += table(["synchronizer", "domain", "first stage", "second stage"], rows)
    crossings = select(base, "reset_partition_pin", reset=name)
    lines.append("")
    lines.append(f"The raw input reaches {loads['synchronizer_flops']} synchronizer flops, {loads['bypasses']} bypass "
                 f"multiplexers and {loads['other']} other loads through {head['buffers']} buffers"
                 + (f", and crosses {len(crossings)} partition pins." if crossings else "."))

    lines += heading(2, "Buffers and fanout")
    rows = []
    for record in sorted(select(base, "raw_cells", owner=name), key=lambda r: (place_order(r["place"]), r["master"])):
        rows.append(["raw input", record["place"], record["master"], record["count"]])
    for sync in sorted(synchronizers, key=lambda r: r["name"]):
        for record in sorted(select(base, "sync_cells", owner=sync["name"]), key=lambda r: r["master"]):
            rows.append([sync["name"], record["place"], record["master"], record["count"]])
    lines += table(["tree", "place", "cell", "count"], rows)
    lines.append("")
    rows = []
    for record in sorted(synchronizers, key=lambda r: r["name"]):
        if int(record["endpoints"]) == 0:
            raise Missing(f"{what}: synchronizer {record['name']} reaches no asynchronous reset pin")
        rows.append([record["name"], record["buffers"], record["endpoints"], record["tied"], record["logic_loads"],
                     f"{record['levels_min']} to {record['levels_max']}"])
    lines += table(["synchronizer output", "buffers", "endpoints", "tied", "logic loads", "levels"], rows)

    lines += heading(3, "Arrival at the endpoints")
    rows = []
    for mode in modes:
        for corner in CORNERS:
            records = sessions[(mode, corner)]
            raw = one(records, "raw_release", f"{what} ({mode}, {corner})", reset=name)
            rows.append([mode, corner, "synchronizer flops", raw["endpoints"], span(raw, what)])
            for sync in sorted(synchronizers, key=lambda r: r["name"]):
                for record in select(records, "release", reset=name, synchronizer=sync["name"]):
                    rows.append([mode, corner, f"{sync['name']} ({record['domain']})", record["endpoints"],
                                 span(record, what)])
    lines += table(["mode", "corner", "endpoints of", "count", "release arrival"], rows)

    lines += heading(4, "Recovery and removal")
    lines.append("Worst slack at the endpoints of each synchronizer, by the endpoints' clock domain. In the")
    lines.append("shift mode the synchronizers are bypassed, so the checks are timed from the reset port.")
    lines.append("")
    rows = []
    worst = {}
    for mode in modes:
        for corner in CORNERS:
            records = sessions[(mode, corner)]
            for sync in sorted(synchronizers, key=lambda r: r["name"]):
                found = select(records, "release", reset=name, synchronizer=sync["name"])
                if not found:
                    raise Missing(f"{what}: no recovery and removal section for {sync['name']} ({mode}, {corner})")
                for record in found:
                    label = f"{what}, {sync['name']} ({mode}, {corner})"
                    recovery = number(record, "recovery", label)
                    removal = number(record, "removal", label)
                    key = (mode, corner)
                    worst[key] = (min(recovery, worst.get(key, (1e9, 1e9))[0]),
                                  min(removal, worst.get(key, (1e9, 1e9))[1]))
                    rows.append([mode, corner, sync["name"], record["domain"], record["endpoints"],
                                 f"{recovery:+.3f}", f"{removal:+.3f}", record["failing"], record["unchecked"]])
    lines += table(["mode", "corner", "synchronizer", "domain", "endpoints", "recovery", "removal", "failing",
                    "unchecked"], rows)
    lines.append("")
    lines.append("The synchronizers' own flops take the raw input. Their worst max-side slack is the set_max_delay")
    lines.append("bound in the functional mode and recovery from the port in the shift mode:")
    lines.append("")
    rows = []
    for mode in modes:
        for corner in CORNERS:
            raw = one(sessions[(mode, corner)], "raw_release", f"{what} ({mode}, {corner})", reset=name)
            rows.append([mode, corner, raw["endpoints"], f"{number(raw, 'slack_max', what):+.3f}"])
    lines += table(["mode", "corner", "flops", "slack"], rows)
    return lines, worst


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="mode:clock")
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("clock-*.rpt")) + list(out.glob("reset-*.rpt")):
        old.unlink()

    faults = []
    sessions = {}
    for path in args.results:
        try:
            mode, corner, records = read_results(path)
            sessions[(mode, corner)] = records
        except Missing as fault:
            faults.append(str(fault))

    summary = []
    for item in args.clocks:
        mode, _, name = item.partition(":")
        try:
            lines, figures = clock_report(name, mode, sessions, args.run)
        except Missing as fault:
            faults.append(str(fault))
            continue
        (out / f"clock-{name}.rpt").write_text("\n".join(lines) + "\n")
        slow, fast = figures["slow"], figures["fast"]
        summary.append(f"  {name:<13} {mode:<6} insertion slow {slow[0]:.3f} to {slow[1]:.3f}, "
                       f"fast {fast[0]:.3f} to {fast[1]:.3f}, skew {slow[2]:.3f} / {fast[2]:.3f}")

    modes = sorted({key[0] for key in sessions}, key=lambda m: (m != "func", m))
    for name in args.resets:
        if not modes:
            faults.append(f"reset {name}: no session")
            continue
        try:
            lines, worst = reset_report(name, modes, sessions, args.run)
        except Missing as fault:
            faults.append(str(fault))
            continue
        (out / f"reset-{name}.rpt").write_text("\n".join(lines) + "\n")
        parts = [f"{mode}/{corner} {values[0]:+.3f} {values[1]:+.3f}" for (mode, corner), values in sorted(worst.items())]
        summary.append(f"  {name:<13} recovery, removal: " + ", ".join(parts))

    for line in summary:
        print(line)
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"clock-trees: FAIL {len(faults)} missing, reports in {out}")
        return 1
    print(f"clock-trees: PASS {len(args.clocks)} clocks and {len(args.resets)} resets reported in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
