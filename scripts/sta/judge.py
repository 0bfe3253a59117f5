#!/usr/bin/env python3
# ============================================================================
# judge.py : verdict of the own timing and layout checks
# ============================================================================

import argparse
import fnmatch
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_limits(path):
    limits = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: expected check, item, limit and unit")
        check, item, limit, unit = fields
        limits.append((check, item, float(limit), unit))
    return limits


def limit_for(limits, check, item):
    for name, pattern, limit, unit in limits:
        if name == check and fnmatch.fnmatchcase(item, pattern):
            return limit, unit
    return None


def read_results(path):
    """Lines of 'kind key=value ...'; the last one must be 'end status=complete'."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"missing result {path}")
    records = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        record = {"kind": fields[0]}
        for field in fields[1:]:
            if "=" not in field:
                raise Unreadable(f"{path}:{number}: unparsed field '{field}'")
            key, value = field.split("=", 1)
            record[key] = value
        records.append(record)
    if not records or records[-1] != {"kind": "end", "status": "complete"}:
        raise Unreadable(f"{path}: incomplete, the session stopped early")
    return records


def number(record, key, path):
    try:
        return float(record[key])
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: {record['kind']} line without a number for {key}")


def session_of(records, path):
    heads = [r for r in records if r["kind"] == "session"]
    if len(heads) != 1:
        raise Unreadable(f"{path}: no session line")
    return heads[0]


# ----------------------------------------------------------------------------
# flat-timing
# ----------------------------------------------------------------------------
def flat_timing(paths, limits):
    faults = []
    notes = []
    worst = {"setup": None, "hold": None}
    print(f"{'mode':6} {'corner':6} {'group':16} {'check':6} {'wns_ns':>9} {'tns_ns':>11} {'failing':>8}")
    for path in paths:
        records = read_results(path)
        session = session_of(records, path)
        mode, corner = session["mode"], session["corner"]
        if int(session["copies"]) == 0:
            faults.append(f"{mode}/{corner}: no copy of {session['partition']} in {session['top']}")
        for record in records:
            if record["kind"] == "copy" and int(record["cells"]) == 0:
                faults.append(f"{mode}/{corner}: {record['name']} has no cells")
            if record["kind"] == "parasitics" and record["file"] == "none":
                faults.append(f"{mode}/{corner}: no parasitics for {record['level']}")
            if record["kind"] == "constraints" and int(record["unmatched"]) > 0:
                faults.append(f"{mode}/{corner}: {record['unmatched']} constraints in {record['sdc']} match nothing")
            if record["kind"] == "annotation" and "unannotated_drivers" in record:
                notes.append(f"{mode}/{corner}: {record['unannotated_drivers']} drivers without parasitics")
        groups = [r for r in records if r["kind"] == "group"]
        if not any("wns" in r for r in groups):
            faults.append(f"{mode}/{corner}: no timed path group")
        for record in groups:
            if "wns" not in record:
                print(f"{mode:6} {corner:6} {record['name']:16} {record['check']:6} {'none':>9}")
                continue
            wns = number(record, "wns", path)
            tns = number(record, "tns", path)
            failing = int(record["failing"])
            print(f"{mode:6} {corner:6} {record['name']:16} {record['check']:6} {wns:9.3f} {tns:11.3f} {failing:8d}")
            check = record["check"]
            if worst[check] is None or wns < worst[check][0]:
                worst[check] = (wns, f"{mode}/{corner} {record['name']}")
            if wns < 0:
                faults.append(f"{check} {mode}/{corner} {record['name']} WNS {wns:.3f} ns, "
                              f"TNS {tns:.3f} ns, {failing} endpoints")
    for note in notes:
        print(f"note: {note}")
    figure = ", ".join(f"{check} WNS {value[0]:+.3f} ns ({value[1]})"
                       for check, value in worst.items() if value is not None)
    return faults, figure


# ----------------------------------------------------------------------------
# recovery-removal
# ----------------------------------------------------------------------------
def recovery_removal(paths, limits):
    faults = []
    worst = {"recovery": None, "removal": None}
    print(f"{'mode':6} {'corner':6} {'endpoints':>9} {'tied':>6} {'check':9} {'wns_ns':>9} {'failing':>8} "
          f"{'unchecked':>9}  worst pin")
    for path in paths:
        records = read_results(path)
        session = session_of(records, path)
        mode, corner = session["mode"], session["corner"]
        found = [r for r in records if r["kind"] == "async"]
        if len(found) != 1:
            raise Unreadable(f"{path}: no async line")
        record = found[0]
        endpoints = int(record["endpoints"])
        if endpoints == 0:
            faults.append(f"{mode}/{corner}: no asynchronous reset endpoint found")
        for check in ("recovery", "removal"):
            failing = int(record[f"{check}_failing"])
            unchecked = int(record[f"{check}_unchecked"])
            value = record[f"{check}_wns"]
            pin = record[f"{check}_pin"]
            print(f"{mode:6} {corner:6} {endpoints:9d} {record['tied']:>6} {check:9} {value:>9} "
                  f"{failing:8d} {unchecked:9d}  {pin}")
            if value != "none":
                slack = float(value)
                if worst[check] is None or slack < worst[check][0]:
                    worst[check] = (slack, f"{mode}/{corner} {pin}")
                if slack < 0:
                    faults.append(f"{check} {mode}/{corner} {slack:.3f} ns at {pin}, {failing} endpoints")
            elif endpoints > 0 and check == "recovery":
                faults.append(f"{mode}/{corner}: no recovery check at any endpoint")
        # Removal is false on the first synchronizer stages by design, but every
        # endpoint must have a recovery check or the bound that replaces it.
        unchecked = int(record["recovery_unchecked"])
        if unchecked > 0:
            pins = [r["pin"] for r in records if r["kind"] == "unchecked"]
            faults.append(f"{mode}/{corner}: {unchecked} endpoints without recovery check ({', '.join(pins[:3])})")
        for pin in [r["pin"] for r in records if r["kind"] == "unchecked"]:
            print(f"  unchecked {mode}/{corner} {pin}")
    counts = []
    for path in paths:
        for record in read_results(path):
            if record["kind"] == "async":
                counts.append(int(record["endpoints"]))
    if not counts:
        figure = "no endpoints"
    elif min(counts) == max(counts):
        figure = f"{counts[0]} endpoints"
    else:
        figure = f"{min(counts)} to {max(counts)} endpoints"
    for check, value in worst.items():
        if value is not None:
            figure += f", {check} WNS {value[0]:+.3f} ns ({value[1]})"
    return faults, figure


# ----------------------------------------------------------------------------
# clock-insertion-skew
# ----------------------------------------------------------------------------
def clock_insertion_skew(paths, limits):
    faults = []
    judged = []
    print(f"{'mode':6} {'clock':14} {'sinks':>7} {'insertion':>9} {'limit':>6} {'skew':>7} {'limit':>6}  latest sink")
    seen = set()
    for path in paths:
        records = read_results(path)
        session = session_of(records, path)
        if session["corner"] != "slow":
            continue
        mode = session["mode"]
        for record in records:
            if record["kind"] != "clock":
                continue
            name = record["name"]
            insertion_limit = limit_for(limits, "insertion", name)
            skew_limit = limit_for(limits, "skew", name)
            sinks = int(record["sinks"])
            if sinks == 0:
                print(f"{mode:6} {name:14} {0:7d}")
                if insertion_limit or skew_limit:
                    faults.append(f"{name} reaches no sink in {mode}")
                continue
            insertion = number(record, "insertion", path)
            skew = number(record, "skew", path)
            shown_insertion = f"{insertion_limit[0]:.2f}" if insertion_limit else "-"
            shown_skew = f"{skew_limit[0]:.2f}" if skew_limit else "-"
            print(f"{mode:6} {name:14} {sinks:7d} {insertion:9.3f} {shown_insertion:>6} {skew:7.3f} "
                  f"{shown_skew:>6}  {record['latest']}")
            if int(record["unreached"]) > 0:
                print(f"note: {record['unreached']} register clock pins of {name} have no arrival")
            if insertion_limit is None and skew_limit is None:
                continue
            seen.add(name)
            judged.append(f"{name} {insertion:.2f}/{skew:.2f}")
            if insertion_limit and insertion > insertion_limit[0]:
                faults.append(f"{name} insertion {insertion:.3f} ns over {insertion_limit[0]} ns")
            if skew_limit and skew > skew_limit[0]:
                faults.append(f"{name} skew {skew:.3f} ns over {skew_limit[0]} ns")
    patterns = {pattern for check, pattern, limit, unit in limits if check in ("insertion", "skew")}
    for pattern in sorted(patterns):
        if not any(fnmatch.fnmatchcase(name, pattern) for name in seen):
            faults.append(f"no clock matches {pattern} at the slow corner")
    figure = "insertion/skew ns: " + ", ".join(judged) if judged else "no clock judged"
    return faults, figure


# ----------------------------------------------------------------------------
# crossing-skew
# ----------------------------------------------------------------------------
def crossing_skew(paths, limits):
    faults = []
    judged = []
    print(f"{'copy':10} {'launch':>7} {'first':>7} {'last':>7} {'capture':>8} {'first':>7} {'last':>7} "
          f"{'spread':>7} {'limit':>6}")
    for path in paths:
        records = read_results(path)
        session = session_of(records, path)
        if session["corner"] != "slow" or session["mode"] != "func":
            continue
        for record in [r for r in records if r["kind"] == "crossing"]:
            copy = record["copy"]
            limit = limit_for(limits, "crossing_skew", copy)
            if limit is None:
                raise Unreadable(f"no crossing skew limit for {copy}")
            if int(record["launch"]) == 0 or int(record["capture"]) == 0:
                faults.append(f"{copy}: {record['launch']} launching and {record['capture']} capturing "
                              "registers found")
                continue
            spread = number(record, "spread", path)
            print(f"{copy:10} {record['launch']:>7} {number(record, 'launch_first', path):7.3f} "
                  f"{number(record, 'launch_last', path):7.3f} {record['capture']:>8} "
                  f"{number(record, 'capture_first', path):7.3f} {number(record, 'capture_last', path):7.3f} "
                  f"{spread:7.3f} {limit[0]:6.2f}")
            judged.append(f"{copy} {spread:.3f}")
            if spread > limit[0]:
                faults.append(f"{copy} crossing registers spread {spread:.3f} ns, over {limit[0]} ns "
                              f"({record['earliest']} to {record['latest']})")
    if not judged and not faults:
        raise Unreadable("no partition copy measured in func at the slow corner")
    return faults, "spread ns: " + ", ".join(judged)


# ----------------------------------------------------------------------------
# hold-buffer-share and utilization
# ----------------------------------------------------------------------------
def hold_buffer_share(paths, limits):
    faults = []
    shown = []
    print(f"{'level':14} {'cells_um2':>12} {'hold_um2':>10} {'buffers':>8} {'share_%':>8} {'limit_%':>8}")
    for path in paths:
        records = read_results(path)
        for record in [r for r in records if r["kind"] == "hold_buffers"]:
            level = record["level"]
            cells = number(record, "cell_area", path)
            hold = number(record, "hold_area", path)
            if cells <= 0:
                raise Unreadable(f"{path}: {level} has no standard-cell area")
            share = 100.0 * hold / cells
            limit = limit_for(limits, "hold_buffers", level)
            if limit is None:
                raise Unreadable(f"no hold buffer limit for {level}")
            print(f"{level:14} {cells:12.0f} {hold:10.0f} {record['count']:>8} {share:8.2f} {limit[0]:8.1f}")
            shown.append(f"{level} {share:.2f}% ({record['count']} buffers)")
            if share > limit[0]:
                faults.append(f"{level} hold buffers {share:.2f}% of cell area, over {limit[0]:g}%")
    if not shown:
        raise Unreadable("no level measured")
    patterns = {r["pattern"] for p in paths for r in read_results(p) if r["kind"] == "hold_buffers"}
    print(f"note: hold buffers are the instances named {' '.join(sorted(patterns))}, as repair_timing -hold "
          "names them; cell area leaves out fill and decap cells")
    return faults, ", ".join(shown) + " of cell area"


def utilization(paths, limits):
    faults = []
    shown = []
    print(f"{'level':14} {'cells_um2':>12} {'core_um2':>12} {'macros_um2':>12} {'halos_um2':>10} "
          f"{'footprint_%':>11} {'with_halo_%':>11} {'limit_%':>8}")
    for path in paths:
        records = read_results(path)
        for record in [r for r in records if r["kind"] == "utilization"]:
            level = record["level"]
            cells = number(record, "cell_area", path)
            core = number(record, "core_area", path)
            macros = number(record, "macro_area", path)
            halos = number(record, "halo_area", path)
            if core - macros - halos <= 0:
                raise Unreadable(f"{path}: {level} has no free core area")
            plain = 100.0 * cells / (core - macros)
            ratio = 100.0 * cells / (core - macros - halos)
            limit = limit_for(limits, "utilization", level)
            shown_limit = f"{limit[0]:.1f}" if limit else "-"
            print(f"{level:14} {cells:12.0f} {core:12.0f} {macros:12.0f} {halos:10.0f} {plain:11.2f} "
                  f"{ratio:11.2f} {shown_limit:>8}")
            if limit is None:
                shown.append(f"{level} {ratio:.1f}% (information)")
                continue
            shown.append(f"{level} {ratio:.1f}% ({plain:.1f}% of the core less macro footprints alone)")
            # At the target, not below, and as close as whole rows allow: one
            # row more must take the partition under the target
            row = number(record, "row_area", path)
            taller = 100.0 * cells / (core - macros - halos + row)
            if ratio < limit[0]:
                faults.append(f"{level} {ratio:.2f}% under {limit[0]:g}%")
            elif taller >= limit[0]:
                faults.append(f"{level} {ratio:.2f}%, and {taller:.2f}% with one row more, at or over {limit[0]:g}%")
    if not any(limit_for(limits, "utilization", r["level"]) for p in paths for r in read_results(p)
               if r["kind"] == "utilization"):
        raise Unreadable("the partition was not measured")
    print("note: cell area is every placed standard cell except fill and decap cells, so taps, buffers and "
          "antenna diodes count; the free area is the core less the macro footprints and their keep-out halos")
    return faults, ", ".join(shown)


CHECKS = {
    "flat-timing": flat_timing,
    "recovery-removal": recovery_removal,
    "clock-insertion-skew": clock_insertion_skew,
    "crossing-skew": crossing_skew,
    "hold-buffer-share": hold_buffer_share,
    "utilization": utilization,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--limits", required=True)
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()
    try:
        limits = read_limits(args.limits)
        faults, figure = CHECKS[args.check](args.results, limits)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"{args.check}: FAIL cannot judge: {error}")
        return 1
    for fault in faults:
        print(f"  {fault}")
    if faults:
        count = f"{len(faults)} fault" + ("s" if len(faults) > 1 else "")
        print(f"{args.check}: FAIL {figure}; {count}, first: {faults[0]}")
        return 1
    print(f"{args.check}: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
