#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py     Scan chains traced through a flat netlist
# ==============================================================================
import argparse
import re
import sys

# Specification, section 10.3
CHAINS       = 17
CHAIN_CLOCKS = ["clk_core"] * 16 + ["clk_reg"]

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(?:SL|L|R)$")
STATEMENT   = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION  = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN      = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")
SKIPPED     = ("module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1")


def kind_of(cell):
    """Role of a kit cell in a chain or clock path"""
    base = CELL_SUFFIX.sub("", cell)
    if re.match(r"SDF[HL]x", base):
        return "flop"
    if re.match(r"(BUFx|HB\dx)", base):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", base):
        return "inverter"
    if re.match(r"ICGx", base):
        return "gate"
    return "other"


def read_netlist(path):
    """Cells, loads of the pins a chain or clock passes, and net drivers"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    cells   = {}
    loads   = {}
    drivers = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in SKIPPED:
            continue
        match = ASSIGN.match(statement)
        if match:
            target, source = (name.strip() for name in match.groups())
            cells[f"assign {target}"] = ("assign", {"A": source, "Y": target})
            loads.setdefault(source, []).append((f"assign {target}", "A"))
            drivers[target] = (f"assign {target}", "Y")
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {' '.join(words)[:120]}")
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("A", "SI", "D", "CLK"):
                loads.setdefault(net, []).append((name, pin))
            if pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = (name, pin)
    return cells, loads, drivers


def follow(net, cells, loads):
    """Scan inputs and outputs reached from a net through buffers and inverters"""
    ends    = []
    queue   = [(net, 0)]
    visited = {net}
    while queue:
        current, inversions = queue.pop()
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            ends.append((("port", int(port.group(1))), inversions))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            kind = "buffer" if cell == "assign" else kind_of(cell)
            if kind == "flop" and pin == "SI":
                ends.append((("flop", name), inversions))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                after = pins["Y"]
                if after not in visited:
                    visited.add(after)
                    queue.append((after, inversions + (kind == "inverter")))
    return ends


def clock_root(net, cells, drivers, cache):
    """Clock port behind buffers, inverters and clock gates"""
    seen = []
    while net not in cache:
        seen.append(net)
        if net not in drivers:
            cache[net] = net
            break
        name, pin = drivers[net]
        cell, pins = cells[name]
        kind = "buffer" if cell == "assign" else kind_of(cell)
        if kind in ("buffer", "inverter"):
            net = pins["A"]
        elif kind == "gate":
            net = pins["CLK"]
        else:
            cache[net] = f"{name} ({cell})"
            break
        if net in seen:
            cache[net] = "loop"
            break
    root = cache[net]
    for name in seen:
        cache[name] = root
    return root


def data_source(net, cells, drivers):
    """Flip-flop behind buffers and inverters, or None"""
    for _ in range(64):
        if net not in drivers:
            return None
        name, pin = drivers[net]
        cell, pins = cells[name]
        kind = "buffer" if cell == "assign" else kind_of(cell)
        if kind in ("buffer", "inverter"):
            net = pins["A"]
        elif kind == "flop" or cell.startswith("DFF"):
            return name
        else:
            return None
    return None


def trace(path):
    """Chains by scan input: (length, inversions, clock), and a list of faults"""
    cells, loads, drivers = read_netlist(path)
    faults = []
    chains = {}
    cache  = {}
    on_chain = set()

    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        if start not in loads:
            faults.append(f"chain {index}: {start} drives nothing")
            continue
        net        = start
        flops      = []
        inversions = 0
        broken     = False
        while True:
            ends = follow(net, cells, loads)
            if len(ends) != 1:
                names = ", ".join(str(end[0][1]) for end in ends[:4]) or "nothing"
                after = flops[-1] if flops else start
                faults.append(f"chain {index}: link after {after} reaches {len(ends)} scan ends ({names})")
                broken = True
                break
            (kind, target), link = ends[0]
            inversions += link
            if kind == "port":
                if target != index:
                    faults.append(f"chain {index}: ends at scan_out[{target}]")
                    broken = True
                break
            if target in on_chain:
                faults.append(f"chain {index}: {target} is reached twice")
                broken = True
                break
            on_chain.add(target)
            flops.append(target)
            inversions += 1
            net = cells[target][1].get("QN")
            if net is None:
                faults.append(f"chain {index}: {target} has no QN connection")
                broken = True
                break
        if broken:
            continue
        if not flops:
            faults.append(f"chain {index}: no flip-flops")
            continue

        clocks = {clock_root(cells[flop][1].get("CLK", ""), cells, drivers, cache) for flop in flops}
        clock  = clocks.pop() if len(clocks) == 1 else "mixed: " + ", ".join(sorted(clocks))
        if clock != CHAIN_CLOCKS[index]:
            faults.append(f"chain {index}: clock {clock}, expected {CHAIN_CLOCKS[index]}")

        # No chain ends on a synchronizer's first stage (section 10.3)
        source = data_source(cells[flops[-1]][1].get("D", ""), cells, drivers)
        if source and clock_root(cells[source][1].get("CLK", ""), cells, drivers, cache) != clock:
            faults.append(f"chain {index}: ends on {flops[-1]}, which samples another clock")
        chains[index] = (len(flops), inversions, clock)

    # Full scan: every scan flip-flop on one chain
    scan_flops = [name for name, (cell, pins) in cells.items() if cell != "assign" and kind_of(cell) == "flop"]
    outside    = [name for name in scan_flops if name not in on_chain]
    if outside:
        faults.append(f"{len(outside)} scan flip-flops on no chain, first {outside[0]}")

    # Balanced by count within each clock
    for clock in sorted(set(CHAIN_CLOCKS)):
        lengths = [chains[index][0] for index in chains if CHAIN_CLOCKS[index] == clock]
        if len(lengths) > 1 and max(lengths) - min(lengths) > 1:
            faults.append(f"chains on {clock} unbalanced: {min(lengths)} to {max(lengths)} flip-flops")
    return chains, faults, len(scan_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", help="chain table for the bench: index, length, inversions")
    arguments = parser.parse_args()

    try:
        chains, faults, total = trace(arguments.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan chains: FAIL, cannot read the netlist: {error}")
        return 1

    print("chain  clock      length  inversions  polarity")
    for index in sorted(chains):
        length, inversions, clock = chains[index]
        polarity = "inverted" if inversions % 2 else "true"
        print(f"{index:5d}  {clock:<9s} {length:7d} {inversions:11d}  {polarity}")
    for fault in faults:
        print(f"  {fault}")

    if arguments.table:
        with open(arguments.table, "w") as table:
            for index in sorted(chains):
                length, inversions, clock = chains[index]
                table.write(f"{index} {length} {inversions}\n")

    on_chains = sum(length for length, inversions, clock in chains.values())
    if faults or len(chains) != CHAINS:
        print(f"scan chains: FAIL, {len(chains)} of {CHAINS} chains traced, {len(faults)} faults")
        return 1
    print(f"scan chains: PASS, {CHAINS} chains, {on_chains} of {total} scan flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
