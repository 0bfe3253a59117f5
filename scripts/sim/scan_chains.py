#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths traced through a netlist
# ============================================================================

import argparse
import json
import re
import sys

# Cells passed through while following a chain: input pin, output pin, inverting
PASS_CELLS = [
    (re.compile(r"^sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_dlygate\w+$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
]


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def name_token(text, pos):
    """Return the identifier at pos and the position after it."""
    if text[pos] == "\\":
        end = pos
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[pos + 1:end], end
    match = re.compile(r"[A-Za-z_][\w$]*(\[\d+(:\d+)?\])?|\d+'[bh][0-9a-fA-FxXzZ]+").match(text, pos)
    if not match:
        raise NetlistError(f"unparsed text near: {text[pos:pos + 60]!r}")
    return match.group(0), match.end()


def expression_bits(text):
    """Split a connection into single-bit nets, most significant first."""
    text = text.strip()
    if text == "":
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unparsed concatenation {text[:60]!r}")
        bits = []
        pos = 1
        body = text[:-1]
        while pos < len(body):
            if body[pos].isspace() or body[pos] == ",":
                pos += 1
                continue
            escaped = body[pos] == "\\"
            token, pos = name_token(body, pos)
            bits.extend([token] if escaped else expression_bits(token))
        return bits
    token, end = name_token(text, 0)
    if text[end:].strip():
        raise NetlistError(f"unparsed connection {text[:60]!r}")
    if text.startswith("\\"):
        return [token]
    ranged = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", token)
    if ranged:
        base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{i}]" for i in range(high, low + step, step)]
    constant = re.fullmatch(r"(\d+)'b([01xXzZ]+)", token)
    if constant:
        return ["1'b" + bit for bit in constant.group(2)[-int(constant.group(1)):]]
    return [token]


def split_connections(text):
    """Yield (pin, connection text) from the body of an instance."""
    pos = 0
    while True:
        pos = text.find(".", pos)
        if pos < 0:
            return
        pin_match = re.compile(r"\.([A-Za-z_]\w*)\s*\(").match(text, pos)
        if not pin_match:
            raise NetlistError(f"unparsed pin near {text[pos:pos + 60]!r}")
        depth = 1
        cursor = pin_match.end()
        start = cursor
        while depth:
            char = text[cursor]
            if char == "\\":
                while not text[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            cursor += 1
        yield pin_match.group(1), text[start:cursor - 1]
        pos = cursor


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        for statement in split_statements(match.group(3)):
            read_statement(module, statement)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


def split_statements(body):
    statements = []
    current = []
    pos = 0
    while pos < len(body):
        char = body[pos]
        if char == "\\":
            end = pos
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[pos:end] + " ")
            pos = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        pos += 1
    return [s for s in statements if s]


def read_statement(module, statement):
    words = statement.split(None, 1)
    keyword = words[0]
    if keyword in ("input", "output", "inout"):
        declaration = re.fullmatch(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        names = [n.strip() for n in declaration.group(5).split(",")]
        for name in names:
            name = name.lstrip("\\")
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for i in range(min(high, low), max(high, low) + 1):
                    module.ports[f"{name}[{i}]"] = keyword
            else:
                module.ports[name] = keyword
        return
    if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
        return
    if keyword == "assign":
        assignment = re.fullmatch(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        left = expression_bits(assignment.group(1))
        right = expression_bits(assignment.group(2))
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {statement[:80]!r}")
        for target, source in zip(left, right):
            if target != source:
                module.alias[target] = source
        return
    instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
    if not instance:
        raise NetlistError(f"unparsed statement in {module.name}: {statement[:80]!r}")
    cell, name, body = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
    pins = {}
    for pin, connection in split_connections(body):
        bits = expression_bits(connection)
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit
    module.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def pass_cell(cell):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverting
    return None


def trace_module(module, partitions):
    """Return the chains of a module, each from a scan_in bit to its scan_out bit."""
    sinks = {}
    for name, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            sinks.setdefault(module.root(net), []).append((name, pin))
    out_ports = {}
    for port, direction in module.ports.items():
        if direction == "output":
            out_ports.setdefault(module.root(port), []).append(port)

    scan_flops = {name for name, (cell, pins) in module.instances.items() if "SCD" in pins}

    def next_stops(net):
        """Scan sinks reached from a net through buffers and inverters."""
        stops = []
        seen = set()
        pending = [(module.root(net), False, 0)]
        while pending:
            current, inverted, buffers = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in out_ports.get(current, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inverted, buffers))
            for name, pin in sinks.get(current, []):
                cell, pins = module.instances[name]
                if pin == "SCD":
                    stops.append(("flop", name, inverted, buffers))
                elif cell in partitions and pin.startswith("scan_in["):
                    stops.append(("partition", (name, pin), inverted, buffers))
                else:
                    through = pass_cell(cell)
                    if through and pin == through[0] and through[1] in pins:
                        pending.append((module.root(pins[through[1]]), inverted ^ through[2], buffers + 1))
        return stops

    chains = []
    on_chain = {}
    scan_inputs = sorted((p for p, d in module.ports.items() if d == "input" and p.startswith("scan_in[")),
                         key=lambda p: int(p[8:-1]))
    for scan_in in scan_inputs:
        chain = {"scan_in": scan_in, "scan_out": None, "flops": 0, "inverted": False,
                 "buffers": 0, "partitions": [], "error": None, "first": None, "last": None}
        net = scan_in
        steps = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = chain["last"] or scan_in
                if not stops:
                    chain["error"] = f"chain from {scan_in} ends after {where} ({chain['flops']} flops) without reaching a scan output"
                else:
                    chain["error"] = f"chain from {scan_in} forks after {where}: {', '.join(str(s[1]) for s in stops[:4])}"
                break
            kind, target, inverted, buffers = stops[0]
            chain["inverted"] ^= inverted
            chain["buffers"] += buffers
            if kind == "port":
                chain["scan_out"] = target
                break
            if kind == "flop":
                if target in on_chain:
                    chain["error"] = f"flop {target} of chain from {scan_in} already lies on the chain from {on_chain[target]}"
                    break
                on_chain[target] = scan_in
                chain["flops"] += 1
                chain["first"] = chain["first"] or target
                chain["last"] = target
                net = module.instances[target][1].get("Q")
                if net is None:
                    chain["error"] = f"flop {target} has no Q connection"
                    break
            else:
                name, pin = target
                cell, pins = module.instances[name]
                inner = partitions[cell].get(pin)
                if inner is None or inner.get("error") or inner.get("scan_out") is None:
                    chain["error"] = f"partition {name} ({cell}) has no whole chain from {pin}"
                    break
                chain["flops"] += inner["flops"]
                chain["inverted"] ^= inner["inverted"]
                chain["partitions"].append(f"{name}:{pin}->{inner['scan_out']}:{inner['flops']}")
                chain["last"] = f"{name}/{inner['scan_out']}"
                net = pins.get(inner["scan_out"])
                if net is None:
                    chain["error"] = f"partition {name} pin {inner['scan_out']} is not connected"
                    break
            steps += 1
            if steps > 10 * (len(scan_flops) + 10):
                chain["error"] = f"chain from {scan_in} loops"
                break
        chains.append(chain)

    orphans = sorted(scan_flops - set(on_chain))
    return {"module": module.name, "scan_flops": len(scan_flops), "chains": chains,
            "orphans": len(orphans), "orphan_examples": orphans[:5]}


def trace(netlists, top):
    """Trace every module of the given netlists, partitions before the top."""
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if top not in modules:
        raise NetlistError(f"module {top} is not in {' '.join(netlists)}")
    results = {}

    def visit(name):
        if name in results:
            return
        module = modules[name]
        for cell, _ in module.instances.values():
            if cell in modules and cell != name:
                visit(cell)
        partitions = {cell: {c["scan_in"]: c for c in results[cell]["chains"]} for cell in results}
        results[name] = trace_module(module, partitions)

    visit(top)
    return results


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through structural netlists.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", help="write the result here")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        results = trace(args.netlists, args.top)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)
    for module, result in results.items():
        print(f"{module}: {result['scan_flops']} scan flops, {result['orphans']} on no chain")
        for chain in result["chains"]:
            state = chain["error"] or f"to {chain['scan_out']}"
            print(f"  {chain['scan_in']:12s} {chain['flops']:6d} flops  {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
